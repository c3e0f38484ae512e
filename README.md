# Illkirch-XTC

Illkirch-XTC is the crosstalk canceller slice of a SPAD flash lidar SoC. It
takes the time-of-flight histograms of one 128-pixel tile, removes optical
crosstalk between neighbouring pixels in two passes, and sends the two
largest peaks of every pixel to the point-cloud block. It is a flat block in
ASAP7 at 1.0 GHz with 16 histogram banks and two 128x64 stores, built in two
outlines from the same RTL: revision A and the 7% narrower revision B.
Revision A is also laid out at 1.1 GHz, the speed grade of the SoC's upper
product bin.

![Revision A routed, M2 to M7 (release 1.4)](runs/pictures/release_1_4_reva.png)

**Status: signed off.** Release 1.4 (runs/release_1_4.rst) is one `make
signoff SIGNOFF_FLAGS=--release` from a clean checkout of commit 128de3d
with an empty build folder. It built every level from the RTL of commit
cf3d860 to GDS, ran the post-route ECO stage and ECO 1, and gave SIGNOFF
PASS at xtc_reva, xtc_revb, xtc_revb_eco1 (revision B with ECO 1, the
tile sequence number and restart flag on the peak stream, made by script
on revision B's database) and xtc_reva_1100 (revision A at 1.1 GHz), with
every own check passing. The commits after 128de3d change only documents,
run records and `scripts/doc_figures.py`, which reads build folders.
`signoff/pending` lists nothing, and ECO 1's RTL change is the patch in
`eco/`.

## Targets and results

Figures are from release 1.4. Sign-off times both modes at the slow,
typical and fast corners with extracted parasitics and 5% OCV.

| Target | Limit | Revision A | Revision B |
|---|---|---|---|
| Sign-off, whole run with --release | SIGNOFF PASS | PASS, 29 checks pass | PASS, 29 checks pass |
| Setup and hold, both modes, SS/TT/FF | slack >= 0 | +29.3 ps, +10.3 ps | +35.6 ps, +7.4 ps |
| Static IR drop, VDD and VSS | 3% | 1.40%, 1.46% | 2.26%, 1.98% |
| Slew, capacitance, fanout | Liberty and SDC limits | pass (worst slew 295.1 ps, limit 320 ps) | pass (301.3 ps) |
| Tile latency (tile_cycles) | 38,000 cycles | 32,960 | same RTL |
| Die area | 41,850 um2 (A), 38,918 um2 (B) | 41,849 um2 | 38,918 um2 |
| Clock insertion, skew (check_clock.tcl, SS) | 350 ps, 80 ps | 273.5 ps, 65.8 ps | 279.3 ps, 64.9 ps |
| Clock-pin slew at TT (sign-off) | 60 ps | 40.7 ps | 37.1 ps |
| Port register skew, clk_core (sign-off) | 50 ps | 29.6 ps (SS) | 35.5 ps (SS) |
| Utilization (routed) | 45% at the start (A), 55% at most (B) | 47.7% | 51.3% |
| Cells (placed, without fill and taps) | 96,000 at most | 48,919 | 48,821 |
| Router violations, DRC, LVS | none | 0, pass, pass | 0, pass, pass |
| Power over the load window (sign-off) | recorded | 64.1 mW, 50.9 mW of it in the macros | 64.2 mW, 50.9 mW of it in the macros |
| Macro power over the load window (check_macro_power.py) | 2.5 mW a bank, 1.5 mW a store at least | 2.82 to 2.84 mW each | 2.82 to 2.83 mW each |
| Standard-cell idle power (check_idle_power.py) | 15% of load | 9.6% (1.27 of 13.22 mW) | 9.4% (1.26 of 13.38 mW) |
| SLVT share (check_slvt.tcl) | 28% at most | 14.50% | 14.63% |
| Scan shift, eight chains (tests/scan) | every chain flushes | pass | pass |
| Minimum-length resets on the final netlist, random starts (run_minimum_gates.sh) | pass | pass, 4 seeds | pass, 4 seeds |
| ECO stage timing against sign-off (check_eco_timing.sh) | within 1 ps | pass, largest gap 0.01 ps | pass, largest gap 0.01 ps |
| Pin positions against revision A (check_pins.tcl) | west and north exact, east in order | | pass, 170 of 170 |
| Bench (11 runs), coverage, mutants, gate-level bench, equivalence, crossings | pass | pass | pass |

## Revision B with ECO 1

ECO 1 fills SEQ (pk_data[31:23]) and RESTART (pk_data[55]) of every peak
beat in revision B (interface specification, Tile sequence). It keeps
revision B's targets (the locked limits of xtc_revb_eco1 equal
xtc_revb's) and adds goals of its own on what it changes. Its patch
(`eco/tile_sequence.patch`) applies over the RTL of commit cf3d860, and
`eco/tile_sequence.tcl` edits revision B's database. The figures are
from release 1.4 (sign-off, the ECO stage's timing sessions, one corner
and mode each as sign-off times, and the own scripts).

| Target | Limit | Result |
|---|---|---|
| Sign-off, whole run with --release | SIGNOFF PASS | PASS, 30 checks pass |
| Cells added (sign-off frozen figure) | 100 at most | 48 |
| Start cells moved or removed | 0 | 0, 0 |
| Nets rerouted | 100 | 96 (84 changed, 13 held nets freed over four attempts) |
| Ports, pins, pin order, outline, placement, clock tree unchanged | frozen | pass, 11 flip-flops listed under except |
| Equivalence with the patched RTL's synthesis | pass | pass |
| Setup and hold, both modes, SS/TT/FF | slack >= 0 | +35.6 ps, +3.1 ps (ECO stage) |
| Crossing from the tile start to the count (SS, eco/crossing_path.tcl) | slack >= 0, 320 ps transition | +306.2 ps setup, +182.9 ps hold, 88.2 ps at worst |
| Slew, capacitance, fanout | Liberty and SDC limits | no violation |
| Tile latency (tile_cycles) | 38,000 cycles | 32,960 (patched bench) |
| Clock insertion, skew (check_clock.tcl, SS) | 350 ps, 80 ps | 279.7 ps, 65.2 ps |
| SLVT share (check_slvt.tcl) | 28% at most | 14.61% of 48,869 cells |
| Scan shift, eight chains | every chain flushes | pass; chain 3 840 flops, chain 6 846 |
| Pin positions against revision A | as revision B | pass |
| Minimum-length resets on the final netlist, four-state, idle gates on the patched RTL | pass | pass |
| Bench (12 runs), coverage, mutants, gate-level bench, equivalence, crossings, patched RTL | pass | pass; mutants 27 of 30 and 19 of 20 |
| Static IR drop, VDD and VSS | 3% | 2.26%, 1.98% |
| Standard-cell idle power (check_idle_power.py) | 15% of load | 9.5% (1.28 of 13.40 mW) |
| ECO stage timing against sign-off (check_eco_timing.sh) | within 1 ps | pass, largest gap 0.01 ps |
| Macro power (check_macro_power.py) | 18 macros | pass, 2.82 to 2.83 mW each |

## Revision A at 1.1 GHz (speed grade)

The grade, level xtc_reva_1100, is revision A laid out again from the same
RTL with clk_core at 909 ps, in revision A's outline and with every pin
where revision A has it. Its locked limits are revision A's with the func
period at 0.909 ns. Its constraints (`constraints/func_1100.sdc`) differ
from revision A's only in the clk_core period and the three bounds of one
period (specification, Revision A, 1.1 GHz speed grade), and its flow
(`flow/reva_1100/config.mk`) reads revision A's and adds two settings:
setup repair to a 20 ps margin from the clock tree on, and a post-route
ECO stage that repairs setup by Vt swaps alone. In release 1.4 the
routed database met timing, and the ECO stage repaired two slew misses.
The figures below are from release 1.4.

| Target | Limit | Result |
|---|---|---|
| Sign-off, whole run with --release | SIGNOFF PASS | PASS, 29 checks pass |
| Static IR drop, VDD and VSS | 3% | 1.78%, 2.46% |
| Standard-cell idle power (check_idle_power.py) | 15% of load | 9.7%, 1.43 of 14.63 mW |
| ECO stage timing against sign-off (check_eco_timing.sh) | within 1 ps | pass, largest gap 0.01 ps |
| Bench (11 runs at 0.909 ns), coverage, mutants, gate-level bench, equivalence, crossings | pass | pass; mutants 27 of 30 and 19 of 20 |
| clk_core in func, SS 0.63 V 100 C | 909 ps | 909 ps, 30 ps setup and 10 ps hold uncertainty, 5% OCV |
| Setup and hold, both modes, SS/TT/FF | slack >= 0 | +14.7 ps (SS), +12.7 ps (FF) |
| Port paths at SS (worst_paths.tcl) | slack >= 0 | pk_ready to the peak output +62.1 ps, in_valid to the ingress +69.3 ps, the synchronizer to pk_valid +140.7 ps and to in_ready +154.6 ps |
| rst_core_n bound, 909 ps (worst_paths.tcl) | slack >= 0 | +876.4 ps to the clears; through the clear arcs to in_ready +133.2 ps and to pk_valid +130.4 ps |
| Slew, capacitance, fanout | Liberty and SDC limits | pass, worst slew 280 ps (limit 320 ps), after the ECO stage repaired two misses of 324.8 and 321.3 ps |
| Tile latency (tile_cycles) | 38,000 cycles | 32,960 at 0.909 ns (29.96 us) |
| Outline and pins against revision A, every edge (check_pins.tcl, PINS_EXACT) | exact | pass, 236 of 236 |
| Utilization | reported against 45% at the start, 55% at most | 45.5% placed with taps (check_floorplan.tcl), 47.8% routed (sign-off) |
| Clock insertion, skew (check_clock.tcl, SS) | 350 ps, 80 ps | 278.2 ps, 53.0 ps |
| Port register skew, clk_core (sign-off) | 45.5 ps | 27.0 ps (SS) |
| Clock-pin slew at TT (sign-off) | 60 ps | 44.9 ps |
| SLVT share (check_slvt.tcl) | 28% at most | 14.73% of 49,455 cells |
| Power over the load window (sign-off) | recorded | 70.3 mW, 55.7 mW of it in the macros |
| Macro power (check_macro_power.py) | 18 macros | pass |
| Scan shift, eight chains; minimum resets on the final netlist | pass | pass, pass |
| Hand-off views (make reva1100-handoff) | every arc within 5 ps of the layout (check_views.py) | pass, within 0.80 ps |

## Known weaknesses

- CI builds a clean clone only up to placement. The flow from there to
  GDS, the ECO stages and the whole sign-off runs are exercised by `make
  signoff` alone, about two hours on this machine.
- ECO 1 leaves in the layout the 40 queue flip-flops that carried the
  zeros of SEQ and RESTART, now unread (equivalence passes, since they
  reach no output). Removing them would move no cell, but it would take 40
  start cells (and the queue logic that feeds only them) out of revision
  B's database, each to be listed under the level's [frozen] except, and
  their clock, data and scan nets would change and be rerouted, with chains
  3 and 6 stitched around them. The ECO keeps to the cells and nets that the
  new function needs, so they stay, at the cost of their leakage and clock
  power, which the level's load and idle power include.
- The post-route ECO stage routes changed nets around held wiring that the
  router holds to fewer rules than its own, so the spliced result is
  checked again and each attempt frees the held nets in a fault. On
  release 1.4's database ECO 1 took four attempts of about five minutes
  and freed 13 nets. `eco/free_nets.txt` names the 16 nets freed on
  release 1.2's database, which `eco/run.sh` freed up front up to commit
  f4a724c (release 1.2). It stays in the tree and is not read.
- The goal on rerouted nets (100) is the count of the run on release 1.2's
  database, written into the configuration by hand. ECO 1 rerouted 96 in
  release 1.4.
- The ECO stage has routed three real repairs: the scan_mode slew miss of
  run reva_route_6 (run reva_eco_2, 20 nets), the grade's setup miss in
  release 1.2 (three Vt swaps, seven nets, three attempts), and the grade's
  two slew misses in releases 1.3 and 1.4 (three cells added and one
  resized, eight nets, one attempt). Hold repair has not been exercised,
  and the repair session times mode func alone, so a miss in shift mode
  only would be reported and not repaired.
- Hold at FF is thin on revision B with ECO 1 (+3.1 ps) and on revision B
  (+7.4 ps). The grade's setup at SS is +14.7 ps, and its routed database
  had two slew misses (324.8 and 321.3 ps against 320 ps) that the ECO
  stage repaired. Its Vt-swap setup repair was not needed in release 1.4.
- After a core reset the core side takes no request until a second
  four-phase exchange with the APB side (reset_seen, reset_taken) is done.
  Its outcome for a reset that cuts an access is tested by sweeps of a
  single minimum-length reset (unit test, test=core_reset, test=reset_sweep)
  and by test=reset_overlap; for core resets that follow each other within
  that exchange (a few pclk cycles) it rests on reasoning, with no proof.
  The wait-state bound after a core reset (nine) was measured at one phase
  of the release against pclk, read_cut reaches only reads that complete
  OKAY, and the faults of the earlier RTL showed in the unit test's
  nominal clock set only, not with clk_core slower than pclk.
- The scan stitcher keeps a synchronizer's first stage off a chain's end by
  its name (stage1). Sign-off's crossings check is what would find a first
  stage named otherwise.
- `duplicates --change` lists three repeated blocks added for the grade:
  its make targets, shaped like revision B's; the slow-corner Liberty
  reading of `scripts/worst_paths.tcl`, the same as `scripts/check_clock.tcl`;
  and the exact east-pin loop of `scripts/check_pins.tcl`, shaped like its
  fixed-pin loop. They were left, since releases 1.2 to 1.4 ran these
  scripts. Against release 1.2 it also lists the reset pulse and the
  judging of a completion, repeated in eight places by the new sweeps of
  the unit test (`tests/unit/apb_regs_tb.sv`), where the existing
  `reset_core` task could serve; they were left as run.
  `scripts/raw_model.tcl` repeats the Liberty reading and mode setup of
  `scripts/write_views.tcl` and the opening of `scripts/check_views.tcl`,
  which were left as release 1.4 ran them.
- Builds of the grade in different work folders give databases with
  different checksums from placement on, while every figure of the flow's
  logs is equal (the repairs after the tree and at global route to the
  last digit); the cause was not traced.
- Mutant 4 (the processing clock running while idle) survives sign-off's
  mutants check, because the bench may not look inside the block, and so
  does mutant 5 of ECO 1's patched RTL, of the same kind.
  `tests/idle/run_idle_gates.sh` catches both, outside sign-off.
- An access whose setup phase falls on the first pclk edge after presetn
  rises takes one more wait state, because of the APB reset synchronizer.
  The interface specification states it.
- After release 1.4, revision B's ECO folder in the release checkout was
  emptied by a mistaken make command and rebuilt by `make revb-eco`, which
  copied the base files through again (database, netlist, SPEF and SDC
  byte-equal to those sign-off read, the GDS streamed again from the same
  DEF). A whole sign-off run with --release on the rebuilt folder gave
  SIGNOFF PASS with every figure equal; the own checks were not run again
  on it (runs/release_1_4.rst).
- `make signoff` does not write the hand-off views. Those of release 1.4
  were written and checked by the hand-off targets in the same checkout
  after the run, from its final databases.

## Tools

The flow needs the machine's `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, Yosys with
read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout with its Python
module, and Python 3. Only `signoff run` judges the design. The project's
own scripts cover what it does not measure: clock skew and insertion, SLVT
share, idle power of the standard cells, the power of each macro, the scan
shift simulation, the four-state reset simulations, the minimum-length
resets on each final netlist, the idle clock gates, the pin positions of
revision B and of the grade against revision A, the grade's files against
revision A's, and the agreement of the ECO stage's timing with sign-off's.
`scripts/worst_paths.tcl` reports the worst paths by class for the run
records, and `scripts/doc_figures.py` the layout figures of the documents;
they judge nothing.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command: model and unit tests, four-state reset checks, the idle clock-gate check, `signoff run --only lock,design,bench,coverage,mutants`, ECO 1's patch on a copy with its model tests, vectors and `signoff run signoff/xtc_revb_eco1.toml --only lock,design,bench`, the grade's files against revision A's and its bench at 0.909 ns, revision A through global placement with its floorplan, size and early sign-off checks, revision B's floorplan (from revision A's netlist) with its pin check, and the grade's synthesis and placement with its floorplan check, pin check and early sign-off checks, side by side |
| `make final`, `make revb-final` | Each revision to GDS in `build/reva` and `build/revb` |
| `make reva1100-final`, `make reva1100-eco` | The 1.1 GHz grade to GDS in `build/reva_1100`, and its post-route ECO stage (setup repaired by Vt swaps alone) |
| `make eco`, `make revb-eco` | The post-route ECO stage: times the routed database at every corner and mode as sign-off does, hands it on unchanged when nothing misses, and otherwise repairs it and routes only the changed nets around the held wiring, into the eco variant |
| `make signoff` | Both revisions to GDS side by side, the ECO stage, every own check on the result (or on the routed database where the stage fails), the whole sign-off run of each with its idle-power run and the ECO timing comparison, and the reset and idle-gate simulations; ECO 1 and its level xtc_revb_eco1 with the same checks (and the RTL tests on the patched copy), beside revision B's checks; the 1.1 GHz grade and its level xtc_reva_1100 with revision A's checks and the pin check against revision A on every edge, beside both revisions; `SIGNOFF_FLAGS=--release` for a release |
| `make signoff-reva`, `make signoff-revb` (`SIGNOFF_ECO1=1` for ECO 1 beside it), `make signoff-reva-1100` | One level of `make signoff`: its flow where not yet built, the ECO stage, its own checks and its whole sign-off run |
| `make revb-eco1` | ECO 1 of revision B: applies `eco/tile_sequence.patch` to a copy in `build/eco1/src`, synthesizes it with the frozen settings, edits revision B's database from the ECO stage with `eco/tile_sequence.tcl` in the post-route ECO stage, and repairs the result there if it misses |
| `make handoff`, `make revb-handoff`, `make revb-eco1-handoff`, `make reva1100-handoff` | The hand-off views in `build/handoff`, and their check against the layout |
| `python3 model/make_cases.py` | Regenerates the test vectors in `tests/cases` from the reference model |

`build/` may be a link to a cache folder; every result is rebuilt from the
committed files. In release 1.4, `make signoff` took 2 hours 24 minutes
on this machine's 15 cores: about 50 minutes to the routed databases of
revisions A and B and the grade at 7 threads each, side by side, then the
ECO stages, ECO 1 after revision B's, and the whole sign-off runs beside
each other. Start a release run early in a session. Each hand-off target
takes 12 to 13 minutes, two side by side. `scripts/doc_figures.py --build
build --raw` then prints every layout figure that the specification and
the integration notes quote, with the file each came from.

## Documents

The documents are in `doc/`: the specification (plan, floorplan, supply
grid, clocking and budgets), the interface specification (ports, registers,
processing and resets), the design review with what covers each case, the
verification notes, the integration notes (outline, pins, bumps, clocks,
scan and hand-off views) and the pin tables of both revisions. The run
table and a record of each run that decided something are in `runs/`.
