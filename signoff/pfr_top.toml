include = "signoff/pfr_top.limits.toml"
design = "design.json"

[files]
synth = "build/pfr_top/synth.v"
def = "build/pfr_top/final.def"
gds = "build/pfr_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pfr_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pfr_top_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name = "pfr_part"
lef = "build/pfr_part/pfr_part.lef"
gds = "build/pfr_part/final.gds"
lib = { slow = "build/pfr_part/pfr_part.SS.lib", typical = "build/pfr_part/pfr_part.TT.lib", fast = "build/pfr_part/pfr_part.FF.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the layout flow after the first global placement"

[power]
mode = "func"
macro_mw.fakeram_256x64 = 3.0

# scan ports in func and functional ports in shift
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

[[timing.port]]
name = ["rec_*", "rl_*", "fb_*", "steer_*", "axi_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
