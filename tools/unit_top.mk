# unit tests of the top level, run by the simulator (poppy)

UNIT_TOP_DIR := tests/unit/top
UNIT_TOP_BUILD := build/top_rtl/unit
UNIT_TOP_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
UNIT_TOP_CELL_MODELS := \
	-v $(UNIT_TOP_CELLS)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	-v $(UNIT_TOP_CELLS)/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
	-v $(UNIT_TOP_CELLS)/asap7sc7p5t_AO_RVT_TT_201020.v
UNIT_TOP_SEED ?= 1

.PHONY: unit-top unit-top-steer unit-top-feedback unit-top-regfile unit-top-ingress unit-top-clock unit-top-clock-bad unit-top-regfile-bad

unit-top: unit-top-steer unit-top-feedback unit-top-regfile unit-top-ingress unit-top-clock unit-top-clock-bad unit-top-regfile-bad

unit-top-steer unit-top-feedback unit-top-regfile: unit-top-%:
	mkdir -p $(UNIT_TOP_BUILD)
	poppy sim -f $(UNIT_TOP_DIR)/$*.f --top $*_tb --seed $(UNIT_TOP_SEED) > $(UNIT_TOP_BUILD)/$*.log 2>&1 || (cat $(UNIT_TOP_BUILD)/$*.log; exit 1)
	grep -q '^PASS' $(UNIT_TOP_BUILD)/$*.log

unit-top-ingress unit-top-clock: unit-top-%:
	mkdir -p $(UNIT_TOP_BUILD)
	poppy sim -f $(UNIT_TOP_DIR)/$*.f $(UNIT_TOP_CELL_MODELS) -nospecify --top $*_tb --seed $(UNIT_TOP_SEED) > $(UNIT_TOP_BUILD)/$*.log 2>&1 || (cat $(UNIT_TOP_BUILD)/$*.log; exit 1)
	grep -q '^PASS' $(UNIT_TOP_BUILD)/$*.log

# a forced bad load and a forced change between loads must each fail the run
# through an assertion of the clock and test unit
unit-top-clock-bad:
	mkdir -p $(UNIT_TOP_BUILD)
	for fault in bad_load bad_change; do \
	  if poppy sim -f $(UNIT_TOP_DIR)/clock.f $(UNIT_TOP_CELL_MODELS) -nospecify --top clock_tb --seed $(UNIT_TOP_SEED) +$$fault > $(UNIT_TOP_BUILD)/clock_$$fault.log 2>&1; then \
	    echo "$$fault: run passed"; exit 1; \
	  fi; \
	  grep -q 'pfr_clock_unit.sv:[0-9]*: \[ProcAssertFail\]' $(UNIT_TOP_BUILD)/clock_$$fault.log || { echo "$$fault: no assertion of the clock unit fired"; exit 1; }; \
	done

# the handshake hold changed before an AXI edge must fail the run through the register file's assertion
unit-top-regfile-bad:
	mkdir -p $(UNIT_TOP_BUILD)
	if poppy sim -f $(UNIT_TOP_DIR)/regfile.f --top regfile_tb --seed $(UNIT_TOP_SEED) +bad_skip > $(UNIT_TOP_BUILD)/regfile_bad_skip.log 2>&1; then \
	  echo "bad_skip: run passed"; exit 1; \
	fi
	grep -q 'pfr_regfile.sv:[0-9]*: \[ProcAssertFail\]' $(UNIT_TOP_BUILD)/regfile_bad_skip.log || { echo "bad_skip: no assertion of the register file fired"; exit 1; }
