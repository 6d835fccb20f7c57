include tools/tools.mk

BUILD = build
PART = $(BUILD)/pfr_part
TOP = $(BUILD)/pfr_top

PART_SDC = constraints/pfr_part_flow.sdc constraints/pfr_part_common.sdc
TOP_SDC = constraints/pfr_top_flow.sdc constraints/pfr_top_common.sdc
TOP_SHIFT_SDC = constraints/pfr_top_shift.sdc constraints/pfr_top_common.sdc
FLOW_COMMON = flow/kit.tcl flow/common.tcl flow/clock_tree.tcl flow/scan.tcl flow/spares.tcl tools/pnr.mk $(PNR_HOOKS)
PART_VIEWS = $(PART)/pfr_part.lef $(PART)/pfr_part.SS.lib $(PART)/pfr_part.TT.lib $(PART)/pfr_part.FF.lib

.PHONY: all synth floorplan place clock route eco final gds check-floorplan clean FORCE
.PHONY: part-floorplan part-place part-clock part-route part-eco part-final part-gds part-abstract
.PHONY: top-floorplan top-place top-clock top-route top-eco top-final top-gds

all: final

synth: $(PART)/synth.v $(TOP)/synth.v

floorplan: part-floorplan top-floorplan

place: part-place top-place
clock: part-clock top-clock
route: part-route top-route
eco: part-eco top-eco
final: part-final top-final part-abstract
gds: part-gds top-gds

part-floorplan: $(PART)/floorplan.odb
part-place: $(PART)/place.odb
part-abstract: $(PART_VIEWS)
part-clock: $(PART)/clock.odb
part-route: $(PART)/route.odb
part-eco: $(PART)/eco.odb
part-final: $(PART)/final.odb
part-gds: $(PART)/final.gds
top-floorplan: $(TOP)/floorplan.odb
top-place: $(TOP)/place.odb
top-clock: $(TOP)/clock.odb
top-route: $(TOP)/route.odb
top-eco: $(TOP)/eco.odb
top-final: $(TOP)/final.odb
top-gds: $(TOP)/final.gds

# A stage reruns when the content of its inputs changes, not their dates. The
# sum file is remade on every call and rewritten only when a hash or the tool's
# command line differs, and the stage depends on it. Each call writes its own
# scratch file, since the steps of make signoff may remake a sum side by side.
define inputs_sum
	@mkdir -p $(@D)
	@{ echo '$(PNR_RUN)'; sha256sum $(filter-out FORCE,$^); } > $@.new.$$$$; \
	if cmp -s $@.new.$$$$ $@; then rm -f $@.new.$$$$; else mv -f $@.new.$$$$ $@; fi
endef

FORCE:

# each stage runs in its level's folder and leaves its log there
define stage
	cd $(1) && PROJECT_ROOT=$(CURDIR) BLOCK=$(notdir $(1)) CORNER=$(4) \
	  NETLIST=$(CURDIR)/$(1)/synth.v SDC=$(CURDIR)/$(word 1,$(2)) PARTITION_DIR=$(CURDIR)/$(PART) \
	  $(PNR_RUN) $(CURDIR)/flow/stage_$(3).tcl > $(3)$(4).log 2>&1 \
	  || { tail -30 $(3)$(4).log; exit 1; }
endef

# A session reads the database of one stage and writes the next, at one corner, and
# leaves its own log: (level folder, constraints, script, corner, input, output, log).
define session
	cd $(1) && PROJECT_ROOT=$(CURDIR) BLOCK=$(notdir $(1)) CORNER=$(4) STAGE_IN=$(5) STAGE_OUT=$(6) \
	  NETLIST=$(CURDIR)/$(1)/synth.v SDC=$(CURDIR)/$(word 1,$(2)) PARTITION_DIR=$(CURDIR)/$(PART) \
	  $(PNR_RUN) $(CURDIR)/flow/stage_$(3).tcl > $(7).log 2>&1 \
	  || { tail -30 $(7).log; exit 1; }
endef

# Clock tree, routing, ECO and fill of a level: (level folder, constraints, block,
# shift constraints, slow-corner setup session after the hold sessions). Repairs run at the slow corner, hold once more at the fast one in
# a session of its own, and where shift constraints are given, once more against them,
# since the flow's own constraints cannot hold both modes' port delays on one register.
# Each stage is reported at both corners, one a session.
define routed_stages
$(1)/clock.sum: $(1)/place.odb $(2) $(4) $(FLOW_COMMON) flow/stage_clock.tcl flow/stage_hold.tcl flow/stage_report.tcl \
    flow/$(3)/setup.tcl flow/$(3)/clock.tcl FORCE
	$$(inputs_sum)

$(1)/clock.odb: $(1)/clock.sum
	$$(call session,$(1),$(2),clock,SS,place,clock_slow,clock)
	$$(call session,$(1),$(2),hold,FF,clock_slow,clock,clock_hold)
	$(if $(4),$$(call session,$(1),$(4),hold,FF,clock,clock,clock_hold_shift))
	$$(call session,$(1),$(2),report,SS,clock,,clock_reportSS)
	$$(call session,$(1),$(2),report,FF,clock,,clock_reportFF)

$(1)/route.sum: $(1)/clock.odb $(2) $(FLOW_COMMON) flow/stage_route.tcl flow/stage_report.tcl flow/$(3)/setup.tcl FORCE
	$$(inputs_sum)

$(1)/route.odb: $(1)/route.sum
	$$(call session,$(1),$(2),route,SS,clock,route,route)
	$$(call session,$(1),$(2),report,SS,route,,route_reportSS)
	$$(call session,$(1),$(2),report,FF,route,,route_reportFF)

$(1)/eco.sum: $(1)/route.odb $(2) $(4) $(FLOW_COMMON) flow/stage_eco.tcl flow/stage_hold.tcl flow/stage_report.tcl \
    $(if $(5),flow/stage_setup.tcl) flow/$(3)/setup.tcl flow/$(3)/eco.tcl FORCE
	$$(inputs_sum)

$(1)/eco.odb: $(1)/eco.sum
	$$(call session,$(1),$(2),eco,SS,route,eco_slow,eco)
	$$(call session,$(1),$(2),hold,FF,eco_slow,eco,eco_hold)
	$(if $(4),$$(call session,$(1),$(4),hold,FF,eco,eco,eco_hold_shift))
	$(if $(5),$$(call session,$(1),$(2),setup,SS,eco,eco,eco_setup))
	$$(call session,$(1),$(2),report,SS,eco,,eco_reportSS)
	$$(call session,$(1),$(2),report,FF,eco,,eco_reportFF)

$(1)/final.sum: $(1)/eco.odb $(2) $(FLOW_COMMON) flow/stage_final.tcl flow/stage_report.tcl flow/$(3)/setup.tcl FORCE
	$$(inputs_sum)

$(1)/final.odb $(1)/final.def $(1)/final.v $(1)/spares.txt &: $(1)/final.sum
	$$(call session,$(1),$(2),final,SS,eco,final,final)
	$$(call session,$(1),$(2),report,SS,final,,final_reportSS)
	$$(call session,$(1),$(2),report,FF,final,,final_reportFF)
endef

# GDS by merging the cells' layouts into the routed DEF
KIT = $(FLOW_HOME)/platforms/asap7
KIT_LEFS = $(KIT)/lef/asap7_tech_1x_201209.lef $(foreach flavor,R L SL,$(KIT)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
  $(KIT)/lef/fakeram_256x64.lef
KIT_GDS = $(foreach flavor,R L SL,$(KIT)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)
GDS_MERGE = klayout -zz -rd technology=$(KIT)/KLayout/asap7.lyt -r flow/merge_gds.py

# the kit ships no layout of the macro, which stays an empty cell
define merge_gds
	$(GDS_MERGE) -rd def_file=$(1)/final.def -rd top_name=$(2) -rd out_file=$(1)/final.gds \
	  -rd "lef_files=$(KIT_LEFS) $(3)" -rd "gds_files=$(4) $(KIT_GDS)" -rd allow_empty=fakeram_256x64 \
	  > $(1)/gds.log 2>&1 || { tail -20 $(1)/gds.log; exit 1; }
endef

# partition
$(PART)/floorplan.sum: $(PART)/synth.v $(PART_SDC) $(FLOW_COMMON) flow/stage_floorplan.tcl \
    flow/pfr_part/setup.tcl flow/pfr_part/floorplan.tcl views/pfr_part.lef FORCE
	$(inputs_sum)

$(PART)/floorplan.odb: $(PART)/floorplan.sum
	$(call stage,$(PART),$(PART_SDC),floorplan)

$(PART)/place.sum: $(PART)/floorplan.odb $(PART_SDC) $(FLOW_COMMON) flow/stage_place.tcl flow/pfr_part/setup.tcl FORCE
	$(inputs_sum)

$(PART)/place.odb: $(PART)/place.sum
	$(call stage,$(PART),$(PART_SDC),place)

$(eval $(call routed_stages,$(PART),$(PART_SDC),pfr_part))

$(PART)/final.gds: $(PART)/final.def flow/merge_gds.py
	$(call merge_gds,$(PART),pfr_part,,)

# hand-off views of the routed partition
$(PART)/abstract.sum: $(PART)/final.odb $(PART_SDC) $(FLOW_COMMON) flow/stage_abstract.tcl flow/pfr_part/setup.tcl FORCE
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

$(eval $(call routed_stages,$(TOP),$(TOP_SDC),pfr_top,$(TOP_SHIFT_SDC),slow_recovery))

$(TOP)/final.gds: $(TOP)/final.def $(PART)/final.gds $(PART)/pfr_part.lef flow/merge_gds.py
	$(call merge_gds,$(TOP),pfr_top,$(CURDIR)/$(PART)/pfr_part.lef,$(PART)/final.gds)

# sign-off's power sources from the bumps; bump-sources renews the committed file, and
# check-bump-sources fails where it no longer matches the grid
BUMP_SOURCES = signoff/pfr_top.bumps.toml
BUMP_INPUTS = $(TOP)/floorplan.odb $(TOP)/final.def scripts/bump_sources.py flow/pfr_top/setup.tcl

.PHONY: bump-sources check-bump-sources

bump-sources: $(BUMP_INPUTS)
	python3 scripts/bump_sources.py $(TOP)/bumps.txt $(TOP)/final.def flow/pfr_top/setup.tcl $(BUMP_SOURCES)

check-bump-sources: $(BUMP_INPUTS)
	python3 scripts/bump_sources.py $(TOP)/bumps.txt $(TOP)/final.def flow/pfr_top/setup.tcl $(BUILD)/pfr_top.bumps.toml
	cmp $(BUILD)/pfr_top.bumps.toml $(BUMP_SOURCES)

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
include signoff.mk
include scripts/pictures.mk
include scripts/test_views.mk
include scripts/spare_reach.mk
include eco.mk
include tests/formal/formal.mk
