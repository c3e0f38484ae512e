Revision A, clock tree and global route on the closed netlist
=============================================================

This run takes the netlist of run reva_place_3 (one scale register per
lane) through the clock tree and global routing, with the tree, SRAM clock
and routing hooks of run reva_route_1. You can repeat it with ``make route``
(four threads here).

A first attempt at global routing, started before the pre-route repair hook
existed, spent 25 minutes in the last phase of repair_design after global
routing with no output, and was stopped. With the hook, repair_design runs
before the router (100 buffers on one net) and the repair after it takes
seconds.

::

    cts: before repair setup WNS -58.4 ps, TNS -380.7 ps, hold WNS -95.7 ps
    cts: after repair setup WNS -8.0 ps, TNS -9.3 ps, hold WNS 16.2 ps
    Total          4985901        587927           11.79%             0 /  0 /  0
        final |       2 |      60 |       28 |      1 |     6 |    +0.0% |   -9.470 |   -10488.6 |       -9.5 |      1 | g_lane\[3\].u_lane.low_scaled_high\[21\]$_DFFE_PP_/D
    [INFO RSZ-0032] Inserted 169 hold buffers.

=====================  ===============  ===============
Figure                 after the tree   after global route
=====================  ===============  ===============
Setup WNS, slow (ps)   -8.0             -9.5 (one endpoint)
Setup TNS, slow (ps)   -9.3             -9.5
Hold WNS (ps)          +16.2            +20.0 after repair
Overflow               --               0 on every layer
Routing use            --               11.8% (M2 22%, M7 0.2%)
=====================  ===============  ===============

The SRAM clock pins arrive at about 380 to 505 ps at the slow corner
(``cts:`` lines of the tree log), so the insertion delay is over the 350 ps
target before routing. The clock script on the routed database has not run.
Detailed routing was started from this database.

Detailed routing
----------------

Detailed routing stopped in its first pass, in this run and in run
reva_route_1 on the older netlist, on the same bank::

    [ERROR DRT-0255] Maze Route cannot find path of net u_xbar.g_bank\[7\].u_bank.write_data\[30\] in worker of routeBox ( 223440 143640 ) ( 227430 147630 ).
    Error: detail_route.tcl, 54 DRT-0255

The failing nets are all on bank 7's west pin column. Removing the core M7
strap beside the bank, and blocking M5 over the pin columns, did not help
(tried on a copy of the global-route database of reva_route_1). The banks'
M4 pins are 24 nm squares at the macro edge. In the south row they sit on
the M4 track grid (48 nm from the die origin); in the north row, flush
with the core edge at y = 118.380 um, they sit 12 nm off it. Bank 7 is
also the only north bank whose pin column lies exactly on an M5 track,
and bank 15 below it, on tracks in both directions, routes. The north row
is therefore lowered by 12 nm onto the M4 grid (``flow/scripts/macros.tcl``),
and the floorplan check allows a north bank up to one track pitch below the
core edge. Run reva_route_3 repeats the flow from the floorplan with this
change.
