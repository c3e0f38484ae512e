Revision A, placement with one scale register per lane
======================================================

In run reva_place_2 every failing path started at one lane's scale
register and ended in the scaled products of all four lanes. Synthesis had
merged the four equal registers into one, which then drove 152 multiplier
inputs through three buffers (about 200 ps). The register now carries a
keep attribute, so each lane has its own copy next to its multipliers.
You can repeat the run with ``make place``.

::

    check: slow corner setup WNS 47.4 ps, TNS 0.0 ps
    check: placement checks passed
    size: committed core 253.152 x 158.220 um, 44.89% utilization, 1.600:1

=======================  =============  =============
Figure                   reva_place_2   reva_place_3
=======================  =============  =============
Cells (synthesis)        43,591         42,822
Setup WNS, slow (ps)     -22.8          +47.4
Setup TNS, slow (ps)     -99.1          0.0
Utilization              45.1%          44.9%
=======================  =============  =============

The figures are at global placement and rest on the typical-only SRAM
views with a 10% derate, so they are estimates. Hold, the clock tree and
routing were not part of this run.
