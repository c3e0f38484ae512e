Illkirch-XTC specification
==========================

Illkirch-XTC is the crosstalk canceller slice of the lidar SoC. It removes
optical crosstalk from the time-of-flight histograms of one 128-pixel tile
at a time, then finds the two largest peaks of every pixel and sends them to
the point-cloud block. The SoC carries eight identical slices, one for each
band of macropixel rows. The block is built in ASAP7 at 1.0 GHz (SS, 0.63 V,
100 C) as one flat block with 18 SRAM macros, in two outlines: revision A and
the narrower revision B, both from the same RTL.

The function at the ports and registers is given in the interface
specification (Illkirch-XTC interface), which is the reference for the
testbench and for the reference model in ``model/``. This document gives
the structure, the floorplan, the clocking and the budgets behind it.

Data flow
---------

A tile arrives on the 64-bit ingress stream, four 16-bit bins a beat, 4,096
beats in all. Each beat is written to one of sixteen histogram banks. The
re-finder follows the beats and writes the two largest peaks of each pixel
into the peak store as its last word arrives.

Two passes follow. In each, every pixel is a victim in turn. The selector
reads the peak entries of the victim and of its neighbours in the 5x5
window, and picks up to four aggressors whose largest peak passes the ratio
test. For each victim word, the word of each aggressor at the same index
passes through the four bin lanes, one aggressor word a cycle. Each lane
convolves the aggressor's bins with the kernel taps for that neighbour offset
and bin zone, scales the sum and subtracts it from the victim bin, saturating
at zero. The victim word is then written back in place and the re-finder
rewrites the victim's peak entry. After pass 2, the peak output unit reads
the 128 entries and sends them on the peak stream.

Units
-----

==============  ==========================================================
Module          Function
==============  ==========================================================
xtc             top: ports, reset synchronizers, root clock gates
xtc_seq         tile phases, victim and word scheduling, stalls
xtc_ingress     in_* handshake, beat count, framing, bank address
xtc_xbar        arbiter, per-bank controls, two read paths, 16 banks
xtc_select      peak store, neighbour scan, ratio test, top-four choice
xtc_kernel      kernel store, tap prefetch, register access port
xtc_lane        one bin lane (four instances)
xtc_refind      top-two peak tracking for ingress and write-back
xtc_peak_out    peak stream
xtc_apb         APB slave in pclk, handshake to clk_core
xtc_regs        configuration and status registers in clk_core
==============  ==========================================================

The SRAMs, clock gates and synchronizers sit behind the wrappers
xtc_sram_256x64, xtc_sram_128x64, xtc_icg, xtc_sync and xtc_reset_sync.

Each lane has KERNEL_TAPS = 5 taps. The parameter accepts 3 to 5 and was
set from the cell counts of the first syntheses (runs/synth_taps.rst), where
five taps came nearest the planned 48,000 cells.

Bank map
--------

Pixel (x, y) of the 16 by 8 tile lives in bank {y[1:0], x[1:0]} at address
{y[2], x[3:2], word[4:0]}. Every pixel of the 5x5 window around a victim
other than the victim lies in another bank, so a victim's read and
write-back never meet its own aggressors' reads. Banks 4g to 4g+3 share
y[1:0] and form group g. An aggressor at dy = 0 lies in the victim's group.

The kernel store is addressed {zone[1:0], offset[4:0]}, with offset
(dy+2)*5 + (dx+2) and zone word[4:3] of the victim word.

Memories
--------

================  ===============  ==============  ===============================
Instance          Macro            Size (um)       Use
================  ===============  ==============  ===============================
16 banks          fakeram_256x64   16.72 x 42.0    histogram banks
u_peak_store      fakeram7_128x64  16.72 x 21.6    two peaks per pixel
u_kernel_store    fakeram7_128x64  16.72 x 21.6    kernel taps, written over APB
================  ===============  ==============  ===============================

Every macro pin is on the left edge on M4, and the macros block M1 to M4.
Read data is valid only in the cycle after a read. The kit ships no
simulation model of fakeram7_128x64, and its model of fakeram_256x64 ORs a
write into the old word, so both models in ``sim/`` are the project's.

Pipeline
--------

A victim is processed in word slots of four cycles. Each cycle issues one
aggressor read, and the victim read shares the cycle of the fourth slot, so
a word slot needs two read paths. Empty aggressor slots are bubbles, so a
victim takes 128 cycles whatever its number of aggressors. A skipped
victim costs only its selection.

=========  ===============================================================
Cycle      Work
=========  ===============================================================
0          sequencer token, bank controls decoded, conflict stall decided
1          per-bank enable, write enable, address and data registered
           beside each bank, kernel store address registered
2          SRAM read, first-level 4:1 mux at each group of four banks,
           kernel taps registered
3          second-level 4:1 mux at the lanes, aggressor history joined
4 to 6     8 x 8 half products of each tap, sums in pairs, full sums
7          products of the sums with each nibble of the pass scale
8          parts joined and shifted right by 15, empty slot cleared
9          corrections of the word summed (one-cycle loop)
10         saturating subtract from the victim bin
11         write-back to the victim's bank, word to the re-finder
=========  ===============================================================

Each correction is not negative, so subtracting the sum of a word's
corrections and saturating once gives the same bin as saturating after
each aggressor. A kernel word is read with every aggressor read, so the
kernel store is enabled only while a victim is processed.

The write-back takes a fixed cycle of the word slot, different from the
victim read. Between victims, the write-back of victim v can meet an
aggressor read of victim v+1 in the same bank. The write wins and the issue
stage stalls for one cycle. A bank word is written at least 100 cycles
before a later victim reads it, so no forwarding between victims is needed.

The peak output reads the peak store ahead of the stream into a
four-entry queue. pk_ready reaches only that queue and a register of the
accepted beat, from which the read credits return a cycle later.

Clocks, resets and modes
------------------------

=========  ======  =====================================================
Clock      Period  Domain
=========  ======  =====================================================
clk_core   1 ns    everything but the APB slave
pclk       10 ns   APB slave, asynchronous to clk_core
=========  ======  =====================================================

In mode shift both clocks run at 10 ns. The two modes are func (scan_mode
and scan_en low) and shift (both high). Every flip-flop outside the reset
synchronizers is on one of eight scan chains, seven in clk_core and one in
pclk.

Each reset is asserted asynchronously and released by a two-stage
synchronizer in its own domain. Control registers take the synchronized
reset synchronously, and datapath registers have no reset. While a domain's
reset is asserted, every clock gate of that domain is held open, so that
gated registers see the clock edges they need to reset.

The APB slave reaches the core over one four-phase request and acknowledge
handshake whose payload is held while the request is high. The core's
reset state crosses into pclk through a synchronizer that the core reset
clears at once, followed by two ordinary pclk flip-flops. The slave reads
only their output, so assertion and release are both synchronous to pclk.
After a core reset the core side shuts its request gate. The slave raises
reset_seen once it has seen the reset, raises no request until the
exchange is over, and drops reset_seen when the core side answers with
reset_taken. The core side opens the gate when reset_seen has fallen with
the request low, so it never takes a request that the slave raised before
it saw the reset. Both levels cross through two-flop synchronizers.

Floorplan
---------

The outline is a rectangle 1.6 times as wide as high. It is sized so that
the standard cells with scan and the macros fill 45% of the core in
revision A. The macros take 16 x 16.72 x 42.0 + 2 x 16.72 x 21.6 =
11,958 um2. The synthesized netlist with five kernel taps and scan has
6,108 um2 of cells (run reva_place_2), so the core needs 18,066 / 0.45 =
40,147 um2, or 253.4 by 158.4 um at 1.6:1. The height is rounded down to
586 rows (158.220 um), and 1.6 times that is 253.152 um, exactly 4,688
sites. The core then fills 45.1%, and with margins of 2.160 um the die is
257.472 by 162.540 um. The outline was then frozen with the RTL, and
``scripts/size_core.tcl`` checks that a new netlist still fills it to
within one point of 45%.

=================================  ======================  ======================
Utilization as built               Revision A              Revision B
=================================  ======================  ======================
placed, with scan and taps         45.6%                   49.0%
routed, with tree, repair, taps    47.7%                   51.3%
limit                              45% at the start        55% at most
=================================  ======================  ======================

The figures are those of release 1.4, the flow's design area over the
core: 18,248 and 18,246 um2 after placement, and 19,091 and 19,088 um2
routed.

The banks stand in two rows of eight, one along the north edge and one along
the south edge. In each row the banks form facing pairs (MY beside R0), with
their pins towards a channel of 14 um. A pair is 2 x 16.72 + 14 = 47.44 um
wide, so four pairs take 189.76 um. In revision A the rest of the core width
is split into five equal gaps of (253.152 - 189.76) / 5 = 12.678 um, at both
ends and between the pairs. Every bank edge is snapped to the 0.054 um site
grid, so each channel is 14.006 um wide as placed and the gaps are 12.656 to
12.710 um. The per-bank control registers and the first-level read mux of
each pair are placed in its channel, which is held to 50% density during
global placement.

The south row sits on the core edge. The north row is lowered by 12 nm onto
the M4 track grid (its lower edge at y = 118.368 um), so that the bank pins
sit on tracks. The middle band between the rows is therefore 118.368 -
44.160 = 74.208 um high. It holds the second-level mux, the lanes and the
sequencer. The kernel store stands beside the lanes at 45% of the core width
and the peak store beside the selector at 75%, both with their lower edge on
a 2.16 um grid at y = 71.280 um. Ingress sits at the west end of the band and
the peak output at the east end. Every macro has a keep-out of 1.08 um.

=========================  ============================================  ============================
Edge                       Revision B against revision A                 Pins
=========================  ============================================  ============================
west                       same positions                                in_*
east                       on the new edge, same heights and order       pk_*
north, west 85% of width   same positions                                apb_*, clocks, resets, scan_*
=========================  ============================================  ============================

clk_core enters on the north edge over the channel of the second north
pair, where the root clock gate is placed.

Revision B has the same height and 93% of the width. 0.93 x 257.472 =
239.449 um is rounded to 4,434 sites, so the die is 239.436 um wide and the
core 235.116 um (4,354 sites). clk_core keeps its revision A position, and
the macro script centres the second north pair's channel on it
(``XTC_CLOCK_X`` = 98.675 um, the channel centre before the pin is snapped
to its track). Pairs 0 and 1 therefore keep their revision A positions.
The second pair's west bank starts at 98.675 - 7 - 16.72 = 74.955 um, and
pairs 2 and 3 share the rest of the core with gaps of (237.276 - 74.955 -
3 x 47.44) / 3 = 6.667 um, 6.662 um as placed. These gaps face the backs of
the banks, which have no pins, and leave 4.50 um of rows between the
keep-outs. The stores stay at 45% and 75% of the narrower core. West and
north pins keep the positions of revision A, which
``scripts/check_pins.tcl`` compares. The macro positions and channel widths
above are those of the routed databases of release 1.4.

Power grid
----------

Rails run on M1 and M2 under every row. Straps on M5, M6 and M7 take the
current up through the signal layers, and a mesh on M8 and M9, which carry
no signals, spreads it from the bumps. Each bank and store gets M5 straps
every 2.16 um across its M4 supply pins, joined to the core M6 straps above
it. The supply pins are the M9 straps, where the SoC lands its bumps.

========  =========  ============  =======================================
Layer     Width      Pitch (rail)  Connection
========  =========  ============  =======================================
M1, M2    0.018 um   0.54 um       cell rails, stacked at every M5 strap
M5        0.120 um   10.8 um       2.16 um over the macros
M6        0.288 um   10.8 um
M7        0.544 um   10.8 um       V6 arrays at a 0.078 um cut pitch
M8        1.6 um     7.2 um
M9        1.6 um     7.2 um        V8 arrays at a 0.114 um cut pitch
========  =========  ============  =======================================

The grid is sized from the load current. Over the load window the block
draws 64.1 mW (run reva_ir_1), so each rail carries I = 64.1 mW / 0.7 V =
92 mA. Of it, 73 mA is in the 18 macros, which cover 30% of the core, so
the current density is about 6.1 uA/um2 over a macro and 0.7 uA/um2 over
the logic. The limit is 3% of 0.7 V, 21 mV on each rail, from the bump
points down.

A strap of width w and sheet resistance R at a pitch p, which collects a
current density j and is fed from both ends of a span L, drops
j p R L^2 / (8 w) at its middle. The kit gives 0.463 ohm a square on M5,
0.38 on M6 and 0.401 on M7 to M9. With the density over a macro, each
layer between two feeds above it drops:

========================  ======================  ============
Layer                     Span between feeds      Drop
========================  ======================  ============
M5 over a macro           10.8 um (M6)            0.7 mV
M6                        10.8 um (M7)            1.3 mV
M7                        7.2 um (M8)             0.3 mV
M8                        7.2 um (M9)             0.1 mV
M8 and M9 from the bumps  43.2 um bump pitch      about 1 mV
========================  ======================  ============

The mesh term is the spreading from one bump. Each rail's mesh has a
sheet resistance of 0.401 x 7.2 / 1.6 = 1.8 ohm a square in each
direction, and a bump carries 92 mA / 24 = 3.8 mA on average. The 16 um
pad covers three M9 straps of its rail at the 7.2 um pitch, so the current
enters over most of the pad rather than at one strap.

The grid it replaces had M7 to M9 at 21.6 um and one M9 strap under each
bump, and dropped 4.14% on VDD (run reva_ir_1). There, the VDD mesh had no
M8 strap above y = 141 um, and the bump current ran up to 20 um along a
1.6 um M9 strap before it met M8. M8 and M9 could be widened only to
2 um, so their pitch was cut instead, and M7 was halved to feed M6 every
10.8 um. The M7 straps take 5% of its tracks, and M7 carries few signals (0.2% of
its resources at global route in revision A of release 1.4).

Measured on revision A's routed database of release 1.4, the drop is
1.40% on VDD and 1.46% on VSS (9.8 and 10.2 mV), against 3%, and on
revision B's 2.26% and 1.98%. The estimate above gives about 5 mV for the
mesh, and the rest is local. Revision A's worst VDD cell is a leaf clock
driver beside a south bank (131.9, 8.9 um), and its worst VSS cell a lane
register (64.2, 44.3 um).

Clock tree
----------

The root clock gate of the processing logic is an ICGx5 in SLVT, placed
under the clk_core pin at the top of its channel, and a BUFx12f beside it
drives the ungated registers. The port therefore drives two small inputs
a few microns away. Below each of the two, the tree builder makes a buffered
trunk in SLVT. Synthesis gives one clock gate to each enable, and a gate
whose registers span more than 20 um or 16 registers is split by location
into copies with the same enable and test enable, each at its group's
centre. The copies, and BUFx6f group buffers for the ungated registers,
drive their registers directly from the trunk. Each SRAM clock pin gets a
buffer of its own, tapped from the register tree where its arrival is
closest to the registers' lower quartile.

Trunk nets are routed with double spacing on M4 to M7. The kit's width
tables allow no double width (M4 and M5 take 24 or 120 nm, M6 and M7 32 or
160 nm), so the trunk keeps the minimum width.

==================================  ========
Segment                             Budget
==================================  ========
clock pin to root gate              40 ps
root gate                           30 ps
trunk                               160 ps
local gates and leaf buffers        90 ps
margin                              30 ps
total insertion delay               350 ps
==================================  ========

The skew target is 80 ps. ``scripts/check_clock.tcl`` measures the built
tree on the routed database at the slow corner, with its extracted
parasitics, over every register and macro clock pin of clk_core. Only the
first segment and the totals are measured.

==================================  ========  ============  ============
Figure                              Budget    Revision A    Revision B
==================================  ========  ============  ============
clock pin to root gate              40 ps     10.8 ps       10.7 ps
insertion delay, latest sink        350 ps    273.5 ps      279.3 ps
insertion delay, earliest sink      ..        207.7 ps      214.5 ps
skew                                80 ps     65.8 ps       64.9 ps
==================================  ========  ============  ============

The figures are those of release 1.4. The insertion delay therefore keeps
76.5 ps of its budget in revision A and 70.7 ps in revision B. The arrival at the port registers, which the port
budgets count from, is given in the integration notes (Clocks).

Budgets
-------

=================  =============================================  ======================
Item               Budget                                         Limit
=================  =============================================  ======================
tile latency       2 x 128 x 32 x 4 = 32,768 cycles of word       38,000 cycles
                   slots, about 400 cycles of pass turn-around
                   and peak output, up to 768 cycles of
                   write-back stalls (33,936 in all)
clk_core setup     1000 ps less 30 ps uncertainty and 5% OCV      slack >= 0 at SS
ingress ports      400 ps outside, a register behind each         slack >= 0
peak stream        450 ps outside, a register behind each         slack >= 0
APB                5 ns outside on the 10 ns clock                slack >= 0
cells              about 48,000                                   96,000 planned maximum
SLVT share         LVT and RVT elsewhere                          28% of cells
idle power         gated roots, SRAM enables low when idle        15% of full load
=================  =============================================  ======================

test=workload, with four aggressors for every victim and pk_ready held
high, measures a tile_cycles of 32,960 (bench figure of sign-off at every
level of release 1.4). The word slots take 32,768 of them, so turn-around, peak
output and stalls took 192 cycles, and the tile keeps 976 cycles of its
budget and 5,040 cycles under the limit.

Revision B, ECO 1
-----------------

ECO 1 gives revision B the tile sequence number (SEQ) and restart flag of
the interface specification (Tile sequence). Revision A ships without it,
and revision B's frozen RTL and scripts still build its signed-off database,
on which the ECO is made.

The RTL change adds three registers. tile_start is set in xtc_ingress a
cycle after a beat 0 is taken, from the registered beat (beat_valid,
beat_pixel and beat_word are all zero but the first), so no ingress port
path reaches the count. xtc_peak_out holds the 9-bit count, stepped by
tile_start, and the restart flag, set by the core's synchronized reset and
cleared by tile_done. The count drives pk_data[31:23] and the flag
pk_data[55] directly. It cannot step while a tile's beats are queued,
because ingress is closed from a tile's last input beat to its last peak
beat, so one count serves every queue entry. The queue bits that carried
zeros in those fields are left unread.

``eco/tile_sequence.tcl`` makes the same change on the routed database by
query. It builds the beat-0 gate and the tile_start flip-flop beside the
ingress registers, carries the bit east through two repeaters, and builds
the count (an OR carry chain, one XOR and one reset AND a bit) and the flag
beside the inverters that drive the output buffers of those pk_data bits,
whose inputs it moves from the queue's head to the new flip-flops. The new
flip-flops are scan flip-flops on free-running clk_core leaves, at most four
to a leaf, and take the core's synchronized reset from the nearest net of
its tree. Each joins the chain of the nearest scan flip-flop of its unit,
ahead of that flip-flop. New cells take the nearest span of fill with three
sites to spare on either side, and the router's own check over each group
moves any that would short with held wiring. The post-route ECO stage then
legalizes the new cells alone, routes the changed nets around the held
wiring, fills, extracts and streams, and a second pass of that stage
repairs the result where it misses. ``make revb-eco1`` runs all of it
(``eco/run.sh``).

Revision A, 1.1 GHz speed grade
-------------------------------

The SoC's upper product bin runs the slices at 1.1 GHz. The grade is a
second layout of revision A at clk_core 909 ps, from the same frozen RTL,
in revision A's outline and with every pin where revision A has it. A tile
keeps its 32,960 cycles and so takes 29.96 us instead of 32.96 us. Every
other target is revision A's, and revisions A and B and ECO 1 are built
from their own, unchanged constraints and scripts.

Constraints. ``constraints/func_1100.sdc`` is revision A's functional
constraints with four commands changed: the clk_core period, the two
crossing bounds and the rst_core_n bound, which are one clk_core period and
so become 909 ps. ``scripts/check_grade_files.py`` (in CI) fails any other
difference, and any difference between ``design_1100.json`` and
``design.json`` beyond clk_core's period and the flow entry. Shift mode is
revision A's.

===================================  ==========  =========  ================================
Budget at SS, 0.63 V, 100 C          1.0 GHz     1.1 GHz    How it follows
===================================  ==========  =========  ================================
clk_core period                      1000 ps     909 ps     the grade
register to register                 970 ps      879 ps     period less 30 ps uncertainty,
                                                            then OCV, setup and clock to Q
ingress inputs and in_ready          570 ps      479 ps     after the 400 ps port budget
pk_ready, pk_valid and pk_data       520 ps      429 ps     after the 450 ps port budget
scan ports in func                   570 ps      479 ps     after the 400 ps port budget
crossings, each way                  1000 ps     909 ps     one clk_core period
rst_core_n to the clears             1000 ps     909 ps     one clk_core period
APB ports                            5 ns        5 ns       pclk is unchanged
===================================  ==========  =========  ================================

The port budgets are absolute, so every port path of clk_core loses the
same 91 ps as a register path. The rst_core_n bound keeps a port from
signalling ready in the cycle after its reset was seen: with the bound at
1000 ps and the clock at 909 ps, rst_core_n falling 50 ps before an edge
could reach in_ready 41 ps after the next edge. Sign-off times the bound
to the synchronizers' clears and the synchronizer's output to in_ready and
pk_valid as output paths; its timing does not pass a flip-flop's
asynchronous clear arc, so ``scripts/worst_paths.tcl`` times the whole path
from rst_core_n through the clear to both ports with those arcs on.

The flow is revision A's (``flow/reva_1100/config.mk`` reads
``flow/reva/config.mk`` and its floorplan, pin, grid, scan and clock
scripts) with the grade's constraints, and synthesis maps for 909 ps. The
grade's utilization is reported against revision A's 45% start and may not
pass 55%, revision B's ceiling; the floorplan check takes that window for
the grade. Swaps between Vt flavours, which keep the footprint, come before
upsizing, and the SLVT share stays at most 28% of cells. Useful skew is
judged only after the clock tree, within the 80 ps skew target and
sign-off's port-register limit of 5% of the period (45.5 ps).
