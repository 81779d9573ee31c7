# Power grid and TopMetal2 checks of our own, on the layouts and sign-off reports

BUILD ?= build
GRID_PYTHON ?= python3
LAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
GRID_OUT ?= $(BUILD)/grid_checks

GRID_PLATFORM_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef
GRID_TECH_LEF = $(GRID_PLATFORM_LEF)/sg13g2_tech.lef
GRID_KIT_TECH_LEF = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
GRID_CELL_LEF = $(GRID_PLATFORM_LEF)/sg13g2_stdcell.lef
GRID_SRAM_LEF ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
GRID_BAND_LEF ?= $(BUILD)/drz_band/drz_band.lef

# TopMetal2 spacing, on the top's GDS (or a DEF: make check-tm2 TM2_DEF=...)
TM2_GDS ?= $(BUILD)/drz_top/final.gds
TM2_DEF ?=

# Sign-off runs of the two levels, each a whole run or one with --only power,ir
SIGNOFF_BAND_OUT ?= $(BUILD)/signoff/drz_band
SIGNOFF_TOP_OUT ?= $(BUILD)/signoff/drz_top

.PHONY: check-tm2 check-ir-sum check-em check-em-band check-em-top check-grid-cases

check-tm2:
ifeq ($(TM2_DEF),)
	$(LAYOUT_PYTHON) flow/check_tm2_spacing.py --gds $(TM2_GDS)
else
	$(LAYOUT_PYTHON) flow/check_tm2_spacing.py --def $(TM2_DEF) \
	  --lef $(GRID_TECH_LEF) $(GRID_CELL_LEF) $(GRID_BAND_LEF)
endif

check-ir-sum:
	$(GRID_PYTHON) flow/check_grid.py ir-sum \
	  --partition $(SIGNOFF_BAND_OUT)/report.json --top $(SIGNOFF_TOP_OUT)/report.json

check-em: check-em-band check-em-top

# Each level is judged on the DEF that its sign-off run analysed
check-em-band:
	$(GRID_PYTHON) flow/check_grid.py em --lef $(GRID_TECH_LEF) --kit-lef $(GRID_KIT_TECH_LEF) \
	  --macro-lef $(GRID_CELL_LEF) $(GRID_SRAM_LEF) \
	  --def $(SIGNOFF_BAND_OUT)/layout/final.def --ir-dir $(SIGNOFF_BAND_OUT)/ir

check-em-top:
	$(GRID_PYTHON) flow/check_grid.py em --lef $(GRID_TECH_LEF) --kit-lef $(GRID_KIT_TECH_LEF) \
	  --macro-lef $(GRID_CELL_LEF) $(GRID_BAND_LEF) \
	  --def $(SIGNOFF_TOP_OUT)/layout/final.def --ir-dir $(SIGNOFF_TOP_OUT)/ir

# The checks on small inputs of our own: each bad input must fail and each
# input at the rule's limits must pass
define expect
	@status=0; $(2) > $(GRID_OUT)/$(1).log 2>&1 || status=$$?; \
	if [ "$(3)" = fail ] && { [ $$status -eq 0 ] || ! grep -qx 'CHECK FAIL' $(GRID_OUT)/$(1).log; }; then \
	  cat $(GRID_OUT)/$(1).log; echo "CHECK FAIL $(1): a bad input passed"; exit 1; \
	fi; \
	if [ "$(3)" = pass ] && { [ $$status -ne 0 ] || ! grep -qx 'CHECK PASS' $(GRID_OUT)/$(1).log; }; then \
	  cat $(GRID_OUT)/$(1).log; echo "CHECK FAIL $(1): a good input failed"; exit 1; \
	fi; \
	echo "$(1): $(3)ed as expected"
endef

GRID_CASES = tests/cases
GRID_EM_CASE = $(GRID_PYTHON) flow/check_grid.py em --lef $(GRID_TECH_LEF) \
  --def $(GRID_CASES)/grid_em/grid.def --nets VDD --ir-dir
GRID_IR_CASE = $(GRID_PYTHON) flow/check_grid.py ir-sum

check-grid-cases:
	@mkdir -p $(GRID_OUT)
	$(LAYOUT_PYTHON) $(GRID_CASES)/tm2_spacing_cases.py $(GRID_OUT)
	$(call expect,tm2_bad,$(LAYOUT_PYTHON) flow/check_tm2_spacing.py --gds $(GRID_OUT)/tm2_spacing_bad.gds,fail)
	$(call expect,tm2_edge,$(LAYOUT_PYTHON) flow/check_tm2_spacing.py --gds $(GRID_OUT)/tm2_spacing_edge.gds,pass)
	$(call expect,em_over,$(GRID_EM_CASE) $(GRID_CASES)/grid_em/over,fail)
	$(call expect,em_off,$(GRID_EM_CASE) $(GRID_CASES)/grid_em/off,fail)
	$(call expect,em_within,$(GRID_EM_CASE) $(GRID_CASES)/grid_em/within,pass)
	$(call expect,em_via_beside,$(GRID_EM_CASE) $(GRID_CASES)/grid_em/via_beside,pass)
	$(call expect,em_via_off,$(GRID_EM_CASE) $(GRID_CASES)/grid_em/via_off,fail)
	$(call expect,ir_over,$(GRID_IR_CASE) --partition $(GRID_CASES)/grid_ir/partition_over.json --top $(GRID_CASES)/grid_ir/top.json,fail)
	$(call expect,ir_not_run,$(GRID_IR_CASE) --partition $(GRID_CASES)/grid_ir/partition_within.json --top $(GRID_CASES)/grid_ir/top_not_run.json,fail)
	$(call expect,ir_missing,$(GRID_IR_CASE) --partition $(GRID_CASES)/grid_ir/partition_within.json --top $(GRID_OUT)/no_report.json,fail)
	$(call expect,ir_within,$(GRID_IR_CASE) --partition $(GRID_CASES)/grid_ir/partition_within.json --top $(GRID_CASES)/grid_ir/top.json,pass)
	$(call expect,ir_rail_rounded,$(GRID_IR_CASE) --partition $(GRID_CASES)/grid_ir/partition_within.json --top $(GRID_CASES)/grid_ir/top_rounded.json,pass)
	$(call expect,ir_rail_over,$(GRID_IR_CASE) --partition $(GRID_CASES)/grid_ir/partition_within.json --top $(GRID_CASES)/grid_ir/top_rail_over.json,fail)
