Kernel taps and cell count
==========================

KERNEL_TAPS sets the size of the lanes, which hold most of the logic. It
was set once, from measured counts, to the value that comes nearest the
planned 48,000 cells. The counts are logic cells of the synthesized netlist,
with the 18 macros and without buffers and ties.

=============  ==========  ==========================================  ===============
KERNEL_TAPS    Cells       Source                                      Flip-flops
=============  ==========  ==========================================  ===============
3              35,688      Yosys, flat, SS RVT, abc -D 1000            4,982
4              39,085      Yosys, flat, SS RVT, abc -D 1000            5,206
4              39,119      flow synthesis (synth_stat), revision A     5,212
5              42,742      Yosys, flat, SS RVT, abc -D 1000            5,438
5              42,989      flow synthesis (synth_stat), revision A     5,444
=============  ==========  ==========================================  ===============

Five taps come nearest 48,000, so KERNEL_TAPS is 5. The flow's counts
include the inferred clock gates. The core size check on the five-tap
netlist then read::

    size: 42971 cells (5444 scan flops), 5897 um2 of cells, 11958 um2 of macros
    size: 45.0% at 1.6:1 needs a core of 252.0 x 157.5 um
    size: committed core 247.914 x 154.980 um, 46.47% utilization, 1.600:1
    size: FAIL utilization 46.47% is more than one point from 45.0%

The core was set to 253.152 x 158.220 um (4,688 sites by 586 rows), which
leaves room for the pipeline registers that timing closure adds.
