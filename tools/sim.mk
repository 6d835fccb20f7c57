BENCH_BUILD ?= build/tb
BENCH_TOP ?= pfr_tb
BENCH_PERIOD ?= 0.741
BENCH_THREADS ?= 4
BENCH_TIMEOUT ?= 600

VERILATOR ?= verilator
POPPY ?= poppy

VERILATOR_FLAGS = --binary --timing --assert -j $(BENCH_THREADS) --timescale 1ns/1ps -Wno-fatal --top-module $(BENCH_TOP)
POPPY_FLAGS = --build-threads $(BENCH_THREADS) --threads 1 -nospecify --timescale 1ns/1ps --top $(BENCH_TOP)

# a run passes when it exits 0, prints no BENCH FAIL and no simulator error, and its last line
# other than Verilator's closing report is BENCH PASS
define bench_verdict
last=$$(grep -v '^- ' "$$log" | grep -v '^[[:space:]]*$$' | tail -n 1); \
if [ $$rc -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$$log" \
   && ! grep -qE '^%Error|^ERROR:|^poppy: error|Assertion failed' "$$log"; then \
  verdict=PASS; else verdict=FAIL; failed=$$((failed + 1)); fi; \
printf '%-4s %-34s %7.2f s  %s\n' "$$verdict" "$$name" "$$seconds" "$$log"
endef

# $(1): folder, $(2): command that runs one entry, given as $$plusargs
define bench_runs
@failed=0; \
while IFS= read -r plusargs || [ -n "$$plusargs" ]; do \
  [ -z "$$plusargs" ] && continue; \
  name=$$(echo "$$plusargs" | sed 's/^+//; s/ +/,/g'); \
  log=$(1)/$$(echo "$$name" | tr '=,' '-_').log; \
  start=$$(date +%s.%N); \
  timeout $(BENCH_TIMEOUT) $(2) > "$$log" 2>&1; rc=$$?; \
  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
  $(bench_verdict); \
done < tb/runs.txt; \
echo "$$failed run(s) failed"; [ $$failed -eq 0 ]
endef

.PHONY: bench-verilator bench-poppy bench-banks8 macro-test

$(BENCH_BUILD)/verilator/$(BENCH_TOP): tb/files.f tb/bench.f $(shell cat tb/files.f tb/bench.f | grep -v '\$$')
	@mkdir -p $(@D)
	$(VERILATOR) $(VERILATOR_FLAGS) -Mdir $(@D) -o $(BENCH_TOP) -f tb/files.f -f tb/bench.f > $(@D)/build.log 2>&1 \
	  || { tail -n 20 $(@D)/build.log; exit 1; }

bench-verilator: $(BENCH_BUILD)/verilator/$(BENCH_TOP)
	$(call bench_runs,$(BENCH_BUILD)/verilator,$(BENCH_BUILD)/verilator/$(BENCH_TOP) $$plusargs +period_ns=$(BENCH_PERIOD))

bench-poppy:
	@mkdir -p $(BENCH_BUILD)/poppy
	$(call bench_runs,$(BENCH_BUILD)/poppy,$(POPPY) sim --cache $(BENCH_BUILD)/poppy/cache $(POPPY_FLAGS) -f tb/files.f -f tb/bench.f $$plusargs +period_ns=$(BENCH_PERIOD))

# the sizing parameter at its low end, from a copy of the package
$(BENCH_BUILD)/banks8/files.f: tb/files.f rtl/common/pfr_pkg.sv
	@mkdir -p $(@D)
	sed 's/\(NUM_BANKS *= *\)16/\18/' rtl/common/pfr_pkg.sv > $(@D)/pfr_pkg.sv
	grep -q 'NUM_BANKS = 8;' $(@D)/pfr_pkg.sv
	sed 's|^rtl/common/pfr_pkg.sv$$|$(@D)/pfr_pkg.sv|' tb/files.f > $@

$(BENCH_BUILD)/banks8/$(BENCH_TOP): $(BENCH_BUILD)/banks8/files.f tb/bench.f $(shell cat tb/files.f tb/bench.f | grep -v '\$$')
	$(VERILATOR) $(VERILATOR_FLAGS) -Mdir $(@D) -o $(BENCH_TOP) -f $< -f tb/bench.f > $(@D)/build.log 2>&1 \
	  || { tail -n 20 $(@D)/build.log; exit 1; }

bench-banks8: $(BENCH_BUILD)/banks8/$(BENCH_TOP)
	$(call bench_runs,$(BENCH_BUILD)/banks8,$(BENCH_BUILD)/banks8/$(BENCH_TOP) $$plusargs +period_ns=$(BENCH_PERIOD))

# the overwrite model of the SRAM macro, in both simulators
macro-test:
	@mkdir -p $(BENCH_BUILD)/macro
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal --top-module fakeram_test -Mdir $(BENCH_BUILD)/macro \
	  -o fakeram_test tb/macros/fakeram_256x64.v tb/macros/fakeram_256x128.v tests/unit/macro/fakeram_test.sv \
	  > $(BENCH_BUILD)/macro/build.log 2>&1 || { tail -n 20 $(BENCH_BUILD)/macro/build.log; exit 1; }
	@failed=0; name=macro-verilator; log=$(BENCH_BUILD)/macro/verilator.log; start=$$(date +%s.%N); \
	$(BENCH_BUILD)/macro/fakeram_test > $$log 2>&1; rc=$$?; seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	$(bench_verdict); \
	name=macro-poppy; log=$(BENCH_BUILD)/macro/poppy.log; start=$$(date +%s.%N); \
	$(POPPY) sim --timescale 1ns/1ps --top fakeram_test tb/macros/fakeram_256x64.v tb/macros/fakeram_256x128.v \
	  tests/unit/macro/fakeram_test.sv > $$log 2>&1; rc=$$?; seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	$(bench_verdict); [ $$failed -eq 0 ]
