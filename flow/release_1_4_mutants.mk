# Release 1.4: miter proof of the sequencer's height mutant (mutant 17 of
# tests/mutants_t64) at the sequencer's ports, from a reset in the first
# cycle with rst_n free after it. The mutant changes the sequencer alone, so
# equal outputs there mean equal ports at the top. The run passes only if
# the proof holds and the same miter refutes mutant 14 (drains and clears
# one address short).
.PHONY: mutants-1-4-miter

mutants-1-4-miter: $(R14_SRC)/patched
	SOURCE_TREE=$(R14_SRC) BUILD_DIR=$(abspath $(BUILD))/mutants_t64_miter bash tests/mutants_t64/miter.sh
