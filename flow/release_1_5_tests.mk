# Release 1.5: the self-test's own runs, on its patched copy. The SRAM model
# alone, planted faults in each of the 16 banks, mode changes and sweeps on
# the RTL with probes inside the design, planted faults on the routed
# netlists, and mutants of the self-test against the sign-off bench.
.PHONY: mbist-model-1-5 mbist-faults-1-5 mbist-faults-1-5-bad mbist-modes-1-5 mbist-netlist-1-5 mutants-1-5 \
  mutants-1-5-bad mutants-1-5-own-bad

MBIST_THREADS ?= 4

mbist-model-1-5:
	BUILD_DIR=$(abspath $(BUILD))/mbist_model THREADS=$(MBIST_THREADS) bash tests/mbist/model.sh

mbist-faults-1-5: $(R15_SRC)/patched
	BUILD_DIR=$(abspath $(BUILD))/mbist_faults THREADS=$(MBIST_THREADS) bash tests/mbist/run.sh faults

mbist-modes-1-5: $(R15_SRC)/patched
	BUILD_DIR=$(abspath $(BUILD))/mbist_modes THREADS=$(MBIST_THREADS) bash tests/mbist/run.sh modes

# The routed netlists of both levels come from the layout, which this target
# does not build: it stops with their names when they are missing.
mbist-netlist-1-5: $(R15_SRC)/patched
	BUILD_DIR=$(abspath $(BUILD))/mbist_netlist THREADS=$(MBIST_THREADS) \
	  BAND_NETLIST=$(BUILD)/drz_band_1_5/final.v TOP_NETLIST=$(BUILD)/drz_top_1_5/final.v \
	  bash tests/mbist/run.sh netlist

# The bad case lists two mutants that the sign-off bench misses as ones
# that it must kill, and passes only if the runner reports both as
# survivors and fails. The own-run bad case runs the same two mutants as
# they are listed, and each must fall to its own run: the fixed checkerboard
# phase on the map of the checker_odd fault, and test_mode ignored on the
# test enables seen high in the test_mode window.
# CI makes the patched copy once and runs this beside other steps that read
# it, so the target checks for the copy in place of remaking it.
mutants-1-5:
	@[ -f $(R15_SRC)/patched ] || { echo "no patched copy in $(R15_SRC): make src-1-5 first"; exit 1; }
	BUILD_DIR=$(abspath $(BUILD))/mutants_1_5 THREADS=$(MBIST_THREADS) bash tests/mutants_1_5/run.sh

mutants-1-5-bad: $(R15_SRC)/patched
	! BUILD_DIR=$(abspath $(BUILD))/mutants_1_5_bad THREADS=$(MBIST_THREADS) \
	  MUTATE_OPTIONS="--only 9,25 --expect-killed" \
	  bash tests/mutants_1_5/run.sh > $(BUILD)/mutants_1_5_bad.log 2>&1
	test $$(grep -c SURVIVED $(BUILD)/mutants_1_5_bad.log) -eq 2
	@echo "CHECK PASS: two mutants that the sign-off bench misses were reported as its survivors"

mutants-1-5-own-bad: $(R15_SRC)/patched
	BUILD_DIR=$(abspath $(BUILD))/mutants_1_5_own_bad THREADS=$(MBIST_THREADS) MUTATE_OPTIONS="--only 9,25" \
	  bash tests/mutants_1_5/run.sh > $(BUILD)/mutants_1_5_own_bad.log 2>&1 \
	  || { tail -5 $(BUILD)/mutants_1_5_own_bad.log; exit 1; }
	grep -q '^checkerboard_phase_fixed .*own run .*+sram_fault=checker_odd .*register 9' $(BUILD)/mutants_1_5_own_bad.log
	grep -q '^test_mode_ignored .*own run .*+test_mode_window.*PROBE FAIL test enables' $(BUILD)/mutants_1_5_own_bad.log
	@echo "CHECK PASS: the checker_odd run and the test_mode window each failed on their mutant"

# Bad case of the fault runs: the controller whose descending elements run
# ascending must fail the coupling faults with their aggressor above
mbist-faults-1-5-bad: $(R15_SRC)/patched
	mkdir -p $(BUILD)/mbist_faults_bad
	cp rtl/drz_mbist.sv $(BUILD)/mbist_faults_bad/drz_mbist.sv
	cd $(BUILD)/mbist_faults_bad && patch -s drz_mbist.sv < $(CURDIR)/tests/faults/mbist_descending_run_ascending.patch
	! BUILD_DIR=$(abspath $(BUILD))/mbist_faults_bad/runs THREADS=$(MBIST_THREADS) \
	  CONTROLLER=$(BUILD)/mbist_faults_bad/drz_mbist.sv \
	  bash tests/mbist/run.sh faults 'bank(0|15)_rise1_apart_above ' > $(BUILD)/mbist_faults_bad.log 2>&1
	test $$(grep -c '^FAIL bank' $(BUILD)/mbist_faults_bad.log) -eq 2
	@echo "CHECK PASS: the controller with ascending down elements failed both runs"

# Lint of both levels and the controller's unit bench
.PHONY: unit-1-5

unit-1-5: $(R15_SRC)/patched
	bash tests/unit_1_5/run.sh
