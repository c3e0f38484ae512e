# Illkirch-XTC, revision A, idle power
# Only the power check is run from this file, for the idle-power ratio.
include = ["signoff/xtc_reva.limits.toml", "signoff/xtc.common.toml"]
name = "xtc_reva_idle"

[vars]
results = "build/reva/results/asap7/xtc/base"

[power]
from_ns = "idle_start_ns"
to_ns = "idle_end_ns"

# Feed points, written by scripts/feed_points.tcl from the floorplan database
sources.VDD = [
    ["M9", 16.160, 14.600],
    ["M9", 16.160, 21.600],
    ["M9", 16.160, 28.600],
    ["M9", 16.160, 57.800],
    ["M9", 16.160, 64.800],
    ["M9", 16.160, 71.800],
    ["M9", 16.160, 101.000],
    ["M9", 16.160, 108.000],
    ["M9", 16.160, 115.000],
    ["M9", 16.160, 144.200],
    ["M9", 16.160, 151.200],
    ["M9", 16.160, 158.200],
    ["M9", 59.360, 14.600],
    ["M9", 59.360, 21.600],
    ["M9", 59.360, 28.600],
    ["M9", 59.360, 57.800],
    ["M9", 59.360, 64.800],
    ["M9", 59.360, 71.800],
    ["M9", 59.360, 101.000],
    ["M9", 59.360, 108.000],
    ["M9", 59.360, 115.000],
    ["M9", 59.360, 144.200],
    ["M9", 59.360, 151.200],
    ["M9", 59.360, 158.200],
    ["M9", 102.560, 14.600],
    ["M9", 102.560, 21.600],
    ["M9", 102.560, 28.600],
    ["M9", 102.560, 57.800],
    ["M9", 102.560, 64.800],
    ["M9", 102.560, 71.800],
    ["M9", 102.560, 101.000],
    ["M9", 102.560, 108.000],
    ["M9", 102.560, 115.000],
    ["M9", 102.560, 144.200],
    ["M9", 102.560, 151.200],
    ["M9", 102.560, 158.200],
    ["M9", 145.760, 14.600],
    ["M9", 145.760, 21.600],
    ["M9", 145.760, 28.600],
    ["M9", 145.760, 57.800],
    ["M9", 145.760, 64.800],
    ["M9", 145.760, 71.800],
    ["M9", 145.760, 101.000],
    ["M9", 145.760, 108.000],
    ["M9", 145.760, 115.000],
    ["M9", 145.760, 144.200],
    ["M9", 145.760, 151.200],
    ["M9", 145.760, 158.200],
    ["M9", 188.960, 14.600],
    ["M9", 188.960, 21.600],
    ["M9", 188.960, 28.600],
    ["M9", 188.960, 57.800],
    ["M9", 188.960, 64.800],
    ["M9", 188.960, 71.800],
    ["M9", 188.960, 101.000],
    ["M9", 188.960, 108.000],
    ["M9", 188.960, 115.000],
    ["M9", 188.960, 144.200],
    ["M9", 188.960, 151.200],
    ["M9", 188.960, 158.200],
    ["M9", 232.160, 14.600],
    ["M9", 232.160, 21.600],
    ["M9", 232.160, 28.600],
    ["M9", 232.160, 57.800],
    ["M9", 232.160, 64.800],
    ["M9", 232.160, 71.800],
    ["M9", 232.160, 101.000],
    ["M9", 232.160, 108.000],
    ["M9", 232.160, 115.000],
    ["M9", 232.160, 144.200],
    ["M9", 232.160, 151.200],
    ["M9", 232.160, 158.200],
]
sources.VSS = [
    ["M9", 34.560, 14.600],
    ["M9", 34.560, 21.600],
    ["M9", 34.560, 28.600],
    ["M9", 34.560, 57.800],
    ["M9", 34.560, 64.800],
    ["M9", 34.560, 71.800],
    ["M9", 34.560, 101.000],
    ["M9", 34.560, 108.000],
    ["M9", 34.560, 115.000],
    ["M9", 34.560, 144.200],
    ["M9", 34.560, 151.200],
    ["M9", 34.560, 158.200],
    ["M9", 77.760, 14.600],
    ["M9", 77.760, 21.600],
    ["M9", 77.760, 28.600],
    ["M9", 77.760, 57.800],
    ["M9", 77.760, 64.800],
    ["M9", 77.760, 71.800],
    ["M9", 77.760, 101.000],
    ["M9", 77.760, 108.000],
    ["M9", 77.760, 115.000],
    ["M9", 77.760, 144.200],
    ["M9", 77.760, 151.200],
    ["M9", 77.760, 158.200],
    ["M9", 120.960, 14.600],
    ["M9", 120.960, 21.600],
    ["M9", 120.960, 28.600],
    ["M9", 120.960, 57.800],
    ["M9", 120.960, 64.800],
    ["M9", 120.960, 71.800],
    ["M9", 120.960, 101.000],
    ["M9", 120.960, 108.000],
    ["M9", 120.960, 115.000],
    ["M9", 120.960, 144.200],
    ["M9", 120.960, 151.200],
    ["M9", 120.960, 158.200],
    ["M9", 164.160, 14.600],
    ["M9", 164.160, 21.600],
    ["M9", 164.160, 28.600],
    ["M9", 164.160, 57.800],
    ["M9", 164.160, 64.800],
    ["M9", 164.160, 71.800],
    ["M9", 164.160, 101.000],
    ["M9", 164.160, 108.000],
    ["M9", 164.160, 115.000],
    ["M9", 164.160, 144.200],
    ["M9", 164.160, 151.200],
    ["M9", 164.160, 158.200],
    ["M9", 207.360, 14.600],
    ["M9", 207.360, 21.600],
    ["M9", 207.360, 28.600],
    ["M9", 207.360, 57.800],
    ["M9", 207.360, 64.800],
    ["M9", 207.360, 71.800],
    ["M9", 207.360, 101.000],
    ["M9", 207.360, 108.000],
    ["M9", 207.360, 115.000],
    ["M9", 207.360, 144.200],
    ["M9", 207.360, 151.200],
    ["M9", 207.360, 158.200],
    ["M9", 250.560, 14.600],
    ["M9", 250.560, 21.600],
    ["M9", 250.560, 28.600],
    ["M9", 250.560, 57.800],
    ["M9", 250.560, 64.800],
    ["M9", 250.560, 71.800],
    ["M9", 250.560, 101.000],
    ["M9", 250.560, 108.000],
    ["M9", 250.560, 115.000],
    ["M9", 250.560, 144.200],
    ["M9", 250.560, 151.200],
    ["M9", 250.560, 158.200],
]
