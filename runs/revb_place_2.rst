Revision B, placement on the resized outline
============================================

Revision A's outline grew for five kernel taps (run reva_place_3), so
revision B was derived again: 93% of 257.472 um is 239.449 um, rounded to
4,434 sites (239.436 um), at revision A's height of 162.540 um. You can
repeat the run with ``make revb-place check-pins``.

The first pin check on this outline failed on 26 north pins east of the
clock, each 0.048 um off::

    pins: FAIL pin apb_pslverr is at {{M5 192624 162340 192648 162540}}, not {{M5 192672 162340 192696 162540}}
    pins: 26 checks failed

The north pins are spaced from the clock entry before they are snapped to
tracks, and revision B was given the snapped clock position (98.652 um)
instead of the unsnapped 98.675 um that revision A's floorplan uses. With
the unsnapped value the check passes::

    pins: 170 of 170 fixed pins in place
    pins: 66 east pins checked on the new edge, 0 moved along it
    pins: east pins keep their order
    check: slow corner setup WNS 52.2 ps, TNS 0.0 ps

=========================  =============  =============
Figure                     revb_place_1   revb_place_2
=========================  =============  =============
Die width (um)             234.576        239.436
Utilization (placement)    50.6%          49%
Setup WNS, slow (ps)       -50.1          +52.2
Setup TNS, slow (ps)       -263.0         0.0
Pin check                  pass           pass
=========================  =============  =============

The figures are at global placement, with the typical-only SRAM views
derated by 10%, so they are estimates.
