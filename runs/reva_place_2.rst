Revision A, placement after the timing changes
==============================================

The first placement missed by 68.4 ps in two groups of paths (see
reva_place_1.rst). This run is on the five-tap netlist with the changes
below, on the resized outline (253.152 x 158.220 um core). You can repeat it
with ``make place``.

Cause and fix
-------------

pk_ready reached the peak output's read credits, its pixel counter, the
selector's walk and the tile counter in the same cycle, behind 450 ps of
outside delay. The accepted beat is now registered (``popped``) and the
credits return a cycle late, with a fourth queue entry to keep one beat a
cycle. The tile counter takes a value computed a cycle ahead.

The pass scale was selected from the sequencer's tags and multiplied in
the same cycle. Each lane now registers its scale, adds the tap products in
pairs, and multiplies each half-sum by the two nibbles of the scale in
separate products that are joined in the next stage. Synthesis still merges
the four lanes' scale registers into one, so that register drives every
lane's multipliers through a buffer tree, which is the worst path left::

    check: slow corner setup WNS -22.8 ps, TNS -99.1 ps
    size: committed core 253.152 x 158.220 um, 45.11% utilization, 1.600:1

Results
-------

=======================  =============  =============
Figure                   reva_place_1   reva_place_2
=======================  =============  =============
KERNEL_TAPS              4              5
Cells (synthesis)        39,119         43,591
Scan flops               5,212          5,929
Setup WNS, slow (ps)     -68.4          -22.8
Setup TNS, slow (ps)     -667.7         -99.1
tile_cycles              32,969         32,960
=======================  =============  =============

The bench passes all nine runs on this RTL. Not checked in this run: design
repair, hold, the clock tree and routing.
