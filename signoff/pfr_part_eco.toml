include = ["signoff/pfr_part.design.toml", "signoff/pfr_part.limits.toml", "signoff/power/pfr_part_func.toml"]
design = "build/eco/pfr_part_rank/design.json"

# rehearsal of a metal-only change in the ranking path, never shipped
[files]
synth = "build/eco/pfr_part_rank/synth.v"
def = "build/eco/pfr_part_rank/final.def"
gds = "build/eco/pfr_part_rank/final.gds"

[frozen]
# the routed base as DEF, since sign-off reads an older database schema than the router writes
start = "build/pfr_part/final.def"
keep = ["base_layers", "pins", "outline"]
reason = "a metal-only change takes spare cells of the routed base and changes wires alone"
