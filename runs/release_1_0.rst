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
