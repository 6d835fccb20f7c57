include = ["signoff/pfr_top.design.toml", "signoff/pfr_top.limits.toml", "signoff/pfr_top.bumps.toml", "signoff/power/pfr_top_$load.toml"]
design = "design.json"

# power and drop under the functional workload, or over one group's shift slot (-D load=shift -D group=N)
[vars]
load = "func"
group = "4"

[files]
synth = "build/pfr_top/synth.v"
def = "build/pfr_top/final.def"
gds = "build/pfr_top/final.gds"

# chain definitions that chip integration keeps, committed under views/ and renewed by make update-views
[[rebuilt]]
committed = "views/pfr_top.chains.txt"
built = "build/views/pfr_top.chains.txt"

# spare cells for metal-only changes, from the routed database
[[rebuilt]]
committed = "views/pfr_top.spares.txt"
built = "build/views/pfr_top.spares.txt"
