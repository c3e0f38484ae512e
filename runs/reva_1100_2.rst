reva_1100_2: setup repair to a 20 ps margin from the clock tree on
===================================================================

Run reva_1100_1 repaired setup to 0 ps after the tree and at global route
and came out of detailed routing at -2.5 ps. This run keeps its synthesis,
floorplan and placement (the same databases) and repairs setup to 20 ps
after the tree and at global route (``XTC_SETUP_MARGIN = 20`` in
``flow/reva_1100/config.mk``, read by ``flow/scripts/cts_post.tcl`` and
``flow/scripts/route_pre.tcl``; the floorplan's repair keeps no margin),
at 7 threads. The run was made with SETUP_SLACK_MARGIN = 20 on the flow's
command line from the clock tree on; the configuration was then written as
above, and a build of the tree from it gave the same database (the same
checksum) and the same repair at global route, to the last figure.

Clock tree and global route
---------------------------

=============================================  ============  ============
Figure (slow corner)                           reva_1100_1   reva_1100_2
=============================================  ============  ============
setup after the repair after the tree          -2.1 ps       +18.0 ps
hold after the repair after the tree           +16.9 ps      +8.4 ps
setup after the repair at global route         +0.04 ps      +19.9 ps
global route overflow                          0             0
global route wire length                       412,538 um    412,677 um
=============================================  ============  ============

At a 20 ps setup margin, hold repair after the tree stopped at +8.4 ps
(RSZ-0064, unable to repair every hold check within the 20 ps margin
without breaking setup). ``scripts/worst_paths.tcl`` with the built tree
(``runs/excerpts/reva_1100_2_cts_paths.txt``): 49,731 cells, 11.94% SLVT,
47.1% utilization, WNS +17.3 ps, and every class of the 2,396 worst
endpoints at +17.3 ps or more (in_valid to the ingress clock gates +17.3,
pk_ready to the peak queue +17.5, kernel taps to the lanes +18.0, inside
the lanes +20.7 ps).

Detailed routing and the routed database
----------------------------------------

Detailed routing took 43 minutes and ended with 0 violations. Timed as
sign-off times it (the post-route ECO stage, one session a corner and
mode)::

    eco: mode                setup          hold
    eco: func/FF             211.2           8.9
    eco: func/SS              -9.6          27.1
    eco: func/TT             164.7          22.0
    eco: shift/FF           4804.3           8.9
    eco: shift/SS           4619.4          27.1
    eco: shift/TT           4739.0          22.0

One endpoint misses, the same as in run reva_1100_1:
u_kernel.taps[24] to lane 1 low_products[62] at -9.6 ps; the next is
+12.5 ps, and every other class has +28.8 ps or more
(``runs/excerpts/reva_1100_2_route_paths.txt``: 50,397 cells, 13.32% SLVT,
47.4% utilization; pk_ready to the queue +74.2 ps, in_valid to the ingress
+71.5 ps, the synchronizer to pk_valid +111.5 ps and to in_ready
+140.4 ps, rst_core_n to the clears +872.3 ps, and through the clear arc to
in_ready +109.5 ps and to pk_valid +92.9 ps).

The path (``runs/excerpts/reva_1100_2_tap24.txt``) leaves the tap
register through two buffers of its fanout tree; the second, a BUFx10
with 44 loads and 50.1 fF, reaches one BUFx2 in lane 1 over a wire of
86.6 ps, where the slew is 261.8 ps. The estimate at global route had the
path at +19.9 ps or better, so the routed wire of that one branch took
about 30 ps more than its estimate. The same branch bound run reva_1100_1
(-2.5 ps).

The ECO stage
-------------

Resizing and buffering on this routed database (a setup margin of 10 ps)
added one cell and resized two, and the nets that they changed were
routed around the held wiring: each of three attempts met corner-spacing
faults with held neighbours (5, 5 and 4) and freed them, and the stage
failed after its third attempt, as in run reva_1100_1. A later run of it
with ten attempts was stopped at its first attempt when the Vt-swap
repair below was ready.

The stage now repairs the grade's setup by Vt swaps alone
(``ECO_VT_SWAP = 1``: ``repair_timing -sequence vt_swap
-match_cell_footprint``, to a 10 ps margin). Three swaps on the failing
path took it from -9.6 to +14.0 ps in the repair session, with no cell
moved::

    eco: 0 cells added, 0 resized, 3 swapped in place, 0 removed, 0 nets changed
    eco: swapped NOR2x1_ASAP7_75t_R to NOR2x1_ASAP7_75t_SL at _42067_
    eco: swapped OR2x2_ASAP7_75t_L to OR2x2_ASAP7_75t_SL at _42077_
    eco: swapped BUFx6f_ASAP7_75t_L to BUFx6f_ASAP7_75t_SL at place7643

Without rerouting, sign-off's parasitics check then failed: the seven nets
of the three swapped cells had no or partial parasitics (``7 of 51557
loaded nets have no or partial parasitics (unrouted or open?)``), and the
stage's own extraction had left them out of its SPEF too, so both timing
reads of that database were optimistic. After the swap, the database
holds those wires without their connections to the swapped cells' pins.
The stage therefore routes a swapped cell's nets again, which the swap
keeps in place with the same pin shapes. With that, the seven nets met
corner-spacing faults with 4 and then 2 held neighbours, and the third
attempt routed clean::

    eco: 7 nets changed, 6 freed for pin access or rule faults, 13 rerouted, at most 23 allowed
    eco: slow setup WNS (ps)                -9.6       15.0
    eco: slow hold WNS (ps)                 27.1       27.1
    eco: fast hold WNS (ps)                  8.9        8.9

The stage takes up to eight attempts for the grade (``make reva1100-eco``).

Sign-off on the ECO stage's database
------------------------------------

Sign-off's checks that give the recorded figures and the timing checks,
one run (``signoff run signoff/xtc_reva_1100.toml --only
bench,size,placement,routing,power,slack,sdc,constrained,exceptions,electrical,clocks,corners,parasitics
--record``): all 13 passed, and the 18 figures were written to
``runs/signoff.csv``. The whole sign-off run of this database is the
release run (release 1.2). The figures:

==========================================  ==========================================
Item (sign-off, func)                       Result
==========================================  ==========================================
setup, SS                                   +15.0 ps, u_kernel.taps[24] to lane 1
                                            low_products[62]
hold, FF                                    +8.9 ps, u_ingress.beat_data[49] to
                                            g_bank[9].wdata[49]
synchronizer to pk_valid, SS (output)       +111.5 ps
synchronizer to in_ready, SS (output)       +140.4 ps
rst_core_n to the reset mux, SS (909 ps)    +872.3 ps
rst_core_n to the synchronizer clears, SS   +891.4 ps (recovery)
worst slew, SS                              288 ps at _74563_/A2 (limit 320 ps)
port-register skew, clk_core, SS            29.0 ps (limit 45.5 ps)
clock-pin slew, TT                          37.3 ps (limit 60 ps)
power over the load window                  70.4 mW, 55.7 mW of it in the macros
utilization                                 48.0%, 50,397 cells
tile_cycles at 0.909 ns                     32,960
==========================================  ==========================================

Sign-off's timing does not pass a flip-flop's asynchronous clear arc, so
it has no path from rst_core_n through the synchronizer to in_ready or
pk_valid. ``scripts/worst_paths.tcl`` times them with those arcs on,
against the 909 ps bound: +109.5 ps to in_ready and +92.9 ps to pk_valid
(on the routed database before the ECO stage, whose swaps are not on these
paths).

The own checks on this database: ``scripts/check_clock.tcl`` (with the
grade's constraints) insertion 274.2 ps and skew 67.8 ps (limits 350 and
80 ps), PASS; ``scripts/check_pins.tcl`` with every edge exact against
revision A's floorplan, all checks passed (170 west, north and south pins
and 66 east pins in place); ``scripts/check_slvt.tcl`` 13.33% of 50,397
cells, PASS; the scan flush of all eight chains, SCAN PASS; the minimum
resets on the final netlist, MINIMUM RESET GATES PASS;
``scripts/check_macro_power.py`` PASS.
