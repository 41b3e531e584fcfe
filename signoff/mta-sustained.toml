# The configuration of signoff/mta.toml with the sustained run as the power workload.
include = ["signoff/mta.limits.toml", "signoff/mta.bumps.toml", "signoff/mta.common.toml"]
name = "mta-sustained"
design = "design.json"
# About 170,000 routed cells: every tool gets twice its usual time.
patience = 2

# POWER
[power]
workload = "test=sustained,seed=1"
from_ns = "window_start_ns"
to_ns = "window_end_ns"
