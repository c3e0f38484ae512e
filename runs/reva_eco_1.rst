reva_eco_1: post-route ECO on the scan_mode slew miss
=====================================================

The post-route ECO stage (``make eco``, ``make revb-eco``) was run once on
the routed database of run reva_route_6, copied to
``build/eco_run/reva/results/asap7/xtc/base`` and given as
``ECO_WORK=build/eco_run/reva``, at 3 threads. That database still has the
slew miss behind the scan_mode port that the flow repairs since run
reva_route_7.

Why the earlier ECO rerouted every net
--------------------------------------

The ECO tried in run reva_route_5 destroyed the wires of the 20 nets that it
changed, and its detailed route then read a guide set for the whole
design::

    eco: 20 nets to reroute
    [INFO DRT-0157] Number of guides:     426061
    [INFO DRT-0184] Done with 196378 vertical wires in 10 frboxes and 139632 horizontal wires in 6 frboxes.
        Completing 30% with 459113 violations.

A routed database keeps the global router's guides on every net: 50,135 of
the 50,135 routed nets of reva_route_6 have them. The detailed router takes
each net with guides as a net to route, so it laid a second route over
every existing one. Neither destroying wires nor the incremental global
route removes those guides, since the incremental route only rewrites the
nets whose pins changed. The first attempt of that ECO (on the filled
database) had already stopped in legalization (DPL-0036) on its ten new
cells, because the fillers were still in place.

The stage
---------

``flow/scripts/eco.tcl`` runs in the flow's own environment as the eco
variant (``FLOW_VARIANT=eco``), with both corners and the flow's SDC, the
functional SDC read again with the built tree, the flow's SPEF read for each
corner, and scan_mode and scan_en freed as before global routing. It
repairs only what misses. Design repair runs when any slew, capacitance or
fanout limit is broken, and setup or hold repair when a corner's worst slack
is negative, each to the flow's margins (HOLD_SLACK_MARGIN of 20 ps, with
the HB hold buffers freed as after the tree). The fillers are taken out and
every unchanged cell is locked for detailed placement. The wires of each net
whose pins changed or moved are destroyed, and after the incremental global
route the guides of every other net are cleared. The detailed router then
reads only the changed nets' guides. Fill, supply connections, the
database and SDC follow as ``6_1_fill.odb`` of the eco variant, and
``scripts/eco.sh`` then runs the flow's own final report and GDS merge
(``do-6_report do-gds``) on it.

The stage fails when detailed routing leaves any violation, or when the
router changes the wires of more nets than were changed plus
ECO_REROUTE_MARGIN (10 nets). When nothing misses, no cell is touched, no
net is routed, and the eco variant gets the same design.

Pin access stop
---------------

The first run stopped 19 minutes into the detailed route, on a net that the
ECO had not touched, as seen before on this kit::

    [ERROR DRT-1231] Pin u_peak_out.queue\[95\]$_DFF_P_/SE does not have access point

scripts/eco.sh reads such a pin from the log and runs the stage again with
the wire of that pin's net (net11584, a branch of the scan_en tree) taken off
too, while the net keeps the flow's guides. For this record the second run
was given the pin up front (``ECO_ACCESS_PINS``), so the automatic rerun
itself was not exercised.

Results
-------

The stage's own figures are from its log (``6_0_eco_1.log``), measured in
the session with scan_mode and scan_en free, before on the flow's SPEF and
after on a fresh extraction. Sign-off's are from ``signoff run
signoff/xtc_reva.toml --only electrical,slack -j 3`` with ``-D results=``
set to the base folder (before, ``build/signoff/eco_run_base``) and to the
eco folder (after, ``build/signoff/eco_run_a``).

================================  ================  ================
Item                              Before            After
================================  ================  ================
Slow setup / hold WNS (stage)     +22.0 / +31.0 ps  +22.0 / +31.0 ps
Fast setup / hold WNS (stage)     +241.2 / +8.2 ps  +241.2 / +8.2 ps
Slew, cap, fanout violations      6, 0, 0           0, 0, 0
Cells added, resized              --                3 buffers, 1
Nets changed, freed for access    --                6, 1
Nets whose wires changed          --                178
Router violations                 0                 0
Final report, slow (setup/hold)   +22.0 / +29.8 ps  +22.0 / +29.9 ps
Final report, fast (setup/hold)   +236.2 / +8.5 ps  +236.2 / +8.6 ps
Sign-off electrical               9 of 13 items     13 of 13 items
Sign-off slack                    42 of 42 items    42 of 42 items
Sign-off setup, hold slack        +21.97, +8.53 ps  +21.97, +8.58 ps
================================  ================  ================

Sign-off's items before and after::

    before  fail slew/func/SS: 6 pins over; worst _39898_/A 0.4911 ns (at most 0.32)
    before  fail slew/func/TT: 2 pins over; worst _39898_/A 0.3315 ns (at most 0.32)
    after   pass slew/func/SS: 0 pins over; worst _74952_/A2 0.3194 ns (at most 0.32)
    after   pass slew/func/TT: 0 pins over; worst _76607_/SE 0.2744 ns (at most 0.32)

The shift mode's items read the same. Design repair found two nets over
the limit, inserted three buffers on them and resized one cell. Setup and
hold met at both corners, so no timing repair ran. The detailed route read
69 guides (426,061 in the earlier ECO) and ended clean after three passes
(65, 2 and 0 violations), in about 50 minutes at 3 threads: 10 minutes of
pin access, 18 for the first pass and 21 for the second. These are spent
over the whole die, however few nets are routed.

The stage itself failed its reroute limit (FLW-0963)::

    eco: 6 nets changed, 1 freed for pin access, 178 rerouted, at most 17 allowed

Besides the changed nets, the router rewrote the wires of 172 clock-tree
nets that it had been given no guides for. A DEF comparison with the base
shows 37 of them with the same shapes, only without the TAPER flag on their
pin segments, and 135 with new M1 and M2 access stubs at some of their
pins. No signal net outside the ECO changed. The written database
(``6_1_fill.odb``) was then taken through the flow's ``do-6_report
do-gds`` by hand, to give the figures above.

Nothing to repair
-----------------

The stage was also run on the database of run reva_route_7
(``make eco ECO_WORK=build/eco_run/reva7``), which meets every limit. It
changed no cell, routed nothing and wrote the eco folder in 7 minutes,
most of them in the final report and GDS merge::

    eco: 0 nets changed, 0 freed for pin access, 0 rerouted, at most 10 allowed
    eco: no net changed, the design is the base one

Its final report repeats run reva_route_7's figures (+17.2 / +29.6 ps slow,
+224.3 / +8.5 ps fast).

Not checked
-----------

- The router still rewrites the pin access of the clock-tree nets. Until
  that is understood, the stage fails on any ECO where the router starts
  its passes, as it did here, and the limit was not widened to hide it.
- The automatic rerun after DRT-1231 in scripts/eco.sh, which was not
  reached, since the pin was given up front.
- The stage compares raw wire encodings, so a net whose shapes stay the
  same but whose flags change counts as rerouted.
- Revision B (``make revb-eco``) was not run. Its base database, from run
  revb_route_1, has the same slew miss (0.52 ns).
- Setup and hold repair were not exercised, since nothing missed.
- The worst slew after the ECO, 0.3194 ns at _74952_/A2, is 0.6 ps under
  the limit. The stage repairs with the flow's SLEW_MARGIN, which is unset.
- Antennas, DRC, LVS and the rest of sign-off were not run on the eco
  folder.
