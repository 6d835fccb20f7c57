name = "pfr_top-shift-g$group"
include = "signoff/power/pfr_top_shift_g$group.toml"

# random-fill shift run over the 2 ns slot of one group
[power]
mode = "shift"
workload = "test=shift_fill"
from_ns = "shift_from_ns_g$group"
to_ns = "shift_to_ns_g$group"
