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

# (netlist, top, constraints, files, black boxes, resets, macro libraries)
define synthesize
	mkdir -p $(dir $(1))
	SYNTH_TOP=$(2) SYNTH_NETLIST=$(1) SYNTH_SDC=$(3) SYNTH_FILES="$(4)" SYNTH_BLACKBOXES="$(5)" SYNTH_RESETS="$(6)" \
	  SYNTH_MACRO_LIBS="$(7)" $(SYNTH_RUN) > $(dir $(1))synth.log 2>&1 || { tail -40 $(dir $(1))synth.log; exit 1; }
endef

PART_MACRO_LIBS = $(SYNTH_LIB_DIR)/fakeram_256x64.lib $(SYNTH_LIB_DIR)/fakeram_256x128.lib
TOP_MACRO_LIBS = $(SYNTH_LIB_DIR)/fakeram_256x64.lib

build/pfr_part/synth.v: $(PART_RTL) constraints/pfr_part_func.sdc constraints/pfr_part_common.sdc tools/synth.tcl
	$(call synthesize,$@,pfr_part,constraints/pfr_part_func.sdc,$(PART_RTL),,rst,$(PART_MACRO_LIBS))

build/pfr_top/synth.v: $(TOP_RTL) constraints/pfr_top_func.sdc constraints/pfr_top_common.sdc tools/synth.tcl
	$(call synthesize,$@,pfr_top,constraints/pfr_top_func.sdc,$(TOP_RTL),pfr_part,rst_n axi_aresetn,$(TOP_MACRO_LIBS))
