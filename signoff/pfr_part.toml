include = ["signoff/pfr_part.design.toml", "signoff/pfr_part.limits.toml", "signoff/power/pfr_part_$load.toml"]
design = "designs/pfr_part.json"

# power and drop under the functional workload, over a shift frame (-D load=shift) or over the
# shift slot (-D load=shift_slot)
[vars]
load = "func"

[files]
synth = "build/pfr_part/synth.v"
def = "build/pfr_part/final.def"
gds = "build/pfr_part/final.gds"

# views that chip integration keeps, committed under views/ and renewed by make update-views
[[rebuilt]]
committed = "views/pfr_part.lef"
built = "build/views/pfr_part.lef"

[[rebuilt]]
committed = "views/pfr_part.*.lib"
built = "build/views/pfr_part.*.lib"

# spare cells for metal-only changes, from the routed database
[[rebuilt]]
committed = "views/pfr_part.spares.txt"
built = "build/views/pfr_part.spares.txt"
