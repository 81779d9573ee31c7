# Release 1.4: mutants of the 64-row derivative's changed units (overlap
# clip, bank address and forwarding compare, drain count, ID and patch
# size at reset) against its bench, built once with every mutant selectable.
# The bad case lists the two mutants that change no port as ones to kill,
# and passes only if the runner reports both as survivors and fails.
.PHONY: mutants-1-4 mutants-1-4-bad

mutants-1-4: $(R14_SRC)/patched
	SOURCE_TREE=$(R14_SRC) BUILD_DIR=$(abspath $(BUILD))/mutants_t64 THREADS=4 \
	  bash tests/mutants_t64/run.sh

mutants-1-4-bad: $(R14_SRC)/patched
	! SOURCE_TREE=$(R14_SRC) BUILD_DIR=$(abspath $(BUILD))/mutants_t64_bad THREADS=4 \
	  MUTATE_OPTIONS="--only 9,17 --expect-killed" \
	  bash tests/mutants_t64/run.sh > $(BUILD)/mutants_t64_bad.log 2>&1
	test $$(grep -c SURVIVED $(BUILD)/mutants_t64_bad.log) -eq 2
	@echo "CHECK PASS: two mutants that no test can kill were reported as survivors"
