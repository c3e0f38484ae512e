# Illkirch-XTC, revision B with ECO 1
include = ["signoff/xtc_revb_eco1.limits.toml", "signoff/xtc.func.toml", "signoff/xtc.common.toml"]
design = "build/eco1/src/design.json"

[vars]
results = "build/eco1/work/results/asap7/xtc/eco"

# Start and what stays
[frozen]
start = "build/revb/results/asap7/xtc/eco/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# Sign-off counts no fill cell as a change, and an entry that matches no
# change fails, so the fill that the ECO takes out is not listed.
except = [
    "u_ingress.tile_start*",
    "u_peak_out.tile_sequence*",
    "u_peak_out.restart*",
]
reason = "the ECO adds the tile-start, tile-sequence and restart flip-flops on existing clk_core leaves"

# ECO targets
[[goal]]
figure = "cells_added"
max = 100

[[goal]]
figure = "cells_moved"
max = 0

# The ECO script's count of nets that it routes on release 1.2's database
# (runs/revb_eco1_2.rst): "eco: routing 100 nets around held wiring", 84
# nets whose pins changed and 16 held nets freed after rule faults next to
# them. On release 1.3's database it rerouted 96 (runs/repair_1.rst).
[[goal]]
figure = "nets_rerouted"
max = 100

# Power at sustained load
[power]
from_ns = "load_start_ns"
to_ns = "load_end_ns"

# Feed points, written by scripts/feed_points.tcl from the floorplan database
sources.VDD = [
    ["M9", 8.960, 14.600],
    ["M9", 8.960, 21.600],
    ["M9", 8.960, 28.600],
    ["M9", 16.160, 14.600],
    ["M9", 16.160, 21.600],
    ["M9", 16.160, 28.600],
    ["M9", 23.360, 14.600],
    ["M9", 23.360, 21.600],
    ["M9", 23.360, 28.600],
    ["M9", 8.960, 57.800],
    ["M9", 8.960, 64.800],
    ["M9", 8.960, 71.800],
    ["M9", 16.160, 57.800],
    ["M9", 16.160, 64.800],
    ["M9", 16.160, 71.800],
    ["M9", 23.360, 57.800],
    ["M9", 23.360, 64.800],
    ["M9", 23.360, 71.800],
    ["M9", 8.960, 101.000],
    ["M9", 8.960, 108.000],
    ["M9", 8.960, 115.000],
    ["M9", 16.160, 101.000],
    ["M9", 16.160, 108.000],
    ["M9", 16.160, 115.000],
    ["M9", 23.360, 101.000],
    ["M9", 23.360, 108.000],
    ["M9", 23.360, 115.000],
    ["M9", 8.960, 144.200],
    ["M9", 8.960, 151.200],
    ["M9", 8.960, 158.200],
    ["M9", 16.160, 144.200],
    ["M9", 16.160, 151.200],
    ["M9", 16.160, 158.200],
    ["M9", 23.360, 144.200],
    ["M9", 23.360, 151.200],
    ["M9", 23.360, 158.200],
    ["M9", 52.160, 14.600],
    ["M9", 52.160, 21.600],
    ["M9", 52.160, 28.600],
    ["M9", 59.360, 14.600],
    ["M9", 59.360, 21.600],
    ["M9", 59.360, 28.600],
    ["M9", 66.560, 14.600],
    ["M9", 66.560, 21.600],
    ["M9", 66.560, 28.600],
    ["M9", 52.160, 57.800],
    ["M9", 52.160, 64.800],
    ["M9", 52.160, 71.800],
    ["M9", 59.360, 57.800],
    ["M9", 59.360, 64.800],
    ["M9", 59.360, 71.800],
    ["M9", 66.560, 57.800],
    ["M9", 66.560, 64.800],
    ["M9", 66.560, 71.800],
    ["M9", 52.160, 101.000],
    ["M9", 52.160, 108.000],
    ["M9", 52.160, 115.000],
    ["M9", 59.360, 101.000],
    ["M9", 59.360, 108.000],
    ["M9", 59.360, 115.000],
    ["M9", 66.560, 101.000],
    ["M9", 66.560, 108.000],
    ["M9", 66.560, 115.000],
    ["M9", 52.160, 144.200],
    ["M9", 52.160, 151.200],
    ["M9", 52.160, 158.200],
    ["M9", 59.360, 144.200],
    ["M9", 59.360, 151.200],
    ["M9", 59.360, 158.200],
    ["M9", 66.560, 144.200],
    ["M9", 66.560, 151.200],
    ["M9", 66.560, 158.200],
    ["M9", 95.360, 14.600],
    ["M9", 95.360, 21.600],
    ["M9", 95.360, 28.600],
    ["M9", 102.560, 14.600],
    ["M9", 102.560, 21.600],
    ["M9", 102.560, 28.600],
    ["M9", 109.760, 14.600],
    ["M9", 109.760, 21.600],
    ["M9", 109.760, 28.600],
    ["M9", 95.360, 57.800],
    ["M9", 95.360, 64.800],
    ["M9", 95.360, 71.800],
    ["M9", 102.560, 57.800],
    ["M9", 102.560, 64.800],
    ["M9", 102.560, 71.800],
    ["M9", 109.760, 57.800],
    ["M9", 109.760, 64.800],
    ["M9", 109.760, 71.800],
    ["M9", 95.360, 101.000],
    ["M9", 95.360, 108.000],
    ["M9", 95.360, 115.000],
    ["M9", 102.560, 101.000],
    ["M9", 102.560, 108.000],
    ["M9", 102.560, 115.000],
    ["M9", 109.760, 101.000],
    ["M9", 109.760, 108.000],
    ["M9", 109.760, 115.000],
    ["M9", 95.360, 144.200],
    ["M9", 95.360, 151.200],
    ["M9", 95.360, 158.200],
    ["M9", 102.560, 144.200],
    ["M9", 102.560, 151.200],
    ["M9", 102.560, 158.200],
    ["M9", 109.760, 144.200],
    ["M9", 109.760, 151.200],
    ["M9", 109.760, 158.200],
    ["M9", 138.560, 14.600],
    ["M9", 138.560, 21.600],
    ["M9", 138.560, 28.600],
    ["M9", 145.760, 14.600],
    ["M9", 145.760, 21.600],
    ["M9", 145.760, 28.600],
    ["M9", 152.960, 14.600],
    ["M9", 152.960, 21.600],
    ["M9", 152.960, 28.600],
    ["M9", 138.560, 57.800],
    ["M9", 138.560, 64.800],
    ["M9", 138.560, 71.800],
    ["M9", 145.760, 57.800],
    ["M9", 145.760, 64.800],
    ["M9", 145.760, 71.800],
    ["M9", 152.960, 57.800],
    ["M9", 152.960, 64.800],
    ["M9", 152.960, 71.800],
    ["M9", 138.560, 101.000],
    ["M9", 138.560, 108.000],
    ["M9", 138.560, 115.000],
    ["M9", 145.760, 101.000],
    ["M9", 145.760, 108.000],
    ["M9", 145.760, 115.000],
    ["M9", 152.960, 101.000],
    ["M9", 152.960, 108.000],
    ["M9", 152.960, 115.000],
    ["M9", 138.560, 144.200],
    ["M9", 138.560, 151.200],
    ["M9", 138.560, 158.200],
    ["M9", 145.760, 144.200],
    ["M9", 145.760, 151.200],
    ["M9", 145.760, 158.200],
    ["M9", 152.960, 144.200],
    ["M9", 152.960, 151.200],
    ["M9", 152.960, 158.200],
    ["M9", 181.760, 14.600],
    ["M9", 181.760, 21.600],
    ["M9", 181.760, 28.600],
    ["M9", 188.960, 14.600],
    ["M9", 188.960, 21.600],
    ["M9", 188.960, 28.600],
    ["M9", 196.160, 14.600],
    ["M9", 196.160, 21.600],
    ["M9", 196.160, 28.600],
    ["M9", 181.760, 57.800],
    ["M9", 181.760, 64.800],
    ["M9", 181.760, 71.800],
    ["M9", 188.960, 57.800],
    ["M9", 188.960, 64.800],
    ["M9", 188.960, 71.800],
    ["M9", 196.160, 57.800],
    ["M9", 196.160, 64.800],
    ["M9", 196.160, 71.800],
    ["M9", 181.760, 101.000],
    ["M9", 181.760, 108.000],
    ["M9", 181.760, 115.000],
    ["M9", 188.960, 101.000],
    ["M9", 188.960, 108.000],
    ["M9", 188.960, 115.000],
    ["M9", 196.160, 101.000],
    ["M9", 196.160, 108.000],
    ["M9", 196.160, 115.000],
    ["M9", 181.760, 144.200],
    ["M9", 181.760, 151.200],
    ["M9", 181.760, 158.200],
    ["M9", 188.960, 144.200],
    ["M9", 188.960, 151.200],
    ["M9", 188.960, 158.200],
    ["M9", 196.160, 144.200],
    ["M9", 196.160, 151.200],
    ["M9", 196.160, 158.200],
    ["M9", 224.960, 14.600],
    ["M9", 224.960, 21.600],
    ["M9", 224.960, 28.600],
    ["M9", 232.160, 14.600],
    ["M9", 232.160, 21.600],
    ["M9", 232.160, 28.600],
    ["M9", 224.960, 57.800],
    ["M9", 224.960, 64.800],
    ["M9", 224.960, 71.800],
    ["M9", 232.160, 57.800],
    ["M9", 232.160, 64.800],
    ["M9", 232.160, 71.800],
    ["M9", 224.960, 101.000],
    ["M9", 224.960, 108.000],
    ["M9", 224.960, 115.000],
    ["M9", 232.160, 101.000],
    ["M9", 232.160, 108.000],
    ["M9", 232.160, 115.000],
    ["M9", 224.960, 144.200],
    ["M9", 224.960, 151.200],
    ["M9", 224.960, 158.200],
    ["M9", 232.160, 144.200],
    ["M9", 232.160, 151.200],
    ["M9", 232.160, 158.200],
]
# feed: VSS has 20 bumps and 180 points
sources.VSS = [
    ["M9", 27.360, 14.600],
    ["M9", 27.360, 21.600],
    ["M9", 27.360, 28.600],
    ["M9", 34.560, 14.600],
    ["M9", 34.560, 21.600],
    ["M9", 34.560, 28.600],
    ["M9", 41.760, 14.600],
    ["M9", 41.760, 21.600],
    ["M9", 41.760, 28.600],
    ["M9", 27.360, 57.800],
    ["M9", 27.360, 64.800],
    ["M9", 27.360, 71.800],
    ["M9", 34.560, 57.800],
    ["M9", 34.560, 64.800],
    ["M9", 34.560, 71.800],
    ["M9", 41.760, 57.800],
    ["M9", 41.760, 64.800],
    ["M9", 41.760, 71.800],
    ["M9", 27.360, 101.000],
    ["M9", 27.360, 108.000],
    ["M9", 27.360, 115.000],
    ["M9", 34.560, 101.000],
    ["M9", 34.560, 108.000],
    ["M9", 34.560, 115.000],
    ["M9", 41.760, 101.000],
    ["M9", 41.760, 108.000],
    ["M9", 41.760, 115.000],
    ["M9", 27.360, 144.200],
    ["M9", 27.360, 151.200],
    ["M9", 27.360, 158.200],
    ["M9", 34.560, 144.200],
    ["M9", 34.560, 151.200],
    ["M9", 34.560, 158.200],
    ["M9", 41.760, 144.200],
    ["M9", 41.760, 151.200],
    ["M9", 41.760, 158.200],
    ["M9", 70.560, 14.600],
    ["M9", 70.560, 21.600],
    ["M9", 70.560, 28.600],
    ["M9", 77.760, 14.600],
    ["M9", 77.760, 21.600],
    ["M9", 77.760, 28.600],
    ["M9", 84.960, 14.600],
    ["M9", 84.960, 21.600],
    ["M9", 84.960, 28.600],
    ["M9", 70.560, 57.800],
    ["M9", 70.560, 64.800],
    ["M9", 70.560, 71.800],
    ["M9", 77.760, 57.800],
    ["M9", 77.760, 64.800],
    ["M9", 77.760, 71.800],
    ["M9", 84.960, 57.800],
    ["M9", 84.960, 64.800],
    ["M9", 84.960, 71.800],
    ["M9", 70.560, 101.000],
    ["M9", 70.560, 108.000],
    ["M9", 70.560, 115.000],
    ["M9", 77.760, 101.000],
    ["M9", 77.760, 108.000],
    ["M9", 77.760, 115.000],
    ["M9", 84.960, 101.000],
    ["M9", 84.960, 108.000],
    ["M9", 84.960, 115.000],
    ["M9", 70.560, 144.200],
    ["M9", 70.560, 151.200],
    ["M9", 70.560, 158.200],
    ["M9", 77.760, 144.200],
    ["M9", 77.760, 151.200],
    ["M9", 77.760, 158.200],
    ["M9", 84.960, 144.200],
    ["M9", 84.960, 151.200],
    ["M9", 84.960, 158.200],
    ["M9", 113.760, 14.600],
    ["M9", 113.760, 21.600],
    ["M9", 113.760, 28.600],
    ["M9", 120.960, 14.600],
    ["M9", 120.960, 21.600],
    ["M9", 120.960, 28.600],
    ["M9", 128.160, 14.600],
    ["M9", 128.160, 21.600],
    ["M9", 128.160, 28.600],
    ["M9", 113.760, 57.800],
    ["M9", 113.760, 64.800],
    ["M9", 113.760, 71.800],
    ["M9", 120.960, 57.800],
    ["M9", 120.960, 64.800],
    ["M9", 120.960, 71.800],
    ["M9", 128.160, 57.800],
    ["M9", 128.160, 64.800],
    ["M9", 128.160, 71.800],
    ["M9", 113.760, 101.000],
    ["M9", 113.760, 108.000],
    ["M9", 113.760, 115.000],
    ["M9", 120.960, 101.000],
    ["M9", 120.960, 108.000],
    ["M9", 120.960, 115.000],
    ["M9", 128.160, 101.000],
    ["M9", 128.160, 108.000],
    ["M9", 128.160, 115.000],
    ["M9", 113.760, 144.200],
    ["M9", 113.760, 151.200],
    ["M9", 113.760, 158.200],
    ["M9", 120.960, 144.200],
    ["M9", 120.960, 151.200],
    ["M9", 120.960, 158.200],
    ["M9", 128.160, 144.200],
    ["M9", 128.160, 151.200],
    ["M9", 128.160, 158.200],
    ["M9", 156.960, 14.600],
    ["M9", 156.960, 21.600],
    ["M9", 156.960, 28.600],
    ["M9", 164.160, 14.600],
    ["M9", 164.160, 21.600],
    ["M9", 164.160, 28.600],
    ["M9", 171.360, 14.600],
    ["M9", 171.360, 21.600],
    ["M9", 171.360, 28.600],
    ["M9", 156.960, 57.800],
    ["M9", 156.960, 64.800],
    ["M9", 156.960, 71.800],
    ["M9", 164.160, 57.800],
    ["M9", 164.160, 64.800],
    ["M9", 164.160, 71.800],
    ["M9", 171.360, 57.800],
    ["M9", 171.360, 64.800],
    ["M9", 171.360, 71.800],
    ["M9", 156.960, 101.000],
    ["M9", 156.960, 108.000],
    ["M9", 156.960, 115.000],
    ["M9", 164.160, 101.000],
    ["M9", 164.160, 108.000],
    ["M9", 164.160, 115.000],
    ["M9", 171.360, 101.000],
    ["M9", 171.360, 108.000],
    ["M9", 171.360, 115.000],
    ["M9", 156.960, 144.200],
    ["M9", 156.960, 151.200],
    ["M9", 156.960, 158.200],
    ["M9", 164.160, 144.200],
    ["M9", 164.160, 151.200],
    ["M9", 164.160, 158.200],
    ["M9", 171.360, 144.200],
    ["M9", 171.360, 151.200],
    ["M9", 171.360, 158.200],
    ["M9", 200.160, 14.600],
    ["M9", 200.160, 21.600],
    ["M9", 200.160, 28.600],
    ["M9", 207.360, 14.600],
    ["M9", 207.360, 21.600],
    ["M9", 207.360, 28.600],
    ["M9", 214.560, 14.600],
    ["M9", 214.560, 21.600],
    ["M9", 214.560, 28.600],
    ["M9", 200.160, 57.800],
    ["M9", 200.160, 64.800],
    ["M9", 200.160, 71.800],
    ["M9", 207.360, 57.800],
    ["M9", 207.360, 64.800],
    ["M9", 207.360, 71.800],
    ["M9", 214.560, 57.800],
    ["M9", 214.560, 64.800],
    ["M9", 214.560, 71.800],
    ["M9", 200.160, 101.000],
    ["M9", 200.160, 108.000],
    ["M9", 200.160, 115.000],
    ["M9", 207.360, 101.000],
    ["M9", 207.360, 108.000],
    ["M9", 207.360, 115.000],
    ["M9", 214.560, 101.000],
    ["M9", 214.560, 108.000],
    ["M9", 214.560, 115.000],
    ["M9", 200.160, 144.200],
    ["M9", 200.160, 151.200],
    ["M9", 200.160, 158.200],
    ["M9", 207.360, 144.200],
    ["M9", 207.360, 151.200],
    ["M9", 207.360, 158.200],
    ["M9", 214.560, 144.200],
    ["M9", 214.560, 151.200],
    ["M9", 214.560, 158.200],
]
