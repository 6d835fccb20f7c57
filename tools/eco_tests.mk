# directed tests of the ECO changes, run by the simulator (poppy) on the patched RTL or on a level's netlist

ECO_TEST_BUILD ?= build/eco_test
ECO_TEST_RUN ?= patched
ECO_TEST_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
ECO_TEST_RVT := $(wildcard $(ECO_TEST_CELLS)/asap7sc7p5t_*_RVT_TT_*.v)
ECO_TEST_MODELS := tb/macros/fakeram_256x64.v tb/macros/fakeram_256x128.v $(ECO_TEST_RVT) \
  $(ECO_TEST_BUILD)/cells_L.v $(ECO_TEST_BUILD)/cells_SL.v

ECO_TEST_TOP := pfr_top_window
ECO_TEST_PART := pfr_part_rank
ECO_TEST_TOP_RTL := $(filter rtl/common/% rtl/top/%,$(shell cat tb/files.f))
ECO_TEST_PART_RTL := $(filter rtl/common/% rtl/part/%,$(shell cat tb/files.f))

# design files under test, the patched copy unless a netlist or the frozen RTL is given
ECO_TOP_DESIGN ?= $(addprefix $(ECO_TEST_BUILD)/$(ECO_TEST_TOP)/,$(ECO_TEST_TOP_RTL))
ECO_PART_DESIGN ?= $(addprefix $(ECO_TEST_BUILD)/$(ECO_TEST_PART)/,$(ECO_TEST_PART_RTL))

# patched copy of the RTL, never the checkout itself
$(ECO_TEST_BUILD)/%/patched.stamp: eco/%/rtl.patch $(wildcard rtl/*/*.sv)
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r rtl $(@D)/rtl
	patch -p1 --fuzz=0 --batch -d $(@D) < $<
	touch $@

# A given netlist is never a prerequisite, so that a test run cannot start a rebuild of the level.
ECO_TEST_TOP_COPY := $(if $(filter $(ECO_TEST_BUILD)/$(ECO_TEST_TOP)/%,$(ECO_TOP_DESIGN)),$(ECO_TEST_BUILD)/$(ECO_TEST_TOP)/patched.stamp)
ECO_TEST_PART_COPY := $(if $(filter $(ECO_TEST_BUILD)/$(ECO_TEST_PART)/%,$(ECO_PART_DESIGN)),$(ECO_TEST_BUILD)/$(ECO_TEST_PART)/patched.stamp)

# the kit ships cell models for RVT only, so LVT and SLVT models are made from them at run time
$(ECO_TEST_BUILD)/cells_L.v $(ECO_TEST_BUILD)/cells_SL.v &: $(ECO_TEST_RVT)
	@mkdir -p $(@D)
	cat $(ECO_TEST_RVT) | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' > $(ECO_TEST_BUILD)/cells_L.v
	cat $(ECO_TEST_RVT) | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' > $(ECO_TEST_BUILD)/cells_SL.v

# $(1): change, $(2): bench module, $(3): design files and stubs
define eco_test_run
	@log=$(ECO_TEST_BUILD)/$(1)_$(ECO_TEST_RUN).log; \
	timeout 600 poppy sim -nospecify --timescale 1ns/1ps --top $(2) --seed 1 --build-threads 4 --threads 1 \
	  $(3) $(addprefix -v ,$(ECO_TEST_MODELS)) eco/$(1)/test.sv > $$log 2>&1; rc=$$?; \
	last=$$(grep -v '^- ' $$log | grep -v '^[[:space:]]*$$' | tail -n 1); \
	if [ $$rc -eq 0 ] && [ "$$last" = "PASS" ]; then echo "PASS $(1) $(ECO_TEST_RUN)"; \
	else grep -v '^- ' $$log | tail -n 20; echo "FAIL $(1) $(ECO_TEST_RUN) ($$log)"; exit 1; fi
endef

.PHONY: eco-tests eco-test-top eco-test-part

eco-tests: eco-test-top eco-test-part

# the partitions are stubbed, so a top netlist runs without them
eco-test-top: $(ECO_TEST_TOP_COPY) $(ECO_TEST_BUILD)/cells_L.v $(ECO_TEST_BUILD)/cells_SL.v
	$(call eco_test_run,$(ECO_TEST_TOP),$(ECO_TEST_TOP)_test,$(ECO_TOP_DESIGN) eco/$(ECO_TEST_TOP)/part_stub.sv)

eco-test-part: $(ECO_TEST_PART_COPY) $(ECO_TEST_BUILD)/cells_L.v $(ECO_TEST_BUILD)/cells_SL.v
	$(call eco_test_run,$(ECO_TEST_PART),$(ECO_TEST_PART)_test,$(ECO_PART_DESIGN))
