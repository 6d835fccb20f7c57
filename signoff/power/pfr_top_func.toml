# sustained workload, every macro at 3 mW
[power]
mode = "func"
macro_mw.fakeram_256x64 = 3.0
# each partition at its own whole sign-off run's workload power (132.13 mW in make signoff)
macro_mw.pfr_part = 132.13
