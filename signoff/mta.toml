# The bump list comes from the floorplan (make bumps); the power workload of signoff/mta-sustained.toml
# differs, the rest is shared.
include = ["signoff/mta.limits.toml", "signoff/mta.bumps.toml", "signoff/mta.common.toml"]
design = "design.json"
# About 170,000 routed cells: every tool gets twice its usual time.
patience = 2

# POWER
# The steady part of the run: crossings 4 to 12, after the lane pipelines have filled.
[power]
workload = "test=virus"
from_ns = "window_start_ns"
to_ns = "window_end_ns"
