Integration notes
=================

Illkirch-XTC is delivered as a hard block with one power domain (VDD, VSS)
and two clocks. This note gives what you need to place it in the SoC and to
connect it. The port behaviour is in the interface specification
(Illkirch-XTC interface).

Hand-off views
--------------

The views below come from the routed database of each revision. Neither
revision is routed yet, so no view has been written, and the Makefile has
no hand-off target yet.

=========  ================================================
View       Content
=========  ================================================
GDS        layout, streamed with the ASAP7 layer map
LEF        abstract with pins and obstructions on M1 to M9
Liberty    timing model at the slow and fast corners, one session each
netlist    final Verilog netlist with scan
SPEF       parasitics at each corner
SDC        constraints of modes func and shift
=========  ================================================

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

The block's supply pins are its M9 straps, 1.6 um wide at a 21.6 um pitch.
The SoC grid lands on them from above. The static drop of each rail stays
within 3% of the supply, with each bank taken at 2.5 mW and each 128x64
macro at 1.5 mW. The drop inside the block is measured from the feed points
given to the sign-off configuration. The drop in the SoC grid above comes on
top of it and is the SoC's share of the limit.
