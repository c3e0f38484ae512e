# Illkirch-XTC

Illkirch-XTC is the crosstalk canceller slice of a SPAD flash lidar SoC. It
takes the time-of-flight histograms of one 128-pixel tile, removes optical
crosstalk between neighbouring pixels in two passes, and sends the two
largest peaks of every pixel to the point-cloud block. It is a flat block in
ASAP7 at 1.0 GHz with 16 histogram banks and two 128x64 stores, built in two
outlines from the same RTL: revision A and the 7% narrower revision B.

![Revision A routed, M2 to M7 (run reva_route_8)](runs/pictures/reva_route_8.png)

**Status: revision B is signed off, revision A is not.** On the denser
supply grid both revisions are routed to GDS with no router violation and
a static drop under 2.3% (limit 3%). The whole sign-off run of revision B
(run revb_route_3) gives SIGNOFF PASS. Revision A (run reva_route_8) gives
SIGNOFF FAIL on one slew miss, a bank write enable at 326 ps against
320 ps, and on the load power recorded under the old limits, which has
since been recorded again. The flow now repairs slew to 90% of each limit
and has a post-route ECO stage. `signoff/pending` lists nothing. The RTL is
frozen at commit 17da686.

## Targets and results

Figures are from runs reva_route_8 and revb_route_3 (flow of commit
5eae717) unless the row says otherwise. Sign-off times both modes at the
slow, typical and fast corners with extracted parasitics and 5% OCV.

| Target | Limit | Revision A | Revision B |
|---|---|---|---|
| Sign-off, whole run | SIGNOFF PASS | FAIL: 27 checks pass, electrical and record fail | PASS: 29 checks pass |
| Setup and hold, both modes, SS/TT/FF | slack >= 0 | +27.2 ps, +9.0 ps | +26.6 ps, +13.1 ps |
| Static IR drop, VDD and VSS | 3% | 1.80%, 1.92% | 2.26%, 1.82% |
| Slew, capacitance, fanout | Liberty and SDC limits | 1 pin over (326 ps, limit 320 ps) | pass |
| Tile latency (tile_cycles) | 38,000 cycles | 32,960 | same RTL |
| Die area | 41,850 um2 (A), 38,918 um2 (B) | 41,849 um2 | 38,917 um2 |
| Clock insertion, skew (check_clock.tcl, SS) | 350 ps, 80 ps | 264.9 ps, 54.9 ps | 269.9 ps, 53.4 ps |
| Clock-pin slew at TT (sign-off) | 60 ps | 40.9 ps | 35.9 ps |
| Port register skew, clk_core (sign-off) | 50 ps | 23.7 ps | 16.5 ps |
| Utilization (routed) | 45% at the start (A), 55% at most (B) | 47.6% | 51.3% |
| Router violations, DRC, LVS | none | 0, pass, pass | 0, pass, pass |
| Power over the load window (sign-off) | recorded | 64.1 mW, 50.9 mW of it in the macros | 64.1 mW |
| Macro power over the load window (check_macro_power.py) | 2.5 mW a bank, 1.5 mW a store at least | 2.82 to 2.84 mW each | not run |
| SLVT share (check_slvt.tcl) | 28% at most | 11.85% | 11.92% |
| Scan shift, eight chains (tests/scan) | every chain flushes | pass | pass |
| Pin positions against revision A (check_pins.tcl) | west and north exact, east in order | | pass, 170 of 170 |
| Bench, coverage, mutants | pass, 90%, 85% and 70% caught | pass | same RTL |
| Gate-level bench, equivalence, crossings | pass | pass | pass |

The standard-cell idle power (check_idle_power.py, limit 15% of load) was
last measured on runs reva_route_6 and revb_route_1, at 9.7% and 9.5%. The
SRAMs draw their clock energy in both windows, so the whole block idles at
about 73% of its load power. The macros are printed apart and not judged.

## Known weaknesses

- The post-route ECO stage repaired the scan_mode slew miss of run
  reva_route_6 (run reva_eco_1), but its router also rewrote the pin
  connections of 172 clock nets that it was not given, so the stage's own
  reroute limit fails on a real repair. On a database with nothing to
  repair, the stage passes the design through unchanged.
- The hand-off views were checked against the databases of runs
  reva_route_7 and revb_route_2, not yet against the denser grid.

## Tools

The flow needs the machine's `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, Yosys with
read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout with its Python
module, and Python 3. Only `signoff run` judges the design. The project's
own scripts cover what it does not measure: clock skew and insertion, SLVT
share, idle power of the standard cells, the power of each macro, the scan
shift simulation, the four-state reset simulations and revision B's pin
positions.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command: model and unit tests, four-state reset checks, `signoff run --only lock,design,bench,coverage,mutants`, revision A through global placement with its floorplan, size and early sign-off checks, and revision B's floorplan (from revision A's netlist) with its pin check, side by side |
| `make final`, `make revb-final` | Each revision to GDS in `build/reva` and `build/revb` |
| `make eco`, `make revb-eco` | The post-route ECO stage on the routed database, into the eco variant |
| `make signoff` | Both revisions to GDS side by side, the ECO stage, every own check on the result, and the whole sign-off run of each with its idle-power run |
| `make handoff`, `make revb-handoff` | The hand-off views in `build/handoff`, and their check against the layout |
| `python3 model/make_cases.py` | Regenerates the test vectors in `tests/cases` from the reference model |

`build/` may be a link to a cache folder; every result is rebuilt from the
committed files. In run reva_route_8, revision A took 50 minutes of
detailed routing at 6 threads beside revision B, and a whole sign-off run
takes 30 to 40 minutes at 5 threads.

## Documents

The documents are in `doc/`: the specification (plan, floorplan, supply
grid, clocking and budgets), the interface specification (ports, registers,
processing and resets), the design review with what covers each case, the
verification notes, the integration notes (outline, pins, bumps, clocks,
scan and hand-off views) and the pin tables of both revisions. The run
table and a record of each run that decided something are in `runs/`.
