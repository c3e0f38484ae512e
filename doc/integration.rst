Integration notes
=================

Illkirch-XTC is delivered as a hard block with one power domain (VDD, VSS)
and two asynchronous clocks. This note gives what you need to place it in
the SoC, connect it and time its ports. The behaviour at the ports is given
in the interface specification (Illkirch-XTC interface), and the structure
behind it in the specification (Illkirch-XTC specification).

Hand-off views
--------------

``make handoff`` (revision A), ``make revb-handoff`` (revision B) and
``make revb-eco1-handoff`` (revision B with ECO 1) write the views below
from the final database into ``build/handoff/reva``, ``build/handoff/revb``
and ``build/handoff/revb_eco1``, and then check them against that database.
``REVA_FINAL``, ``REVB_FINAL`` and ``ECO1_VIEWS_FINAL`` name the database
folder. Left at the flow's results folder, the flow is run first. The
supply pins are placed from the feed points of the revision's sign-off
configuration (``REVA_FEED``, ``REVB_FEED``), which must describe the same
grid as the database. The views are rebuilt on demand and never committed.

========================  ========================  ==============================================
File                      Corner and mode           How it is built
========================  ========================  ==============================================
xtc.gds                   layout                    the flow's GDS of the final database
xtc.lef                   layout                    written from the database and the feed points
xtc.v                     netlist                   write_verilog, without fill, decap and tap cells
xtc.spef                  nominal RC, every corner  extract_parasitics with the platform's rules
xtc_func.sdc              func                      write_sdc after reading constraints/func.sdc
xtc_shift.sdc             shift                     write_sdc after reading constraints/shift.sdc
xtc_func_slow.lib         SS, 0.63 V, 100 C, func   write_timing_model, SS cells only
xtc_func_typical.lib      TT, 0.70 V, 25 C, func    write_timing_model, TT cells only
xtc_func_fast.lib         FF, 0.77 V, 0 C, func     write_timing_model, FF cells only
xtc_shift_slow.lib        SS, shift                 as for func
xtc_shift_typical.lib     TT, shift                 as for func
xtc_shift_fast.lib        FF, shift                 as for func
========================  ========================  ==============================================

The abstract has the database's signal pin shapes. VDD and VSS are M9
pins, one for each bump: the length of strap under a 16 um pad, centred on
the bump's feed points, so the pins follow the grid and the bump plan.
M1 to M8 are obstructed over the whole block. On M9 only the rest of the
straps is obstructed, so bump vias can land on the pins alone.

Each timing model is written in an OpenROAD session of its own with one
corner's cells loaded. The SRAMs have one Liberty view, typical, which is
used at every corner. The kit has one RC corner, so xtc.spef serves the SS,
TT and FF models alike. The models are written without the SDC's input
drivers, which write_timing_model would add to every arc. Inputs have setup
and hold constraints to their clock pin, outputs a clock-to-output table
against the load, and each clock pin its earliest and latest insertion. In
mode shift the resets also have combinational arcs to apb_pready, in_ready
and pk_valid through the synchronizer bypass. VDD and VSS are pg_pins.

write_timing_model builds an output table from the cell that drives the
pin. It takes the arrival at the pin and adds the change in that cell's
own delay as its load grows, and gives that cell's own output slew as the
transition. The port net counts only as a lumped capacitance, which the
model puts on the output pin (4.97 fF on apb_pslverr of revision A in
release 1.4), and the net's resistance is left out. A timer adds the pin's
capacitance to the load, so the raw SS func table of apb_pslverr gives a
rise of 264.3 ps at 10 fF where the layout times 270.6 ps, and a rise
transition of 90.6 ps where the pin sees 124.4 ps. The tables do not
change with the SDC's output load.

Every clock-to-output and combinational table is therefore replaced in the
same session. For each load of the table's index (1.44 fF to 92.16 fF) the
load is set on every output and the SPEF is read again. The latest arrival
at the pin from each clock, the delay from each input with a combinational
arc (arriving unclocked at zero) and the pin's worst slew are then taken
from the path search (find_timing_paths), with the derates and input
delays removed as write_timing_model removes them. The output pins'
capacitance is set to zero, since the port net is in the tables. The
tables hold the layout's own timing at their index points and are linear
between them.

Note the following when you time the block at the SoC:

- The models hold no OCV derate. Derate their arcs as your own cells
  (the block's SDC takes 5%, and 10% on the SRAMs).
- Read an output table at the load beyond the pin, which is the SoC's net
  and its receivers.
- A clock-to-output arc is the latest path at its corner. An output can
  change earlier, by up to 197 ps at SS and 110 ps at FF in mode func
  (revision B in release 1.4, the most of the four levels), so hold at the
  receiving registers needs flat timing or that margin.
- The resets have setup arcs only, because the SDC takes no hold check on
  them. write_timing_model gives every max check as a setup arc, and a
  reset's setup arc is the worst of its recovery checks at the synchronizer
  flops and, in mode shift, the setup checks of the registers behind the
  bypass (for rst_core_n at SS, 503.4 ps at the enable of the root clock
  gate, revision A in release 1.4).
- The SDC is in ps and fF. Its port budgets name leaf pins of xtc.v as
  reference pins, and it has no set_driving_cell.

The check (``scripts/check_views.tcl`` and ``scripts/check_views.py``)
times the database again for each corner and mode, with the hand-off SDC
and SPEF and the derates removed, and compares each view with the
database. Every input arrives at zero, with the clock of its SDC budget or
unclocked. A path from an input on to an output is compared as a
combinational arc and never as a constraint, even where the SDC's max
delay from the input makes it a checked path. The model's output tables
are read at 10 fF plus the pin's own capacitance, as a timer reads them.
The check fails on a missing or empty view, a line it cannot read, a
crashed session, or any of the differences below.

============  =================================================================
View          Compared with the database
============  =================================================================
xtc.lef       size, and every signal pin's name, direction, layer and
              rectangle, exactly; each supply shape on a strap of its rail and
              over a feed point, and each feed point on a pin; M1 to M8
              obstructed whole, and every M9 strap covered by pins and
              obstructions
\*.lib        pin list; each setup and hold constraint, clock-to-output,
              combinational delay and output transition at 10 fF, and clock
              insertion against report_checks and report_clock_latency,
              within 5 ps; an arc on one side only
xtc.v         port list, and the number of cells of each type
xtc.spef      header, and every driver with a load annotated
\*.sdc        clocks present
xtc.gds       top cell xtc, within the die
============  =================================================================

The check passes on the views of every level of release 1.4:

=======================  ===================  =============================
Level                    Largest arc gap      Comparisons per model
                                              (func, shift)
=======================  ===================  =============================
revision A               0.70 ps              922, 61
revision B               0.71 ps              922, 61
revision B with ECO 1    0.71 ps              922, 101
1.1 GHz grade            0.80 ps              922, 61
=======================  ===================  =============================

``make handoff`` takes about 13 minutes, most of it in the six model
sessions, which time the outputs at seven loads each. ``make
check-handoff`` and ``make revb-check-handoff`` repeat the check alone on
views that are already written.

Outline
-------

Both revisions have the same height, and revision B takes 93% of the width
of revision A. The core keeps a margin of 2.160 um on every side. The
utilization of each revision is derived in the specification (Floorplan).

========  =================  =================  =============
Revision  Die (um)           Core (um)          Sites x rows
========  =================  =================  =============
A         257.472 x 162.540  253.152 x 158.220  4,688 x 586
B         239.436 x 162.540  235.116 x 158.220  4,354 x 586
========  =================  =================  =============

Signals inside the block are routed on M2 to M7. M8 and M9 hold only the
supply mesh, and the M9 straps are the block's supply pins (see `Power`_).

Pins
----

Every signal pin is one rectangle on the die edge, and no pin is on the
south edge.

==========  =====  ==============================================================
Edge        Layer  Pins, in order
==========  =====  ==============================================================
west        M4     in_valid, in_ready, in_last, in_data[0] to in_data[63], from
                   north to south, centred on the middle band
north       M5     scan_en, scan_mode, scan_in[0] to scan_in[7], scan_out[0] to
                   scan_out[7], presetn, pclk, apb_psel, apb_penable, apb_pwrite,
                   apb_paddr[0] to apb_paddr[11], apb_pwdata[0] to
                   apb_pwdata[31], apb_prdata[0] to apb_prdata[31], apb_pready,
                   apb_pslverr, rst_core_n, from west to east, with clk_core
                   between apb_pwdata[14] and apb_pwdata[15]
east        M4     pk_valid, pk_ready, pk_data[0] to pk_data[63], from north to
                   south, centred on the middle band
==========  =====  ==============================================================

clk_core sits over the channel of the second north bank pair, where the
root clock gate is placed, and the north pins keep 4 um clear of it on
each side. Every north pin lies within the west 85% of the width.

Revision B keeps every west and north pin exactly where revision A has it,
so one SoC route serves both. Its east pins keep their heights and their
order on the narrower edge. ``scripts/check_pins.tcl`` compares the two
revisions. On revision B's routed database of release 1.4, against
revision A's floorplan, it found 170 of 170 west and north pins in place
and none of the 66 east pins moved along the edge.

The side, layer and position of every pin are listed in Illkirch-XTC
revision A pins and Illkirch-XTC revision B pins. Both tables are written by
``scripts/pin_table.tcl`` from a routed database and are not edited by
hand. After a new routed run, write them again with the run's name, for
example::

    PINS_DB=build/reva/results/asap7/xtc/base/6_final.odb PINS_REVISION=A \
        PINS_RUN=release_1_4 PINS_OUT=doc/pins_reva.rst \
        openroad -exit -no_init -threads 1 scripts/pin_table.tcl

The script stops without writing anything when a pin has more than one
shape or lies off the die edge.

Power
-----

The block's supply pins are its M9 straps, 1.6 um wide and 7.2 um apart
on each rail, VSS 3.2 um west of each VDD strap. The SoC must land one
16 um bump of each rail every 43.2 um in both directions. VDD bump columns
start at x = 16.16 um and VSS columns at x = 34.56 um, both in rows at y =
21.6, 64.8, 108.0 and 151.2 um. That is 24 bumps of each rail in revision A
and 24 VDD and 20 VSS bumps in revision B. Each pad covers three M9 straps
of its rail (two for the VSS column at x = 250.56 um in revision A, which
the die edge cuts), and must connect to those alone. The sign-off
configuration models each bump as three points on each of those straps, at
the bump's centre row and 7 um either side (written by
``scripts/feed_points.tcl`` from the floorplan database).

The static drop of each rail must stay within 3% of the supply. The grid
is sized for each bank at 2.5 mW and each 128x64 macro at 1.5 mW, and over
the load window each macro draws 2.82 to 2.84 mW from its Liberty clock
energy alone (``scripts/check_macro_power.py``, revision A in release 1.4),
which covers that assumption. The drop measured by sign-off is the block's
own, from the bump points down. In release 1.4 it was 1.40% on VDD and
1.46% on VSS in revision A, and 2.26% and 1.98% in revision B. The drop
in the bumps and in the SoC's grid comes on top of it and is the SoC's
share of the limit.

Clocks
------

clk_core runs at 1 GHz and pclk at 100 MHz, and the two are asynchronous.
Every crossing between them inside the block goes through a synchronizer or
a handshake, so the SoC needs no phase relation between them. In mode shift
both run at 10 ns. The constraints take 30 ps of setup and 10 ps of hold
uncertainty on each clock, which must cover the jitter of the SoC's clocks
at the pins.

Each clock enters a tree of its own. The port budgets below are counted
from the mean clock arrival at the registers behind the ports, so you must
clock the registers on the other side of each port at that mean arrival,
or take the difference out of the budget. The table gives the mean arrival
at each corner as sign-off measures it, and the largest distance of a port
register from the mean. The hand-off timing models include the clock
insertion in their arcs.

=========  ======  ==================  ==================
Clock      Corner  Mean / spread (ps)  Mean / spread (ps)
                   revision A          revision B
=========  ======  ==================  ==================
clk_core   SS      219.2 / 29.6        222.4 / 35.5
clk_core   TT      171.5 / 28.2        174.9 / 28.3
clk_core   FF      147.0 / 28.4        150.8 / 24.2
pclk       SS      176.6 / 7.7         203.1 / 8.3
pclk       TT      129.3 / 6.9         147.5 / 9.2
pclk       FF      104.5 / 6.7         119.6 / 9.5
=========  ======  ==================  ==================

The figures are sign-off's on the databases of release 1.4. Revision B with
ECO 1 keeps revision B's clock tree.

The insertion delay of the whole clk_core tree, to its latest and its
earliest sink, is given with its budget in the specification (Clock tree).

Resets
------

rst_core_n resets the clk_core domain and presetn the APB slave. Both are
active low and asserted asynchronously, and each is released through a
two-stage synchronizer in its own domain, so you can drive them from any
source. Their minimum lengths, alone and together, are given in the
interface specification (Resets). The lengths count clock edges, so the
clock of each domain must run for the whole reset. Outside its own reset
either clock may stop and start again. The block carries on, and an access
waits until both clocks run.

At power-up, assert both resets together and release them together. Held
for the minimum length, they bring every register to its reset value from
any start state. After that, each reset can be given alone:

- After a core reset, RUN is 0 and in_ready stays low. The APB side
  refuses every access with PSLVERR for up to four pclk cycles after the
  core leaves reset, so software polls a register until an access
  completes without PSLVERR, writes its RATIO and SCALE values again and
  sets RUN. The kernel store keeps its contents.
- After an APB reset, the core carries on, and the first access after it
  only gets more wait states.

Resets that overlap without being given together are not excluded by the
interface specification, but they are not verified. In mode shift each
synchronized reset follows its port directly.

Peak stream of revision B with ECO 1
------------------------------------

From ECO 1 on, revision B fills two fields of every peak beat that are zero
in revision A: SEQ in pk_data[31:23] and RESTART in pk_data[55] (interface
specification, Tile sequence). The point-cloud block sees the following:

- SEQ is the same on every beat of a tile, and steps by 1 from one received
  tile to the next when no tile was lost, or a multiple of 512. A step of n
  (modulo 512) shows n - 1 tiles, or n - 1 plus a multiple of 512, that the
  block discarded, counted as the block framed them.
  A missing in_last shows as a step of 2 and a spurious one as a step of 3.
- RESTART is 1 on the first tile that leaves after a core reset of the
  block, whose SEQ is then the number of tiles that the block took since
  the reset, that tile included. Compare SEQ with the previous tile only
  when RESTART is 0.
- Every other field, the ports, their budgets, the registers and
  tile_cycles are unchanged, so a receiver that ignores the two fields sees
  no difference.

Revision A at the 1.1 GHz grade
-------------------------------

The grade (level xtc_reva_1100) is revision A's outline, pins, grid,
bumps, ports and port budgets, laid out again from the same RTL with
clk_core at 909 ps. Everything in these notes holds for it as for
revision A, except the following:

- clk_core runs at 1.1 GHz (909 ps) in function; pclk and mode shift are
  unchanged. Its constraints are ``constraints/func_1100.sdc``, which
  differ from revision A's only in the clk_core period and in the bounds
  of one clk_core period (both crossings and rst_core_n, 909 ps).
- The port budgets are the same absolute delays outside the block, so
  they leave 91 ps less inside it than at 1.0 GHz.
- Its hand-off views are written by ``make reva1100-handoff`` into
  ``build/handoff/reva_1100`` from its own constraints and checked against
  its layout by the same check as the revisions'
  (``make reva1100-check-handoff``). On the database of release 1.4 (after
  its post-route ECO stage) the check passed, with clk_core at 909 ps in
  the func constraints (see Hand-off views for the arcs).

Mean clock arrival and the largest distance of a port register from it,
as sign-off measures them on the database of release 1.4:

=========  ======  ==================
Clock      Corner  Mean / spread (ps)
=========  ======  ==================
clk_core   SS      229.6 / 27.0
clk_core   TT      179.3 / 23.2
clk_core   FF      153.4 / 21.2
pclk       SS      175.9 / 10.1
pclk       TT      128.9 / 9.0
pclk       FF      104.2 / 8.5
=========  ======  ==================

Sign-off's limit on the clk_core spread is 5% of the period (45.5 ps).
It reads 70.3 mW over the load window at 1.1 GHz (revision A: 64.1 mW at
1.0 GHz), 55.7 mW of it in the macros.

Port budgets
------------

Each budget is the delay outside the block, from the clock edge at the
registers on the other side to the pin for an input, and from the pin to
that clock edge for an output. The minimum outside delay is 0 for every
port, so the hold checks at the pins assume no delay outside. The constraints
drive each input with a BUFx2_ASAP7_75t_R and load each output with 10 fF,
and the SoC's drivers and loads must be at least as strong and at most as
heavy.

===================================  ========  ==========  ===========
Ports                                Clock     func (ns)   shift (ns)
===================================  ========  ==========  ===========
in_valid, in_data, in_last           clk_core  0.40        0.40
in_ready                             clk_core  0.40        0.40
pk_ready                             clk_core  0.45        0.45
pk_valid, pk_data                    clk_core  0.45        0.45
apb_psel, apb_penable, apb_pwrite    pclk      5.0         5.0
apb_paddr, apb_pwdata                pclk      5.0         5.0
apb_prdata, apb_pready, apb_pslverr  pclk      5.0         5.0
scan_in[6:0], scan_out[6:0]          clk_core  0.40        2.0
scan_in[7], scan_out[7]              pclk      5.0         2.0
===================================  ========  ==========  ===========

rst_core_n and presetn have no budget. Inside the block, their paths to
the synchronizer clears and on to in_ready, pk_valid and apb_pready are
bounded at one period of their own clock (10 ns in mode shift).
scan_mode and scan_en are held by case analysis in both modes, so no path
from them is timed as a signal, and they must be static while the block
runs in either mode.

Scan chains
-----------

In mode shift, scan_mode and scan_en are held high and both clocks run at
10 ns. Each chain then shifts one bit on each rising edge of its clock, from
scan_in[i] to scan_out[i]. A link goes from one flop's QN to the next SI,
so a chain with an odd number of flops returns the complement of what was
shifted in. In function both pins are held low.

Chains 0 to 6 hold the clk_core flops, split by position into seven
stripes from west to east, and chain 7 holds the pclk flops. Each stripe
is ordered in rows of 10 um from south to north, so every chain ends near
its pin on the north edge. Each scan input reaches its first flop through
a hold buffer, and each scan output is driven by a buffer of its own. The
lengths below were traced from the routed databases by the scan flush test
(``tests/scan/run.sh final``), which passed on all eight chains.

=====  ========  ============  ============  ============  ===========
Chain  Clock     Flops         Flops         Flops         Output
                 revision A    revision B    with ECO 1
=====  ========  ============  ============  ============  ===========
0      clk_core  839           839           839           inverted
1      clk_core  839           839           839           inverted
2      clk_core  839           839           839           inverted
3      clk_core  839           839           840           inverted, true with ECO 1
4      clk_core  839           839           839           inverted
5      clk_core  839           839           839           inverted
6      clk_core  836           836           846           true
7      pclk      88            88            88            true
=====  ========  ============  ============  ============  ===========

The lengths are those of release 1.4.

ECO 1 adds one flop to chain 3 (the tile start, beside the ingress
registers) and ten to chain 6 (the count and the restart flag, beside the
peak output), ahead of the nearest scan flop of their units. Chain 3 then
returns what was shifted in.

The reset synchronizers are not on any chain. Only shift is verified, and
no capture procedure or test patterns are delivered with the block.

Estimates from the SRAM views
-----------------------------

The kit's SRAM timing views (fakeram_256x64 and fakeram7_128x64) are given
at the typical corner only. The constraints use them at every corner with a
10% derate instead of the 5% on the cells, and sign-off marks every path
that touches a macro as an estimate. The following rest on them:

- setup and hold of every path from or to a macro pin at the slow and fast
  corners, including the bank reads through both mux levels to the lanes,
  and the minimum period at the macro clock pins
- the macro power in the power and static IR drop checks, which the SRAM
  Liberty gives as a fixed energy on each clock edge
- every figure at global placement in the run records

Every port is registered inside the block, so no port path passes through
a macro, and the port budgets and the hand-off timing models do not rest on
these views.

