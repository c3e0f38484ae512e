release_1_3: the four levels of run repair_1 signed off with --release
======================================================================

Run repair_1 (runs/repair_1.rst) built every level from the mended RTL of
commit cf3d860 and recorded its figures. Release 1.3 signed off those
databases in the same work checkout, with the records of commits c32b109,
3423f94 and 2008fa2 in ``runs/signoff.csv``::

    make signoff-reva NUM_CORES=7 SIGNOFF_FLAGS=--release
    make signoff-revb NUM_CORES=7 SIGNOFF_FLAGS=--release SIGNOFF_ECO1=1
    make signoff-reva-1100 NUM_CORES=7 SIGNOFF_FLAGS=--release

Each target reused its level's routed database, ran the post-route ECO
stage on it again, every own check and the whole sign-off run with
--release. ``make signoff-revb`` ran ECO 1 again from revision B's
database beside revision B's checks, from the patch to the edit and its
four routing attempts. The RTL tests that ``make signoff`` runs at its end
(four-state, minimum resets, idle gates) were run on their own and passed.
This is not the one ``make signoff`` from a clean checkout of releases
1.0.1 to 1.2; a clean checkout builds the flows up to placement in CI only.

Revisions A and B and ECO 1
---------------------------

Both revisions went through the ECO stage, which found nothing to repair
and handed each routed database on. ECO 1 repeated run repair_1's edit
(48 cells added, 84 nets changed, 13 held nets freed over four attempts,
96 rerouted) and needed no repair.

From ``build/logs/release/signoff-reva.log``::

    eco: nothing to repair, the base is passed through unchanged
    clock: insertion 273.5 ps at u_xbar.g_bank[8].wdata[30]$_DFFE_PP_/CLK
    clock: skew 65.8 ps
    slvt: PASS SLVT is 14.50% of 48919 cells
    SCAN PASS
    MINIMUM RESET GATES PASS
    SIGNOFF PASS xtc_reva: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    eco-timing: PASS stage and sign-off agree within 1 ps on the 20 worst setup and hold endpoints of each corner and mode, table in build/signoff/xtc_reva/eco_timing.csv
    macro: PASS
    idle: 161610 standard cells 1.272 mW idle, 13.215 mW at load, 9.6% (limit 15.0%)
    signoff-reva: PASS

From ``build/logs/release/signoff-revb.log``::

    eco: nothing to repair, the base is passed through unchanged
    clock: insertion 279.3 ps at u_peak_out.queue[31]$_DFFE_PP_/CLK
    clock: skew 64.9 ps
    pins: all checks passed
    slvt: PASS SLVT is 14.63% of 48821 cells
    SCAN PASS
    MINIMUM RESET GATES PASS
    SIGNOFF PASS xtc_revb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    eco-timing: PASS stage and sign-off agree within 1 ps on the 20 worst setup and hold endpoints of each corner and mode, table in build/signoff/xtc_revb/eco_timing.csv
    macro: PASS
    idle: 152591 standard cells 1.258 mW idle, 13.380 mW at load, 9.4% (limit 15.0%)
    signoff-revb: PASS

From ``build/logs/signoff-revb-eco1.log``::

    clock: insertion 279.7 ps at u_peak_out.queue[31]$_DFFE_PP_/CLK
    clock: skew 65.2 ps
    pins: all checks passed
    slvt: PASS SLVT is 14.61% of 48869 cells
    SCAN PASS
    MINIMUM RESET GATES PASS
    FOURSTATE PASS
    MINIMUM RESET PASS
    IDLE GATES PASS
    SIGNOFF PASS xtc_revb_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    eco-timing: PASS stage and sign-off agree within 1 ps on the 20 worst setup and hold endpoints of each corner and mode, table in build/signoff/xtc_revb_eco1/eco_timing.csv
    macro: PASS
    idle: 152701 standard cells 1.277 mW idle, 13.399 mW at load, 9.5% (limit 15.0%)
    signoff-revb-eco1: PASS

The crossing of ECO 1 from the tile start to the count has +306.2 ps of
setup slack, +182.9 ps of hold slack and 88.2 ps of transition at worst
(``eco/crossing_path.tcl`` on the release database, SS, func;
``runs/excerpts/release_1_3_eco1_crossing.txt``).

The grade
---------

The grade's ECO stage repaired the same two slew misses of the routed
database as in run repair_1 and routed the same eight nets at the first
attempt. From ``build/logs/release/signoff-reva-1100.log`` (read with
``strings``, see the README's known weaknesses)::

    clock: insertion 278.2 ps at u_peak_out.queue[56]$_DFFE_PP_/CLK
    clock: skew 53.0 ps
    pins: 66 of 66 east pins exactly in place
    pins: all checks passed
    floorplan: utilization 45.5% (6285 um2 cells, 11958 um2 macros, 40054 um2 core)
    slvt: PASS SLVT is 14.73% of 49455 cells
    SCAN PASS
    MINIMUM RESET GATES PASS
    SIGNOFF PASS xtc_reva_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    eco-timing: PASS stage and sign-off agree within 1 ps on the 20 worst setup and hold endpoints of each corner and mode, table in build/signoff/xtc_reva_1100/eco_timing.csv
    macro: PASS
    idle: 162141 standard cells 1.425 mW idle, 14.629 mW at load, 9.7% (limit 15.0%)
    signoff-reva-1100: PASS

``scripts/worst_paths.tcl`` on the release database
(``runs/excerpts/release_1_3_reva_1100_paths.txt``) gives WNS +14.7 ps,
kernel taps to the lanes (the worst class, 283 of the 2,403 worst
endpoints), then the windows to the lanes at +24.7 ps. The port paths have
+62.1 ps (pk_ready) and +69.3 ps (in_valid) or more, and the re-finder's
own paths +65.9 ps.

Figures
-------

==================================  ===========  ===========  ===========  ===========
Figure (sign-off)                   xtc_reva     xtc_revb     eco1         xtc_reva_1100
==================================  ===========  ===========  ===========  ===========
checks passed with --release        29           29           30           29
setup, SS                           +29.3 ps     +35.6 ps     +35.6 ps     +14.7 ps
hold, FF                            +10.3 ps     +7.4 ps      +3.1 ps      +12.7 ps
IR drop, VDD / VSS                  1.40 / 1.46% 2.26 / 1.98% 2.26 / 1.98% 1.78 / 2.46%
power over the load window          64.08 mW     64.23 mW     64.25 mW     70.29 mW
placed cells                        48,919       48,821       48,869       49,455
utilization, routed                 47.7%        51.3%        51.3%        47.8%
mutants, all / control              27/30, 19/20 27/30, 19/20 27/30, 19/20 27/30, 19/20
==================================  ===========  ===========  ===========  ===========

Hand-off views
--------------

After the release, the views of each level were written from its release
database and checked against it, with the final folder given so that the
ECO stage did not run again (for example ``make handoff
REVA_FINAL=build/reva/results/asap7/xtc/eco``). Every check passed::

    check: PASS every view in build/handoff/reva matches its layout
    check: PASS every view in build/handoff/revb matches its layout
    check: PASS every view in build/handoff/revb_eco1 matches its layout
    check: PASS every view in build/handoff/reva_1100 matches its layout

The largest gap of an arc against the layout's timing, over both modes and
the three corners, is 0.70 ps (revision A), 0.71 ps (revision B and ECO 1)
and 0.80 ps (the grade), against the 5 ps of check_views.py.

The figures of every level equal run repair_1's. Pictures:
``runs/pictures/release_1_3_reva.png``, ``release_1_3_revb.png`` and
``release_1_3_reva_1100.png`` (M2 to M7 and the macro outlines of each
final GDS).
