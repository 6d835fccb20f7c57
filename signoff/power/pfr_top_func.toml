# sustained workload, every macro at 3 mW
[power]
mode = "func"
macro_mw.fakeram_256x64 = 3.0
# each partition at its workload power, 137.01 mW in run part-power-3 (its power and drop run on this layout)
macro_mw.pfr_part = 137.01
