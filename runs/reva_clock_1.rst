reva_clock_1: clock tree to the insertion and skew targets
==========================================================

The tree of runs reva_route_1 to reva_route_3 missed both clock targets.
Traced at the slow corner with placement parasitics and M5 clock wires, the
latest sink (bank 0's clock pin) arrived at 589.5 ps and the earliest
register at 407.6 ps, so skew was 182.0 ps. Three causes stood out:

- The port took 139 ps up to the first tree buffer. The tree builder put
  that buffer at the centre of the ungated registers, 100 um from the pin,
  so the SDC's BUFx2 drove a long wire (83 ps at the port alone).
- The tree builder moved the root gate from the top of the clock channel
  back to the centre of its loads, unless it was FIRM.
- Synthesis gives one clock gate to each enable, and 67 of them had
  registers spread over most of the die. Each needed a tree as wide as the
  trunk, and the builder padded the shallower branches with chains of up to
  six BUFx12 (76 delay buffers, 125 ps on the clk_process register branch).

Fix
---

The clock hooks (flow/scripts/cts_pre.tcl and cts_post.tcl) now build the
structure of the plan around the tree builder:

- The root gate is an ICGx5 in SLVT, FIRM on the row under the pin, and a
  BUFx12f beside it takes the ungated registers, so the port sees two cells
  side by side (17 ps at the port, 54 ps at the root gate's output).
- Each local gate whose registers span more than 20 um or 16 registers is
  split by location into copies with the same enable and test enable, each
  placed at its group's centre and sized to ICGx3 in SLVT. Ungated
  registers get group buffers (BUFx6f) the same way. 67 gates gave 480
  copies, and 630 registers went behind 85 buffers.
- The tree builder is given only the two trunks and the APB clock nets
  (-clk_nets), so every register sits one local driver below a trunk.
- After the tree, buffers with a few far leaves get a twin for them, the
  ungated trunk is delayed until its median is within 10 ps of the gated
  one, and each SRAM clock pin (25 fF) gets its own BUFx6f, tapped where
  its arrival comes closest to the registers' lower quartile.

Results
-------

Measured by scripts/check_clock.tcl on the database after the tree step of
the flow, before repair, with placement parasitics, from the same placed
database.

=====================  ===========  ==========  =========
Tree                   Insertion    Shortest    Skew
=====================  ===========  ==========  =========
Previous hooks         589.5 ps     407.6 ps    182.0 ps
New hooks, slow        298.5 ps     246.7 ps    51.8 ps
New hooks, fast        211.1 ps     164.1 ps    47.0 ps
=====================  ===========  ==========  =========

Setup slack after the tree and before repair went from -16.0 ps to +2.3
ps, and hold from -112.0 ps to -62.6 ps. After repair, setup was +2.4 ps
and hold +16.8 ps, with 5,516 hold buffers against 6,175. Of those, 5,070
feed scan inputs, whose links are short and get the 20 ps hold margin, so
they come from the margin and not from the tree.

Tree-builder options alone did not help: -balance_levels,
-distance_between_buffers 40 and a smaller macro cluster changed nothing,
larger sink clusters raised skew to 142 ps, and repair_clock_nets with a
60 um wire limit raised it to 97 ps.

Not checked here
----------------

The figures come from placement parasitics. The targets are judged on the
routed database, in the run that routes this tree. The trunk is not held
to M7: the global router places the trunk nets on M4 to M7 with the
double-spacing rule. The gate copies change the netlist, which the
equivalence, crossing and scan checks of the routed run cover.
