# continuous integration: function, unit tests, the flow at full size, early sign-off and the floorplan check

CI_OUT = $(BUILD)/ci
CI_JOBS = 8
comma := ,

# each step is run even when an earlier one failed, and counted
define ci_step
	@mkdir -p $(CI_OUT); \
	echo "== $(1)"; \
	if $(2) > $(CI_OUT)/$(1).log 2>&1; then echo "PASS $(1)"; echo $(1) >> $(CI_OUT)/passed; \
	else tail -n 25 $(CI_OUT)/$(1).log; echo "FAIL $(1)"; echo $(1) >> $(CI_OUT)/failed; fi
endef

.PHONY: ci ci-function ci-flow

ci:
	@rm -rf $(CI_OUT); mkdir -p $(CI_OUT); touch $(CI_OUT)/passed $(CI_OUT)/failed
	$(call ci_step,lock,signoff lock)
	$(call ci_step,top-function,signoff run signoff/pfr_top.toml --only lock$(comma)design$(comma)bench$(comma)mutants -j $(CI_JOBS) --out $(CI_OUT)/top-function)
	$(call ci_step,part-function,signoff run signoff/pfr_part.toml --only lock$(comma)design$(comma)bench -j $(CI_JOBS) --out $(CI_OUT)/part-function)
	$(call ci_step,macro-model,$(MAKE) --no-print-directory macro-test)
	$(call ci_step,unit-top,$(MAKE) --no-print-directory unit-top)
	$(call ci_step,unit-part,$(MAKE) --no-print-directory unit-part)
	$(call ci_step,bench-banks8,$(MAKE) --no-print-directory bench-banks8)
	$(call ci_step,xprop-rtl,$(MAKE) --no-print-directory xprop-rtl)
	$(call ci_step,flow,$(MAKE) --no-print-directory final gds)
	$(call ci_step,flow-results,python3 scripts/judge_flow.py pfr_part pfr_top)
	$(call ci_step,part-early,signoff run signoff/pfr_part.toml --early $(PART)/place.def -j $(CI_JOBS) --out $(CI_OUT)/part-early)
	$(call ci_step,top-early,signoff run signoff/pfr_top.toml --early $(TOP)/place.def -j $(CI_JOBS) --out $(CI_OUT)/top-early)
	$(call ci_step,bump-sources,$(MAKE) --no-print-directory check-bump-sources)
	$(call ci_step,floorplan-check,$(MAKE) --no-print-directory check-floorplan)
	$(call ci_step,xprop-netlist,$(MAKE) --no-print-directory xprop-netlist XPROP_PART_NETLIST=$(PART)/final.v XPROP_TOP_NETLIST=$(TOP)/final.v)
	$(call ci_step,shift-sim,$(MAKE) --no-print-directory shift-sim SHIFT_STAGE=final)
	$(call ci_step,flat-timing,$(MAKE) --no-print-directory -j 4 flat-timing)
	$(call ci_step,targets,python3 scripts/check_targets.py pfr_part pfr_top)
	$(call ci_step,equivalence,$(MAKE) --no-print-directory eqcheck)
	@echo "$$(wc -l < $(CI_OUT)/passed) passed, $$(wc -l < $(CI_OUT)/failed) failed"
	@[ ! -s $(CI_OUT)/failed ]
