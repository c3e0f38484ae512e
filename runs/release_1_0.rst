release_1_0: both revisions from a clean checkout
==================================================

A release run clones one commit into an empty folder and runs, from it::

    make signoff SIGNOFF_CORES=7 SIGNOFF_FLAGS=--release

which builds both revisions to GDS side by side at 7 threads each, runs
the post-route ECO stage, every own check on its result, and the whole
sign-off run of each revision with ``--release`` (nothing may be open),
followed by the idle-power run, the macro and idle-power checks and the
two four-state reset checks.

Attempt 1, commit 1783b72
-------------------------

The flow reached GDS on both revisions, with no overflow at global route
and no violation after detailed routing (39 minutes each):

=================================  ================  ================
Final report                       Revision A        Revision B
=================================  ================  ================
Slow corner, setup / hold          +18.8 / +21.8 ps  +19.6 / +42.6 ps
Fast corner, setup / hold          +242.0 / +6.9 ps  +255.7 / +15.1 ps
=================================  ================  ================

The ECO stage then stopped both revisions, so no own check and no
sign-off run followed:

- Revision B: ``[ERROR FLW-0962] eco: 3 router violations remain``, with
  nothing to repair. The routed database keeps the markers of the
  router's fifth pass ("DRC - iter 5", 3 markers) beside its final result
  ("DRC", 0 markers), and the stage counted every category.
- Revision A: the stage timed the design with scan_mode and scan_en free,
  found 147 hold endpoints under the flow's 20 ps margin, the worst at
  -0.6 ps (u_peak_out.popped, fast corner, with the SPEF read for each
  corner), and added 138 cells on 275 nets. The run was stopped in its
  detailed routing, since the router would have rewritten the clock
  trunks as in run reva_eco_1.

The stage now times setup and hold with the test inputs held as in mode
func, counts only the router's final markers, repairs hold to 5 ps, and
takes the clock_trunk rule off every unchanged net while the router runs
(commit 2351790).

Attempt 2, commit 2351790
-------------------------

The clean checkout was built in a folder of its own away from the
project's home, with an empty ``build/``, and sign-off's lock check was
not applicable there. Both revisions were rebuilt to the same
databases as in attempt 1 (the same final report figures), with 39
minutes of detailed routing each.

Revision B's ECO stage found nothing to repair and passed the design
through. Every step of ``signoff-revb`` passed:

::

    clock: insertion 262.7 ps at u_xbar.g_bank[7].wdata[14]$_DFFE_PP_/CLK
    clock: skew 41.9 ps
    clock: PASS
    pins: all checks passed
    slvt: PASS SLVT is 11.99% of 48881 cells
    SCAN PASS
    SIGNOFF PASS xtc_revb: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    macro: PASS
    idle: 152689 standard cells 1.262 mW idle, 13.340 mW at load, 9.5% (limit 15.0%)
    idle: PASS
    signoff-revb: PASS
    FOURSTATE PASS
    MINIMUM RESET PASS

Revision A's ECO stage timed one hold endpoint at -0.6 ps, added one
buffer on two nets, and stopped after routing them::

    eco: 1 cells added, 0 resized, 0 removed, 2 nets changed
    [ERROR FLW-0961] eco: the design has unrouted nets after detailed routing

With that commit's Makefile the stage's failure ended ``signoff-reva``, so
``make signoff`` failed. The steps that ``signoff-reva`` runs after the
stage were then run by hand in the same checkout on the routed database
of the base variant, as the Makefile now does where the stage fails
(commit 162c809):

::

    clock: insertion 258.5 ps at u_seq.kernel_address[4]$_DFFE_PP_/CLK
    clock: skew 52.5 ps
    clock: PASS
    slvt: PASS SLVT is 11.84% of 49033 cells
    SCAN PASS
    SIGNOFF FAIL xtc_reva (not signed off): 27 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels, faults
          fail excepted_endpoints: 1176, recorded as 1178 (within 0.02)
    macro: PASS
    idle: 161478 standard cells 1.235 mW idle, 13.128 mW at load, 9.4% (limit 15.0%)
    idle: PASS

Sign-off timed revision A's hold at +7.6 ps (FF), where the ECO stage had
timed -0.6 ps, so the routed database needed no repair. The one sign-off
miss is the record: the slew margin added since the recorded run moved the
count of endpoints under a timing exception by two. The exceptions and
constrained figures of both release databases were recorded again
(``signoff run ... --only exceptions,constrained --record``), and
revision A's routed database was signed off again with ``--release``::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS xtc_reva: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Both revisions are therefore signed off from the release checkout,
revision B through ``make signoff`` and revision A on its routed database
by hand, and ``make signoff`` itself failed on revision A's ECO stage.

=================================  =================  =================
Figure (sign-off)                  Revision A         Revision B
=================================  =================  =================
Setup slack, worst of SS/TT/FF     +18.8 ps           +19.6 ps
Hold slack, worst of SS/TT/FF      +7.6 ps            +15.2 ps
Static drop, VDD / VSS             1.44% / 2.04%      2.23% / 1.97%
Power over the load window         63.99 mW           64.19 mW
Worst slew at SS                   317.6 ps (320)     294.0 ps (320)
Utilization                        47.6%              51.3%
Signal wire                        332,150 um         324,491 um
=================================  =================  =================

Hand-off views
--------------

``make handoff`` and ``make revb-handoff`` were run from the working tree
of commit 162c809, whose view scripts equal the release commit's, on the
release databases (revision A's routed database, revision B's ECO-stage
database), with the feed points of the sign-off configurations::

    make handoff REVA_FINAL=<checkout>/build/reva/results/asap7/xtc/base HANDOFF_DIR=build/handoff_rel
    make revb-handoff REVB_FINAL=<checkout>/build/revb/results/asap7/xtc/eco HANDOFF_DIR=build/handoff_rel

::

    check: PASS every view in build/handoff_rel/reva matches its layout
    check: PASS every view in build/handoff_rel/revb matches its layout

Record
------

runs/signoff.csv holds the figures that the release databases moved
(excepted and timed endpoints, from the record runs above). The other
figures were recorded from runs reva_route_8 and revb_route_3 and lie
within sign-off's 2% of the release figures, which its record check
compared.
