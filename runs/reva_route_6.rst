reva_route_6: scan ports buffered, spread gate groups split
===========================================================

Run reva_route_5 left three misses in sign-off that came from the flow:
one scan_in hold path, five unbuffered scan ports and one clock-gate copy
with a slow clock edge. Two changes went in (commit bd9800c) and revision A
was rebuilt from the clock tree on.

- flow/scripts/route_pre.tcl puts an HB4xp67 hold buffer at each scan_in
  pin and a BUFx2 at each scan_out pin, before global routing, so the
  repair at global route times them.
- flow/scripts/cts_pre.tcl splits a gate's register group on down to
  single registers. It stopped at eight, which left _76604__copy9 with five
  registers 124 um apart. 66 gates now give 525 copies instead of 466.

==========================  ==================  ==================
Stage                       reva_route_5        reva_route_6
==========================  ==================  ==================
After the tree              +4.3 / +18.2 ps     +9.8 / +18.2 ps
After global route          +1.2 / +20.0 ps     +0.2 / +20.0 ps
Detailed route passes       5, 0 violations     5, 0 violations
Final, slow corner          +23.3 / -9.3 ps     +22.0 / +29.8 ps
Final, fast corner          +218.0 / -7.6 ps    +236.2 / +8.5 ps
Clock insertion, skew       263.8 / 60.3 ps     261.0 / 51.7 ps
SLVT share                  11.58%              11.85%
==========================  ==================  ==================

Setup and hold are given as setup / hold slack from the flow's own reports;
the clock figures are from scripts/check_clock.tcl on the routed database
with its extracted parasitics. The sign-off results are in the run table
and in the excerpt below.
