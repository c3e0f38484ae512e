revb_eco1_1: first ECO 1 edit, new cells packed into fill under held wiring
==========================================================================

The first run of ``eco/run.sh`` (scripts of commit 57669b4) edited a
development copy of revision B's routed database. That copy turned out to
be older than the release database: it was built before commit 3909d36,
whose slew repair margin changed the layout, and the hand-off views of the
release did not match it (``instance hold11520:Y not found`` in the view
check). The run is kept for what it showed about the placement, and its
figures are not the release's.

What happened
-------------

The edit script added its 48 cells in the nearest spans of fill, side by
side, and changed 84 nets. The router, with every other net held as special
wiring, ended after 64 iterations (1,111 s) with violations it could not
clear, and the check after the splice found 21 faults next to 15 held
nets::

    eco_route: router violations 5
    eco: fault Short between _05529_ and net11474
    eco: fault Short between pk_data[30] and net11497
    eco: fault Corner Spacing between net4950 and kernel_wdata\[33\]
    eco: 21 faults on changed nets in the check over 106020 44460 233700 111150
    [ERROR FLW-0969] eco: 15 held nets break rules next to changed nets

The router's check report named the new cells themselves::

    violation type: Short
        srcs: net:_32687_ inst:u_ingress.tile_start$_SDFF_PN0_
        bbox = (130.2100, 104.9040) - (131.0940, 104.9220) on Layer M2

Cause
-----

Fill cells have no M2 shapes, so held M2 wires of the routed design run
over them. A scan flip-flop has M2 shapes of its own, and every new pin
needs a via from M2, so a cell dropped into fill under a held wire shorts
with it, and the router cannot move a held wire. The east cells were also
packed against the output buffers at the east edge, where the pin wiring
is densest. The corner-spacing faults were on the reset tree net that the
west cells joined (44 pins over 38 x 22 um), which the router routed again
against held neighbours.

Fix
---

- Each new cell keeps three sites of fill on either side, and the east
  cells are centred 6 um west of the output inverters.
- After placing, the edit script runs the router's own check
  (``drt::check_drc``) over each group of new cells. A cell in a fault with
  a net that keeps its wiring is moved to the next free span, with 1 um on
  either side of the failed place kept clear, until no such fault is left.
  Fill is taken out only under the final places.
- The ECO starts from the release database of revision B (the post-route
  ECO stage's result of release 1.0, equal to release 1.0.1's), and
  ``eco/run.sh`` pins the thread count at 7, since the router's result
  depends on it.

A second run with the padding alone was stopped before routing once the
cause was known.
