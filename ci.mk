# continuous integration: the function checks of both levels with coverage and mutants, the unit
# tests, the bench at 8 banks, the four-state reset check, synthesis, the early sign-off run of each
# synthesized level and the partition's size check; the top's size check reads the partition's timing
# views, so it and the layout with every check on it are left to make signoff

CI_OUT = $(BUILD)/ci
CI_JOBS = 7
comma := ,

# each step is run even when an earlier one failed, and counted
define ci_step
	@mkdir -p $(CI_OUT); \
	echo "== $(1)"; \
	if $(2) > $(CI_OUT)/$(1).log 2>&1; then echo "PASS $(1)"; echo $(1) >> $(CI_OUT)/passed; \
	else tail -n 25 $(CI_OUT)/$(1).log; echo "FAIL $(1)"; echo $(1) >> $(CI_OUT)/failed; fi
endef

FUNCTION_CHECKS = lock$(comma)design$(comma)bench$(comma)coverage$(comma)mutants

.PHONY: ci

# The partition's function checks run in the background beside the rest, and their step waits for
# the exit code that they leave.
ci:
	@rm -rf $(CI_OUT); mkdir -p $(CI_OUT); touch $(CI_OUT)/passed $(CI_OUT)/failed
	$(call ci_step,lock,signoff lock)
	@( signoff run signoff/pfr_part.toml --only $(FUNCTION_CHECKS) -j $(CI_JOBS) --out $(CI_OUT)/part-function \
	  > $(CI_OUT)/part-function.run 2>&1; echo $$? > $(CI_OUT)/part-function.rc ) &
	$(call ci_step,top-function,signoff run signoff/pfr_top.toml --only $(FUNCTION_CHECKS) -j $(CI_JOBS) --out $(CI_OUT)/top-function)
	$(call ci_step,macro-model,$(MAKE) --no-print-directory macro-test)
	$(call ci_step,unit-top,$(MAKE) --no-print-directory unit-top)
	$(call ci_step,unit-part,$(MAKE) --no-print-directory unit-part)
	$(call ci_step,bench-banks8,$(MAKE) --no-print-directory bench-banks8)
	$(call ci_step,xprop-rtl,$(MAKE) --no-print-directory xprop-rtl)
	$(call ci_step,synthesis,$(MAKE) --no-print-directory synth)
	$(call ci_step,part-early,signoff run signoff/pfr_part.toml --early $(BUILD)/pfr_part/synth.v -j $(CI_JOBS) --out $(CI_OUT)/part-early)
	$(call ci_step,top-early,signoff run signoff/pfr_top.toml --early $(BUILD)/pfr_top/synth.v -D part_views=views -j $(CI_JOBS) --out $(CI_OUT)/top-early)
	$(call ci_step,part-size,signoff run signoff/pfr_part.toml --only size -j 2 --out $(CI_OUT)/part-size)
	$(call ci_step,part-function,( while [ ! -s $(CI_OUT)/part-function.rc ]; do sleep 10; done; \
	  cat $(CI_OUT)/part-function.run; exit $$(cat $(CI_OUT)/part-function.rc) ))
	@echo "$$(wc -l < $(CI_OUT)/passed) passed, $$(wc -l < $(CI_OUT)/failed) failed"
	@[ ! -s $(CI_OUT)/failed ]
