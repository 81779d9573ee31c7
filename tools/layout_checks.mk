# Layout checks of both levels: scan shift, flat timing and port skew

PNR ?= laypnr
SIM ?= poppy
PDK_ROOT ?= /opt/pdk
BUILD ?= build
PYTHON ?= python3

LAYOUT_CHECKS_DIR ?= $(BUILD)/layout_checks
LAYOUT_CHECKS_THREADS ?= 4

# These checks read the databases, netlists and parasitics that the flow
# and sign-off wrote, and fail when one is missing rather than build it, so
# make signoff must run them after both levels are signed off.

# Scan shift simulation
#
# The netlist of each level is written from its database by the router,
# which also traces every chain from its scan_in port. SCAN_STAGE picks the
# database (placed or final). SCAN_BAND_NETLIST and SCAN_TOP_NETLIST put
# another netlist of the same layout into the simulation in place of the
# written one, for example sign-off's, while the expected lengths still
# come from the database.
SCAN_STAGE ?= final
SCAN_BAND_DATABASE ?= $(BUILD)/drz_band/$(SCAN_STAGE).odb
SCAN_TOP_DATABASE ?= $(BUILD)/drz_top/$(SCAN_STAGE).odb
SCAN_BAND_NETLIST ?=
SCAN_TOP_NETLIST ?=
SCAN_SEED ?= 1

SCAN_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
LAYOUT_CHECKS_SRAM ?= RM_IHPSG13_2P_512x32_c2_bm_bist
SCAN_MODELS = \
  $(SCAN_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(SCAN_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(SCAN_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(SCAN_KIT)/sg13g2_sram/verilog/$(LAYOUT_CHECKS_SRAM).v

SCAN_OPTIONS = +define+FUNCTIONAL -nospecify --timescale 1ns/1ps \
  --threads $(LAYOUT_CHECKS_THREADS) --seed $(SCAN_SEED)

# Netlist and chain trace of one level: name, database, folder
define scan_trace
	@[ -f $(2) ] || { echo "CHECK FAIL scan: no database $(2)"; exit 1; }
	@SCAN_DATABASE=$(2) SCAN_NETLIST=$(3)/$(1).v \
	  $(PNR) -exit -no_init tests/scan/scan_netlist.tcl > $(3)/$(1)_trace.log 2>&1 \
	  || { tail -5 $(3)/$(1)_trace.log; echo "CHECK FAIL scan: chain trace of $(2) failed"; exit 1; }
	@grep -h '^CHAINS' $(3)/$(1)_trace.log | sed 's|^|$(1): |'
endef

# Simulation of one level: folder, bench top, netlists
# It passes only when the simulator exits 0 and the bench printed
# CHECK PASS and no CHECK FAIL.
define scan_simulate
	@for model in $(SCAN_MODELS) $(3); do \
	  [ -f $$model ] || { echo "CHECK FAIL scan: missing $$model"; exit 1; }; \
	done
	@status=0; \
	$(SIM) sim $(SCAN_OPTIONS) $(addprefix -v ,$(SCAN_MODELS)) +incdir+$(1) \
	  $(3) tests/scan/drz_scan_shift.sv tests/scan/$(2).sv --top $(2) \
	  > $(1)/sim.log 2>&1 || status=$$?; \
	grep -E '^(SCAN|CHECK)' $(1)/sim.log; \
	if [ $$status -ne 0 ]; then \
	  grep -vE '^(SCAN|CHECK)' $(1)/sim.log | tail -20; \
	  echo "CHECK FAIL scan: simulator exit $$status, see $(1)/sim.log"; \
	  exit 1; \
	fi; \
	if grep -q '^CHECK FAIL' $(1)/sim.log || ! grep -qx 'CHECK PASS' $(1)/sim.log; then \
	  echo "CHECK FAIL scan: no pass line, see $(1)/sim.log"; \
	  exit 1; \
	fi
endef

SCAN_BAND_DIR = $(LAYOUT_CHECKS_DIR)/scan_band
SCAN_TOP_DIR = $(LAYOUT_CHECKS_DIR)/scan_top

.PHONY: layout-checks check-scan-band check-scan-top check-flat check-port-skew check-port-skew-bad

check-scan-band:
	@rm -rf $(SCAN_BAND_DIR)
	@mkdir -p $(SCAN_BAND_DIR)
	$(call scan_trace,drz_band,$(SCAN_BAND_DATABASE),$(SCAN_BAND_DIR))
	@$(PYTHON) tests/scan/chain_lengths.py --trace $(SCAN_BAND_DIR)/drz_band_trace.log \
	  --out $(SCAN_BAND_DIR)/scan_chains.svh
	$(call scan_simulate,$(SCAN_BAND_DIR),drz_band_scan_tb,$(or $(SCAN_BAND_NETLIST),$(SCAN_BAND_DIR)/drz_band.v))

# The partition chains run through the top's pins, so the top is simulated
# with the partition's netlist under u_band0 to u_band3.
check-scan-top:
	@rm -rf $(SCAN_TOP_DIR)
	@mkdir -p $(SCAN_TOP_DIR)
	$(call scan_trace,drz_band,$(SCAN_BAND_DATABASE),$(SCAN_TOP_DIR))
	$(call scan_trace,drz_top,$(SCAN_TOP_DATABASE),$(SCAN_TOP_DIR))
	@$(PYTHON) tests/scan/chain_lengths.py --trace $(SCAN_TOP_DIR)/drz_top_trace.log \
	  --block-trace $(SCAN_TOP_DIR)/drz_band_trace.log --out $(SCAN_TOP_DIR)/scan_chains.svh
	$(call scan_simulate,$(SCAN_TOP_DIR),drz_top_scan_tb,$(or $(SCAN_BAND_NETLIST),$(SCAN_TOP_DIR)/drz_band.v) $(or $(SCAN_TOP_NETLIST),$(SCAN_TOP_DIR)/drz_top.v))

# Flat timing and port skew
#
# Each mode and corner is timed in a session of its own, on the netlists and
# parasitics that sign-off wrote for both levels. FLAT_REPORTS picks what a
# session reports: slack for check-flat, skew for check-port-skew.
FLAT_SIGNOFF_DIR ?= $(BUILD)/signoff
FLAT_BAND_DIR ?= $(FLAT_SIGNOFF_DIR)/drz_band
FLAT_TOP_DIR ?= $(FLAT_SIGNOFF_DIR)/drz_top
FLAT_BAND_NETLIST ?= $(FLAT_BAND_DIR)/layout/final.v
FLAT_TOP_NETLIST ?= $(FLAT_TOP_DIR)/layout/final.v
FLAT_MODES ?= func shift
FLAT_CORNERS ?= slow fast
FLAT_SDC_func ?= constraints/drz_top_func.sdc
FLAT_SDC_shift ?= constraints/drz_top_shift.sdc

FLAT_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
FLAT_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(LAYOUT_CHECKS_SRAM)
FLAT_LIBS_slow = $(FLAT_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(FLAT_SRAM)_slow_1p08V_125C.lib
FLAT_LIBS_fast = $(FLAT_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(FLAT_SRAM)_fast_1p32V_m55C.lib
FLAT_SPEF_slow = slow_1p08V_125C.spef
FLAT_SPEF_fast = fast_1p32V_m40C.spef

FLAT_DIR = $(LAYOUT_CHECKS_DIR)/flat
SKEW_DIR = $(LAYOUT_CHECKS_DIR)/port_skew

# One session: reports, folder, mode, corner
# It counts only with exit 0 and its closing line.
define flat_session
	log=$(2)/$(3)_$(4).log; \
	for input in $(FLAT_BAND_NETLIST) $(FLAT_TOP_NETLIST) $(FLAT_BAND_DIR)/parasitics/$(FLAT_SPEF_$(4)) \
	  $(FLAT_TOP_DIR)/parasitics/$(FLAT_SPEF_$(4)) $(FLAT_SDC_$(3)) $(FLAT_LIBS_$(4)); do \
	  [ -f $$input ] || { echo "FLAT FAIL $(3) $(4) missing $$input"; failed=1; }; \
	done; \
	FLAT_MODE=$(3) FLAT_CORNER=$(4) FLAT_OUT=$(2) FLAT_REPORTS='$(1)' \
	FLAT_LIBS='$(FLAT_LIBS_$(4))' FLAT_SDC=$(FLAT_SDC_$(3)) \
	FLAT_BAND_NETLIST=$(FLAT_BAND_NETLIST) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) \
	FLAT_BAND_SPEF=$(FLAT_BAND_DIR)/parasitics/$(FLAT_SPEF_$(4)) \
	FLAT_TOP_SPEF=$(FLAT_TOP_DIR)/parasitics/$(FLAT_SPEF_$(4)) \
	  $(PNR) -exit -no_init -threads $(LAYOUT_CHECKS_THREADS) flow/flat_timing.tcl > $$log 2>&1 \
	  || { grep -E '^(Error|\[ERROR)' $$log | tail -5; failed=1; }; \
	grep -E '^(FLAT|SKEW) ' $$log | grep -v ' done$$'; \
	grep -qx 'FLAT $(3) $(4) done' $$log || { echo "FLAT FAIL $(3) $(4) did not finish, see $$log"; failed=1; };
endef

define flat_check
	@rm -rf $(2)
	@mkdir -p $(2)
	@failed=0; \
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(call flat_session,$(1),$(2),$(mode),$(corner)))) \
	if [ $$failed -ne 0 ]; then echo "CHECK FAIL"; exit 1; fi; \
	echo "CHECK PASS"
endef

check-flat:
	$(call flat_check,slack,$(FLAT_DIR))

check-port-skew:
	$(call flat_check,skew,$(SKEW_DIR))

# Bad input of the port skew check: the signed-off layouts in func at the
# slow corner against a bound of 0.1 ns, which five of the seven groups
# exceed. It passes only if the session ran to its end and a group failed on
# skew.
SKEW_BAD_DIR = $(LAYOUT_CHECKS_DIR)/port_skew_bad
SKEW_BAD_LIMIT ?= 0.1

check-port-skew-bad:
	@rm -rf $(SKEW_BAD_DIR)
	@mkdir -p $(SKEW_BAD_DIR)
	@failed=0; export FLAT_SKEW_LIMIT=$(SKEW_BAD_LIMIT); \
	$(call flat_session,skew,$(SKEW_BAD_DIR),func,slow) \
	if [ $$failed -eq 0 ]; then echo "CHECK FAIL: a bound of $(SKEW_BAD_LIMIT) ns was not caught"; exit 1; fi; \
	grep -q '^SKEW func slow .* FAIL$$' $(SKEW_BAD_DIR)/func_slow.log \
	  || { echo "CHECK FAIL: the session failed, but on no skew group"; exit 1; }; \
	grep -qx 'FLAT func slow done' $(SKEW_BAD_DIR)/func_slow.log \
	  || { echo "CHECK FAIL: the session did not finish"; exit 1; }; \
	echo "CHECK PASS: the port skew check failed on a bound of $(SKEW_BAD_LIMIT) ns"

layout-checks: check-scan-band check-scan-top check-flat check-port-skew

# Bad input of the top's constraint gap stop: global placement of the top,
# from its power grid checkpoint, with constraints in which m_axis_tdata[7]
# has no output delay (tests/cases/constraint_gap_case.py). It passes only
# if the stage stopped on that one new gap and on nothing else.
GAP_CASE_DIR = $(LAYOUT_CHECKS_DIR)/constraint_gap_case
.PHONY: check-gaps-bad

check-gaps-bad: $(BUILD)/drz_top/power_grid.odb
	@rm -rf $(GAP_CASE_DIR)
	@mkdir -p $(GAP_CASE_DIR)/out
	@$(PYTHON) tests/cases/constraint_gap_case.py $(GAP_CASE_DIR)
	@cp $(BUILD)/drz_top/power_grid.odb $(GAP_CASE_DIR)/out/
	@if FLOW_DESIGN=drz_top FLOW_DIR=flow FLOW_OUT=$(GAP_CASE_DIR)/out \
	  FLOW_NETLIST=$(TOP_NETLIST) FLOW_SDC=$(GAP_CASE_DIR)/drz_top_func.sdc \
	  FLOW_BLOCK_LEF=$(BUILD)/drz_band/drz_band.lef FLOW_BLOCK_VIEWS=$(BUILD)/drz_band/drz_band \
	  $(PNR) -exit -no_init flow/global_place.tcl > $(GAP_CASE_DIR)/global_place.log 2>&1; then \
	  echo "CHECK FAIL: global placement did not stop on the missing output delay"; exit 1; fi
	@grep -q 'constraint gaps, listed in' $(GAP_CASE_DIR)/global_place.log \
	  || { echo "CHECK FAIL: the stage failed, but not on a constraint gap"; tail -5 $(GAP_CASE_DIR)/global_place.log; exit 1; }
	@[ "$$(grep -c '^gap: ' $(GAP_CASE_DIR)/out/constraint_gaps.rpt)" -eq 1 ] \
	  && grep -qxF 'gap: unconstrained endpoint: m_axis_tdata[7]' $(GAP_CASE_DIR)/out/constraint_gaps.rpt \
	  || { echo "CHECK FAIL: expected the one gap at m_axis_tdata[7]"; cat $(GAP_CASE_DIR)/out/constraint_gaps.rpt; exit 1; }
	@echo "CHECK PASS: the top's global placement stopped on m_axis_tdata[7] alone"
