# unit tests of the partition, run by the simulator (poppy)

UNIT_PART_DIR := tests/unit/part
UNIT_PART_BUILD := build/part_unit
UNIT_PART_SEED ?= 1
UNIT_PART_TESTS := counter_bank rank count

.PHONY: unit-part

unit-part:
	@mkdir -p $(UNIT_PART_BUILD)
	@failed=0; for test in $(UNIT_PART_TESTS); do \
	  log=$(UNIT_PART_BUILD)/$$test.log; \
	  timeout 300 poppy sim -F $(UNIT_PART_DIR)/part.f $(UNIT_PART_DIR)/pfr_part_$${test}_tb.sv \
	    --top pfr_part_$${test}_tb --seed $(UNIT_PART_SEED) > $$log 2>&1; rc=$$?; \
	  if [ $$rc -eq 0 ] && [ "$$(tail -n 1 $$log)" = "PASS" ]; then echo "PASS unit-part $$test"; \
	  else echo "FAIL unit-part $$test ($$log)"; failed=$$((failed + 1)); fi; \
	done; [ $$failed -eq 0 ]
