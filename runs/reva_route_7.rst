reva_route_7 and revb_route_2: scan_mode freed for repair
=========================================================

The whole sign-off runs of reva_route_6 and revb_route_1 failed electrical
on one net. The scan_mode port drives an inverter at the west end of the
north edge whose output runs 185 um east to the reset bypass logic (0.49 ns
at the slow corner in revision A, 0.52 ns in B, limit 0.32 ns). Both modes
hold scan_mode by case analysis, so the flow's repair saw the net as
constant and skipped it.

flow/scripts/route_pre.tcl now removes the case analysis on scan_mode and
scan_en before the design repair ahead of global routing. Both revisions
were rerouted from the clock tree database of runs reva_route_6 and
revb_route_1, and finished with the stock fill, report and GDS steps.

=================================  ===============  ===============
Item                               reva_route_7     revb_route_2
=================================  ===============  ===============
Detailed route passes              5, 0 violations  5, 0 violations
Final report, slow (setup / hold)  +17.2 / +29.6    +16.6 / +24.1
Final report, fast (setup / hold)  +224.3 / +8.5    +279.0 / +11.9
Sign-off electrical                13 of 14 pass    13 of 14 pass
Sign-off slack, clocks             pass, pass       pass, pass
=================================  ===============  ===============

The one electrical item that failed was the stale pending row for the
slew miss, which the run found nothing under. Only these three checks were
run (``signoff run ... --only electrical,slack,clocks``). The whole
sign-off run, the own checks and the idle-power run of these databases
were not made, so the results table still gives runs reva_route_6 and
revb_route_1.
