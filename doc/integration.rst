Integration notes
=================

Illkirch-XTC is delivered as a hard block with one power domain (VDD, VSS)
and two clocks. This note gives what you need to place it in the SoC and to
connect it. The port behaviour is in the interface specification
(Illkirch-XTC interface).

Hand-off views
--------------

``make handoff`` (revision A) and ``make revb-handoff`` write the views below
from the routed database into ``build/handoff/reva`` and
``build/handoff/revb``. Each corner's timing model is written in an OpenROAD
session that has only that corner's Liberty loaded, and without the SDC's
input driver, which the model would otherwise add to every arc.

==============  ================================================
File            Content
==============  ================================================
xtc.gds         layout, streamed with the ASAP7 layer map
xtc.lef         abstract with pins and obstructions
xtc_slow.lib    timing model at SS, 0.63 V, 100 C
xtc_fast.lib    timing model at FF
xtc.v           final Verilog netlist with scan
xtc.spef        extracted parasitics
func.sdc        constraints of mode func
shift.sdc       constraints of mode shift
==============  ================================================

Outline and pins
----------------

===========  =====================  ==============================
Revision     Die (um)               Utilization after placement
===========  =====================  ==============================
A            257.472 x 162.540      see the run table in runs/
B            239.436 x 162.540      see the run table in runs/
===========  =====================  ==============================

The ingress pins (in_*) are on the west edge and the peak stream pins (pk_*)
on the east edge. APB, clocks, resets and scan pins are on the north edge,
within the west 85% of revision A's width. West, north and south pins of
revision B sit exactly where revision A has them, and east pins follow the
narrower edge in the same order.

Clocks and resets
-----------------

clk_core and pclk are asynchronous. Both resets may be asserted at any
time, asynchronously, and must meet the minimum lengths of the interface
specification. In mode shift, scan_mode and scan_en are held high and both
clocks run at 10 ns.

Power
-----

The block's supply pins are its M9 straps, 1.6 um wide at a 21.6 um pitch,
VDD and VSS alternating 3.2 um apart. The SoC must land one 16 um bump of
each rail every 43.2 um in both directions on them. VDD bumps sit on every
other VDD strap from the west edge, starting at x = 16.16 um, and VSS bumps
on every other VSS strap starting at x = 34.56 um, both in rows at y =
21.6, 64.8, 108.0 and 151.2 um. That is 24 bumps of each rail in revision A
and 24 VDD and 20 VSS bumps in revision B. The sign-off configuration models
each bump as three points on its strap, at its centre and 7 um either side
(written by ``scripts/feed_points.tcl`` from the floorplan database).

The static drop of each rail must stay within 3% of the supply, with each
bank taken at 2.5 mW and each 128x64 macro at 1.5 mW. The drop measured by
sign-off is the block's own, from the bump points down. The drop in the
bumps and in the SoC's grid comes on top of it and is the SoC's share of the
limit.
