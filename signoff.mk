# sign-off from an empty build: both levels to GDS, every sign-off run, the project's own checks,
# the pictures and the hand-off views, with one summary

SIGNOFF_OUT = $(BUILD)/signoff_clean
STEPS = $(SIGNOFF_OUT)/steps
SIGNOFF_JOBS = 8
PART_SIGNOFF_JOBS = 6
RELEASE_PART_JOBS = 4
VARIANT_JOBS = 2
# three steps side by side: with four, the partition's whole run, the shift variants and flat
# timing together ran out of the 47 GB of memory
SIGNOFF_PARALLEL = 3
SIGNOFF_ARGS ?=
TOP_SLOTS = 0 1 2 3 4

CHECK_STEPS = flow-results xprop-netlist shift-sim flat-timing shift-hold targets floorplan-check bump-sources equivalence \
  spare-reach
SLOT_STEPS = $(foreach group,$(TOP_SLOTS),top-shift-g$(group))
SIGNOFF_STEPS = flow-part views-part flow-top views-top signoff-part part-shift shift_slot_pfr_part \
  shift_slot_load $(CHECK_STEPS) signoff-top $(SLOT_STEPS) pictures views
TOP_SLOT_LOADS = $(foreach group,0 1 2 3,signoff/power/pfr_top_shift_g$(group).toml)

.PHONY: signoff signoff-deps signoff-steps signoff-summary

# the drop maps are drawn with the system Python's plotting package
signoff-deps:
	@$(PICTURE_PYTHON) -c 'import matplotlib, numpy' 2> /dev/null || \
	  { apt-get update -qq && apt-get install -y -qq --no-install-recommends python3-matplotlib python3-numpy > /dev/null; }

signoff: signoff-deps
	rm -rf $(SIGNOFF_OUT)
	mkdir -p $(STEPS)
	-$(MAKE) --no-print-directory -j $(SIGNOFF_PARALLEL) signoff-steps
	$(MAKE) --no-print-directory signoff-summary

# SIGNOFF_RELEASE=1 adds a run of each level under the release bars, judged with the rest
SIGNOFF_RELEASE ?=
RELEASE_STEPS = $(if $(SIGNOFF_RELEASE),release-part release-top)

# The whole runs are listed first, so that make starts them as soon as they can run: they are the
# longest chain of the steps.
FIRST_STEPS = flow-part views-part flow-top views-top signoff-part signoff-top $(RELEASE_STEPS)

signoff-steps: $(addprefix $(STEPS)/,$(addsuffix .status,$(FIRST_STEPS) $(filter-out $(FIRST_STEPS),$(SIGNOFF_STEPS))))

signoff-summary:
	@python3 scripts/signoff_summary.py $(STEPS) signoff/pending $(SIGNOFF_STEPS) $(RELEASE_STEPS) --printed shift_slot_load \
	  > $(SIGNOFF_OUT)/summary.txt; result=$$?; cat $(SIGNOFF_OUT)/summary.txt; exit $$result

# A step always leaves its status, so that the steps after it run and the summary judges them all.
# (name, command, sign-off folder whose report the summary reads)
define step
	@mkdir -p $(STEPS)
	@echo "$$(date +%T) start $(1)"
	@start=$$(date +%s); \
	if ( $(2) ) > $(STEPS)/$(1).log 2>&1; then result=PASS; else result=FAIL; fi; \
	echo "$$result $(1) $$(( $$(date +%s) - start )) s" > $(STEPS)/$(1).status; \
	$(if $(3),echo $(3)/report.json > $(STEPS)/$(1).report;) \
	echo "$$(date +%T) $$result $(1)"
endef

signoff_run = signoff run signoff/$(1).toml $(2) --out $(SIGNOFF_OUT)/$(3)

# layout
$(STEPS)/flow-part.status:
	$(call step,flow-part,$(MAKE) --no-print-directory part-final part-gds part-abstract)

$(STEPS)/views-part.status: $(STEPS)/flow-part.status
	$(call step,views-part,$(MAKE) --no-print-directory views-part)

$(STEPS)/flow-top.status: $(STEPS)/flow-part.status
	$(call step,flow-top,$(MAKE) --no-print-directory top-final top-gds)

$(STEPS)/views-top.status: $(STEPS)/flow-top.status
	$(call step,views-top,$(MAKE) --no-print-directory views-top)

# whole sign-off runs, the partition's first, since the top's levels check reads its verdict
$(STEPS)/signoff-part.status: $(STEPS)/views-part.status
	$(call step,signoff-part,$(call signoff_run,pfr_part,-j $(PART_SIGNOFF_JOBS) $(SIGNOFF_ARGS),pfr_part),$(SIGNOFF_OUT)/pfr_part)

$(STEPS)/signoff-top.status: $(STEPS)/views-top.status $(STEPS)/signoff-part.status
	$(call step,signoff-top,$(call signoff_run,pfr_top,-j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS),pfr_top),$(SIGNOFF_OUT)/pfr_top)

# The partition's release run goes beside the top's whole run, with fewer cores, to save an hour.
$(STEPS)/release-part.status: $(STEPS)/signoff-part.status
	$(call step,release-part,$(call signoff_run,pfr_part,--release -j $(RELEASE_PART_JOBS),pfr_part_release),$(SIGNOFF_OUT)/pfr_part_release)

$(STEPS)/release-top.status: $(STEPS)/signoff-top.status $(STEPS)/release-part.status
	$(call step,release-top,$(call signoff_run,pfr_top,--release -j $(SIGNOFF_JOBS),pfr_top_release),$(SIGNOFF_OUT)/pfr_top_release)

# shift power and drop: the partition's frame and slot, and each of the top's slots, one at a time
$(STEPS)/part-shift.status: $(STEPS)/flow-part.status
	$(call step,part-shift,$(call signoff_run,pfr_part,-D load=shift --only power$(comma)ir -j $(VARIANT_JOBS),pfr_part_shift),$(SIGNOFF_OUT)/pfr_part_shift)

$(STEPS)/shift_slot_pfr_part.status: $(STEPS)/part-shift.status
	$(call step,shift_slot_pfr_part,$(call signoff_run,pfr_part,-D load=shift_slot --only power$(comma)ir -j $(VARIANT_JOBS),pfr_part_shift_slot),$(SIGNOFF_OUT)/pfr_part_shift_slot)

# the slot run against the bound from the frame, and against the load that the top's slots count
$(STEPS)/shift_slot_load.status: $(STEPS)/part-shift.status $(STEPS)/shift_slot_pfr_part.status
	$(call step,shift_slot_load,python3 scripts/shift_slot_load.py $(SIGNOFF_OUT)/pfr_part_shift $(SIGNOFF_OUT)/pfr_part_shift_slot $(TOP_SLOT_LOADS))

$(STEPS)/top-shift-g0.status: $(STEPS)/flow-top.status
$(foreach group,$(filter-out 0,$(TOP_SLOTS)),$(eval $(STEPS)/top-shift-g$(group).status: $(STEPS)/top-shift-g$(shell expr $(group) - 1).status))

$(STEPS)/top-shift-g%.status:
	$(call step,top-shift-g$*,$(call signoff_run,pfr_top,-D load=shift -D group=$* --only power$(comma)ir -j $(VARIANT_JOBS),pfr_top_shift_g$*),$(SIGNOFF_OUT)/pfr_top_shift_g$*)

# the project's own checks on the final netlists and layouts, one after the other
$(STEPS)/flow-results.status: $(STEPS)/flow-top.status
	$(call step,flow-results,python3 scripts/judge_flow.py pfr_part pfr_top)

$(STEPS)/xprop-netlist.status: $(STEPS)/flow-results.status
	$(call step,xprop-netlist,$(MAKE) --no-print-directory xprop-netlist XPROP_PART_NETLIST=$(PART)/final.v XPROP_TOP_NETLIST=$(TOP)/final.v)

$(STEPS)/shift-sim.status: $(STEPS)/xprop-netlist.status
	$(call step,shift-sim,$(MAKE) --no-print-directory shift-sim SHIFT_STAGE=final)

$(STEPS)/flat-timing.status: $(STEPS)/shift-sim.status
	$(call step,flat-timing,$(MAKE) --no-print-directory -j 4 flat-timing)

$(STEPS)/shift-hold.status: $(STEPS)/flat-timing.status
	$(call step,shift-hold,$(MAKE) --no-print-directory shift-hold)

$(STEPS)/targets.status: $(STEPS)/shift-hold.status
	$(call step,targets,python3 scripts/check_targets.py pfr_part pfr_top)

$(STEPS)/floorplan-check.status: $(STEPS)/targets.status
	$(call step,floorplan-check,$(MAKE) --no-print-directory check-floorplan)

$(STEPS)/bump-sources.status: $(STEPS)/floorplan-check.status
	$(call step,bump-sources,$(MAKE) --no-print-directory check-bump-sources)

$(STEPS)/equivalence.status: $(STEPS)/bump-sources.status
	$(call step,equivalence,$(MAKE) --no-print-directory equivalence)

$(STEPS)/spare-reach.status: $(STEPS)/equivalence.status $(STEPS)/views-part.status $(STEPS)/views-top.status
	$(call step,spare-reach,$(MAKE) --no-print-directory spare-reach-test spare-check-test \
	  && $(MAKE) --no-print-directory spare-reach LEVEL=pfr_part SPARE_REACH_VIEW=$(VIEWS)/pfr_part.spares.txt \
	  && $(MAKE) --no-print-directory spare-reach LEVEL=pfr_top SPARE_REACH_VIEW=$(VIEWS)/pfr_top.spares.txt)

# pictures and the hand-off set, from the runs above
$(STEPS)/pictures.status: $(STEPS)/signoff-part.status $(STEPS)/signoff-top.status $(STEPS)/shift_slot_pfr_part.status \
    $(STEPS)/top-shift-g3.status
	$(call step,pictures,$(MAKE) --no-print-directory pictures ir-maps)

$(STEPS)/views.status: $(STEPS)/pictures.status $(STEPS)/views-part.status $(STEPS)/views-top.status
	$(call step,views,$(MAKE) --no-print-directory views)

# hand-off views
VIEWS = $(BUILD)/views
PICTURES ?= $(BUILD)/pictures
PART_LIBS = $(foreach corner,SS TT FF,pfr_part.$(corner).lib)
SIGNOFF_CORNERS = SS TT FF
COMMITTED_VIEWS = views

.PHONY: views views-part views-top update-views

# The abstract's first line names the program that wrote it. It is replaced by the make target
# that builds the view, so that the committed copy and a rebuilt one compare equal.
views-part: $(PART_VIEWS) $(PART)/final.gds $(PART)/final.v $(PART)/spares.txt
	mkdir -p $(VIEWS)
	cp $(PART)/spares.txt $(VIEWS)/pfr_part.spares.txt
	sed '1s|^#.*|# generated by make views-part from the routed partition (flow/stage_abstract.tcl)|' \
	  $(PART)/pfr_part.lef > $(VIEWS)/pfr_part.lef
	for corner in $(SIGNOFF_CORNERS); do \
	  sed "1s|^/\*.*\*/|/* generated by make views-part from the routed partition at $$corner, one corner a session (flow/stage_abstract.tcl) */|" \
	    $(PART)/pfr_part.$$corner.lib > $(VIEWS)/pfr_part.$$corner.lib || exit 1; \
	done
	cp $(PART)/final.gds $(VIEWS)/pfr_part.gds
	cp $(PART)/final.v $(VIEWS)/pfr_part.v

views-top: $(TOP)/final.gds $(TOP)/final.v $(TOP)/spares.txt chains
	mkdir -p $(VIEWS)
	cp $(TOP)/spares.txt $(VIEWS)/pfr_top.spares.txt
	cp $(TOP)/final.gds $(VIEWS)/pfr_top.gds
	cp $(TOP)/final.v $(VIEWS)/pfr_top.v

# Parasitics, constraints and drop maps come from the sign-off runs. Sign-off extracts with the
# kit's one set of RC rules, so where its three corners' SPEF are equal one file is kept. The constraints are those that
# sign-off read, in ns, one file a corner, since its port budgets refer to the register nearest the
# mean clock arrival, which differs by corner.
views: views-part views-top
	for level in pfr_part pfr_top; do \
	  parasitics=$(SIGNOFF_OUT)/$$level/parasitics; \
	  if cmp -s $$parasitics/SS.spef $$parasitics/TT.spef && cmp -s $$parasitics/SS.spef $$parasitics/FF.spef; then \
	    cp $$parasitics/SS.spef $(VIEWS)/$$level.spef || exit 1; \
	  else \
	    for corner in $(SIGNOFF_CORNERS); do cp $$parasitics/$$corner.spef $(VIEWS)/$$level.$$corner.spef || exit 1; done; \
	  fi; \
	done
	mkdir -p $(VIEWS)/sdc $(VIEWS)/ir
	for level in pfr_part pfr_top; do \
	  for mode in func shift; do \
	    for corner in $(SIGNOFF_CORNERS); do \
	      cp $(SIGNOFF_OUT)/$$level/timing/$$mode/$$corner/effective.sdc $(VIEWS)/sdc/$$level.$$mode.$$corner.sdc || exit 1; \
	    done; \
	  done; \
	done
	cp $(PICTURES)/*ir*.png $(PICTURES)/ir_maps.txt $(VIEWS)/ir
	@ls -l $(VIEWS) $(VIEWS)/sdc $(VIEWS)/ir

# renews the committed views that integration keeps, after a reviewed change of the layout
update-views: views-part views-top
	mkdir -p $(COMMITTED_VIEWS)
	cp $(VIEWS)/pfr_part.lef $(addprefix $(VIEWS)/,$(PART_LIBS)) $(VIEWS)/pfr_top.chains.txt \
	  $(VIEWS)/pfr_part.spares.txt $(VIEWS)/pfr_top.spares.txt $(COMMITTED_VIEWS)
