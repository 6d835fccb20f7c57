# Only u_part1 pulses in this slot, but one figure serves every partition, so all four count
# with the partition's load over its slot: five times the dynamic power of the frame in the
# partition's shift run, plus its leakage (5 x 13.27 + 2.21 mW). The top's macros take no edge
# here, so they count with their Liberty power alone.
[power]
macro_mw.pfr_part = 68.5
