# Illkirch-XTC

Illkirch-XTC is the crosstalk canceller slice of a SPAD flash lidar SoC. It
takes the time-of-flight histograms of one 128-pixel tile, removes optical
crosstalk between neighbouring pixels in two passes, and sends the two
largest peaks of every pixel to the point-cloud block. It is a flat block in
ASAP7 at 1.0 GHz with 16 histogram banks and two 128x64 stores, built in two
outlines from the same RTL: revision A and the 7% narrower revision B.

![Revision A routed, M2 to M7 (release_1_0)](runs/pictures/release_1_0_reva.png)

**Status: both revisions are signed off.** Release 1.0 was run from a
clean checkout of commit 2351790 with `make signoff SIGNOFF_CORES=7
SIGNOFF_FLAGS=--release` (record runs/release_1_0.rst). Revision B gave
SIGNOFF PASS (28 checks pass; the lock check is not applicable outside the
project's home) and passed every own check. Revision A stopped in the
post-route ECO stage, so `make signoff` failed; its own checks and
sign-off were then run by hand on its routed database in the same
checkout. Every own check passed, and after the exception counts that the
new slew margin had moved were recorded again, sign-off with `--release`
gave SIGNOFF PASS (28 checks pass). `signoff/pending` lists nothing. The
RTL is frozen at commit 17da686.

## Targets and results

Figures are from the release run of commit 2351790 (release_1_0): the
routed database of revision A and the ECO-stage database of revision B,
which has nothing to repair. Sign-off times both modes at the slow,
typical and fast corners with extracted parasitics and 5% OCV.

| Target | Limit | Revision A | Revision B |
|---|---|---|---|
| Sign-off, whole run with --release | SIGNOFF PASS | PASS, 28 checks pass (routed database) | PASS, 28 checks pass |
| Setup and hold, both modes, SS/TT/FF | slack >= 0 | +18.8 ps, +7.6 ps | +19.6 ps, +15.2 ps |
| Static IR drop, VDD and VSS | 3% | 1.44%, 2.04% | 2.23%, 1.97% |
| Slew, capacitance, fanout | Liberty and SDC limits | pass (worst slew 317.6 ps, limit 320 ps) | pass (294 ps) |
| Tile latency (tile_cycles) | 38,000 cycles | 32,960 | same RTL |
| Die area | 41,850 um2 (A), 38,918 um2 (B) | 41,849 um2 | 38,918 um2 |
| Clock insertion, skew (check_clock.tcl, SS) | 350 ps, 80 ps | 258.5 ps, 52.5 ps | 262.7 ps, 41.9 ps |
| Clock-pin slew at TT (sign-off) | 60 ps | 40.7 ps | 37.0 ps |
| Port register skew, clk_core (sign-off) | 50 ps | 18.3 ps | 13.8 ps |
| Utilization (routed) | 45% at the start (A), 55% at most (B) | 47.6% | 51.3% |
| Cells (placed, without fill and taps) | 96,000 at most | 49,033 | 48,881 |
| Router violations, DRC, LVS | none | 0, pass, pass | 0, pass, pass |
| Power over the load window (sign-off) | recorded | 64.0 mW, 50.9 mW of it in the macros | 64.2 mW |
| Macro power over the load window (check_macro_power.py) | 2.5 mW a bank, 1.5 mW a store at least | 2.82 to 2.84 mW each | pass |
| Standard-cell idle power (check_idle_power.py) | 15% of load | 9.4% (1.24 of 13.13 mW) | 9.5% (1.26 of 13.34 mW) |
| SLVT share (check_slvt.tcl) | 28% at most | 11.84% | 11.99% |
| Scan shift, eight chains (tests/scan) | every chain flushes | pass | pass |
| Pin positions against revision A (check_pins.tcl) | west and north exact, east in order | | pass, 170 of 170 |
| Bench, coverage, mutants, gate-level bench, equivalence, crossings | pass | pass | pass |

## Known weaknesses

- The post-route ECO stage does not yet reroute only the nets that it
  changes. On run reva_route_6 it repaired the scan_mode slew miss, but its
  router also rewrote the pin connections of 172 clock nets (run
  reva_eco_1). On the release database of revision A it timed a hold
  endpoint at -0.6 ps that sign-off times at +7.6 ps, added one buffer and
  then stopped with unrouted nets, with the trunk rule taken off the
  unchanged nets (a change since reverted). `make signoff` then signs off
  the routed database and counts the stage as failed.
- The whole-block idle power is 5.6% of load; the SRAMs are not judged.
- The lock check is not applicable in a checkout outside the project's
  home, so the release run did not exercise it; CI does.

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
| `make signoff` | Both revisions to GDS side by side, the ECO stage, every own check on the result (or on the routed database where the stage fails), and the whole sign-off run of each with its idle-power run; `SIGNOFF_FLAGS=--release` for a release |
| `make handoff`, `make revb-handoff` | The hand-off views in `build/handoff`, and their check against the layout |
| `python3 model/make_cases.py` | Regenerates the test vectors in `tests/cases` from the reference model |

`build/` may be a link to a cache folder; every result is rebuilt from the
committed files. In the release run both revisions took 39 minutes of
detailed routing at 7 threads each, side by side, and a whole sign-off run
took 25 to 40 minutes at 7 threads. `make handoff` takes about
18 minutes a revision.

## Documents

The documents are in `doc/`: the specification (plan, floorplan, supply
grid, clocking and budgets), the interface specification (ports, registers,
processing and resets), the design review with what covers each case, the
verification notes, the integration notes (outline, pins, bumps, clocks,
scan and hand-off views) and the pin tables of both revisions. The run
table and a record of each run that decided something are in `runs/`.
