SYNTH_TOOL ?= gatesyn
SYNTH_THREADS ?= 4
SYNTH_EFFORT ?= medium

# slow corner libraries in every threshold flavour
SYNTH_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_FLAVOURS = LVT RVT SLVT
SYNTH_LIBS = $(foreach flavour,$(SYNTH_FLAVOURS), \
  $(SYNTH_LIB_DIR)/asap7sc7p5t_AO_$(flavour)_SS_nldm_211120.lib.gz \
  $(SYNTH_LIB_DIR)/asap7sc7p5t_INVBUF_$(flavour)_SS_nldm_220122.lib.gz \
  $(SYNTH_LIB_DIR)/asap7sc7p5t_OA_$(flavour)_SS_nldm_211120.lib.gz \
  $(SYNTH_LIB_DIR)/asap7sc7p5t_SEQ_$(flavour)_SS_nldm_220123.lib \
  $(SYNTH_LIB_DIR)/asap7sc7p5t_SIMPLE_$(flavour)_SS_nldm_211120.lib.gz)
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_ASAP7* DFFLQx4_ASAP7*

COMMON_RTL ?= rtl/common/pfr_pkg.sv $(filter-out rtl/common/pfr_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
PART_RTL ?= $(COMMON_RTL) $(sort $(wildcard rtl/part/*.sv))
TOP_RTL ?= $(COMMON_RTL) $(sort $(wildcard rtl/top/*.sv)) $(sort $(wildcard rtl/part/*.sv))

SYNTH_RUN = SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_STAGES=$(@D)/stages \
  SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" $(SYNTH_TOOL) tools/synth.tcl

build/pfr_part/synth.v: $(PART_RTL) constraints/pfr_part_func.sdc constraints/pfr_part_common.sdc tools/synth.tcl
	mkdir -p $(@D)
	SYNTH_TOP=pfr_part SYNTH_NETLIST=$@ SYNTH_SDC=constraints/pfr_part_func.sdc \
	  SYNTH_FILES="$(PART_RTL)" SYNTH_BLACKBOXES="" SYNTH_RESETS="rst" \
	  SYNTH_MACRO_LIBS="$(SYNTH_LIB_DIR)/fakeram_256x64.lib $(SYNTH_LIB_DIR)/fakeram_256x128.lib" \
	  $(SYNTH_RUN) > $(@D)/synth.log 2>&1 || { tail -40 $(@D)/synth.log; exit 1; }

build/pfr_top/synth.v: $(TOP_RTL) constraints/pfr_top_func.sdc constraints/pfr_top_common.sdc tools/synth.tcl
	mkdir -p $(@D)
	SYNTH_TOP=pfr_top SYNTH_NETLIST=$@ SYNTH_SDC=constraints/pfr_top_func.sdc \
	  SYNTH_FILES="$(TOP_RTL)" SYNTH_BLACKBOXES="pfr_part" SYNTH_RESETS="rst_n axi_aresetn" \
	  SYNTH_MACRO_LIBS="$(SYNTH_LIB_DIR)/fakeram_256x64.lib" \
	  $(SYNTH_RUN) > $(@D)/synth.log 2>&1 || { tail -40 $(@D)/synth.log; exit 1; }
