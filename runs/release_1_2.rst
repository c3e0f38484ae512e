release_1_2: the three released levels and the 1.1 GHz grade by one clean-checkout make signoff
===============================================================================================

Commit f4a724c was cloned into an empty folder beside the project's home
checkout (so that sign-off's lock check applies) and run from there, with
an empty ``build/``::

    make signoff SIGNOFF_CORES=7 SIGNOFF_FLAGS=--release

It started at 13:00. Revision A's synthesis and floorplan came first; then
revisions A and B and the grade ran side by side at 7 threads each
(GRADE_CORES = 7), and ECO 1 started from revision B's database as soon as
the post-route ECO stage had written it. No step was run by hand.

The run ended at 16:20, after 3 hours 20 minutes, with no error from make
(make prints an error line for a failed target and printed none; the exit
status itself was not captured separately). Sign-off gave SIGNOFF PASS
with --release at all four levels: xtc_reva and xtc_revb 29 checks passed
each, xtc_revb_eco1 30 and xtc_reva_1100 29. Every own script passed on
each level, and the RTL tests at the end (four-state, minimum resets, idle
gates) passed.

The grade
---------

The grade's flow reproduced run reva_1100_2 figure for figure: the same
repair figures after the tree (-65.6 ps before, +18.0 ps and 65 hold
buffers after) and at global route (+19.868 ps), the same routed timing as
sign-off times it, and the same ECO stage (three Vt swaps, seven nets
changed, four and then two held neighbours freed, clean at the third
attempt)::

    eco: func/SS              -9.6          27.1
    eco: 0 cells added, 0 resized, 3 swapped in place, 0 removed, 7 nets changed
    eco: func/SS       -9.6 > 15.0   27.1 > 27.1         0 > 0         0 > 0         0 > 0

From ``build/logs/signoff-reva-1100.log`` (the log was cut where the ECO
stage began its timing, see the README's known weaknesses; read with
``grep -a``)::

    clock: insertion 274.2 ps at u_xbar.g_bank[8].wdata[1]$_DFFE_PP_/CLK
    clock: skew 67.8 ps
    clock: PASS
    pins: all checks passed
    floorplan: utilization 45.6% (6306 um2 cells, 11958 um2 macros, 40054 um2 core)
    floorplan: all checks passed
    slvt: PASS SLVT is 13.33% of 50397 cells
    SCAN PASS
    MINIMUM RESET GATES PASS
    SIGNOFF PASS xtc_reva_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    eco-timing: PASS stage and sign-off agree within 1 ps on the 20 worst setup and hold endpoints of each corner and mode, table in build/signoff/xtc_reva_1100/eco_timing.csv
    macro: PASS
    idle: 162929 standard cells 1.432 mW idle, 14.767 mW at load, 9.7% (limit 15.0%)
    idle: PASS
    signoff-reva-1100: PASS

Revisions A and B and ECO 1
---------------------------

Both revisions went through the post-route ECO stage, which found nothing
to repair and handed each routed database on.

From ``build/logs/signoff-reva.log``::

    eco: repair none
    eco: nothing to repair, the base is passed through unchanged
    clock: insertion 258.5 ps at u_seq.kernel_address[4]$_DFFE_PP_/CLK
    clock: skew 52.5 ps
    clock: PASS
    slvt: PASS SLVT is 11.84% of 49033 cells
    SCAN PASS
    MINIMUM RESET GATES PASS
    SIGNOFF PASS xtc_reva: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    eco-timing: PASS stage and sign-off agree within 1 ps on the 20 worst setup and hold endpoints of each corner and mode, table in build/signoff/xtc_reva/eco_timing.csv
    macro: PASS
    idle: 161478 standard cells 1.235 mW idle, 13.128 mW at load, 9.4% (limit 15.0%)
    idle: PASS
    signoff-reva: PASS

From ``build/logs/signoff-revb.log``::

    eco: repair none
    eco: nothing to repair, the base is passed through unchanged
    clock: insertion 262.7 ps at u_xbar.g_bank[7].wdata[14]$_DFFE_PP_/CLK
    clock: skew 41.9 ps
    clock: PASS
    pins: all checks passed
    slvt: PASS SLVT is 11.99% of 48881 cells
    SCAN PASS
    MINIMUM RESET GATES PASS
    SIGNOFF PASS xtc_revb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    eco-timing: PASS stage and sign-off agree within 1 ps on the 20 worst setup and hold endpoints of each corner and mode, table in build/signoff/xtc_revb/eco_timing.csv
    macro: PASS
    idle: 152689 standard cells 1.262 mW idle, 13.340 mW at load, 9.5% (limit 15.0%)
    idle: PASS

ECO 1 reproduced run revb_eco1_3 (one attempt, 100 nets routed, no
fault, nothing to repair). From ``build/logs/signoff-revb-eco1.log``::

    clock: insertion 262.6 ps at u_xbar.g_bank[7].wdata[14]$_DFFE_PP_/CLK
    clock: skew 41.9 ps
    clock: PASS
    pins: all checks passed
    slvt: PASS SLVT is 11.98% of 48929 cells
    SCAN PASS
    MINIMUM RESET GATES PASS
    FOURSTATE PASS
    MINIMUM RESET PASS
    IDLE GATES PASS
    SIGNOFF PASS xtc_revb_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    eco-timing: PASS stage and sign-off agree within 1 ps on the 20 worst setup and hold endpoints of each corner and mode, table in build/signoff/xtc_revb_eco1/eco_timing.csv
    macro: PASS
    idle: 152798 standard cells 1.285 mW idle, 13.365 mW at load, 9.6% (limit 15.0%)
    idle: PASS
    signoff-revb-eco1: PASS

Figures
-------

Sign-off's figures of the four levels (``build/signoff/NAME/report.json``):

========================================  ================  ================  ================  ================
Figure                                    xtc_reva          xtc_revb          xtc_revb_eco1     xtc_reva_1100
========================================  ================  ================  ================  ================
Setup slack, worst                        +18.8 ps          +19.6 ps          +19.6 ps          +15.0 ps
Hold slack, worst                         +7.6 ps           +15.2 ps          +3.5 ps           +8.9 ps
Static IR drop, worst rail                2.04%             2.23%             2.23%             1.76%
Power over the load window                63.99 mW          64.19 mW          64.22 mW          70.43 mW
Placed cells                              49033             48881             48929             50397
Signal wire                               332,150 um        324,491 um        325,135 um        335,049 um
Port-register skew, clk_core              23.8 ps           17.4 ps           17.6 ps           29.0 ps
Mutants caught, all / control             90.0%             90.0%             90.0%             90.0%
tile_cycles                               32960             32960             32960             32960
========================================  ================  ================  ================  ================

Against release 1.1 (finding S4 of the speed-grade review): every figure
of xtc_reva, xtc_revb and xtc_revb_eco1 in the table equals release 1.1's
(setup +18.8, +19.6 and +19.6 ps; hold +7.6, +15.2 and +3.5 ps; static
drop 2.04%, 2.23% and 2.23%; power 63.99, 64.19 and 64.22 mW; 49,033,
48,881 and 48,929 cells; wire 332,150, 324,491 and 325,135 um), as are
their own checks' figures (clock insertion and skew 258.5 and 52.5 ps,
262.7 and 41.9 ps, 262.6 and 41.9 ps; SLVT 11.84%, 11.99% and 11.98%;
idle power 9.4%, 9.5% and 9.6%) and ECO 1's frozen figures (48 cells
added, 0 moved, 100 nets rerouted). Mutants caught: 90.0% of all and
95.0% of the control draw at every level (27 of 30 and 19 of 20).

The grade's figures equal the sign-off run of run reva_1100_2 that
recorded them (setup +15.0 ps, hold +8.9 ps, 70.43 mW, 50,397 cells). Its
static drop, which that run did not measure, is 1.65% on VDD and 1.76% on
VSS (12.3 mV at clkbuf_far_5), below revision A's 2.04% although its power
is 10% higher; the worst points lie elsewhere in the two layouts, and
the cause was not traced further.

Not run in the release: the hand-off views (``make reva1100-handoff`` was
run on run reva_1100_2's database, whose timing the release reproduced, and
passed within 0.70 ps; the views of the released levels were not written
again).
