# equivalence of the routed netlists with the RTL (eqcheck)

EQ_TOOL ?= eqcheck
EQ_REF_TOOL ?= $(SYNTH_TOOL)
EQ_THREADS ?= 4
EQ_BUDGET ?= 600

# The checker refuses a path through a symbolic link and inputs in its working
# folder, so each level runs in the resolved build folder with its inputs in in/.
EQ_DIR = $(realpath $(BUILD))/eq
EQ_LIBS = $(SYNTH_LIBS) $(SYNTH_LIB_DIR)/fakeram_256x64.lib

EQ_PART_NETLIST ?= $(PART)/final.v
EQ_PART_STAGES ?= $(PART)/stages
EQ_PART_RTL = $(shell jq -r '.files[]' designs/pfr_part.json)

EQ_TOP_NETLIST ?= $(TOP)/final.v
EQ_TOP_STAGES ?= $(TOP)/stages
EQ_TOP_RTL = $(shell jq -r '.files[]' design.json)

# scan outputs come off the netlist copy, as --remove-port takes them off the reference
EQ_DROP_SCAN_OUT = perl -0pe 's/^(module\s+\S+\s*\([^;]*?)\s*\bscan_out\b\s*,/$$1/m \
  or s/^(module\s+\S+\s*\([^;]*?),\s*\bscan_out\b\s*\)/$$1)/m; \
  s/^(\s*)output(\s+\[\d+:\d+\])?\s+scan_out;/$$1wire$$2 scan_out;/m'

# $(1): level, $(2): netlist, $(3): stages, $(4): RTL, $(5): reference options, $(6): job lines
define eq_level
	@test -n "$(realpath $(BUILD))" || { echo "FAIL equivalence-$(1): no build folder"; exit 1; }
	@test -f $(2) || { echo "FAIL equivalence-$(1): no netlist $(2)"; exit 1; }
	@test -f $(3)/hints.lec || { echo "FAIL equivalence-$(1): no synthesis stages in $(3), synthesize again"; exit 1; }
	@rm -rf $(EQ_DIR)/$(1)
	@mkdir -p $(EQ_DIR)/$(1)/in

	@$(EQ_REF_TOOL) ref --top pfr_$(1) $(addprefix --lib ,$(EQ_LIBS)) $(5) --remove-port scan_out \
	  --threads $(EQ_THREADS) --findings $(EQ_DIR)/$(1)/in/findings.txt -o $(EQ_DIR)/$(1)/in/ref.v $(4) \
	  > $(EQ_DIR)/$(1)/ref.log 2>&1 || { tail -20 $(EQ_DIR)/$(1)/ref.log; echo "FAIL equivalence-$(1): reference"; exit 1; }

	@$(EQ_DROP_SCAN_OUT) $(2) > $(EQ_DIR)/$(1)/in/net.v
	@grep -qE '^\s*wire(\s+\[[0-9]+:0\])?\s+scan_out;' $(EQ_DIR)/$(1)/in/net.v \
	  && ! grep -qE '^\s*output\b.*\bscan_out\b' $(EQ_DIR)/$(1)/in/net.v \
	  || { echo "FAIL equivalence-$(1): scan_out is still a port of the netlist copy"; exit 1; }
	@cp -r $(3) $(EQ_DIR)/$(1)/in/stages

	@{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'pfr_$(1)'"; \
	  echo "verilog_design2_top: 'pfr_$(1)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(EQ_LIBS)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  $(foreach line,$(6),echo "$(subst ~, ,$(line))";) \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(EQ_THREADS)"; \
	  echo "budget_wall_s: $(EQ_BUDGET)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; } > $(EQ_DIR)/$(1)/job.yaml

	@cd $(EQ_DIR)/$(1) && start=$$(date +%s); \
	timeout $$(($(EQ_BUDGET) + 120)) $(EQ_TOOL) --config job.yaml > run.log 2>&1; rc=$$?; \
	seconds=$$(($$(date +%s) - start)); \
	grep -v 'search is at work' run.log | tail -n 12; \
	points=$$(jq -r 'if .verdict == "EQUIVALENT" and .comparison.compare_points_compared > 0 \
	  and .comparison.compare_points_compared == .comparison.compare_points_comparable \
	  then .comparison.compare_points_compared else "none" end' report.json 2>/dev/null); \
	if [ $$rc -eq 0 ] && [ -n "$$points" ] && [ "$$points" != none ]; then \
	  echo "PASS equivalence-$(1): $$points points proved in $$seconds s"; \
	else echo "FAIL equivalence-$(1): exit $$rc after $$seconds s, points proved: $${points:-none} ($(EQ_DIR)/$(1))"; exit 1; fi
endef

comma := ,
space := $(subst x,,x x)

.PHONY: equivalence equivalence-part equivalence-top

equivalence: equivalence-part equivalence-top

equivalence-part:
	$(call eq_level,part,$(EQ_PART_NETLIST),$(EQ_PART_STAGES),$(EQ_PART_RTL),,\
	  clock:~['clk'] constants:~{scan_en:~0})

# The control rule is off with two clocks, so glitches on the generated clocks and
# crossings are not checked here and are left to sign-off.
equivalence-top:
	$(call eq_level,top,$(EQ_TOP_NETLIST),$(EQ_TOP_STAGES),$(EQ_TOP_RTL),--blackbox pfr_part,\
	  clock:~['clk'$(comma)~'scan_clk'] control_rule:~off constants:~{scan_en:~0$(comma)~test_mode:~0})
