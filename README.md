# Illkirch-XTC

Illkirch-XTC is the crosstalk canceller slice of a SPAD flash lidar SoC. It
takes the time-of-flight histograms of one 128-pixel tile, removes optical
crosstalk between neighbouring pixels in two passes, and sends the two
largest peaks of every pixel to the point-cloud block. It is a flat block in
ASAP7 at 1.0 GHz with 16 histogram banks and two 128x64 stores, built in two
outlines from the same RTL: revision A and the 7% narrower revision B.

![Revision A after global placement (run reva_place_3)](runs/pictures/reva_place_3.png)

**Status: not signed off.** Both revisions reach global placement, and
revision A reaches global routing with no overflow and +0.7 ps of setup
slack (run reva_route_3). Detailed routing stopped at 70% of its first pass
on the kernel store's pins, so there is no routed database, GDS or whole
sign-off run yet. Every miss is listed in `signoff/pending`. The RTL is not frozen.

## Targets and results

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Tile latency (tile_cycles) | 38,000 cycles | 32,960 | bench `test=workload`, reva_place_3 RTL | 17da686 |
| clk_core setup at SS, 5% OCV, 30 ps uncertainty | slack >= 0 | +47.4 ps (global placement, estimate) | reva_place_3 | 17da686 |
| Cells | about 48,000 planned, 144,000 at most | 42,822 (KERNEL_TAPS = 5) | reva_place_3 | 17da686 |
| Utilization, revision A | 45% | 44.9% | reva_place_3 | 17da686 |
| Utilization, revision B | at most 55% | 49% | revb_place_2 | 89f1403 |
| Pin positions, revision B against A | exact (west, north, south), order (east) | pass | revb_place_2 | 89f1403 |
| Bench, coverage, mutants | pass, 90% lines and branches, 85% and 70% caught | pass (9 runs), 100% lines and 99.7% branches, 90% and 95% caught | `make ci` in a clean clone, 7 passed, 0 failed | 22ff699 |
| Clock skew, insertion delay | 80 ps, 350 ps | 160.3 ps, 559.6 ps after the tree (placement parasitics) | reva_route_1 (RTL before b914f39) | 2c4e24d |
| Setup and hold after global route | slack >= 0 | +0.7 ps setup, +20.0 ps hold | reva_route_3 | 2c4e24d |
| Scan shift, eight chains | every chain flushes | pass at placement and after the tree | `make check-scan` | 17da686 |
| Slew, IR drop, DRC, LVS | sign-off | not run: no routed database | |  |
| SLVT share | 28% of cells | 11.48% (global placement) | reva_place_3, `make check-slvt` | 17da686 |
| Idle power | 15% of full load | not measured yet | |  |

## Tools

The flow needs the machine's `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, Yosys with
read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout with its Python
module, and Python 3.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command: model and unit tests, four-state reset check, `signoff run --only lock,design,bench,coverage,mutants`, and revision A through global placement with its floorplan, size and early sign-off checks |
| `make place` | Revision A through global placement in `build/reva` |
| `make revb-place check-pins` | Revision B through global placement, and the pin check against revision A |
| `python3 model/make_cases.py` | Regenerates the test vectors in `tests/cases` from the reference model |

`build/` may be a link to a cache folder; every result is rebuilt from the
committed files.

## Documents

- `doc/spec.rst`: the plan, with the floorplan, clocking and budgets.
- `doc/interface.rst`: ports, registers, processing and resets, as verified.
- `doc/design_review.rst`: the review of the plan and what covers each case.
- `doc/integration.rst`: outline, pins, power and hand-off views.
- `runs/`: the run table and a record of each run that decided something.
