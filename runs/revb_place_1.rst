Revision B, first global placement
==================================

Revision B is the revision A design on a die of the same height and 93% of
the width, because the east 7% goes to the neighbouring slice. It was taken
through synthesis, floorplan and global placement twice with three threads,
because the RTL of the lanes, the sequencer and the kernel was changing in
the working tree. The second run is on the later RTL and is the one that
counts. You can repeat it with ``make revb-place``, then
``make check-pins revb-early revb-picture``. The figures are at global
placement, before port and design repair, and rest on the typical-only SRAM
views with a 10% derate, so they are estimates.

Outline
-------

The revision A die is 252.234 um wide. 93% of it is 234.578 um, which is
rounded to 4344 sites of 0.054 um (234.576 um). The core keeps the 2.160 um
margins, so it is 230.256 x 154.980 um against 247.914 x 154.980 um in
revision A.

==================================  ==============  ==============  ==============
Item                                Revision A      Revision B      Revision B
                                    (last build)    first run       second run
==================================  ==============  ==============  ==============
Synthesized area (um2)              not measured    not kept        17,157
Utilization at floorplan            not measured    50.5%           50.6%
Utilization at global placement     45.8%           50.6%           50.6%
Setup WNS, slow corner (ps)         -68.4           -15.2           -50.1
Setup TNS, slow corner (ps)         -667.7          -174.0          -263.0
Pin check                           not run         pass            pass
Early sign-off                      not run         PARTIAL, 5      PARTIAL, 5
                                                    passed          passed
==================================  ==============  ==============  ==============

The revision A figures come from its last build, on an earlier netlist, so
the timing columns compare netlists and not floorplans. The floorplan check
gave for the second run::

    floorplan: utilization 50.6% (6098 um2 cells, 11958 um2 macros, 35685 um2 core)

This is under the 55% limit of revision B, with about 1,570 um2 left for
the clock tree and repair. The same check fails the revision A band of 44%
to 50%, which does not apply here. It passes the bank rows, the MY and R0
pairs, the channel widths, the keep-outs, the pin sides and the scan
chains (5761 scan flops). Note that ``scripts/check_floorplan.tcl`` reads
its settings from the config file as text, so it is run with the revision
A config, which revision B includes.

Floorplan
---------

clk_core must keep its revision A position (x = 96.569 um), and it must
enter over the channel of the second north pair. With equal gaps on the
narrower core that channel would end 0.08 um west of the pin. The revision
B config therefore sets ``XTC_CLOCK_X``, and the macro script then centres
the second pair's channel on the clock. Pairs 0 and 1 keep their revision A
positions, and pairs 2 and 3 share the rest of the core with gaps of
5.75 um, which leave 3.6 um of rows between the keep-outs. The gaps face
the backs of the banks, which have no pins. The kernel store and the peak
store stay at 45% and 75% of the core width (x = 105.786 and 174.852 um).

The pin script places the north pins around ``XTC_CLOCK_X``, so every north
pin keeps its revision A position. The west pins sit at x = 0 and the east
pins on the die edge, both centred on the middle band, whose height is
unchanged. Revision A was floorplanned again with the changed pin and macro
scripts, and its pin shapes and macro positions matched its earlier build
exactly.

Pin check
---------

``scripts/check_pins.tcl`` compares the placed revision B database with the
placed revision A database. On the second run it gave::

    pins: die widths 252.234 um (reference) and 234.576 um
    pins: 170 west, north and south pins, 66 east pins
    pins: 170 of 170 fixed pins in place
    pins: 66 east pins checked on the new edge, 0 moved along it
    pins: east pins keep their order
    pins: all checks passed

It was also run on two damaged copies of the revision B floorplan. One has
apb_psel moved east by 0.144 um, and the other has pk_data[0] and pk_data[1]
swapped. Both failed, with exit status 1::

    pins: FAIL pin apb_psel is at {{M5 42144 159100 42168 159300}}, not {{M5 42000 159100 42024 159300}}
    pins: FAIL east pin order differs, pk_data[1] stands where pk_data[0] was

Early sign-off
--------------

``signoff run signoff/xtc_revb.toml --early`` on the placed database of the
second run gave::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    2 of 2 items passed, 11 s
    PASS  constrained  19 of 19 items passed, 128 s
    PASS  sdc          21 of 21 items passed, 128 s
    PASS  exceptions   3 of 3 items passed, 128 s
    SIGNOFF PARTIAL xtc_revb (not signed off): 5 passed; ...

SIGNOFF PARTIAL is the best verdict of an early run.

Timing
------

Every failing path that the reports list in both runs starts at the scale
register of lane 2 and ends in the scale products of the lanes. The worst
path of the second run is::

    g_lane[2].u_lane.scale[4]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)      75.4
    place6746/Y (BUFx6f_ASAP7_75t_L)      fanout 3               110.1
    place6738/Y (BUFx3_ASAP7_75t_L)       fanout 22              193.4
    place6736/Y (BUFx3_ASAP7_75t_L)       fanout 21              283.1
    g_lane[0].u_lane.low_scaled[22]/D                            996.0   slack -50.1

The netlist holds the scale register of lane 2 only. All four lanes load
the same scale_next, so synthesis merges their registers into one, which
then drives the products of every lane through a buffer tree. The three
buffers on this path take 208 ps. Keeping one register per lane (for
example with a keep attribute) removes the tree. This is an RTL change and
was not made here. All ten clk_core paths in the report fail and are of
this kind, and the pclk paths have more than 4.5 ns of slack.

Not checked
-----------

Design repair, detailed placement, the clock tree, routing and hold were
not run for revision B. The number of failing endpoints was not counted.
The lane RTL changed again after the second synthesis, so the figures
belong to the netlist of that synthesis and not to the latest working
tree.
