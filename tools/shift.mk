# staggered-clock shift simulation through every chain of every group, in the simulator (poppy),
# on netlists written from the levels' layouts

SHIFT_BUILD := build/shift
SHIFT_STAGE ?= place
SHIFT_PART_DEF ?= build/pfr_part/$(SHIFT_STAGE).def
SHIFT_TOP_DEF ?= build/pfr_top/$(SHIFT_STAGE).def
SHIFT_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SHIFT_RVT := $(wildcard $(SHIFT_CELLS)/asap7sc7p5t_*_RVT_TT_*.v)

$(SHIFT_BUILD)/pfr_part.v: $(SHIFT_PART_DEF) scripts/write_netlist.tcl
	@mkdir -p $(@D)
	DEF=$< NETLIST=$@ openroad -no_init -exit scripts/write_netlist.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }

$(SHIFT_BUILD)/pfr_top.v: $(SHIFT_TOP_DEF) scripts/write_netlist.tcl
	@mkdir -p $(@D)
	DEF=$< NETLIST=$@ PARTITION_LEF=build/pfr_part/pfr_part.lef openroad -no_init -exit scripts/write_netlist.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }

$(SHIFT_BUILD)/chains.txt: build/pfr_part/scan_chains.txt build/pfr_top/scan_chains.txt scripts/chain_spec.py
	@mkdir -p $(@D)
	python3 scripts/chain_spec.py build/pfr_part/scan_chains.txt build/pfr_top/scan_chains.txt $@

.PHONY: shift-sim

shift-sim: $(SHIFT_BUILD)/pfr_part.v $(SHIFT_BUILD)/pfr_top.v $(SHIFT_BUILD)/chains.txt $(XPROP_BUILD)/cells_L.v $(XPROP_BUILD)/cells_SL.v
	@timeout 1800 poppy sim -nospecify --timescale 1ns/1ps --top pfr_shift_tb --seed 1 \
	  $(SHIFT_BUILD)/pfr_part.v $(SHIFT_BUILD)/pfr_top.v tb/macros/fakeram_256x64.v \
	  $(addprefix -v ,$(SHIFT_RVT) $(XPROP_BUILD)/cells_L.v $(XPROP_BUILD)/cells_SL.v) \
	  tests/scan/pfr_shift_tb.sv +chains=$(SHIFT_BUILD)/chains.txt > $(SHIFT_BUILD)/shift.log 2>&1; rc=$$?; \
	if [ $$rc -eq 0 ] && grep -q '^SHIFT PASS' $(SHIFT_BUILD)/shift.log; then grep -v '^- ' $(SHIFT_BUILD)/shift.log | tail -n 3; echo "PASS shift-sim"; \
	else grep -v '^- ' $(SHIFT_BUILD)/shift.log | tail -n 25; echo "FAIL shift-sim"; exit 1; fi
