# reach of the spare cells: the farthest row site from the nearest spare of each kind

BUILD ?= build
SPARE_REACH_SCRIPT ?= scripts/spare_reach.py
SPARE_REACH_KINDS := inv_small inv_large buf_small buf_large nand2 nor2 aoi21 aoi22 oai21 oai22 xor2 mux2 flop

# bounds in microns, one per level
SPARE_REACH_MAX_pfr_part ?= 30
SPARE_REACH_MAX_pfr_top ?= 60

LEVEL ?=
SPARE_REACH_VIEW ?= views/$(LEVEL).spares.txt
SPARE_REACH_DEF ?= $(BUILD)/$(LEVEL)/final.def

.PHONY: spare-reach spare-reach-test

spare-reach:
	@test -n "$(filter pfr_part pfr_top,$(LEVEL))" || { echo "FAIL spare-reach: LEVEL must be pfr_part or pfr_top"; exit 1; }
	@test -n "$(SPARE_REACH_MAX_$(LEVEL))" || { echo "FAIL spare-reach: SPARE_REACH_MAX_$(LEVEL) is not set"; exit 1; }
	python3 $(SPARE_REACH_SCRIPT) $(SPARE_REACH_VIEW) $(SPARE_REACH_DEF) --max-um $(SPARE_REACH_MAX_$(LEVEL))

# hand case
SPARE_REACH_TEST := $(BUILD)/spare_reach_test
SPARE_REACH_RUN = python3 $(SPARE_REACH_SCRIPT)

# (case, arguments, message) a run that must exit non-zero and say why
define spare_reach_must_fail
	@if $(SPARE_REACH_RUN) $(2) > $(SPARE_REACH_TEST)/$(1).out 2>&1; then \
	  cat $(SPARE_REACH_TEST)/$(1).out; echo "FAIL spare-reach-test: the $(1) case passed"; exit 1; fi
	@grep -q '$(3)' $(SPARE_REACH_TEST)/$(1).out || { \
	  cat $(SPARE_REACH_TEST)/$(1).out; echo "FAIL spare-reach-test: the $(1) case failed without '$(3)'"; exit 1; }
	@echo "$(1) case fails as it must: `tail -1 $(SPARE_REACH_TEST)/$(1).out`"
endef

# Two rows of eight sites 0.2 um apart at y = 0 and 0.5, and a column of three sites at x = 3.0.
# Clusters stand at (0.2, 0) and (2.4, 0.5), but only the first holds a nand2. With both
# clusters, the upper-row site at x = 1.0 is 0.8 + 0.5 from the first and 1.4 from the second,
# and every other site is nearer. With the first alone, the column top is 2.8 + 0.5 away.
# Units of 2000 per micron keep a scale error from passing.
spare-reach-test:
	@rm -rf $(SPARE_REACH_TEST)
	@mkdir -p $(SPARE_REACH_TEST)
	@printf '%s\n' 'VERSION 5.8 ;' 'DESIGN hand ;' 'UNITS DISTANCE MICRONS 2000 ;' \
	  'DIEAREA ( 0 0 ) ( 8000 2000 ) ;' \
	  'ROW ROW_0 asap7sc7p5t 0 0 N DO 8 BY 1 STEP 400 0 ;' \
	  'ROW ROW_1 asap7sc7p5t 0 1000 FS DO 8 BY 1 STEP 400 0 ;' \
	  'ROW ROW_2 asap7sc7p5t 6000 0 N DO 1 BY 3 STEP 0 500 ;' \
	  'COMPONENTS 0 ;' 'END COMPONENTS' 'END DESIGN' > $(SPARE_REACH_TEST)/hand.def
	@{ echo '# spare cells of hand'; echo '# name master x_um y_um'; \
	  for kind in tie $(SPARE_REACH_KINDS); do echo "spare_00_$$kind CELL 0.200 0.000"; done; \
	  for kind in tie $(filter-out nand2,$(SPARE_REACH_KINDS)); do echo "spare_01_$$kind CELL 2.400 0.500"; done; \
	} > $(SPARE_REACH_TEST)/hand.spares.txt
	@{ for kind in $(sort $(SPARE_REACH_KINDS)); do \
	    if [ $$kind = nand2 ]; then echo "nand2 spares 1 farthest_um 3.3000 at 3.0000 0.5000"; \
	    else echo "$$kind spares 2 farthest_um 1.3000 at 1.0000 0.5000"; fi; \
	  done; echo 'farthest_um 3.3000'; } > $(SPARE_REACH_TEST)/hand.expected

	$(SPARE_REACH_RUN) $(SPARE_REACH_TEST)/hand.spares.txt $(SPARE_REACH_TEST)/hand.def --max-um 3.3 \
	  > $(SPARE_REACH_TEST)/hand.out 2>&1 || { cat $(SPARE_REACH_TEST)/hand.out; exit 1; }
	@diff $(SPARE_REACH_TEST)/hand.expected $(SPARE_REACH_TEST)/hand.out || { \
	  echo "FAIL spare-reach-test: the hand case differs from its expected figures"; exit 1; }
	@echo "hand case matches: `tail -1 $(SPARE_REACH_TEST)/hand.out`"

	@grep -v '^spare_[0-9]*_nand2 ' $(SPARE_REACH_TEST)/hand.spares.txt > $(SPARE_REACH_TEST)/no_nand2.spares.txt
	$(call spare_reach_must_fail,missing_kind,$(SPARE_REACH_TEST)/no_nand2.spares.txt $(SPARE_REACH_TEST)/hand.def,no spare of kind nand2)
	@! grep -q 'farthest_um' $(SPARE_REACH_TEST)/missing_kind.out || { \
	  echo "FAIL spare-reach-test: figures printed for a view with a kind missing"; exit 1; }

	@{ cat $(SPARE_REACH_TEST)/hand.spares.txt; echo 'spare_02_inv_small CELL 1.0x0 0.500'; } \
	  > $(SPARE_REACH_TEST)/bad_line.spares.txt
	$(call spare_reach_must_fail,bad_line,$(SPARE_REACH_TEST)/bad_line.spares.txt $(SPARE_REACH_TEST)/hand.def,bad coordinate)

	$(call spare_reach_must_fail,tight_bound,$(SPARE_REACH_TEST)/hand.spares.txt $(SPARE_REACH_TEST)/hand.def --max-um 3.2995,beyond the bound)

# The saved-stage check of the spares must refuse a lost, resized or used spare on the partition's
# routed database, and accept it unaltered.
.PHONY: spare-check-test

spare-check-test: $(BUILD)/pfr_part/final.odb
	@for case in none lost resized used; do \
	  ( cd $(BUILD)/pfr_part && PROJECT_ROOT=$(CURDIR) BLOCK=pfr_part CASE=$$case NETLIST=none SDC=none \
	    PARTITION_DIR=$(CURDIR)/$(BUILD)/pfr_part $(PNR_RUN) $(CURDIR)/scripts/spare_check_test.tcl ) \
	    > $(BUILD)/pfr_part/spare_check_$$case.log 2>&1 \
	    || { tail -5 $(BUILD)/pfr_part/spare_check_$$case.log; echo "FAIL spare-check-test: case $$case"; exit 1; }; \
	  grep '^case ' $(BUILD)/pfr_part/spare_check_$$case.log; \
	done
