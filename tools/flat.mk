# Flat timing across the hierarchy, one session a mode and corner. laypnr stops at
# read_spef -path (STA-0276), so OpenSTA's own sta runs it.

FLAT_BUILD := build/flat
FLAT_SESSIONS := func_SS func_FF shift_SS shift_FF
FLAT_INPUTS := build/pfr_part/final.v build/pfr_part/final.spef build/pfr_top/final.v build/pfr_top/final.spef \
  scripts/flat_timing.tcl constraints/pfr_top_func.sdc constraints/pfr_top_shift.sdc constraints/pfr_top_common.sdc

$(FLAT_BUILD)/%.rpt: $(FLAT_INPUTS)
	@mkdir -p $(@D)
	@rm -f $@.new
	-MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) REPORT=$@.new \
	  timeout 1800 sta -no_init -no_splash -exit scripts/flat_timing.tcl > $(FLAT_BUILD)/$*.log 2>&1
	@if [ -s $@.new ]; then mv $@.new $@; else grep -E 'ERROR|Error' $(FLAT_BUILD)/$*.log | head -3 > $@; fi

.PHONY: flat-timing

# a session that left no summary line, or a negative slack that signoff/pending does not list, fails
flat-timing: $(addprefix $(FLAT_BUILD)/,$(addsuffix .rpt,$(FLAT_SESSIONS)))
	@python3 scripts/judge_flat.py signoff/pending $^
