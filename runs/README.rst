Runs
====

Each run that decided something has a record beside this table. Figures
at global placement are at the slow corner, before design repair, and rest
on the typical-only SRAM timing views with a 10% derate, so they are
estimates. Figures at GDS are the flow's final report at the slow corner;
sign-off's own figures are in the records and in signoff.csv. The ECO 1
rows give the post-route ECO stage's timing, taken as sign-off times (setup
at SS, hold at FF, both modes). Rev A11 is revision A at the 1.1 GHz
grade (level xtc_reva_1100, clk_core 909 ps); its figures marked (so) are
the post-route ECO stage's timing as sign-off times it (as are the rows of
repair_1 and release_1_3 so marked, whose utilization is sign-off's), its
global route
figures the flow's repair, and its utilization that of
``scripts/worst_paths.tcl`` without taps and fill. A dash means
the stage was not reached or the figure was not read.

=============  ===  ============  ==========  ========  =========  ========  ===========================  =============
Run            Rev  Stage         WNS (ps)    TNS (ps)  Hold (ps)  Overflow  DRC                          Util / area
=============  ===  ============  ==========  ========  =========  ========  ===========================  =============
reva_place_1   A    global place  -68.4       -667.7    --         --        --                           45.8%
reva_place_2   A    global place  -22.8       -99.1     --         --        --                           45.1%
reva_place_3   A    global place  +47.4       0.0       --         --        --                           44.9%
revb_place_1   B    global place  -50.1       -263.0    --         --        --                           50.6%
reva_route_2   A    global route  -9.5        -9.5      +20.0      0         --                           11.8% routing
reva_route_3   A    detail route  +0.7 (grt)  0.0       +20.0      0         stopped at 70% of pass 1     --
revb_place_2   B    global place  +52.2       0.0       --         --        --                           49%
reva_route_4   A    detail route  +1.0 (cts)  0.0       +19.5      0         2,267 after pass 2, stopped  --
reva_clock_1   A    clock tree    +2.4        0.0       +16.8      --        --                           --
revb_place_3   B    global place  +50.7       0.0       --         --        --                           --
reva_route_5   A    GDS           +23.3       0.0       -9.3       0         0                            47.6%
reva_route_6   A    GDS           +22.0       0.0       +29.8      0         0                            --
revb_route_1   B    GDS           +19.1       0.0       +25.1      0         0                            --
reva_route_7   A    GDS           +17.2       0.0       +29.6      0         0                            --
revb_route_2   B    GDS           +16.6       0.0       +24.1      0         0                            --
reva_route_8   A    GDS           +27.2       0.0       +32.2      0         0                            47.6%
revb_route_3   B    GDS           +26.6       0.0       +24.1      0         0                            --
revb_eco1_1    B    ECO 1 route   --          --        --         --        5 router, 21 splice faults   --
revb_eco1_2    B    ECO 1 GDS     +19.6       0.0       +3.0       --        0 after 5 attempts           --
revb_eco1_3    B    ECO 1 GDS     +19.6       0.0       +3.5       --        0                            --
release_1_0    A    GDS           +18.8       0.0       +21.8      0         0                            47.6%
release_1_0    B    GDS           +19.6       0.0       +42.6      0         0                            51.3%
reva_eco_2     A    ECO           +22.0       0.0       +30.7      --        0 (sign-off routing pass)    --
release_1_0_1  A    GDS           +18.8       0.0       +21.8      0         0                            47.6%
release_1_0_1  B    GDS           +19.6       0.0       +42.6      0         0                            51.3%
reva_1100_1    A11  global place  -2.4        -2.4      --         --        --                           45.0%
reva_1100_1    A11  global route  +0.04       0.0       +20.0      0         --                           --
reva_1100_1    A11  GDS           -2.5 (so)   -2.5      +5.6 (so)  0         0                            47.3%
reva_1100_2    A11  global route  +19.9       0.0       +20.0      0         --                           --
reva_1100_2    A11  GDS           -9.6 (so)   -9.6      +8.9 (so)  0         0                            47.4%
reva_1100_2    A11  ECO           +15.0 (so)  0.0       +8.9 (so)  --        0, 3 Vt swaps, 13 nets       47.4%
release_1_2    A    GDS           +18.8       0.0       +21.8      0         0                            47.6%
release_1_2    B    GDS           +19.6       0.0       +42.6      0         0                            51.3%
release_1_2    A11  ECO           +15.0 (so)  0.0       +8.9 (so)  0         0, 3 Vt swaps, 13 nets       48.0%
repair_1       A    GDS           +29.3 (so)  0.0       +10.3 (so) 0         0                            47.7%
repair_1       B    GDS           +35.6 (so)  0.0       +7.4 (so)  0         0                            51.3%
repair_1       B    ECO 1 GDS     +35.6 (so)  0.0       +3.1 (so)  --        0 after 4 attempts           --
repair_1       A11  clock tree    +20.1       0.0       +19.2      --        --                           --
repair_1       A11  ECO           +14.7 (so)  0.0       +12.7 (so) 0         0, 2 slew repairs, 8 nets    47.8%
release_1_3    A    GDS           +29.3 (so)  0.0       +10.3 (so) 0         0                            47.7%
release_1_3    B    GDS           +35.6 (so)  0.0       +7.4 (so)  0         0                            51.3%
release_1_3    A11  ECO           +14.7 (so)  0.0       +12.7 (so) 0         0, 2 slew repairs, 8 nets    47.8%
release_1_4    A    GDS           +29.3 (so)  0.0       +10.3 (so) 0         0                            47.7%
release_1_4    B    GDS           +35.6 (so)  0.0       +7.4 (so)  0         0                            51.3%
release_1_4    B    ECO 1 GDS     +35.6 (so)  0.0       +3.1 (so)  --        0 after 4 attempts           --
release_1_4    A11  ECO           +14.7 (so)  0.0       +12.7 (so) 0         0, 2 slew repairs, 8 nets    47.8%
=============  ===  ============  ==========  ========  =========  ========  ===========================  =============

Records
-------

- synth_taps.rst: cell counts for KERNEL_TAPS 3, 4 and 5, and the choice of 5.
- reva_place_1.rst: the first placement of the RTL, the supply fault found
  by the placement check, and the two groups of failing paths.
- reva_place_2.rst: the RTL changes for the pk_ready and lane paths, on the
  five-tap netlist and the resized outline.
- reva_place_3.rst: one scale register per lane, which closed placed timing.
- reva_route_1.rst: the first clock tree runs, channel blockages and the
  SRAM clock pins in hold repair.
- reva_route_2.rst: the clock tree and global route of the closed netlist.
- reva_route_3.rst: detailed routing past bank 7, then the kernel store's
  pins, and the stores put on the M4 track grid.
- revb_place_1.rst: the revision B outline and floorplan, and its pin check.
- revb_place_2.rst: revision B on the resized outline, and the snapped clock
  entry that first failed the pin check.
- reva_route_4.rst: detailed routing with the stores on the M4 grid, and
  the rect-only markers of the double-width trunk rule.
- reva_clock_1.rst: the clock hooks that meet the insertion and skew
  targets, and what the tree builder's options did.
- reva_route_5.rst: the first routed database and whole sign-off run, its
  misses and their causes, and the ECO that did not converge.
- reva_route_6.rst: the scan ports buffered and the gate groups split, and
  what that changed.
- revb_route_1.rst: revision B routed with the same flow.
- reva_route_7.rst: scan_mode and scan_en freed for the repair, both
  revisions rerouted, and the checks run on them.
- reva_grid_1.rst: the static drop measured again under the frozen limits,
  its cause in the M7 to M9 mesh, and the denser grid tried on the routed
  database.
- reva_eco_1.rst: the post-route ECO stage on the scan_mode slew miss of
  reva_route_6, and the clock nets that its router rewrote.
- reva_route_8.rst: both revisions on the denser grid, with the whole
  sign-off run and the worst paths by group.
- release_1_0.rst: the clean-checkout ``make signoff`` of both revisions,
  its two attempts, the verdict lines of every check, and the hand-off views.
- reva_eco_2.rst: the ECO stage timed as sign-off times, the clock nets
  that the router rewrote, and the changed nets routed around held wiring
  on reva_route_6's slew miss.
- release_1_0_1.rst: the clean-checkout ``make signoff`` of release 1.0.1,
  with the verdict lines of both levels and every own check, and the time
  of each stage.
- revb_eco1_1.rst: the first ECO 1 edit, on an older database, whose new
  cells shorted with held wiring.
- revb_eco1_2.rst: ECO 1 on revision B's release database, the splice
  check's stale router copy, the attempts that freed held nets, and the
  crossing's path.
- revb_eco1_3.rst: ECO 1 with escaped register names, the database for the
  release, with sign-off's frozen figures against the ECO's goals.
- release_1_1.rst: the clean-checkout ``make signoff`` of release 1.1, which
  signs off xtc_reva, xtc_revb and xtc_revb_eco1, with every level's
  verdict lines and figures.
- release_1_2.rst: the clean-checkout ``make signoff`` of release 1.2, which
  signs off xtc_reva, xtc_revb, xtc_revb_eco1 and the 1.1 GHz grade
  xtc_reva_1100, with every level's verdict lines and figures against
  release 1.1.
- reva_1100_1.rst: the 1.1 GHz grade with revision A's flow, the worst
  paths by class at placement, after the tree and routed, and the ECO
  reroutes that did not converge.
- reva_1100_2.rst: setup repair to 20 ps from the tree on, the one tap-tree
  branch that routing made 30 ps slower, and the Vt-swap repair of the ECO
  stage, the database that was recorded for the grade.
- repair_1.rst: every level laid out again from the mended RTL, the
  grade's scan chain that ended on a synchronizer's first stage, and the
  grade's slew repair in the ECO stage.
- release_1_3.rst: the sign-off of the four levels of run repair_1 with
  --release, with every level's verdict lines and figures.
- release_1_4.rst: the clean-checkout ``make signoff`` of release 1.4,
  which signs off the four levels of the mended RTL, their hand-off views
  and the layout figures of the documents.
- checks.rst: each check of the project's own and the bad input it failed on.
