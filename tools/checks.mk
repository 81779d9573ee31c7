# Latency and four-state reset checks, run in Poppy

SIM ?= poppy
PDK_ROOT ?= /opt/pdk
BUILD ?= build

CHECKS_DIR ?= $(BUILD)/checks
CHECKS_RTL ?= rtl
CHECKS_THREADS ?= 4
CHECKS_SEED ?= 1

CHECKS_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECKS_SRAM ?= RM_IHPSG13_2P_512x32_c2_bm_bist
CHECKS_MODELS = \
  $(CHECKS_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(CHECKS_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(CHECKS_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(CHECKS_KIT)/sg13g2_sram/verilog/$(CHECKS_SRAM).v

# Package first, then the units and the IHP wrappers
CHECKS_SOURCES = $(CHECKS_RTL)/drz_pkg.sv \
  $(filter-out $(CHECKS_RTL)/drz_pkg.sv,$(sort $(wildcard $(CHECKS_RTL)/*.sv))) \
  $(sort $(wildcard $(CHECKS_RTL)/ihp/*.sv))

# The RTL runs with the kit's functional memory model and without the cells'
# specify blocks, whose delays would skew the gated clocks against clk.
CHECKS_OPTIONS = +define+FUNCTIONAL -nospecify --timescale 1ns/1ps \
  --threads $(CHECKS_THREADS) --seed $(CHECKS_SEED)

# Bench settings of another bank size: the probe's memory and address
# width, and the drain's beat count
CHECKS_LATENCY_OPTIONS ?=
CHECKS_XCHECK_OPTIONS ?=

# One check: name, top module, benches
# A check passes only when the simulator exits 0 and the bench printed
# CHECK PASS and no CHECK FAIL; a missing model or an empty source list fails.
define run_check
	@mkdir -p $(CHECKS_DIR)/$(1)
	@for model in $(CHECKS_MODELS); do \
	  [ -f $$model ] || { echo "CHECK FAIL $(1): missing model $$model"; exit 1; }; \
	done
	@[ -f $(CHECKS_RTL)/drz_top.sv ] || { echo "CHECK FAIL $(1): no drz_top.sv in $(CHECKS_RTL)"; exit 1; }
	@status=0; \
	$(SIM) sim $(CHECKS_OPTIONS) $(addprefix -v ,$(CHECKS_MODELS)) $(CHECKS_SOURCES) $(3) --top $(2) \
	  > $(CHECKS_DIR)/$(1)/sim.log 2>&1 || status=$$?; \
	grep -E '^(LATENCY|XCHECK|MISS|CHECK)' $(CHECKS_DIR)/$(1)/sim.log; \
	if [ $$status -ne 0 ]; then \
	  grep -vE '^(LATENCY|XCHECK|MISS|CHECK|PROBE|PIXEL)' $(CHECKS_DIR)/$(1)/sim.log | tail -20; \
	  echo "CHECK FAIL $(1): simulator exit $$status, see $(CHECKS_DIR)/$(1)/sim.log"; \
	  exit 1; \
	fi; \
	if grep -q '^CHECK FAIL' $(CHECKS_DIR)/$(1)/sim.log || ! grep -qx 'CHECK PASS' $(CHECKS_DIR)/$(1)/sim.log; then \
	  echo "CHECK FAIL $(1): no pass line, see $(CHECKS_DIR)/$(1)/sim.log"; \
	  exit 1; \
	fi
endef

.PHONY: checks check-latency check-xcheck

checks: check-latency check-xcheck

check-latency:
	$(call run_check,latency,drz_latency_tb,$(CHECKS_LATENCY_OPTIONS) tests/latency/drz_sram_probe.sv tests/latency/drz_latency_tb.sv)

check-xcheck:
	$(call run_check,xcheck,drz_xcheck_tb,$(CHECKS_XCHECK_OPTIONS) tests/xcheck/drz_xcheck_tb.sv)
