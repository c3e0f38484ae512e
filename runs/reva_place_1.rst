Revision A, first global placement
==================================

The first run of the real RTL through global placement, with scan flops,
inferred clock gates, 5% derates and 30 ps of setup uncertainty, at the slow
corner. The figures are at global placement, before port and design repair,
and rest on the typical-only SRAM views with a 10% derate, so they are
estimates.

Outline
-------

The first outline (244.944 x 152.820 um core) came from the plan's estimate.
The core size check on the synthesized netlist read::

    size: 38858 cells (5054 scan flops), 5322 um2 of cells, 11958 um2 of macros
    size: committed core 244.944 x 152.820 um, 46.16% utilization, 1.603:1
    size: FAIL utilization 46.16% is more than one point from 45.0%

The outline was set to a 247.914 x 154.980 um core, which the check passes at
45.16% on the later netlist.

Supplies at global placement
----------------------------

The placement check stopped the flow on its first run::

    check: FAIL 16426 supply pins are unconnected
    check: FAIL grid check of VDD failed: PSM-0069

Port buffers and the timing-driven repair inside global placement add cells
after the grid is built, and they had no supply connection. The check now
applies the global connections again before it counts, and checks the grid
with ``-floorplanning``, because cells are not on rows until detailed
placement.

Timing
------

==========================  ==========  ==========  ===========
Run                         WNS (ps)    TNS (ps)    Violations
==========================  ==========  ==========  ===========
First netlist               -93.7       -1851.4     not counted
Current netlist             -68.4       -667.7      24
==========================  ==========  ==========  ===========

Two groups of paths fail, and both need an RTL change.

pk_ready into the peak output and the selector (worst -68.4 ps, 12 to 14
levels after the port). The port has 450 ps of outside delay, and the
accepted beat then steps a 16-bit tile counter in u_regs (a ripple of OR3
gates), the pixel counter and active flag of u_peak_out, and the walk state
of u_select (column_step, row_step, store_address, walked)::

    pk_ready (in)                        496.2
    input246/Y (BUFx2_ASAP7_75t_L)       532.0
    ... 9 OR2/OR3 cells                  945.8
    u_regs.tiles[15]/D                  1006.4   slack -68.4

Registering the accepted beat (pk_valid and pk_ready) and stepping the
counters from that register in the next cycle leaves one gate behind the port.

u_seq.tags into the scale product of the lanes (worst -13.2 ps, 24 to 25
levels). The slot tag fans out to 30 loads, selects the scale, and the scale
multiply completes in the same cycle into g_lane[N].u_lane.high_scaled.
Registering the selected scale in each lane removes about 150 ps from the
path.

Not checked
-----------

Design repair (3_4_place_resized) was run once and left both figures as
they were, since it repairs slew and load only. Detailed placement, the clock
tree, timing repair and hold were not run. At global placement the scan
enable net is not buffered yet, so its slew is far over the limit there.
