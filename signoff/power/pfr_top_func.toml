# sustained workload, every macro at 3 mW
[power]
mode = "func"
macro_mw.fakeram_256x64 = 3.0
# each partition at its own whole sign-off run's workload power (132.70 mW in run record-part-1)
macro_mw.pfr_part = 132.70
