# Metal-only changes on the routed bases. Each change under eco/NAME has its RTL patch, its
# change list onto the spares and a directed test. make applies the patch to a copy of the
# RTL, synthesizes the copy for sign-off's equivalence, runs the metal-only stage on the
# base's routed database and writes the variant's database, netlist, constraints and GDS.

ECO_BUILD = $(BUILD)/eco
ECO_CHANGES = pfr_top_window pfr_part_rank
ECO_ONLY = logic,timing,layout,decks
ECO_SIGNOFF_JOBS = 6

.PHONY: eco-rehearsal eco-signoff eco-build $(addprefix eco-build-,$(ECO_CHANGES)) $(addprefix eco-signoff-,$(ECO_CHANGES))

# (folder, level, flow constraints, base database, change list)
define metal_eco_stage
	mkdir -p $(1) && cd $(1) && PROJECT_ROOT=$(CURDIR) BLOCK=$(2) CORNER=SS BASE_DB=$(abspath $(4)) CHANGES=$(abspath $(5)) \
	  SDC=$(CURDIR)/$(word 1,$(3)) NETLIST=none PARTITION_DIR=$(CURDIR)/$(PART) \
	  $(PNR_RUN) $(CURDIR)/flow/stage_metal_eco.tcl > metal_eco.log 2>&1
endef

# (change, level, flow constraints, synthesis of the copy, level's design file, macro LEF and GDS)
define metal_eco
# The reference model describes the frozen design, so a change that the bench sees comes with
# a patch of the model, applied to the same copy.
$(ECO_BUILD)/$(1)/rtl.stamp: eco/$(1)/rtl.patch $(wildcard eco/$(1)/model.patch) $(sort $(wildcard rtl/*/*.sv tb/*.sv)) $(5)
	rm -rf $(ECO_BUILD)/$(1)/rtl $(ECO_BUILD)/$(1)/tb
	mkdir -p $(ECO_BUILD)/$(1)
	cp -r rtl tb $(ECO_BUILD)/$(1)
	patch -p1 --fuzz=0 --batch -d $(ECO_BUILD)/$(1) < eco/$(1)/rtl.patch
	$(if $(wildcard eco/$(1)/model.patch),patch -p1 --fuzz=0 --batch -d $(ECO_BUILD)/$(1) < eco/$(1)/model.patch)
	sed 's|"rtl/|"$(ECO_BUILD)/$(1)/rtl/|; s|"tb/|"$(ECO_BUILD)/$(1)/tb/|' $(5) > $(ECO_BUILD)/$(1)/design.json
	touch $$@

$(ECO_BUILD)/$(1)/synth.v: $(ECO_BUILD)/$(1)/rtl.stamp tools/synth.tcl $(3)
	$(4)

$(ECO_BUILD)/$(1)/final.odb $(ECO_BUILD)/$(1)/final.def $(ECO_BUILD)/$(1)/final.v &: eco/$(1)/changes.txt \
    $(BUILD)/$(2)/final.odb $(3) $(FLOW_COMMON) flow/stage_metal_eco.tcl flow/$(2)/setup.tcl
	$$(call metal_eco_stage,$(ECO_BUILD)/$(1),$(2),$(3),$(BUILD)/$(2)/final.odb,eco/$(1)/changes.txt) \
	  || { tail -30 $(ECO_BUILD)/$(1)/metal_eco.log; exit 1; }

$(ECO_BUILD)/$(1)/final.gds: $(ECO_BUILD)/$(1)/final.def flow/merge_gds.py
	$(call merge_gds,$(ECO_BUILD)/$(1),$(2),$(6),$(7))

eco-build-$(1): $(ECO_BUILD)/$(1)/synth.v $(ECO_BUILD)/$(1)/final.gds $(ECO_BUILD)/$(1)/final.v

eco-signoff-$(1): eco-build-$(1)
	signoff run signoff/$(2)_eco.toml --only $(ECO_ONLY) -j $(ECO_SIGNOFF_JOBS) --out $(ECO_BUILD)/$(1)/signoff
endef

$(eval $(call metal_eco,pfr_top_window,pfr_top,$(TOP_SDC),$$(call synthesize,$$@,pfr_top,constraints/pfr_top_func.sdc,$$(TOP_ECO_RTL),pfr_part,rst_n axi_aresetn,$$(TOP_MACRO_LIBS)),design.json,$(CURDIR)/$(PART)/pfr_part.lef,$(PART)/final.gds))
$(eval $(call metal_eco,pfr_part_rank,pfr_part,$(PART_SDC),$$(call synthesize,$$@,pfr_part,constraints/pfr_part_func.sdc,$$(PART_ECO_RTL),,rst,$$(PART_MACRO_LIBS)),designs/pfr_part.json,,))

TOP_ECO_RTL = $(subst rtl/,$(ECO_BUILD)/pfr_top_window/rtl/,$(TOP_RTL))
PART_ECO_RTL = $(subst rtl/,$(ECO_BUILD)/pfr_part_rank/rtl/,$(PART_RTL))

eco-build: $(addprefix eco-build-,$(ECO_CHANGES))

# Each directed test passes on the patched RTL and on the variant's netlist, and fails on the
# base's netlist.

define eco_base_must_fail
	if $(MAKE) --no-print-directory $(1) $(2)=$(3) ECO_TEST_RUN=base; then \
	  echo "FAIL eco-rehearsal: $(1) passed on the base's netlist $(3)"; exit 1; fi
endef

eco-rehearsal: eco-build
	$(MAKE) --no-print-directory eco-tests ECO_TEST_RUN=patched_rtl
	$(MAKE) --no-print-directory eco-test-top ECO_TOP_DESIGN=$(ECO_BUILD)/pfr_top_window/final.v ECO_TEST_RUN=variant
	$(MAKE) --no-print-directory eco-test-part ECO_PART_DESIGN=$(ECO_BUILD)/pfr_part_rank/final.v ECO_TEST_RUN=variant
	$(call eco_base_must_fail,eco-test-top,ECO_TOP_DESIGN,$(TOP)/final.v)
	$(call eco_base_must_fail,eco-test-part,ECO_PART_DESIGN,$(PART)/final.v)
	$(MAKE) --no-print-directory eco-stage-test

eco-signoff: $(addprefix eco-signoff-,$(ECO_CHANGES))

# The stage must refuse a change list that changes a cell or takes a spare in use. Each bad
# list is run against the partition's base, and the last against the rehearsal's variant,
# whose spares are in use. (name, change list lines, base database, expected message)
ECO_STAGE_TEST = $(ECO_BUILD)/stage_test
ECO_PART_SPARE = spare_10_inv_small
PART_TIE_NET = spare_10_low
ECO_PART_USED = $(shell awk '$$1 == "use" {print $$2}' eco/pfr_part_rank/changes.txt 2> /dev/null)

define eco_stage_must_fail
	mkdir -p $(ECO_STAGE_TEST)/$(1)
	printf '%s\n' $(2) > $(ECO_STAGE_TEST)/$(1)/changes.txt
	if $(call metal_eco_stage,$(ECO_STAGE_TEST)/$(1),pfr_part,$(PART_SDC),$(3),$(ECO_STAGE_TEST)/$(1)/changes.txt); then \
	  echo "FAIL eco-stage-test: the $(1) list was accepted"; exit 1; fi
	grep -q '$(4)' $(ECO_STAGE_TEST)/$(1)/metal_eco.log || { tail -5 $(ECO_STAGE_TEST)/$(1)/metal_eco.log; \
	  echo "FAIL eco-stage-test: the $(1) list failed without '$(4)'"; exit 1; }
	echo "$(1) list refused: $$(grep -o 'change list line.*' $(ECO_STAGE_TEST)/$(1)/metal_eco.log | head -1)"
endef

.PHONY: eco-stage-test

eco-stage-test: $(PART)/final.odb $(ECO_BUILD)/pfr_part_rank/final.odb
	rm -rf $(ECO_STAGE_TEST)
	$(call eco_stage_must_fail,resize,'use $(ECO_PART_SPARE)' 'resize $(ECO_PART_SPARE) INVx2_ASAP7_75t_R',$(PART)/final.odb,changes a cell)
	$(call eco_stage_must_fail,remove,'remove $(ECO_PART_SPARE)',$(PART)/final.odb,changes a cell)
	$(call eco_stage_must_fail,move,'move $(ECO_PART_SPARE) 10 10',$(PART)/final.odb,changes a cell)
	$(call eco_stage_must_fail,add,'add eco_new_inverter INVx1_ASAP7_75t_R',$(PART)/final.odb,changes a cell)
	$(call eco_stage_must_fail,twice,'use $(ECO_PART_SPARE)' 'use $(ECO_PART_SPARE)',$(PART)/final.odb,already in use)
	$(call eco_stage_must_fail,untaken,'connect $(ECO_PART_SPARE) A $(PART_TIE_NET)',$(PART)/final.odb,not taken by a use line)
	$(call eco_stage_must_fail,in_use,$(foreach spare,$(ECO_PART_USED),'use $(spare)'),$(ECO_BUILD)/pfr_part_rank/final.odb,already in use)
