name = "pfr_part-shift-slot"

# random-fill shift of u_part0 (group 0) with its group clock pulsing every 2 ns, so that one
# frame's energy falls in one period of the mode's clock
[[mode]]
name = "shift_slot"
sdc = ["constraints/pfr_part_shift_slot.sdc"]

[power]
mode = "shift_slot"
workload = "test=shift_fill +shift_slot"
from_ns = "shift_slot_from_ns"
to_ns = "shift_slot_to_ns"
# each bank counted with one access a pulse: 3 mW at 741 ps is 2.2 pJ, or 1.11 mW over 2 ns
macro_mw.fakeram_256x64 = 1.11
