Revision A, first clock tree
============================

The first runs past global placement, on the RTL of the placement run
with its outline of 257.472 x 162.540 um, at 8 threads. Figures are at the
slow corner for setup and at both corners for hold, with placement
parasitics and the clock wires estimated on M5.

Detailed placement
------------------

Detailed placement stopped before the tree was built::

    [WARNING DPL-0004] Placed in rows check failed (2496).
     PHY_EDGE_ROW_0_2_Left_3146
    [ERROR DPL-0033] detailed placement checks failed.

All 2,496 cells are the endcaps of the rows in the eight bank channels.
The 50% blockages over the channels, which only thin out global placement,
make the legalizer's check reject every fixed cell under them. With the
blockages removed the same check passes. They are now removed in
PRE_DETAIL_PLACE_TCL (``flow/scripts/cts_channels.tcl``), after global
placement has used them, and legalization then took 66 s.

Hold repair after the tree
--------------------------

The tree was built from the SLVT BUFx4, BUFx8 and BUFx12 with
``-apply_ndr none``, the clock gates swapped to LVT, and the 18 SRAM clock
pins off the tree. After it, the SDC is read again with
``clock_tree_built`` set, scan_en is freed so that the chain paths get hold
repair, and repair_timing runs with a 20 ps hold margin.

With each SRAM clock pin on the nearest leaf of the register tree, hold
repair ran out of buffers::

    [INFO RSZ-0046] Found 6692 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 10792 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

Most of the endpoints were SRAM inputs (wd_in, addr_in). The nearest leaf
lies up to 36 um from the macro pin, so the SRAM clock arrived up to
570 ps, against 403 to 538 ps at the registers, and each input needed the
50 ps of the SRAM's hold check on top of that skew. The BUFx2 used for
hold gave only a few ps each at the fast corner. A worst path at the fast
corner::

    u_xbar.g_bank[4].wdata[54]$_DFFE_PP_/CLK (SDFHx1)     234.6
    u_xbar.g_bank[4].u_bank.u_macro/wd_in[54]            283.5
    u_xbar.g_bank[4].u_bank.u_macro/clk                  350.2
    library hold time                                     50.0
    slack (VIOLATED)                                    -112.3

Two changes made the repair converge. Each SRAM clock pin now takes the
net of its own tree, among those with a driver within 30 um, whose arrival
comes closest to the lower quartile of the register latencies. The hold
buffers HB1xp67 to HB4xp67, which the platform's ``*xp*`` pattern bars,
are freed for this repair alone, and the buffer limit is raised to 40%.
Without the 30 um limit the pins went to distant delay-chain nets, and
the long stubs put the clock as late as before (RSZ-0060 again).

==========================  ============  ===========  =========
Figure                      Nearest leaf  Remote nets  Final
==========================  ============  ===========  =========
Setup WNS before repair     -113.2 ps     -166.4 ps    -113.2 ps
Hold WNS before repair      -126.6 ps     -116.1 ps    -116.2 ps
Hold endpoints              6,692         6,462        6,541
Hold buffers                10,792        10,783       277
Result                      RSZ-0060      RSZ-0060     repaired
Setup WNS after repair      n/a           n/a          -15.1 ps
Setup TNS after repair      n/a           n/a          -70.1 ps
Hold WNS after repair       n/a           n/a          +15.9 ps
Cell area                   n/a           n/a          19,126 um2 (48%)
==========================  ============  ===========  =========

Clock tree
----------

The tree misses both targets of the architecture's clock budget. At the
slow corner, with placement parasitics, ``scripts/check_clock.tcl``
reads::

    clock: insertion 559.6 ps at u_xbar.g_bank[8].u_bank.u_macro/clk
    clock: shortest 399.3 ps at u_xbar.g_bank[9].u_bank.u_macro/clk
    clock: skew 160.3 ps
    clock: FAIL insertion 559.6 ps is over 350.0 ps
    clock: FAIL skew 160.3 ps is over 80.0 ps

=======================  =======  ===========  ===========
Sinks                    Count    Range (ps)   Median (ps)
=======================  =======  ===========  ===========
Behind local gates       4,979    403 to 498   451
On the root gate only    247      470 to 535   475
On clk_core only         135      494 to 510   499
SRAM clock pins          18       399 to 560   434
=======================  =======  ===========  ===========

The tree builder treats the 91 local clock gates as macro sinks and builds
them a tree of their own from the root gate (184 ps) to the gates
(about 300 ps), and each gate then drives a tree of two or three levels
(about 90 ps). It balances the ungated registers against that path with a
chain of six BUFx12 (about 130 ps). It also moved the root gate from the
top of the clock channel, where the pre-tree script places it, to the
middle of the sinks (135, 86 um), so the port drives about 95 um of
unbuffered wire to the tree root (77 ps). The 40 ps budget from the pin
to the root gate is therefore lost before the trunk starts.

Not checked
-----------

The trunk was not forced onto M7. The 335 clock nets whose loads are only
tree cells and gates carry a double-width, double-spacing rule on M4 to
M7, but the global router chooses their layers. The root gate was not held
at the clock entry, and the local-gate trees were not rebalanced, so the
insertion and skew figures above stand until the tree is rebuilt. Setup is
still 15 ps short on the lane paths (g_lane[N].u_lane.high_scaled), which
the RTL change for placement addresses.
