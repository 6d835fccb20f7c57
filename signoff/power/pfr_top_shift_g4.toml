# The top's own registers and macros pulse in this slot, and no partition does. One macro access
# (3 mW at 741 ps, 2.2 pJ) in the 2 ns slot is 1.11 mW, counted for every macro because random
# fill can enable any of them. Each partition counts with its leakage in the partition's shift
# run, 2.25 mW in run part-shift-3, since its inputs, which change in this slot, drive little more
# than its input registers.
[power]
macro_mw.fakeram_256x64 = 1.11
macro_mw.pfr_part = 2.25
