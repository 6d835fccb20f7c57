name = "pfr_part-shift"

# Random-fill shift of u_part0, which is group 0. The power check needs a whole cycle of the
# partition's 10 ns group clock, so the window is the frame that group 0's slot opens. The
# partition switches within that slot, apart from its inputs, which change on group 4's pulse, so
# the load over the 2 ns slot and its drop are at most five times the figures of this run.
[power]
mode = "shift"
workload = "test=shift_fill"
from_ns = "shift_from_ns_g0"
to_ns = "shift_frame_to_ns_g0"
# Each bank's chip enable is a scan flip-flop and its clock is the group clock, so random fill
# starts an access in about half the banks on each pulse, and any bank can be among them. Every
# bank is counted with one access a frame: 3 mW at 741 ps is 2.2 pJ, or 0.222 mW over 10 ns.
macro_mw.fakeram_256x64 = 0.222
