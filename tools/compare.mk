# Workload on the IHP layout's netlists and on the sky130 reference netlist, beat by beat

# The including Makefile keeps its own default goal.
compare_default_goal := $(.DEFAULT_GOAL)

SIM ?= poppy
PYTHON ?= python3
PDK_ROOT ?= /opt/pdk
BUILD ?= build
SYNTH_DIR ?= $(BUILD)/synth

COMPARE_DIR ?= $(BUILD)/compare
COMPARE_THREADS ?= 4
COMPARE_SEED ?= 1
COMPARE_RUN ?= +test=workload +seed=1
COMPARE_TIMEOUT ?= 3600

# Netlists under test
COMPARE_IHP_NETLISTS ?= $(BUILD)/drz_band/final.v $(BUILD)/drz_top/final.v
COMPARE_SKY130_NETLIST ?= $(SYNTH_DIR)/sky130/drz_top_full.v
COMPARE_BENCH = tb/drz_model.sv tb/drz_tb.sv

# Kit models
COMPARE_IHP_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
COMPARE_IHP_MODELS = \
  $(COMPARE_IHP_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(COMPARE_IHP_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(COMPARE_IHP_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(COMPARE_IHP_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v
COMPARE_SKY130_KIT = $(PDK_ROOT)/sky130A/libs.ref
COMPARE_SKY130_MACRO = sky130_sram_2kbyte_1rw1r_32x512_8
COMPARE_SKY130_MODELS = \
  $(COMPARE_SKY130_KIT)/sky130_fd_sc_hd/verilog/primitives.v \
  $(COMPARE_SKY130_KIT)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v \
  $(COMPARE_SKY130_KIT)/sky130_sram_macros/verilog/$(COMPARE_SKY130_MACRO).v

# Both netlists start from X, with the cells' functional models and without
# specify blocks, at the bench's own clock periods.
COMPARE_OPTIONS = -nospecify --timescale 1ns/1ps --threads $(COMPARE_THREADS) --build-threads $(COMPARE_THREADS) \
  --seed $(COMPARE_SEED)
COMPARE_IHP_DEFINES = +define+FUNCTIONAL
COMPARE_SKY130_DEFINES = +define+FUNCTIONAL +define+UNIT_DELAY=

# The sky130 memory model prints every read and write unless its VERBOSE
# parameter is 0, about 750,000 lines in the workload, so a generated module
# of defparams, run as a second top, turns that off.
COMPARE_QUIET = $(COMPARE_DIR)/sky130/quiet.sv
COMPARE_QUIET_TOP = drz_compare_quiet

# One run: name, defines, models, sources, tops
# The run fails on a missing file, a time-out or a nonzero exit, and leaves
# its log and its time in seconds in the run's folder.
define compare_run
	@mkdir -p $(COMPARE_DIR)/$(1)
	@for file in $(3) $(4); do \
	  [ -f $$file ] || { echo "COMPARE FAIL $(1): missing $$file"; exit 1; }; \
	done
	@rm -f $(COMPARE_DIR)/$(1)/sim.log $(COMPARE_DIR)/$(1)/seconds
	@start=$$(date +%s); status=0; \
	timeout $(COMPARE_TIMEOUT) $(SIM) sim $(COMPARE_OPTIONS) $(2) $(addprefix -v ,$(3)) $(4) $(addprefix --top ,$(5)) \
	  $(COMPARE_RUN) +trace > $(COMPARE_DIR)/$(1)/sim.log 2>&1 || status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	echo $$seconds > $(COMPARE_DIR)/$(1)/seconds; \
	echo "COMPARE run $(1): exit $$status, $$seconds s, $$(grep -c '^BEAT ' $(COMPARE_DIR)/$(1)/sim.log) beats, $$(grep -x 'BENCH PASS' $(COMPARE_DIR)/$(1)/sim.log || echo 'no BENCH PASS')"; \
	if [ $$status -ne 0 ]; then \
	  grep -v '^BEAT ' $(COMPARE_DIR)/$(1)/sim.log | tail -20; \
	  if [ $$status -eq 124 ]; then echo "COMPARE FAIL $(1): time-out after $(COMPARE_TIMEOUT) s"; fi; \
	  echo "COMPARE FAIL $(1): simulator exit $$status, see $(COMPARE_DIR)/$(1)/sim.log"; \
	  exit 1; \
	fi
endef

.PHONY: compare-sky130 compare-ihp-run compare-sky130-run compare-check

# The two runs go one after the other, even under -j, to keep to their threads.
.NOTPARALLEL: compare-sky130

compare-sky130: compare-ihp-run compare-sky130-run
	$(PYTHON) tests/compare/compare_traces.py $(COMPARE_DIR)/ihp/sim.log $(COMPARE_DIR)/sky130/sim.log --names ihp sky130

compare-ihp-run: $(COMPARE_IHP_NETLISTS) $(COMPARE_BENCH)
	$(call compare_run,ihp,$(COMPARE_IHP_DEFINES),$(COMPARE_IHP_MODELS),$(COMPARE_BENCH) $(COMPARE_IHP_NETLISTS),drz_tb)

compare-sky130-run: $(COMPARE_SKY130_NETLIST) $(COMPARE_BENCH) tests/compare/quiet_memories.py
	@mkdir -p $(COMPARE_DIR)/sky130
	$(PYTHON) tests/compare/quiet_memories.py $(COMPARE_SKY130_NETLIST) --top drz_top --scope drz_tb.dut \
	  --master $(COMPARE_SKY130_MACRO) --parameter VERBOSE=0 --expect 16 --module $(COMPARE_QUIET_TOP) \
	  --out $(COMPARE_QUIET)
	$(call compare_run,sky130,$(COMPARE_SKY130_DEFINES),$(COMPARE_SKY130_MODELS),$(COMPARE_BENCH) $(COMPARE_SKY130_NETLIST) $(COMPARE_QUIET),drz_tb $(COMPARE_QUIET_TOP))

# The comparison itself, on the logs of the last compare-sky130 and on bad
# copies of them, each of which it must refuse
compare-check:
	@for log in $(COMPARE_DIR)/ihp/sim.log $(COMPARE_DIR)/sky130/sim.log; do \
	  [ -f $$log ] || { echo "COMPARE FAIL: no $$log, run compare-sky130 first"; exit 1; }; \
	done
	$(PYTHON) tests/compare/test_compare.py $(COMPARE_DIR)/ihp/sim.log $(COMPARE_DIR)/sky130/sim.log

.DEFAULT_GOAL := $(compare_default_goal)
