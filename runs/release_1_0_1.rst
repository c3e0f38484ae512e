release_1_0_1: both revisions signed off by one clean-checkout make signoff
===========================================================================

Commit 56473d6 was cloned into an empty folder beside the project's home
checkout (so that sign-off's lock check applies) and run from there, with
an empty ``build/``::

    make signoff SIGNOFF_CORES=7 SIGNOFF_FLAGS=--release

The command exited 0 after 135 minutes 40 seconds (20:06 to 22:22), with
no step run by hand. Both revisions went through the post-route ECO
stage, which timed each routed database at FF, SS and TT in func and shift,
found nothing to repair and handed it on unchanged. Every own check and
both whole sign-off runs passed.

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
    signoff-revb: PASS

and at the end of the run, from its console::

    FOURSTATE PASS
    MINIMUM RESET PASS
    IDLE GATES PASS

Among sign-off's checks, lock passed (2 of 2), record 20 of 20, gatesim
22 of 22 on each revision (the eleven bench runs on the synthesized and the
final netlist), and mutants 27 of 30 and 19 of 20. The largest gap of the
ECO timing comparison was 0.01 ps on both revisions.

Time of each stage
------------------

Stage times are from the flow's logs (``util/genElapsedTime.py``) and from
the times at which each step wrote its results.

================================  ================  ================
Stage                             Revision A        Revision B
================================  ================  ================
Synthesis                         3 min 28 s        3 min 24 s
Floorplan                         1 min 53 s        1 min 53 s
Placement                         7 min 3 s         6 min 10 s
Clock tree                        6 min 9 s         7 min 11 s
Global route                      7 min 53 s        7 min 57 s
Detailed route                    47 min 6 s        47 min 13 s
Fill, GDS merge, final report     6 min 54 s        5 min 51 s
ECO stage (nothing to repair)     1 min 5 s         1 min 17 s
Clock, SLVT, pins, scan, gates    4 min 50 s        5 min 15 s
Sign-off, whole run (--release)   37 min 9 s        35 min 57 s
ECO timing, macro and idle power  7 min 6 s         6 min 50 s
================================  ================  ================

Both revisions synthesize the same netlist (their synthesis databases
have the same hash in the flow's log). The four-state, minimum-reset and
idle-gate simulations at the end took under a minute together.

Figures
-------

Both databases are the same as release 1.0's (commit 2351790): the DEF of
revision A's routed database differs from that release's in its date line
alone, and revision B's sign-off figures repeat.

=================================  =================  =================
Figure (sign-off)                  Revision A         Revision B
=================================  =================  =================
Setup slack, worst of SS/TT/FF     +18.8 ps           +19.6 ps
Hold slack, worst of SS/TT/FF      +7.6 ps            +15.2 ps
Static drop, VDD / VSS             1.44% / 2.04%      2.23% / 1.97%
Power over the load window         63.99 mW           64.19 mW
Worst slew at SS                   317.6 ps (320)     294.0 ps (320)
Clock-pin slew at TT               40.7 ps (60)       37.0 ps (60)
Port register skew, worst corner   23.8 ps (50)       17.4 ps (50)
Utilization                        47.6%              51.3%
Placed cells                       49,033             48,881
Signal wire                        332,150 um         324,491 um
Timed, excepted endpoints          27,902, 1,176      27,982, 1,192
=================================  =================  =================

The figures of runs/signoff.csv were then recorded from these databases
(``signoff run signoff/xtc_revX.toml --record --only
bench,size,placement,routing,power,slack,constrained,exceptions -D
results=<checkout>/build/revX/results/asap7/xtc/eco``), which are the
checks that give the recorded figures.

Not run
-------

- The hand-off views were not written again from these databases. Those
  of release 1.0 came from the same layouts.
- The ECO stage's routing was not exercised here, since nothing missed. The
  check after the splice (commit c8711d0) came after this commit, and was
  shown on run reva_route_6's database in runs/reva_eco_2.rst.
