[[mode]]
name = "func"
sdc = ["constraints/pfr_part_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pfr_part_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the layout flow after the first global placement"

# port budgets of the partition, derived from the top's floorplan
[[timing.port]]
name = ["rst", "rec_*", "list_*", "cfg_*", "stat_*", "scan_*"]
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]

[[timing.port]]
name = ["scan_en"]
modes = ["shift"]
input_ns = [0.0, 9.2]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["rst", "rec_*", "list_*", "cfg_*", "stat_*"]
modes = ["shift"]
input_ns = [0.0, 8.2]
output_ns = [0.0, 8.2]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
