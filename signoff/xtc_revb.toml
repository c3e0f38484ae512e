# Illkirch-XTC, revision B
include = ["signoff/xtc_revb.limits.toml", "signoff/xtc.common.toml"]

[vars]
results = "build/revb/results/asap7/xtc/base"

# Power at sustained load
[power]
from_ns = "load_start_ns"
to_ns = "load_end_ns"
