# Release 1.6: the self-test's own runs over 1,024 words, on the patched
# copy. The SRAM model alone, planted faults in each of the 16 banks, mode
# changes and sweeps on the RTL with probes inside the design, planted
# faults on the routed netlists, and mutants against the sign-off bench.
.PHONY: mbist-model-1-6 mbist-model-1-6-bad mbist-faults-1-6 mbist-faults-1-6-bad mbist-modes-1-6 \
  mbist-modes-1-6-bad mbist-netlist-1-6 mbist-netlist-1-6-bad mutants-1-6 mutants-1-6-bad

MBIST_1_6 = $(BUILD)/mbist_1_6
MBIST_1_6_THREADS ?= 3

mbist-model-1-6:
	BUILD_DIR=$(abspath $(MBIST_1_6))/model THREADS=$(MBIST_1_6_THREADS) bash tests/mbist_1_6/model.sh

# Bad case: a model whose checkerboard fault never shows must miss exactly
# the six runs that plant it under the address-phased checkerboard
mbist-model-1-6-bad:
	mkdir -p $(MBIST_1_6)/model_bad
	sed 's/fault_kind == "checker_odd" && !memory/fault_kind == "checker_never" \&\& !memory/' \
	  tb/drz_sram_2p_1024x32_model.sv > $(MBIST_1_6)/model_bad/drz_sram_2p_1024x32_model.sv
	grep -q checker_never $(MBIST_1_6)/model_bad/drz_sram_2p_1024x32_model.sv
	! BUILD_DIR=$(abspath $(MBIST_1_6))/model_bad/runs THREADS=$(MBIST_1_6_THREADS) \
	  SRAM_MODEL=$(abspath $(MBIST_1_6))/model_bad/drz_sram_2p_1024x32_model.sv \
	  bash tests/mbist_1_6/model.sh > $(MBIST_1_6)/model_bad.log 2>&1
	test $$(grep -c '^WRONG .*checker_odd' $(MBIST_1_6)/model_bad.log) -eq 6
	test $$(grep -c '^WRONG' $(MBIST_1_6)/model_bad.log) -eq 6
	@echo "CHECK PASS: the model without its checkerboard fault missed the six runs that plant it"

mbist-faults-1-6: $(R16_SRC)/patched
	BUILD_DIR=$(abspath $(MBIST_1_6))/faults THREADS=$(MBIST_1_6_THREADS) bash tests/mbist_1_6/run.sh faults

# Bad case of the fault runs: the controller whose descending elements run
# ascending must fail the coupling faults whose aggressor is 512 words above
mbist-faults-1-6-bad: $(R16_SRC)/patched
	mkdir -p $(MBIST_1_6)/faults_bad
	cp $(R16_SRC)/rtl/drz_mbist.sv $(MBIST_1_6)/faults_bad/drz_mbist.sv
	patch -s $(MBIST_1_6)/faults_bad/drz_mbist.sv < tests/faults/mbist_1_6_descending_run_ascending.patch
	! BUILD_DIR=$(abspath $(MBIST_1_6))/faults_bad/runs THREADS=$(MBIST_1_6_THREADS) \
	  CONTROLLER=$(MBIST_1_6)/faults_bad/drz_mbist.sv \
	  bash tests/mbist_1_6/run.sh faults 'bank(0|15)_rise1_bit9_above ' > $(MBIST_1_6)/faults_bad.log 2>&1
	test $$(grep -c '^FAIL bank' $(MBIST_1_6)/faults_bad.log) -eq 2
	@echo "CHECK PASS: the controller with ascending down elements failed both runs"

mbist-modes-1-6: $(R16_SRC)/patched
	BUILD_DIR=$(abspath $(MBIST_1_6))/modes THREADS=$(MBIST_1_6_THREADS) bash tests/mbist_1_6/run.sh modes

# Bad case of the mode runs: a sequencer that counts 12 edges of flight
# after the drain's last issue in place of 19 must let a run begin with
# drain ops in flight, and the probe must say so
mbist-modes-1-6-bad: $(R16_SRC)/patched
	rm -rf $(MBIST_1_6)/modes_bad
	mkdir -p $(MBIST_1_6)/modes_bad
	cp -r $(R16_SRC) $(MBIST_1_6)/modes_bad/src
	sed -i "s/DRAIN_FLIGHT_CYCLES = 5'd19;/DRAIN_FLIGHT_CYCLES = 5'd12;/" $(MBIST_1_6)/modes_bad/src/rtl/drz_sequencer.sv
	grep -q "DRAIN_FLIGHT_CYCLES = 5'd12;" $(MBIST_1_6)/modes_bad/src/rtl/drz_sequencer.sv
	! BUILD_DIR=$(abspath $(MBIST_1_6))/modes_bad/runs THREADS=$(MBIST_1_6_THREADS) \
	  SOURCE_TREE=$(MBIST_1_6)/modes_bad/src \
	  bash tests/mbist_1_6/run.sh modes 'drain_0_(2[0-9]|3[0-9]) ' > $(MBIST_1_6)/modes_bad.log 2>&1
	grep -l 'PROBE FAIL the run began with a drain op in flight' $(MBIST_1_6)/modes_bad/runs/runs/*.log
	@echo "CHECK PASS: a run that began with drain ops in flight was seen to fail"

# The routed netlists of both levels come from the layout, which this target
# does not build: it stops with their names when they are missing.
mbist-netlist-1-6: $(R16_SRC)/patched
	BUILD_DIR=$(abspath $(MBIST_1_6))/netlist THREADS=$(MBIST_1_6_THREADS) \
	  BAND_NETLIST=$(BUILD)/drz_band_t64_1_6/final.v TOP_NETLIST=$(BUILD)/drz_top_t64_1_6/final.v \
	  bash tests/mbist_1_6/run.sh netlist

# Bad case of the netlist runs: the top's netlist with the names of its
# first two partitions swapped, so a fault planted in band 0 shows in the
# map's bits of band 1
mbist-netlist-1-6-bad: $(R16_SRC)/patched
	test -f $(BUILD)/drz_band_t64_1_6/final.v
	test -f $(BUILD)/drz_top_t64_1_6/final.v
	mkdir -p $(MBIST_1_6)/netlist_bad
	sed 's/\bu_band0\b/u_band_swap/g; s/\bu_band1\b/u_band0/g; s/\bu_band_swap\b/u_band1/g' \
	  $(BUILD)/drz_top_t64_1_6/final.v > $(MBIST_1_6)/netlist_bad/drz_top.v
	! cmp -s $(BUILD)/drz_top_t64_1_6/final.v $(MBIST_1_6)/netlist_bad/drz_top.v
	! BUILD_DIR=$(abspath $(MBIST_1_6))/netlist_bad/runs THREADS=$(MBIST_1_6_THREADS) \
	  BAND_NETLIST=$(BUILD)/drz_band_t64_1_6/final.v TOP_NETLIST=$(MBIST_1_6)/netlist_bad/drz_top.v \
	  bash tests/mbist_1_6/run.sh netlist 'bank0_stuck1 ' > $(MBIST_1_6)/netlist_bad.log 2>&1
	grep -q '^FAIL bank0_stuck1' $(MBIST_1_6)/netlist_bad.log
	@echo "CHECK PASS: the top with its partitions' names swapped failed the band 0 fault run"

# Mutants of the controller, registers and sequencer against the sign-off
# bench and the own runs. CI may run this beside other readers of the
# patched copy, so the target checks for the copy in place of remaking it.
mutants-1-6:
	@[ -f $(R16_SRC)/patched ] || { echo "no patched copy in $(R16_SRC): make src-1-6 first"; exit 1; }
	BUILD_DIR=$(abspath $(MBIST_1_6))/mutants THREADS=$(MBIST_1_6_THREADS) bash tests/mutants_1_6/run.sh

# The bad case lists two mutants that only own runs kill as ones that the
# sign-off bench must kill, and passes only if the runner reports both as
# survivors and fails
mutants-1-6-bad: $(R16_SRC)/patched
	! BUILD_DIR=$(abspath $(MBIST_1_6))/mutants_bad THREADS=$(MBIST_1_6_THREADS) \
	  MUTATE_OPTIONS="--only 9,25 --expect-killed" \
	  bash tests/mutants_1_6/run.sh > $(MBIST_1_6)/mutants_bad.log 2>&1
	test $$(grep -c SURVIVED $(MBIST_1_6)/mutants_bad.log) -eq 2
	@echo "CHECK PASS: two mutants that only own runs kill were reported as survivors of the sign-off bench"
