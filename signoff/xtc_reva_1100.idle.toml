# Illkirch-XTC, revision A at the 1.1 GHz speed grade, idle power
# Only the power check is run from this file, for the idle-power ratio.
include = ["signoff/xtc_reva_1100.limits.toml", "signoff/xtc_reva_1100.func.toml", "signoff/xtc.common.toml"]
name = "xtc_reva_1100_idle"
design = "design_1100.json"

[vars]
results = "build/reva_1100/results/asap7/xtc/eco"

[power]
from_ns = "idle_start_ns"
to_ns = "idle_end_ns"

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
    ["M9", 239.360, 14.600],
    ["M9", 239.360, 21.600],
    ["M9", 239.360, 28.600],
    ["M9", 224.960, 57.800],
    ["M9", 224.960, 64.800],
    ["M9", 224.960, 71.800],
    ["M9", 232.160, 57.800],
    ["M9", 232.160, 64.800],
    ["M9", 232.160, 71.800],
    ["M9", 239.360, 57.800],
    ["M9", 239.360, 64.800],
    ["M9", 239.360, 71.800],
    ["M9", 224.960, 101.000],
    ["M9", 224.960, 108.000],
    ["M9", 224.960, 115.000],
    ["M9", 232.160, 101.000],
    ["M9", 232.160, 108.000],
    ["M9", 232.160, 115.000],
    ["M9", 239.360, 101.000],
    ["M9", 239.360, 108.000],
    ["M9", 239.360, 115.000],
    ["M9", 224.960, 144.200],
    ["M9", 224.960, 151.200],
    ["M9", 224.960, 158.200],
    ["M9", 232.160, 144.200],
    ["M9", 232.160, 151.200],
    ["M9", 232.160, 158.200],
    ["M9", 239.360, 144.200],
    ["M9", 239.360, 151.200],
    ["M9", 239.360, 158.200],
]
# feed: VSS has 24 bumps and 204 points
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
    ["M9", 243.360, 14.600],
    ["M9", 243.360, 21.600],
    ["M9", 243.360, 28.600],
    ["M9", 250.560, 14.600],
    ["M9", 250.560, 21.600],
    ["M9", 250.560, 28.600],
    ["M9", 243.360, 57.800],
    ["M9", 243.360, 64.800],
    ["M9", 243.360, 71.800],
    ["M9", 250.560, 57.800],
    ["M9", 250.560, 64.800],
    ["M9", 250.560, 71.800],
    ["M9", 243.360, 101.000],
    ["M9", 243.360, 108.000],
    ["M9", 243.360, 115.000],
    ["M9", 250.560, 101.000],
    ["M9", 250.560, 108.000],
    ["M9", 250.560, 115.000],
    ["M9", 243.360, 144.200],
    ["M9", 243.360, 151.200],
    ["M9", 243.360, 158.200],
    ["M9", 250.560, 144.200],
    ["M9", 250.560, 151.200],
    ["M9", 250.560, 158.200],
]
