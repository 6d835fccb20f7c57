# sustained workload, every macro at 3 mW
[power]
mode = "func"
macro_mw.fakeram_256x64 = 3.0
# each partition at its workload power, 136.94 mW in run part-power-2 (its power and drop run on this layout)
macro_mw.pfr_part = 136.94
