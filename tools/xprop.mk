# four-state reset check in the simulator (poppy): RTL, and the netlists with kit cell models

XPROP_BUILD := build/xprop
XPROP_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
XPROP_RVT := $(wildcard $(XPROP_CELLS)/asap7sc7p5t_*_RVT_TT_*.v)
XPROP_BENCH := tests/xprop/pfr_reset_x_tb.sv
XPROP_PART_NETLIST ?= build/pfr_part/synth.v
XPROP_TOP_NETLIST ?= build/pfr_top/synth.v
XPROP_POPPY = timeout 600 poppy sim -nospecify --timescale 1ns/1ps --top pfr_reset_x_tb --seed 1

# the kit ships cell models for RVT only, so LVT and SLVT models are made from them at run time
$(XPROP_BUILD)/cells_L.v $(XPROP_BUILD)/cells_SL.v: $(XPROP_RVT)
	@mkdir -p $(@D)
	cat $(XPROP_RVT) | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' > $(XPROP_BUILD)/cells_L.v
	cat $(XPROP_RVT) | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' > $(XPROP_BUILD)/cells_SL.v

# $(1): log, $(2): sources
define xprop_run
	@mkdir -p $(XPROP_BUILD)
	@$(XPROP_POPPY) $(2) > $(1) 2>&1; rc=$$?; \
	if [ $$rc -eq 0 ] && grep -q '^XPROP PASS' $(1); then echo "PASS $(notdir $(1))"; \
	else grep -v '^- ' $(1) | tail -n 15; echo "FAIL $(notdir $(1))"; exit 1; fi
endef

.PHONY: xprop-rtl xprop-netlist

xprop-rtl:
	$(call xprop_run,$(XPROP_BUILD)/rtl.log,$$(grep -v '^tb/pfr' tb/files.f | sed 's|\$$FLOW_HOME|$(FLOW_HOME)|') $(XPROP_BENCH))

xprop-netlist: $(XPROP_BUILD)/cells_L.v $(XPROP_BUILD)/cells_SL.v
	$(call xprop_run,$(XPROP_BUILD)/netlist.log,$(XPROP_PART_NETLIST) $(XPROP_TOP_NETLIST) tb/macros/fakeram_256x64.v \
	  $(addprefix -v ,$(XPROP_RVT) $(XPROP_BUILD)/cells_L.v $(XPROP_BUILD)/cells_SL.v) $(XPROP_BENCH))
