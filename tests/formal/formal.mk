FORMAL_BUILD ?= build/formal
FORMAL_TIMEOUT ?= 3600
SBY ?= sby

FORMAL_DIR := tests/formal

# the proofs, then the runs on a bad input that must end in a counterexample (expect fail)
FORMAL_RUNS = bank:place3 bank:place4 merge:lemma ranker:capture ranker:stages ranker:outputs \
  bank:control merge:control ranker:capture_control ranker:stages_control ranker:outputs_control

.PHONY: formal

# sby takes the paths under [files] from the folder it runs in, and tasks of one file share a
# status database, so each run starts in tests/formal and the runs go one at a time
formal:
	@mkdir -p $(FORMAL_BUILD)
	@passed=0; failed=0; \
	for run in $(FORMAL_RUNS); do \
	  file=$${run%%:*}; task=$${run#*:}; dir=$(abspath $(FORMAL_BUILD))/$${file}_$$task; \
	  start=$$(date +%s); \
	  (cd $(FORMAL_DIR) && timeout $(FORMAL_TIMEOUT) $(SBY) -f -d $$dir $$file.sby $$task) > $$dir.log 2>&1; rc=$$?; \
	  status=$$(sed -n 's/.*DONE (\([A-Z]*\).*/\1/p' $$dir.log | tail -n 1); \
	  if [ $$rc -eq 0 ]; then verdict=PASS; passed=$$((passed + 1)); else verdict=FAIL; failed=$$((failed + 1)); fi; \
	  printf '%-4s %-24s %-8s %5d s  %s\n' $$verdict $$run "$${status:-none}" $$(($$(date +%s) - start)) $$dir.log; \
	done; \
	echo "formal: $$passed passed, $$failed failed"; [ $$failed -eq 0 ]
