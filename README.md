# Illkirch-XTC

Illkirch-XTC is the crosstalk canceller slice of a SPAD flash lidar SoC. It
takes the time-of-flight histograms of one 128-pixel tile, removes optical
crosstalk between neighbouring pixels in two passes, and sends the two
largest peaks of every pixel to the point-cloud block. It is a flat block in
ASAP7 at 1.0 GHz with 16 histogram banks and two 128x64 stores, built in two
outlines from the same RTL: revision A and the 7% narrower revision B.

![Revision A routed, M2 to M7 (run reva_route_6)](runs/pictures/reva_route_6.png)

**Status: not signed off.** Both revisions are routed to GDS with no router
violation, and the whole sign-off run gives SIGNOFF FAIL for each: 26 checks
pass, and two miss. The static IR drop is about twice its 3% limit, and
stands in `signoff/pending` with its cause. One net behind the scan_mode
port was over the slew limit. The flow now frees scan_mode and scan_en for
the repair before global routing, and on the result (runs reva_route_7 and
revb_route_2) sign-off's electrical, slack and clocks checks pass, but no
whole sign-off run of that flow has been made yet. The RTL is frozen at commit 17da686.
After it, an RTL change needs a reason from a report, a review or a failing
test.

## Targets and results

Figures are from runs reva_route_6 and revb_route_1 (commit bd9800c)
unless the row says otherwise. Sign-off times both modes at the slow,
typical and fast corners with extracted parasitics and 5% OCV.

| Target | Limit | Revision A | Revision B |
|---|---|---|---|
| Sign-off, whole run | SIGNOFF PASS | FAIL: 26 checks pass, electrical fails, ir open | FAIL: 26 checks pass, electrical fails, ir open |
| Setup and hold, both modes, SS/TT/FF | slack >= 0 | +22.0 ps, +8.5 ps | +19.1 ps, +12.9 ps |
| Tile latency (tile_cycles) | 38,000 cycles | 32,960 | same RTL |
| Clock insertion, skew (check_clock.tcl, SS) | 350 ps, 80 ps | 261.0 ps, 51.7 ps | 270.2 ps, 54.0 ps |
| Clock-pin slew at TT (sign-off) | 60 ps | 42.1 ps | 35.6 ps |
| Port register skew (sign-off) | 30 ps | 24.6 ps | 17.6 ps |
| Utilization | 45% at the start (A), 55% at most (B) | 44.9% placed (reva_place_3), 47.6% routed | 51.3% routed |
| Cells (placed, without fill and taps) | about 48,000, 144,000 at most | 48,977 | 49,023 |
| Router violations, DRC, LVS | none | 0, pass, pass | 0, pass, pass |
| Slew, capacitance, fanout | Liberty and SDC limits | 6 pins over on one scan_mode net (0.49 ns) | same net (0.52 ns) |
| Static IR drop, VDD and VSS | 3% | 6.07%, 3.86% | 6.46%, 3.96% |
| Power over the load window (sign-off) | recorded | 107.1 mW, 93.9 mW of it in the macros | 107.1 mW |
| Idle power over cells and macros (check_idle_power.py) | 15% of load | 5.6% (3.60 of 64.09 mW) | 5.6% (3.58 of 64.13 mW) |
| SLVT share (check_slvt.tcl) | 28% at most | 11.85% | 11.92% |
| Scan shift, eight chains (tests/scan) | every chain flushes | pass | pass |
| Pin positions against revision A (check_pins.tcl) | exact (west, north, south), order (east) | | pass, 170 of 170 |
| Bench, coverage, mutants | pass, 90%, 85% and 70% caught | 9 runs pass, 100% lines, 99.7% branches, 90% and 95% | same RTL |
| Gate-level bench, equivalence, crossings | pass | pass | pass |


Sign-off's power_mw also holds the locked SRAM powers (2.5 mW a bank, 1.5 mW
a store), which it adds to every window for the IR check, on top of the
SRAM Liberty's own clock energy. With them, idle against load reads 43.5%.
The idle-power ratio is therefore taken over the cells and macros as their
Liberty models give them.

## Tools

The flow needs the machine's `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, Yosys with
read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout with its Python
module, and Python 3. Only `signoff run` judges the design. The project's
own scripts cover what it does not measure: clock skew and insertion, SLVT
share, the idle-power ratio, the scan shift simulation, the four-state
reset simulation and revision B's pin positions.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command: model and unit tests, four-state reset check, `signoff run --only lock,design,bench,coverage,mutants`, and revision A through global placement with its floorplan, size and early sign-off checks, and revision B's floorplan with its pin check |
| `make final` | Revision A to GDS in `build/reva` |
| `make revb-final` | Revision B to GDS in `build/revb` |
| `make signoff` | Both revisions to GDS, every own check on the routed databases, and the whole sign-off run of each, with the idle-power run |
| `make handoff`, `make revb-handoff` | GDS, LEF, Liberty at each corner, netlist, SPEF and SDC in `build/handoff` |
| `python3 model/make_cases.py` | Regenerates the test vectors in `tests/cases` from the reference model |

`build/` may be a link to a cache folder; every result is rebuilt from the
committed files. Revision A takes about 75 minutes to GDS at 7 threads, and
a whole sign-off run about 30 minutes.

## Documents

- `doc/spec.rst`: the plan, with the floorplan, clocking and budgets.
- `doc/interface.rst`: ports, registers, processing and resets, as verified.
- `doc/design_review.rst`: the review of the plan and what covers each case.
- `doc/verification.rst`: the bench, its runs and what it leaves out.
- `doc/integration.rst`: outline, pins, power feed and hand-off views.
- `runs/`: the run table and a record of each run that decided something.
