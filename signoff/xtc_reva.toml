# Illkirch-XTC, revision A
include = ["signoff/xtc_reva.limits.toml", "signoff/xtc.common.toml"]

[vars]
results = "build/reva/results/asap7/xtc/base"

# Power at sustained load
[power]
from_ns = "load_start_ns"
to_ns = "load_end_ns"
