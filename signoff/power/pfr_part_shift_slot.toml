name = "pfr_part-shift-slot"

# Random-fill shift of u_part0, which is group 0, over group 0's 2 ns slot alone. This is the
# window that the specification asks for. The power check has refused it so far (it takes no
# window shorter than one cycle of the partition's 10 ns group clock); the variant is kept so that
# each new version of the check can be tried on it (-D load=shift_slot).
[power]
mode = "shift"
workload = "test=shift_fill"
from_ns = "shift_from_ns_g0"
to_ns = "shift_to_ns_g0"
# Each bank is counted with one access in the slot: 3 mW at 741 ps is 2.2 pJ, or 1.11 mW over 2 ns.
macro_mw.fakeram_256x64 = 1.11
