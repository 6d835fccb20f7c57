include tools/tools.mk

BUILD = build
PART = $(BUILD)/pfr_part
TOP = $(BUILD)/pfr_top

PART_SDC = constraints/pfr_part_flow.sdc constraints/pfr_part_common.sdc
TOP_SDC = constraints/pfr_top_flow.sdc constraints/pfr_top_common.sdc
FLOW_COMMON = flow/kit.tcl flow/common.tcl flow/scan.tcl tools/pnr.mk $(PNR_HOOKS)
PART_VIEWS = $(PART)/pfr_part.lef $(PART)/pfr_part.SS.lib $(PART)/pfr_part.TT.lib $(PART)/pfr_part.FF.lib

.PHONY: all synth floorplan place check-floorplan clean FORCE
.PHONY: part-floorplan part-place part-abstract top-floorplan top-place

all: place

synth: $(PART)/synth.v $(TOP)/synth.v

floorplan: part-floorplan top-floorplan

place: part-place top-place

part-floorplan: $(PART)/floorplan.odb
part-place: $(PART)/place.odb
part-abstract: $(PART_VIEWS)
top-floorplan: $(TOP)/floorplan.odb
top-place: $(TOP)/place.odb

# A stage reruns when the content of its inputs changes, not their dates. The
# sum file is remade on every call and rewritten only when a hash or the tool's
# command line differs, and the stage depends on it.
define inputs_sum
	@mkdir -p $(@D)
	@{ echo '$(PNR_RUN)'; sha256sum $(filter-out FORCE,$^); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FORCE:

# each stage runs in its level's folder and leaves its log there
define stage
	cd $(1) && PROJECT_ROOT=$(CURDIR) BLOCK=$(notdir $(1)) CORNER=$(4) \
	  NETLIST=$(CURDIR)/$(1)/synth.v SDC=$(CURDIR)/$(word 1,$(2)) PARTITION_DIR=$(CURDIR)/$(PART) \
	  $(PNR_RUN) $(CURDIR)/flow/stage_$(3).tcl > $(3)$(4).log 2>&1 \
	  || { tail -30 $(3)$(4).log; exit 1; }
endef

# partition
$(PART)/floorplan.sum: $(PART)/synth.v $(PART_SDC) $(FLOW_COMMON) flow/stage_floorplan.tcl \
    flow/pfr_part/setup.tcl flow/pfr_part/floorplan.tcl FORCE
	$(inputs_sum)

$(PART)/floorplan.odb: $(PART)/floorplan.sum
	$(call stage,$(PART),$(PART_SDC),floorplan)

$(PART)/place.sum: $(PART)/floorplan.odb $(PART_SDC) $(FLOW_COMMON) flow/stage_place.tcl flow/pfr_part/setup.tcl FORCE
	$(inputs_sum)

$(PART)/place.odb: $(PART)/place.sum
	$(call stage,$(PART),$(PART_SDC),place)

$(PART)/abstract.sum: $(PART)/place.odb $(PART_SDC) $(FLOW_COMMON) flow/stage_abstract.tcl flow/pfr_part/setup.tcl FORCE
	$(inputs_sum)

# one corner a session, so that each view keeps its own clock-to-output
$(PART)/pfr_part.lef $(PART)/pfr_part.SS.lib &: $(PART)/abstract.sum
	$(call stage,$(PART),$(PART_SDC),abstract,SS)

$(PART)/pfr_part.TT.lib: $(PART)/pfr_part.lef
	$(call stage,$(PART),$(PART_SDC),abstract,TT)

$(PART)/pfr_part.FF.lib: $(PART)/pfr_part.TT.lib
	$(call stage,$(PART),$(PART_SDC),abstract,FF)

# top
$(TOP)/floorplan.sum: $(TOP)/synth.v $(TOP_SDC) $(FLOW_COMMON) flow/stage_floorplan.tcl \
    flow/pfr_top/setup.tcl flow/pfr_top/floorplan.tcl $(PART_VIEWS) FORCE
	$(inputs_sum)

$(TOP)/floorplan.odb: $(TOP)/floorplan.sum
	$(call stage,$(TOP),$(TOP_SDC),floorplan)

$(TOP)/place.sum: $(TOP)/floorplan.odb $(TOP_SDC) $(FLOW_COMMON) flow/stage_place.tcl flow/pfr_top/setup.tcl \
    $(PART_VIEWS) FORCE
	$(inputs_sum)

$(TOP)/place.odb: $(TOP)/place.sum
	$(call stage,$(TOP),$(TOP_SDC),place)

# floorplan and scan targets, on each level's floorplan and placed design; every
# check runs, and the target fails if any of them failed
define check_level
	cd $(1) && PROJECT_ROOT=$(CURDIR) BLOCK=$(notdir $(1)) CHECK_STAGE=$(2) \
	  $(PNR_RUN) $(CURDIR)/scripts/check_floorplan.tcl || echo $(notdir $(1)) $(2) >> $(CURDIR)/$(BUILD)/check_failures
endef

check-floorplan: $(PART)/place.odb $(TOP)/place.odb
	@rm -f $(BUILD)/check_failures
	$(call check_level,$(PART),floorplan)
	$(call check_level,$(PART),place)
	$(call check_level,$(TOP),floorplan)
	$(call check_level,$(TOP),place)
	@if [ -e $(BUILD)/check_failures ]; then echo "failed: `cat $(BUILD)/check_failures`"; exit 1; fi

clean:
	rm -rf $(PART) $(TOP)

include ci.mk
