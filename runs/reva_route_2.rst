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
