# Release 1.4 on netlists: the 64-row derivative against release 1.3 and
# against its own model, and its power on the workload

# The including Makefile keeps its own default goal.
regress_1_4_default_goal := $(.DEFAULT_GOAL)

REGRESS_1_4_DIR = $(REGRESS_DIR)/release_1_4

# Netlists under test: routed by default, or synthesized with
# REGRESS_1_4_ON=synth, each into a folder of its own
REGRESS_1_4_ON ?= routed
ifeq ($(REGRESS_1_4_ON),synth)
REGRESS_1_4_NETLISTS = $(R14)/synth/drz_band.v $(R14)/synth/drz_top.v
else
REGRESS_1_4_NETLISTS = $(BUILD)/drz_band_t64/final.v $(BUILD)/drz_top_t64/final.v
endif

REGRESS_1_4_MODELS = $(COMPARE_IHP_MODELS) $(COMPARE_IHP_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_1024x32_c2_bm_bist.v
REGRESS_1_4_BENCH = $(R14_SRC)/tb/drz_model.sv $(R14_SRC)/tb/drz_tb.sv
REGRESS_1_4_RTL = $(R14_SRC)/rtl/drz_pkg.sv $(filter-out %/drz_pkg.sv,$(sort $(wildcard $(R14_SRC)/rtl/*.sv))) \
  $(sort $(wildcard $(R14_SRC)/rtl/ihp/*.sv))
$(REGRESS_1_4_BENCH): $(R14_SRC)/patched ;

# Release 1.3's workload at 34 x 18
#
# Both releases run one copy of release 1.3's bench, each with its own
# model, so that the stimulus is the same stream and the same ring packets.
# In the copy, the workload first reads ID and FRAME_SIZE, writes FRAME_SIZE
# to 34 x 18 (0x1222) and reads it back; nothing else differs. The frames
# are those of release 1.3 and cover rows 0 to 31 of the tile and a little
# beyond, which release 1.3 clips and the derivative keeps in its rows 32 to
# 63. Both run at 115 MHz, the derivative's clock.
REGRESS_1_4_WORKLOAD_BENCH = $(REGRESS_1_4_DIR)/bench/drz_tb.sv
REGRESS_1_4_1_3_BENCH = $(R13_SRC)/tb/drz_model.sv $(REGRESS_1_4_WORKLOAD_BENCH)
REGRESS_1_4_T64_BENCH = $(R14_SRC)/tb/drz_model.sv $(REGRESS_1_4_WORKLOAD_BENCH)
REGRESS_1_4_34X18 = +test=workload +seed=1

define regress_1_4_frame_size
    ring_expect(REG_ID, ID_VALUE, "ID");
    ring_expect(REG_FRAME_SIZE, FRAME_SIZE_RESET, "FRAME_SIZE after reset");
    ring_write(REG_FRAME_SIZE, 32'h0000_1222);
    ring_expect(REG_FRAME_SIZE, 32'h0000_1222, "FRAME_SIZE written to 34 x 18");
endef
export regress_1_4_frame_size

$(REGRESS_1_4_WORKLOAD_BENCH): $(R13_SRC)/patched $(R14_SRC)/patched
	@mkdir -p $(dir $@)
	@printf '%s\n' "$$regress_1_4_frame_size" > $(dir $@)frame_size.sv
	sed -e '/^  task automatic test_workload();$$/,/^  endtask$$/{/^    power_up();$$/r $(dir $@)frame_size.sv' -e '}' \
	  $(R13_SRC)/tb/drz_tb.sv > $@.new
	@added=$$(diff $(R13_SRC)/tb/drz_tb.sv $@.new | grep -c '^>'); \
	removed=$$(diff $(R13_SRC)/tb/drz_tb.sv $@.new | grep -c '^<'); \
	[ "$$added $$removed" = "4 0" ] || { echo "REGRESS FAIL: the workload copy adds $$added lines and removes $$removed, not 4 and 0"; \
	  rm -f $@.new; exit 1; }
	mv $@.new $@

# $(1) run folder, $(2) bench, $(3) netlists or RTL, $(4) bench arguments
define regress_1_4_run
	$(call regress_run,release_1_4/$(1),$(COMPARE_IHP_DEFINES),$(REGRESS_1_4_MODELS),$(2) $(REGRESS_MONITOR) $(3),drz_tb $(REGRESS_MONITOR_TOP),$(4))
endef

.PHONY: regress-1-4-release regress-1-4-release-1.3 regress-1-4-release-t64
.NOTPARALLEL: regress-1-4-release regress-1-4-model regress-1-4-bad

regress-1-4-release: regress-1-4-release-1.3 regress-1-4-release-t64
	$(PYTHON) tests/compare/compare_derivative.py $(REGRESS_1_4_DIR)/release_1.3/sim.log \
	  $(REGRESS_1_4_DIR)/$(REGRESS_1_4_ON)/release/sim.log --names 1.3 1.4

regress-1-4-release-1.3: $(REGRESS_1_4_1_3_BENCH) $(REGRESS_1_3_NETLISTS)
	$(call regress_1_4_run,release_1.3,$(REGRESS_1_4_1_3_BENCH),$(REGRESS_1_3_NETLISTS),$(REGRESS_1_4_34X18))

regress-1-4-release-t64: $(REGRESS_1_4_T64_BENCH) $(REGRESS_1_4_NETLISTS)
	$(call regress_1_4_run,$(REGRESS_1_4_ON)/release,$(REGRESS_1_4_T64_BENCH),$(REGRESS_1_4_NETLISTS),$(REGRESS_1_4_34X18))

# The derivative's own workload and aborts
#
# The bench holds every cycle of m_axis to its model. The netlists' logs
# must also show every traced beat so checked, whole drains of 1,024 beats
# and the tile period, and equal the RTL's run of the same test beat for
# beat and ring byte for ring byte.
REGRESS_1_4_TESTS = workload aborts
REGRESS_1_4_WORKLOAD = +test=workload +seed=1
REGRESS_1_4_ABORTS = +test=aborts +seed=13
REGRESS_1_4_TILE_CYCLES = 19632

.PHONY: regress-1-4-model $(foreach test,$(REGRESS_1_4_TESTS),regress-1-4-$(test) regress-1-4-rtl-$(test))

regress-1-4-model: $(foreach test,$(REGRESS_1_4_TESTS),regress-1-4-$(test) regress-1-4-rtl-$(test))
	$(PYTHON) tests/compare/check_model_run.py $(REGRESS_1_4_DIR)/$(REGRESS_1_4_ON)/workload/sim.log \
	  --name $(REGRESS_1_4_ON) --tile-cycles $(REGRESS_1_4_TILE_CYCLES) --reference $(REGRESS_1_4_DIR)/rtl/workload/sim.log
	$(PYTHON) tests/compare/check_model_run.py $(REGRESS_1_4_DIR)/$(REGRESS_1_4_ON)/aborts/sim.log \
	  --name $(REGRESS_1_4_ON) --reference $(REGRESS_1_4_DIR)/rtl/aborts/sim.log

regress-1-4-workload: $(REGRESS_1_4_BENCH) $(REGRESS_1_4_NETLISTS)
	$(call regress_1_4_run,$(REGRESS_1_4_ON)/workload,$(REGRESS_1_4_BENCH),$(REGRESS_1_4_NETLISTS),$(REGRESS_1_4_WORKLOAD))

regress-1-4-aborts: $(REGRESS_1_4_BENCH) $(REGRESS_1_4_NETLISTS)
	$(call regress_1_4_run,$(REGRESS_1_4_ON)/aborts,$(REGRESS_1_4_BENCH),$(REGRESS_1_4_NETLISTS),$(REGRESS_1_4_ABORTS))

regress-1-4-rtl-workload: $(REGRESS_1_4_BENCH)
	$(call regress_1_4_run,rtl/workload,$(REGRESS_1_4_BENCH),$(REGRESS_1_4_RTL),$(REGRESS_1_4_WORKLOAD))

regress-1-4-rtl-aborts: $(REGRESS_1_4_BENCH)
	$(call regress_1_4_run,rtl/aborts,$(REGRESS_1_4_BENCH),$(REGRESS_1_4_RTL),$(REGRESS_1_4_ABORTS))

# Bad cases
#
# The comparisons run on altered copies of the last runs' logs, each with
# the verdict that it must give. Beats 512 to 1,023 of the release run are
# held to the model by the bench alone, so a copy of the derivative's partition
# netlist in which bank 0 reads rows 32 to 63 from rows 0 to 31 (B_ADDR[9]
# of its SRAM tied low) must fail in the bench on both workloads, and so
# must release 1.3's netlists under the derivative's own bench.
REGRESS_1_4_BAD = $(REGRESS_1_4_DIR)/bad
REGRESS_1_4_TIED = $(REGRESS_1_4_BAD)/$(REGRESS_1_4_ON)/drz_band_tied.v
REGRESS_1_4_TIED_NETLISTS = $(REGRESS_1_4_TIED) $(word 2,$(REGRESS_1_4_NETLISTS))

# $(1) run folder, $(2) bench, $(3) netlists, $(4) bench arguments
define regress_1_4_must_fail
	@for file in $(2) $(3); do \
	  [ -f $$file ] || { echo "CHECK FAIL $(1): missing $$file"; exit 1; }; \
	done
	@mkdir -p $(REGRESS_1_4_BAD)/$(1)
	@status=0; log=$(REGRESS_1_4_BAD)/$(1)/sim.log; \
	timeout $(REGRESS_TIMEOUT) $(SIM) sim $(COMPARE_OPTIONS) $(COMPARE_IHP_DEFINES) $(addprefix -v ,$(REGRESS_1_4_MODELS)) \
	  $(2) $(REGRESS_MONITOR) $(3) --top drz_tb --top $(REGRESS_MONITOR_TOP) $(4) +trace > $$log 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then echo "CHECK FAIL $(1): time-out after $(REGRESS_TIMEOUT) s, see $$log"; exit 1; fi; \
	if [ $$status -eq 0 ] || grep -qx 'BENCH PASS' $$log || ! grep -qx 'BENCH FAIL' $$log; then \
	  echo "CHECK FAIL $(1): the bench did not fail (exit $$status), see $$log"; exit 1; fi; \
	echo "$(1): fails as it must, $$(grep -c '^BEAT ' $$log) beats, first error: $$(grep -m1 '^ERROR' $$log | cut -c1-200)"
endef

.PHONY: regress-1-4-bad

regress-1-4-bad: $(REGRESS_1_4_T64_BENCH) $(REGRESS_1_4_BENCH)
	@for log in $(REGRESS_1_4_DIR)/release_1.3/sim.log \
	  $(foreach run,release $(REGRESS_1_4_TESTS),$(REGRESS_1_4_DIR)/$(REGRESS_1_4_ON)/$(run)/sim.log) \
	  $(foreach test,$(REGRESS_1_4_TESTS),$(REGRESS_1_4_DIR)/rtl/$(test)/sim.log); do \
	  [ -f $$log ] || { echo "REGRESS FAIL: no $$log, run regress-1-4-release and regress-1-4-model first"; exit 1; }; \
	done
	$(PYTHON) tests/compare/test_derivative.py release $(REGRESS_1_4_DIR)/release_1.3/sim.log \
	  $(REGRESS_1_4_DIR)/$(REGRESS_1_4_ON)/release/sim.log --out $(REGRESS_1_4_BAD)/logs/release
	$(PYTHON) tests/compare/test_derivative.py model $(REGRESS_1_4_DIR)/rtl/workload/sim.log \
	  $(REGRESS_1_4_DIR)/$(REGRESS_1_4_ON)/workload/sim.log --tile-cycles $(REGRESS_1_4_TILE_CYCLES) \
	  --out $(REGRESS_1_4_BAD)/logs/workload
	$(PYTHON) tests/compare/test_derivative.py model $(REGRESS_1_4_DIR)/rtl/aborts/sim.log \
	  $(REGRESS_1_4_DIR)/$(REGRESS_1_4_ON)/aborts/sim.log --out $(REGRESS_1_4_BAD)/logs/aborts
	$(PYTHON) tests/compare/tie_macro_pin.py $(word 1,$(REGRESS_1_4_NETLISTS)) \
	  --instance 'g_bank[0].u_bank_acc.u_sram.u_macro' --pin B_ADDR --out $(REGRESS_1_4_TIED)
	$(call regress_1_4_must_fail,$(REGRESS_1_4_ON)/rows_32_to_63_release,$(REGRESS_1_4_T64_BENCH),$(REGRESS_1_4_TIED_NETLISTS),$(REGRESS_1_4_34X18))
	$(call regress_1_4_must_fail,$(REGRESS_1_4_ON)/rows_32_to_63_workload,$(REGRESS_1_4_BENCH),$(REGRESS_1_4_TIED_NETLISTS),$(REGRESS_1_4_WORKLOAD))
	$(call regress_1_4_must_fail,release_1.3_workload,$(REGRESS_1_4_BENCH),$(REGRESS_1_3_NETLISTS),$(REGRESS_1_4_WORKLOAD))
	@echo "CHECK PASS: every bad case of release 1.4's regression failed"

# Power on the derivative's workload at the typical corner
#
# The sign-off's power check, on each level alone. A top counts each
# partition with the power of a whole partition run on the same GDS, and a
# run of the power check alone does not read the GDS, so the top runs from
# a copy of its configuration that gives drz_band the power of the
# partition's run in [power] macro_mw, as the top would take it from a
# whole run. The table puts the figures beside release 1.1's sign-off runs
# and checks that each top counted the partition run that it shows.
POWER_1_4_DIR = $(BUILD)/power_1_4
POWER_1_4_TOP_CONFIG = $(POWER_1_4_DIR)/config/drz_top_t64.toml
POWER_1_1_BAND = $(BUILD)/signoff/drz_band/report.json
POWER_1_1_TOP = $(BUILD)/signoff/drz_top_eco/report.json
POWER_1_4_JOBS ?= 4

.PHONY: power-1-4 power-1-4-band power-1-4-top power-1-4-table power-1-4-bad
.NOTPARALLEL: power-1-4

power-1-4: power-1-4-band power-1-4-top power-1-4-table

power-1-4-band:
	@mkdir -p $(POWER_1_4_DIR)
	@start=$$(date +%s); \
	$(SIGNOFF) run signoff/drz_band_t64.toml --only power -j $(POWER_1_4_JOBS) --out $(POWER_1_4_DIR)/drz_band_t64 \
	  > $(POWER_1_4_DIR)/drz_band_t64.log 2>&1 || { tail -20 $(POWER_1_4_DIR)/drz_band_t64.log; exit 1; }; \
	echo "POWER drz_band_t64: $$(( $$(date +%s) - start )) s"; tail -3 $(POWER_1_4_DIR)/drz_band_t64.log

power-1-4-top:
	@mkdir -p $(dir $(POWER_1_4_TOP_CONFIG))
	@band=$$($(PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["figures"]["power_mw"])' \
	  $(POWER_1_4_DIR)/drz_band_t64/report.json) || { echo "POWER FAIL: no partition power, run power-1-4-band first"; exit 1; }; \
	{ cat signoff/drz_top_t64.toml; printf '\n[power]\nmacro_mw = { drz_band = %s }\n' "$$band"; } > $(POWER_1_4_TOP_CONFIG); \
	echo "POWER drz_top_t64: each drz_band counts $$band mW"
	$(SIGNOFF) validate $(POWER_1_4_TOP_CONFIG)
	@start=$$(date +%s); \
	$(SIGNOFF) run $(POWER_1_4_TOP_CONFIG) --only power -j $(POWER_1_4_JOBS) --out $(POWER_1_4_DIR)/drz_top_t64 \
	  > $(POWER_1_4_DIR)/drz_top_t64.log 2>&1 || { tail -20 $(POWER_1_4_DIR)/drz_top_t64.log; exit 1; }; \
	echo "POWER drz_top_t64: $$(( $$(date +%s) - start )) s"; tail -3 $(POWER_1_4_DIR)/drz_top_t64.log

power-1-4-table:
	$(PYTHON) tests/compare/power_table.py --copies 4 \
	  --release 1.1 $(POWER_1_1_BAND) $(POWER_1_1_TOP) \
	  --release 1.4 $(POWER_1_4_DIR)/drz_band_t64/report.json $(POWER_1_4_DIR)/drz_top_t64/report.json \
	  > $(POWER_1_4_DIR)/table.rst
	@cat $(POWER_1_4_DIR)/table.rst

# The table on release 1.1's top with the derivative's partition, whose
# power that top did not count, must fail.
power-1-4-bad:
	@if $(PYTHON) tests/compare/power_table.py --copies 4 --release 1.1 \
	  $(POWER_1_4_DIR)/drz_band_t64/report.json $(POWER_1_1_TOP) > $(POWER_1_4_DIR)/table_bad.rst; then \
	  cat $(POWER_1_4_DIR)/table_bad.rst; echo "CHECK FAIL: the power table took a top with another partition's power"; exit 1; fi
	@tail -1 $(POWER_1_4_DIR)/table_bad.rst
	@echo "CHECK PASS: the power table refused a top with another partition's power"

.DEFAULT_GOAL := $(regress_1_4_default_goal)
