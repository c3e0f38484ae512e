release_1_1: revisions A and B and revision B with ECO 1 by one clean-checkout make signoff
===========================================================================================

Commit 951d97a was cloned into an empty folder beside the project's home
checkout (so that sign-off's lock check applies) and run from there, with
an empty ``build/``::

    make signoff SIGNOFF_CORES=7 SIGNOFF_FLAGS=--release

The command exited 0 after 2 hours 41 minutes (04:37 to 07:18), with no
step run by hand. Sign-off gave SIGNOFF PASS with --release at all three
levels (xtc_reva and xtc_revb 29 checks passed each, xtc_revb_eco1 30),
and every own script passed on each of them.

Revisions A and B were built and went through the post-route ECO stage,
which found nothing to repair and handed each routed database on. As soon
as revision B's was written, ECO 1 started from it beside revision B's
checks: it applied the patch to a copy, synthesized the copy, edited and
routed the database in the post-route ECO stage (one attempt, with the 16
nets of ``eco/free_nets.txt`` freed up front), and timed the result, which
needed no repair. Revision B's database equals the one that runs
revb_eco1_2 and revb_eco1_3 started from (the same DEF but for its date
line, and the same timing at every corner and mode), and ECO 1 printed the
same figures as revb_eco1_3::

    eco1: placement check round 15, 0 new cells in faults with held wiring
    eco1: 48 cells added, 56 fill cells taken out
    eco: routing 100 nets around held wiring
    eco: 0 faults on changed nets in the check over 42180 44460 232560 161880

Verdict lines
-------------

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

From ``build/logs/signoff-revb-eco1.log``::

    eco: repair none
    eco: nothing to repair, the base is passed through unchanged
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
    SIGNOFF PARTIAL xtc_revb_eco1_idle (not signed off): 1 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record
    idle: 152798 standard cells 1.285 mW idle, 13.365 mW at load, 9.6% (limit 15.0%)
    idle: PASS
    signoff-revb-eco1: PASS

Figures
-------

Sign-off's figures of the three levels (``build/signoff/NAME/report.json``):

========================================  ==============  ==============  =================
Figure                                    xtc_reva        xtc_revb        xtc_revb_eco1
========================================  ==============  ==============  =================
Setup slack, worst                        +18.8 ps        +19.6 ps        +19.6 ps
Hold slack, worst                         +7.6 ps         +15.2 ps        +3.5 ps
Static IR drop, worst rail                2.04%           2.23%           2.23%
Power over the load window                63.99 mW        64.19 mW        64.22 mW
Placed cells                              49033           48881           48929
Signal wire                               332,150 um      324,491 um      325,135 um
cells_added, cells_moved, nets_rerouted   --              --              48, 0, 100
========================================  ==============  ==============  =================

The figures of xtc_reva and xtc_revb equal release 1.0.1's. Those of
xtc_revb_eco1 equal run revb_eco1_3's, and its mutants check caught 27 of
30 and 19 of 20 (survivors 0, 5, 11 and 109). At the end of the run, the
RTL tests on the frozen RTL passed too::

    FOURSTATE PASS
    MINIMUM RESET PASS
    IDLE GATES PASS

Not run in the release: the hand-off views (``make revb-eco1-handoff`` was
run on run revb_eco1_3's database, which the release reproduced, and
passed within 0.68 ps).
