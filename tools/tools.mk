# tool bindings: synthesis, place and route, simulation, equivalence
include tools/synth.mk
include tools/pnr.mk
include tools/sim.mk
include tools/unit_top.mk
include tools/unit_part.mk
include tools/xprop.mk
include tools/shift.mk
include tools/flat.mk
include tools/eqcheck.mk
include tools/eco_tests.mk
