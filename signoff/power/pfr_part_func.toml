[power]
mode = "func"
macro_mw.fakeram_256x64 = 3.0
