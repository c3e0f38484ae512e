Revision A, detailed routing with the north banks on the M4 grid
================================================================

This run repeats revision A from the floorplan with the north row lowered
by 12 nm onto the M4 track grid (reva_route_2). You can repeat it with
``make route``.

=====================  =============
Stage                  Setup WNS / hold WNS (ps)
=====================  =============
global placement       +57.8 / --
after the tree         +1.2 / +20.0
after global route     +0.7 / +20.0, no overflow (11.9% used)
=====================  =============

Detailed routing passed the point where bank 7 had stopped it (20% of the
first pass, with no violation) and went on to 70%. There it stopped on the
kernel store's pins::

    [ERROR DRT-0255] Maze Route cannot find path of net u_kernel.store_wdata\[12\] in worker of routeBox ( 115710 79800 ) ( 119700 83790 ).
    [ERROR DRT-0255] Maze Route cannot find path of net u_kernel.read_data\[21\] in worker of routeBox ( 115710 71820 ) ( 119700 75810 ).

The stores were placed on the row grid (y = 70.47 um), which puts their M4
pins 6 nm off the track grid, the same fault as the north banks. The stores
are now snapped to 2.16 um, a multiple of both the row height and the M4
pitch (y = 71.28 um). That change was checked through placement only. The
run was stopped at 70% of the first pass, so detailed routing with it has
not been tried.
