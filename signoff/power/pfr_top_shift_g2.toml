# Only u_part2 pulses in this slot, but one figure serves every partition, so all four count
# with the partition's load over its slot, 75.30 mW in the partition's slot run (-D load=shift_slot, run part-slot-3).
# The top's macros take no edge here, so they count with their Liberty power alone.
[power]
macro_mw.pfr_part = 75.30
