reva_route_4: detailed routing with the stores on the M4 grid
=============================================================

With the kernel and peak stores on the 2.16 um grid (commit f7aa50d), the
router got through pin access and the first pass without the DRT-0255 stop
of run reva_route_3. After the tree, setup was +1.0 ps and hold +19.5 ps.
Global routing had no overflow (11.8% of the resources in use).

The violations then fell slowly, and most of them could not be repaired:

=========  ==========
Pass       Violations
=========  ==========
0          14,361
1          2,777
2          2,267
=========  ==========

Of the 2,267 markers after pass 2, 1,098 on M4 and 340 on M5 were rect-only
shapes. The 361 trunk nets carried a rule of double width and double
spacing. The kit's width tables allow only 24 nm or 120 nm and wider on M4
and M5, and 32 nm or 160 nm on M6 and M7, so a 48 nm wire joined to a
minimum via enclosure forms an L-shaped or T-shaped polygon, which the
rect-only rule forbids. The run was stopped in pass 3.

Fix
---

The trunk rule now doubles spacing only (flow/scripts/cts_post.tcl). The
same run also took the new clock hooks of run reva_clock_1, so the next
routing run is reva_route_5.
