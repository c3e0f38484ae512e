# Illkirch-XTC, revision A, idle power
# Only the power check is run from this file, for the idle-power ratio.
include = ["signoff/xtc_reva.limits.toml", "signoff/xtc.common.toml"]
name = "xtc_reva_idle"

[vars]
results = "build/reva/results/asap7/xtc/base"

[power]
from_ns = "idle_start_ns"
to_ns = "idle_end_ns"
