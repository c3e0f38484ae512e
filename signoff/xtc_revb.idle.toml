# Illkirch-XTC, revision B, idle power
# Only the power check is run from this file, for the idle-power ratio.
include = ["signoff/xtc_revb.limits.toml", "signoff/xtc.common.toml"]
name = "xtc_revb_idle"

[vars]
results = "build/revb/results/asap7/xtc/base"

[power]
from_ns = "idle_start_ns"
to_ns = "idle_end_ns"
