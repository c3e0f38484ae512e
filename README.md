# Illkirch-XTC

Illkirch-XTC is the crosstalk canceller slice of a SPAD flash lidar SoC. It
takes the time-of-flight histograms of one 128-pixel tile, removes optical
crosstalk between neighbouring pixels in two passes, and sends the two
largest peaks of every pixel to the point-cloud block. It is a flat block in
ASAP7 at 1.0 GHz with 16 histogram banks and two 128x64 stores, built in two
outlines from the same RTL: revision A and the 7% narrower revision B.
Revision A is also laid out at 1.1 GHz, the speed grade of the SoC's upper
product bin.

![Revision A routed, M2 to M7 (release_1_0_1)](runs/pictures/release_1_0_1_reva.png)

**Status: all four levels are signed off.** Release 1.2 was run from a
clean checkout of commit f4a724c, with an empty `build/`, by `make signoff
SIGNOFF_CORES=7 SIGNOFF_FLAGS=--release` (record runs/release_1_2.rst). The
command ended after 3 hours 20 minutes with no error from make: sign-off
gave SIGNOFF PASS for xtc_reva, xtc_revb, xtc_revb_eco1 (revision B with
ECO 1, the tile sequence number and restart flag on the peak stream, made
by script on revision B's database) and xtc_reva_1100 (revision A at
1.1 GHz), and every own check passed on each, with no step run by hand.
The figures of the three levels of release 1.1 came out equal to release
1.1's. `signoff/pending` lists nothing. The RTL is frozen at commit
17da686, and ECO 1's RTL change is the patch in `eco/`.

Commits after f4a724c change records and documents only; none changes a
script that the release ran.

## Targets and results

Figures are from the release 1.0.1 run of commit 56473d6, which releases
1.1 and 1.2 repeated with the same figures for both revisions.
Sign-off times both modes at the slow, typical and fast corners with
extracted parasitics and 5% OCV.

| Target | Limit | Revision A | Revision B |
|---|---|---|---|
| Sign-off, whole run with --release | SIGNOFF PASS | PASS, 29 checks pass | PASS, 29 checks pass |
| Setup and hold, both modes, SS/TT/FF | slack >= 0 | +18.8 ps, +7.6 ps | +19.6 ps, +15.2 ps |
| Static IR drop, VDD and VSS | 3% | 1.44%, 2.04% | 2.23%, 1.97% |
| Slew, capacitance, fanout | Liberty and SDC limits | pass (worst slew 317.6 ps, limit 320 ps) | pass (294.0 ps) |
| Tile latency (tile_cycles) | 38,000 cycles | 32,960 | same RTL |
| Die area | 41,850 um2 (A), 38,918 um2 (B) | 41,849 um2 | 38,918 um2 |
| Clock insertion, skew (check_clock.tcl, SS) | 350 ps, 80 ps | 258.5 ps, 52.5 ps | 262.7 ps, 41.9 ps |
| Clock-pin slew at TT (sign-off) | 60 ps | 40.7 ps | 37.0 ps |
| Port register skew, clk_core (sign-off) | 50 ps | 23.8 ps (SS) | 17.4 ps (SS) |
| Utilization (routed) | 45% at the start (A), 55% at most (B) | 47.6% | 51.3% |
| Cells (placed, without fill and taps) | 96,000 at most | 49,033 | 48,881 |
| Router violations, DRC, LVS | none | 0, pass, pass | 0, pass, pass |
| Power over the load window (sign-off) | recorded | 64.0 mW, 50.9 mW of it in the macros | 64.2 mW, 50.9 mW of it in the macros |
| Macro power over the load window (check_macro_power.py) | 2.5 mW a bank, 1.5 mW a store at least | 2.82 to 2.84 mW each | 2.82 to 2.83 mW each |
| Standard-cell idle power (check_idle_power.py) | 15% of load | 9.4% (1.24 of 13.13 mW) | 9.5% (1.26 of 13.34 mW) |
| SLVT share (check_slvt.tcl) | 28% at most | 11.84% | 11.99% |
| Scan shift, eight chains (tests/scan) | every chain flushes | pass | pass |
| Minimum-length resets on the final netlist, random starts (run_minimum_gates.sh) | pass | pass, 4 seeds | pass, 4 seeds |
| ECO stage timing against sign-off (check_eco_timing.sh) | within 1 ps | pass, largest gap 0.01 ps | pass, largest gap 0.01 ps |
| Pin positions against revision A (check_pins.tcl) | west and north exact, east in order | | pass, 170 of 170 |
| Bench (11 runs), coverage, mutants, gate-level bench, equivalence, crossings | pass | pass | pass |

## Revision B with ECO 1

ECO 1 fills SEQ (pk_data[31:23]) and RESTART (pk_data[55]) of every peak
beat in revision B (interface specification, Tile sequence). It keeps
revision B's targets (the locked limits of xtc_revb_eco1 equal
xtc_revb's) and adds goals of its own on what it changes. Figures are from
run revb_eco1_3 on revision B's release database (sign-off runs of the
checks named, the ECO stage's timing sessions, one corner and mode each as
sign-off times, and the own scripts), which release 1.1 reproduced with
the same figures and signed off (SIGNOFF PASS, 30 checks, with --release;
standard-cell idle power 9.6% of load, 1.285 of 13.365 mW).

| Target | Limit | Result |
|---|---|---|
| Cells added (sign-off frozen figure) | 100 at most | 48 (revb_eco1_3) |
| Start cells moved or removed | 0 | 0, 0 (revb_eco1_3) |
| Nets rerouted | 100, the nets that the ECO script routes (84 changed, 16 freed) | 100 (revb_eco1_3) |
| Ports, pins, pin order, outline, placement, clock tree unchanged | frozen | pass, 11 flip-flops listed under except (revb_eco1_3) |
| Equivalence with the patched RTL's synthesis | pass | pass (revb_eco1_3) |
| Setup and hold, both modes, SS/TT/FF | slack >= 0 | +19.6 ps, +3.5 ps (ECO stage, revb_eco1_3) |
| Crossing from the tile start to the count (SS) | slack >= 0, 320 ps transition | +296.3 ps, 100.3 ps (revb_eco1_3) |
| Slew, capacitance, fanout | Liberty and SDC limits | no violation (ECO stage, revb_eco1_3) |
| Tile latency (tile_cycles) | 38,000 cycles | 32,960 (patched bench) |
| Clock insertion, skew (check_clock.tcl, SS) | 350 ps, 80 ps | 262.6 ps, 41.9 ps (revb_eco1_3) |
| SLVT share (check_slvt.tcl) | 28% at most | 11.98% of 48,929 cells (revb_eco1_3) |
| Scan shift, eight chains | every chain flushes | pass; chain 3 840 flops, chain 6 844 (revb_eco1_3) |
| Pin positions against revision A | as revision B | pass (revb_eco1_3) |
| Minimum-length resets on the final netlist, four-state, idle gates on the patched RTL | pass | pass (revb_eco1_3) |
| Bench (12 runs), coverage, mutants, gate-level bench, equivalence, crossings, patched RTL | pass | pass; mutants 27 of 30 and 19 of 20 (revb_eco1_3) |
| Sign-off, whole run with --release | SIGNOFF PASS | PASS, 30 checks pass (release 1.1) |
| Static IR drop, worst rail | 3% | 2.23% (release 1.1) |
| Standard-cell idle power (check_idle_power.py) | 15% of load | 9.6% (release 1.1) |
| ECO stage timing against sign-off (check_eco_timing.sh) | within 1 ps | pass, largest gap 0.01 ps (revb_eco1_3) |
| Macro power (check_macro_power.py) | 18 macros | pass (revb_eco1_3) |

## Revision A at 1.1 GHz (speed grade)

The grade, level xtc_reva_1100, is revision A laid out again from the same
frozen RTL with clk_core at 909 ps, in revision A's outline and with every
pin where revision A has it. Its locked limits are revision A's with the
func period at 0.909 ns. Its constraints (`constraints/func_1100.sdc`)
differ from revision A's only in the clk_core period and the three bounds
of one period (specification, Revision A, 1.1 GHz speed grade), and its
flow (`flow/reva_1100/config.mk`) reads revision A's and adds two
settings: setup repair to a 20 ps margin from the clock tree on, and a
post-route ECO stage that repairs setup by Vt swaps alone. It took two
runs (runs/reva_1100_1.rst, reva_1100_2.rst). The figures below are from
the ECO stage's database of run reva_1100_2, measured by the sign-off run
of the checks named (13 checks, all passed, figures recorded), the ECO
stage's timing and the own scripts. Release 1.2 rebuilt it with the same
figures and signed it off (rows marked release 1.2 are from that run).

| Target | Limit | Result |
|---|---|---|
| Sign-off, whole run with --release | SIGNOFF PASS | PASS, 29 checks pass (release 1.2) |
| Static IR drop, VDD and VSS | 3% | 1.65%, 1.76% (release 1.2) |
| Standard-cell idle power (check_idle_power.py) | 15% of load | 9.7%, 1.43 of 14.77 mW (release 1.2) |
| ECO stage timing against sign-off (check_eco_timing.sh) | within 1 ps | pass (release 1.2) |
| Bench (11 runs at 0.909 ns), coverage, mutants, gate-level bench, equivalence, crossings | pass | pass; mutants 27 of 30 and 19 of 20 (release 1.2) |
| clk_core in func, SS 0.63 V 100 C | 909 ps | 909 ps, 30 ps setup and 10 ps hold uncertainty, 5% OCV |
| Setup and hold, both modes, SS/TT/FF | slack >= 0 | +15.0 ps (SS), +8.9 ps (FF) |
| Port paths at SS (sign-off) | slack >= 0 | synchronizer to pk_valid +111.5 ps, to in_ready +140.4 ps; pk_ready to the queue +74.2 ps and in_valid to the ingress +71.5 ps before the ECO stage (worst_paths.tcl) |
| rst_core_n bound, 909 ps (sign-off) | slack >= 0 | +872.3 ps to the reset mux, +891.4 ps to the clears; through the clear arcs to in_ready +109.5 ps and to pk_valid +92.9 ps (worst_paths.tcl) |
| Slew, capacitance, fanout | Liberty and SDC limits | pass, worst slew 288 ps (limit 320 ps) |
| Tile latency (tile_cycles) | 38,000 cycles | 32,960 at 0.909 ns (29.96 us) |
| Outline and pins against revision A, every edge (check_pins.tcl, PINS_EXACT) | exact | pass, 236 of 236 |
| Utilization | reported against 45% at the start, 55% at most | 45.0% placed, 48.0% routed (sign-off) |
| Clock insertion, skew (check_clock.tcl, SS) | 350 ps, 80 ps | 274.2 ps, 67.8 ps |
| Port register skew, clk_core (sign-off) | 45.5 ps | 29.0 ps (SS) |
| Clock-pin slew at TT (sign-off) | 60 ps | 37.3 ps |
| SLVT share (check_slvt.tcl) | 28% at most | 13.33% of 50,397 cells |
| Power over the load window (sign-off) | recorded | 70.4 mW, 55.7 mW of it in the macros |
| Macro power (check_macro_power.py) | 18 macros | pass |
| Scan shift, eight chains; minimum resets on the final netlist | pass | pass, pass |
| Hand-off views (make reva1100-handoff) | every arc within 5 ps of the layout (check_views.py) | pass, within 0.70 ps |

## Known weaknesses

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
  revision B's release database ECO 1 took five attempts of about 12
  minutes, and the 16 nets that they freed are freed up front
  (`eco/free_nets.txt`). On another database the attempts find their own.
- The goal on rerouted nets is the count of the run on the release
  database (100), written into the configuration by hand.
- The ECO stage has routed only one real repair (run reva_eco_2, the
  scan_mode slew miss of run reva_route_6): 20 nets changed, no unchanged
  net rerouted, clean after freeing two held neighbours over three
  attempts. The router holds special wiring to fewer rules than ordinary
  wiring, so the stage checks the spliced routing again and frees a
  neighbour in a fault, starting over from the base each time. A fault
  that three attempts do not clear fails the stage. Setup and hold repair
  have not been exercised, and the repair session times mode func alone,
  so a miss in shift mode only would be reported and not repaired. Release
  1.1 ran commit 951d97a, which has the spliced-routing check: revisions A
  and B had nothing to repair, so the stage routed nothing on them, and
  ECO 1 routed its 100 nets through it with no fault.
- The grade's setup at SS rests on the post-route ECO stage. In both runs
  one branch of kernel tap 24's buffer tree (a BUFx10 with 44 loads) came
  out of detailed routing about 30 ps slower than its global-route
  estimate, and the path through it to lane 1 missed (-2.5 ps, then
  -9.6 ps); every other path had +12.5 ps or more. The stage mends it by
  three Vt swaps, and routes the swapped cells' seven nets again, since the
  swap leaves their wires without pin connections in the database; that
  routing freed six held neighbours over three attempts. Resizing and
  buffering, with their nets routed around the held wiring, did not
  converge in three attempts on either run.
- The grade's hold at FF is +8.9 ps: hold repair after the tree stopped at
  +8.4 ps (RSZ-0064), since the 20 ps setup margin left it no room to the
  flow's 20 ps hold margin.
- `scripts/eco.sh` copies its timing summary to the terminal with
  `tee /dev/stderr`, which truncates the caller's log when stderr is a
  file, as in `make signoff`: each level's log in `build/logs` loses what
  was written before the stage's timing runs, and later lines land behind
  a stretch of zero bytes (read it with `grep -a`). The results and the
  verdicts at the end of the log are not affected.
- `duplicates --change` lists three repeated blocks added for the grade:
  its make targets, shaped like revision B's; the slow-corner Liberty
  reading of `scripts/worst_paths.tcl`, the same as `scripts/check_clock.tcl`;
  and the exact east-pin loop of `scripts/check_pins.tcl`, shaped like its
  fixed-pin loop. They were left, since release 1.2 ran these scripts.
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
  test=reset_overlap found it on the frozen RTL, and the interface
  specification now states it.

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
records; it judges nothing.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command: model and unit tests, four-state reset checks, the idle clock-gate check, `signoff run --only lock,design,bench,coverage,mutants`, ECO 1's patch on a copy with its model tests, vectors and `signoff run signoff/xtc_revb_eco1.toml --only lock,design,bench`, the grade's files against revision A's and its bench at 0.909 ns, revision A through global placement with its floorplan, size and early sign-off checks, revision B's floorplan (from revision A's netlist) with its pin check, and the grade's synthesis and placement with its floorplan check, pin check and early sign-off checks, side by side |
| `make final`, `make revb-final` | Each revision to GDS in `build/reva` and `build/revb` |
| `make reva1100-final`, `make reva1100-eco` | The 1.1 GHz grade to GDS in `build/reva_1100`, and its post-route ECO stage (setup repaired by Vt swaps alone) |
| `make eco`, `make revb-eco` | The post-route ECO stage: times the routed database at every corner and mode as sign-off does, hands it on unchanged when nothing misses, and otherwise repairs it and routes only the changed nets around the held wiring, into the eco variant |
| `make signoff` | Both revisions to GDS side by side, the ECO stage, every own check on the result (or on the routed database where the stage fails), the whole sign-off run of each with its idle-power run and the ECO timing comparison, and the reset and idle-gate simulations; ECO 1 and its level xtc_revb_eco1 with the same checks (and the RTL tests on the patched copy), beside revision B's checks; the 1.1 GHz grade and its level xtc_reva_1100 with revision A's checks and the pin check against revision A on every edge, beside both revisions; `SIGNOFF_FLAGS=--release` for a release |
| `make revb-eco1` | ECO 1 of revision B: applies `eco/tile_sequence.patch` to a copy in `build/eco1/src`, synthesizes it with the frozen settings, edits revision B's database from the ECO stage with `eco/tile_sequence.tcl` in the post-route ECO stage, and repairs the result there if it misses |
| `make handoff`, `make revb-handoff`, `make revb-eco1-handoff`, `make reva1100-handoff` | The hand-off views in `build/handoff`, and their check against the layout |
| `python3 model/make_cases.py` | Regenerates the test vectors in `tests/cases` from the reference model |

`build/` may be a link to a cache folder; every result is rebuilt from the
committed files. In release 1.2, `make signoff` took 3 hours 20 minutes
with the four levels (revisions A and B and the grade at 7 threads each,
side by side, and ECO 1 after revision B's ECO stage); in release 1.0.1,
with the two revisions alone, it took 136 minutes, of which detailed
routing took 47 minutes and the whole sign-off run 36 to 37 minutes for
each revision. Start a release run early in a session. `make handoff` takes about
18 minutes a revision.

## Documents

The documents are in `doc/`: the specification (plan, floorplan, supply
grid, clocking and budgets), the interface specification (ports, registers,
processing and resets), the design review with what covers each case, the
verification notes, the integration notes (outline, pins, bumps, clocks,
scan and hand-off views) and the pin tables of both revisions. The run
table and a record of each run that decided something are in `runs/`.
