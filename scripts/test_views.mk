# Test views: the chain definitions per group and the shift-mode hold report, from the
# final netlists of both levels

TEST_VIEWS_KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef
TEST_VIEWS_LEFS := $(foreach flavor,R L SL,$(TEST_VIEWS_KIT_LEF)/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
  $(TEST_VIEWS_KIT_LEF)/fakeram_256x64.lef
TEST_VIEWS_NETLISTS := build/pfr_top/final.v build/pfr_part/final.v
TEST_VIEWS_SHIFT_SDC := constraints/pfr_top_shift.sdc constraints/pfr_top_common.sdc

# chain definitions
CHAINS_BUILD ?= build/views
CHAINS_VIEW := $(CHAINS_BUILD)/pfr_top.chains.txt
CHAINS_INPUTS := $(TEST_VIEWS_NETLISTS) build/pfr_top/scan_chains.txt build/pfr_part/scan_chains.txt \
  rtl/top/pfr_top.sv $(TEST_VIEWS_SHIFT_SDC) scripts/write_chains.py scripts/chain_spec.py

$(CHAINS_VIEW): $(CHAINS_INPUTS)
	python3 scripts/write_chains.py --output $@ \
	  --top-netlist build/pfr_top/final.v --part-netlist build/pfr_part/final.v \
	  --top-chains build/pfr_top/scan_chains.txt --part-chains build/pfr_part/scan_chains.txt \
	  --rtl rtl/top/pfr_top.sv --sdc $(TEST_VIEWS_SHIFT_SDC) --lef $(TEST_VIEWS_LEFS)

# shift-mode hold at FF, flat across the hierarchy; sta runs it, as for flat timing
SHIFT_HOLD_BUILD ?= build/shift_hold
SHIFT_HOLD_THREADS ?= 4
SHIFT_HOLD_INPUTS := $(TEST_VIEWS_NETLISTS) build/pfr_top/final.spef build/pfr_part/final.spef \
  $(TEST_VIEWS_SHIFT_SDC) flow/kit.tcl scripts/shift_hold.tcl

$(SHIFT_HOLD_BUILD)/paths.tsv: $(SHIFT_HOLD_INPUTS)
	@mkdir -p $(@D)
	@rm -f $@ $(SHIFT_HOLD_BUILD)/worst_paths.rpt
	OUTPUT=$@ EDGES=$(SHIFT_HOLD_BUILD)/worst_paths.rpt timeout 3600 \
	  sta -threads $(SHIFT_HOLD_THREADS) -no_init -no_splash -exit scripts/shift_hold.tcl > $(SHIFT_HOLD_BUILD)/sta.log 2>&1; \
	  if [ ! -s $@ ]; then grep -E 'Error|ERROR' $(SHIFT_HOLD_BUILD)/sta.log | head -5; echo "FAIL shift-hold: the timing session left no table"; exit 1; fi

$(SHIFT_HOLD_BUILD)/report.txt: $(SHIFT_HOLD_BUILD)/paths.tsv scripts/shift_hold.py
	python3 scripts/shift_hold.py $< --edges-report $(SHIFT_HOLD_BUILD)/worst_paths.rpt --report $@ \
	  --table-csv $(SHIFT_HOLD_BUILD)/classes.csv --edges-csv $(SHIFT_HOLD_BUILD)/edges.csv

.PHONY: chains shift-hold

chains: $(CHAINS_VIEW)

shift-hold: $(SHIFT_HOLD_BUILD)/report.txt
	@cat $<
