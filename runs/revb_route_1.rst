revb_route_1: revision B routed
===============================

Revision B was built with the flow of run reva_route_6 on its narrower
outline (239.436 x 162.540 um), in the same session and at the same thread
count.

==========================  ==================
Stage                       revb_route_1
==========================  ==================
After the tree              +3.4 / +16.2 ps
After global route          +0.1 / +20.0 ps, no overflow (12.6% of resources)
Detailed route passes       6, 0 violations
Final, slow corner          +19.1 / +25.1 ps
Final, fast corner          +275.8 / +12.5 ps
Clock insertion, skew       270.2 / 54.0 ps
SLVT share                  11.92%
==========================  ==================

Setup and hold are setup / hold slack from the flow's own reports, and the
clock figures are from scripts/check_clock.tcl on the routed database.
