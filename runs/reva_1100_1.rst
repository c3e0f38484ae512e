reva_1100_1: the 1.1 GHz grade with revision A's flow and the grade's constraints
================================================================================

The first build of level xtc_reva_1100: revision A's flow settings and
scripts (``flow/reva_1100/config.mk`` reading ``flow/reva/config.mk``),
with the grade's functional constraints (``constraints/func_1100.sdc``,
clk_core at 909 ps) and synthesis mapping for 909 ps, from the frozen RTL,
at 7 threads (``make reva1100-eco NUM_CORES=7``, scripts of commit
2c5a2d9). Nothing else differs from revision A.

Synthesis and global placement
------------------------------

The placement check of the flow (slow corner, ideal clocks, scan flops and
clock gates as synthesized, 5% OCV, 30 ps setup uncertainty)::

    check: slow corner setup WNS -2.4 ps, TNS -2.4 ps
    check: placement checks passed

``scripts/worst_paths.tcl`` on the placed database (the 20 worst endpoints,
the worst path of each class and every port group are in
``runs/excerpts/reva_1100_1_place_paths.txt``)::

    paths: 43132 cells, 11.24% SLVT, utilization 45.0%
    paths: WNS -2.4 ps, TNS -2.4 ps over 1 failing of the 2392 worst endpoints

=====================================  ==========  =========================================
Class (start unit to end unit)         Slack       Worst path
=====================================  ==========  =========================================
pk_ready to the peak queue             +41.2 ps    pk_ready to u_peak_out.queue[204]
kernel taps to the lanes               -2.4 ps     u_kernel.taps[8] to lane 2 high_products[31]
inside the lanes                       +8.5 ps     lane 2 low_pairs[1] to low_sum[17]
in_valid to the ingress                +13.0 ps    in_valid to u_ingress.count[10]
scan_in to the banks' registers        +22.6 ps    scan_in[6] to g_bank[14].wdata[27] (SI)
pk_ready to the registers              +48.5 ps    pk_ready to u_regs.tiles[15]
registers to the selector              +50.6 ps    u_regs.ratio[1] to threshold_high[15]
crossbar window to the lanes           +63.3 ps    u_xbar.window[77] to lane 3
synchronized reset to pk_valid         +68.5 ps    u_core_reset_sync.stage2 to pk_valid
synchronized reset to in_ready         +94.2 ps    u_core_reset_sync.stage2 to in_ready
=====================================  ==========  =========================================

The arbiter's bank enables and addresses and the crossbar into the SRAM
pins, two of the classes that the plan expected to bind, are not among the
2,392 worst endpoints, so each has more than +150 ps. The utilization is
45.0% of the core without taps (45.6% with them, by the floorplan check).
The placement is ``runs/pictures/reva_1100_1_place.png``: the lanes and
the kernel store in the middle band as in revision A, the peak queue at the
east end beside the peak store.

Clock tree
----------

Before the repair after the tree the slow corner had -65.6 ps (TNS
-1,333.7 ps); the repair reached +0.5 ps, and the 5,463 hold buffers that
followed took it to -2.1 ps (TNS -4.6 ps), with hold at +16.9 ps. Revision
A had +11.2 ps before that repair at 1.0 GHz and 5,408 hold buffers.
``scripts/worst_paths.tcl`` with the built tree
(``runs/excerpts/reva_1100_1_cts_paths.txt``): 49,667 cells, 11.74% SLVT,
47.1% utilization, and

=====================================  ==========
Class                                  Slack
=====================================  ==========
inside the lanes                       -2.1 ps
in_valid to the ingress clock gates    -1.6 ps
kernel taps to the lanes               -1.0 ps
pk_ready to the peak queue             +0.6 ps
in_valid to the ingress                +1.0 ps
=====================================  ==========

With the clock built, pk_ready lost the 41 ps that the ideal clock had
given it, as finding S1 expected, and was repaired to +0.6 ps rather than
the -40 to -70 ps estimated for an unrepaired path.

Global and detailed routing
---------------------------

Global routing had no overflow (0 / 0 / 0, 11.9% of the resources, 412,538
um). Its repair found 229 setup misses and ended at +0.04 ps, with 229 hold
buffers after it. Detailed routing took 45 minutes and ended with 0
violations.

The post-route ECO stage timed the routed database at every corner and
mode, one session each, as sign-off does::

    eco: mode                setup          hold
    eco: func/FF             201.6           5.6
    eco: func/SS              -2.5          23.8
    eco: func/TT             152.6          15.0
    eco: shift/FF           4804.1           5.6
    eco: shift/SS           4619.2          23.8
    eco: shift/TT           4738.8          15.0

One endpoint missed: u_kernel.taps[24] to lane 1 low_products[62],
-2.48 ps; the next was +1.77 ps. With extracted parasitics the routed
classes were (``scripts/worst_paths.tcl``, 50,205 cells, 12.22% SLVT,
47.3% utilization): kernel taps to the lanes -2.5 ps, inside the lanes
+18.2 ps, crossbar to the lanes +19.8 ps, pk_ready to the queue +57.3 ps,
in_valid to the ingress +59.8 ps, the synchronizer to pk_valid +114.0 ps
and to in_ready +142.0 ps, rst_core_n to the clears +872.3 ps, and through
the clear arc to in_ready +110.3 ps and to pk_valid +94.8 ps.

The ECO stage
-------------

The stage repaired setup for the first time on a real miss. At a margin of
0 it resized one cell and routed its two nets (a second attempt freed one
held neighbour after a corner-spacing fault), and reached -0.5 ps: the
repair had seen the endpoint met with the changed nets' estimated
parasitics. At a setup margin of 10 ps (``ECO_SETUP_MARGIN``), it resized
four cells and changed nine nets, and each of three attempts freed more
held neighbours in corner-spacing faults (6, then 3, then 3 more); the
stage failed after its third attempt. A fourth run with the 12 freed nets
given up front stopped on an unrouted net after detailed routing. The
database of this run was not taken further.

Decision
--------

The miss is the price of repairing to 0 ps from the tree on: each setup
repair is followed by hold buffers and then by routed wires, which took
2.6 ps back after the tree and 2.5 ps after routing. The next run keeps
this placement and repairs setup to a 20 ps margin after the tree and at
global route (run reva_1100_2).
