# layout pictures and static drop maps for the hand-off, in $(PICTURES)

PICTURES ?= $(BUILD)/pictures
PICTURE_PYTHON ?= /usr/bin/python3
PICTURE_THREADS ?= 4
SUPPLY_VOLTS ?= 0.7
PICTURE_PART_DEF ?= $(BUILD)/pfr_part/final.def
PICTURE_TOP_DEF ?= $(BUILD)/pfr_top/final.def
PICTURE_PART_LEF ?= $(BUILD)/pfr_part/pfr_part.lef
PICTURE_MACRO_LEF ?= $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef

# sign-off runs that the drop maps read; the shift maps are of the partition's slot and the top's
# worst slot
IR_PART_RUN ?= $(BUILD)/signoff_clean/pfr_part
IR_TOP_RUN ?= $(BUILD)/signoff_clean/pfr_top
IR_PART_SHIFT_RUN ?= $(BUILD)/signoff_clean/pfr_part_shift_slot
IR_TOP_SHIFT_SLOT ?= 3
IR_TOP_SHIFT_RUN ?= $(BUILD)/signoff_clean/pfr_top_shift_g$(IR_TOP_SHIFT_SLOT)

comma := ,

.PHONY: pictures ir-maps

# layout pictures from the routed DEF, drawn by openroad in its interface without a display
define layout_picture
	cd $(PICTURES) && QT_QPA_PLATFORM=offscreen DEF=$(abspath $(1)) PARTITION_LEF=$(if $(2),$(abspath $(2))) \
	  LAYOUT_PICTURES="$(3)" openroad -no_init -no_splash -threads $(PICTURE_THREADS) \
	  -exit $(CURDIR)/scripts/layout_picture.tcl > $(4).log 2>&1 || { tail -20 $(4).log; exit 1; }
endef

pictures:
	mkdir -p $(PICTURES)
	$(call layout_picture,$(PICTURE_PART_DEF),,pfr_part_layout.png 1000,pfr_part_layout)
	$(call layout_picture,$(PICTURE_TOP_DEF),$(PICTURE_PART_LEF),pfr_top_layout.png 1000 pfr_top_small.png 400,pfr_top_layout)
	$(MAKE) --no-print-directory spare-maps

# spare clusters over the rows, from the built spare views
PICTURE_VIEWS ?= $(BUILD)/views

.PHONY: spare-maps

spare-maps:
	mkdir -p $(PICTURES)
	$(PICTURE_PYTHON) scripts/spare_map.py $(PICTURE_VIEWS)/pfr_part.spares.txt $(PICTURE_PART_DEF) \
	  $(PICTURES)/pfr_part_spares.png --title pfr_part
	$(PICTURE_PYTHON) scripts/spare_map.py $(PICTURE_VIEWS)/pfr_top.spares.txt $(PICTURE_TOP_DEF) \
	  $(PICTURES)/pfr_top_spares.png --title pfr_top

# (run, net, level, mode for the title, picture); each map adds its figures to ir_maps.txt
define ir_map
	$(PICTURE_PYTHON) scripts/ir_map.py $(1) $(2) --mode "$(4)" --supply $(SUPPLY_VOLTS) \
	  --limits signoff/$(3).limits.toml --lef $(PICTURE_MACRO_LEF) \
	  $(if $(filter pfr_top,$(3)),--def $(PICTURE_TOP_DEF) --lef $(PICTURE_PART_LEF) --bumps signoff/pfr_top.bumps.toml,--def $(PICTURE_PART_DEF)) \
	  --out $(PICTURES)/$(5).png >> $(PICTURES)/ir_maps.txt.new

endef

ir-maps:
	mkdir -p $(PICTURES)
	rm -f $(PICTURES)/ir_maps.txt $(PICTURES)/ir_maps.txt.new
	$(foreach net,VDD VSS,$(call ir_map,$(IR_PART_RUN),$(net),pfr_part,func,pfr_part_ir_func_$(net)))
	$(foreach net,VDD VSS,$(call ir_map,$(IR_PART_SHIFT_RUN),$(net),pfr_part,shift$(comma) group 0 slot,pfr_part_ir_shift_$(net)))
	$(foreach net,VDD VSS,$(call ir_map,$(IR_TOP_RUN),$(net),pfr_top,func,pfr_top_ir_func_$(net)))
	$(foreach net,VDD VSS,$(call ir_map,$(IR_TOP_SHIFT_RUN),$(net),pfr_top,shift$(comma) slot $(IR_TOP_SHIFT_SLOT),pfr_top_ir_shift_g$(IR_TOP_SHIFT_SLOT)_$(net)))
	mv $(PICTURES)/ir_maps.txt.new $(PICTURES)/ir_maps.txt
	cat $(PICTURES)/ir_maps.txt
