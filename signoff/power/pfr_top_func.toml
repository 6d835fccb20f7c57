# sustained workload, every macro at 3 mW
[power]
mode = "func"
macro_mw.fakeram_256x64 = 3.0
# each partition at its own sign-off run's workload power (run signoff-part-3)
macro_mw.pfr_part = 132.53
