release_1_4: one make signoff of the mended RTL from a clean checkout
=====================================================================

Commit 128de3d (the RTL of commit cf3d860 and the flow with the ECO stage
that prints its summary from a variable) was cloned into an empty folder
beside the project's home checkout, so that sign-off's lock check applies,
and run from there with an empty ``build/``::

    make signoff SIGNOFF_CORES=7 SIGNOFF_FLAGS=--release

It started at 07:25 and ended at 09:50, after 2 hours 24 minutes, with
exit status 0. Revision A's synthesis and floorplan came first, then
revisions A and B and the grade side by side at 7 threads each. Their
routed databases were written between 08:16 and 08:23. ECO 1 started from
revision B's database after its ECO stage and wrote its own at 09:05. The
sign-off reports were written at 08:59 (A), 09:03 (B), 09:20 (grade) and
09:43 (ECO 1). No step was run by hand, and every level log is whole (no
zero bytes).

Sign-off gave SIGNOFF PASS with --release at all four levels, and every
own check passed. The make command's summary, in which the first three
test lines are ECO 1's on the patched RTL and the last three the RTL's::

    SIGNOFF PASS xtc_reva: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff-reva: PASS
    SIGNOFF PASS xtc_revb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff-revb: PASS
    FOURSTATE PASS
    MINIMUM RESET PASS
    IDLE GATES PASS
    SIGNOFF PASS xtc_revb_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    signoff-revb-eco1: PASS
    SIGNOFF PASS xtc_reva_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff-reva-1100: PASS
    FOURSTATE PASS
    MINIMUM RESET PASS
    IDLE GATES PASS

The record check passed at each level against the rows of run repair_1 in
``runs/signoff.csv``. Every figure of the four sign-off reports equals
release 1.3's except the RTL simulation's run time, and the mutants
checks drew the same survivors (0, 4, 12 and 109; 5 in place of 4 in ECO
1's patched RTL).

The post-route ECO stages
-------------------------

Revisions A and B met every limit when routed, and the stage handed each
database on unchanged. ECO 1 edited revision B's database in four
attempts, as in run repair_1. The grade's routed database had the same two
slew misses as in run repair_1, which the stage repaired at the first
attempt. From the level logs::

    eco: 84 nets changed, 13 freed for pin access or rule faults, 96 rerouted, at most 107 allowed
    eco: 3 cells added, 1 resized, 0 swapped in place, 0 removed, 8 nets changed
    eco: max slew violations                   2          0
    eco: 8 nets changed, 0 freed for pin access or rule faults, 8 rerouted, at most 18 allowed

Figures
-------

==================================  ============  ============  ============  =============
Figure                              xtc_reva      xtc_revb      eco1          xtc_reva_1100
==================================  ============  ============  ============  =============
checks passed with --release        29            29            30            29
setup, SS                           +29.3 ps      +35.6 ps      +35.6 ps      +14.7 ps
hold, FF                            +10.3 ps      +7.4 ps       +3.1 ps       +12.7 ps
IR drop, VDD / VSS                  1.40 / 1.46%  2.26 / 1.98%  2.26 / 1.98%  1.78 / 2.46%
power over the load window          64.08 mW      64.23 mW      64.25 mW      70.29 mW
placed cells                        48,919        48,821        48,869        49,455
utilization, routed                 47.7%         51.3%         51.3%         47.8%
clock insertion / skew, SS          273.5 / 65.8  279.3 / 64.9  279.7 / 65.2  278.2 / 53.0
SLVT share                          14.50%        14.63%        14.61%        14.73%
idle power of the cells             9.6%          9.4%          9.5%          9.7%
mutants, all / control              27/30, 19/20  27/30, 19/20  27/30, 19/20  27/30, 19/20
==================================  ============  ============  ============  =============

Hand-off views
--------------

``make signoff`` does not write the views. After the run they were written
and checked in the same checkout from each final database, with the
folder given so that no stage ran again::

    make handoff REVA_FINAL=build/reva/results/asap7/xtc/eco
    make revb-handoff REVB_FINAL=build/revb/results/asap7/xtc/eco
    make reva1100-handoff GRADE_FINAL=build/reva_1100/results/asap7/xtc/eco
    make revb-eco1-handoff ECO1_VIEWS_FINAL=build/eco1/work/results/asap7/xtc/eco

Each took 12 to 13 minutes, two at a time, and each check passed::

    check: PASS every view in build/handoff/reva matches its layout
    check: PASS every view in build/handoff/revb matches its layout
    check: PASS every view in build/handoff/reva_1100 matches its layout
    check: PASS every view in build/handoff/revb_eco1 matches its layout

Every arc is within 0.70 ps of the layout's timing (A), 0.71 ps (B and
ECO 1) and 0.80 ps (grade). ``scripts/doc_figures.py --build build --raw``
then printed the layout figures that the specification and the integration
notes quote (``runs/excerpts/release_1_4_doc_figures.txt``), and the pin
tables were written again from the routed databases by
``scripts/pin_table.tcl`` (only the run name changed). Run on the build
folder of release 1.3, the script prints the same figures.

Pictures: ``runs/pictures/release_1_4_reva.png``, ``release_1_4_revb.png``
and ``release_1_4_reva_1100.png`` (M2 to M7 and the macro outlines of each
final GDS).

What went wrong after the run
-----------------------------

A first attempt at revision B with ECO 1's views named the final folder by
the Makefile's own absolute form, so make took the flow's results as the
target and ran ECO 1's prerequisites. It started revision B's ECO stage
again, which empties its results folder, and re-streamed revision B's base
GDS from the same DEF before it was stopped. Revision B's ECO stage was then
run again (``make revb-eco``). It found nothing to repair and copied the
base database through, and its database, netlist, SPEF and SDC are
byte-equal to the base files that sign-off read. Its GDS is a fresh stream
of the same DEF. Revision B's views had been written and checked before
the stop, and its picture was drawn from the new stream. ECO 1's database
was not touched.

The whole sign-off of revision B was then run again on the rebuilt folder,
into a folder of its own so that the release's report stays::

    signoff run signoff/xtc_revb.toml --release -D results=build/revb/results/asap7/xtc/eco -j 7 --out build/signoff/xtc_revb_restored
    SIGNOFF PASS xtc_revb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

It took 26 minutes, and every figure of its report equals the release
run's except the RTL simulation's run time. The own checks of revision B
were not run again on it.

What was not checked
--------------------

Commits after 128de3d change documents, run records, pictures and
``scripts/doc_figures.py`` with ``scripts/raw_model.tcl``, which read
build folders only. No file that the flow or ``make signoff`` reads was
changed after the run.
