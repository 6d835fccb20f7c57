include = ["signoff/pfr_top.design.toml", "signoff/pfr_top.limits.toml", "signoff/pfr_top.bumps.toml",
  "signoff/power/pfr_top_func.toml"]
design = "build/eco/pfr_top_window/design.json"

# rehearsal of a metal-only change, never shipped: the window register resets to four passes
[files]
synth = "build/eco/pfr_top_window/synth.v"
def = "build/eco/pfr_top_window/final.def"
gds = "build/eco/pfr_top_window/final.gds"

[frozen]
# the routed base as DEF, since sign-off reads an older database schema than the router writes
start = "build/pfr_top/final.def"
keep = ["base_layers", "pins", "outline"]
reason = "a metal-only change takes spare cells of the routed base and changes wires alone"
