# Hand-off of release 1.4, the 64-row derivative
#
# Both levels come from the derivative's routed folders and are collected
# and checked as release 1.0's are, into a folder of their own, with the
# order of every scan chain beside them. Both keep release 1.1's
# constraints at 115 MHz.
HANDOFF_1_4 = $(BUILD)/handoff_1_4
HANDOFF_1_4_WORK = $(BUILD)/handoff_1_4_work
HANDOFF_1_4_DOCS = $(HANDOFF_DOCS) doc/integration_1_4.rst
HANDOFF_1_4_BAND_FILES = $(addprefix $(T64_BAND_OUT)/,final.gds final.v final_slow.spef final_typ.spef \
  final_fast.spef drz_band.lef drz_band_slow.lib drz_band_typ.lib drz_band_fast.lib final.def)
HANDOFF_1_4_TOP_FILES = $(addprefix $(T64_TOP_OUT)/,final.gds final.v final_slow.spef final_typ.spef \
  final_fast.spef drz_top.lef drz_top_slow.lib drz_top_typ.lib drz_top_fast.lib final.def)

# Chain order files
define handoff_1_4_chains
	$(PYTHON) flow/scan_chain_order.py --design $(1) --def $(2) --settings flow/$(1)/settings.tcl $(3) \
	  --lef $(T64_KIT_LEFS) $(4) > $(HANDOFF)/$(1)_chains.txt \
	  || { cat $(HANDOFF)/$(1)_chains.txt; exit 1; }
	@grep -h '^# [0-9]* chains' $(HANDOFF)/$(1)_chains.txt

endef

.PHONY: handoff-1-4 handoff-1-4-compare handoff-1-4-compare-bad handoff-1-4-sta

handoff-1-4: HANDOFF = $(HANDOFF_1_4)
handoff-1-4: HANDOFF_WORK = $(HANDOFF_1_4_WORK)
handoff-1-4: HANDOFF_FROM_drz_band = $(T64_BAND_OUT)
handoff-1-4: HANDOFF_FROM_drz_top = $(T64_TOP_OUT)
handoff-1-4: HANDOFF_VARS_drz_band = FLOW_DIR=flow $(T64_BAND_VARS)
handoff-1-4: HANDOFF_VARS_drz_top = FLOW_DIR=flow $(T64_TOP_VARS)
handoff-1-4: $(HANDOFF_1_4_BAND_FILES) $(HANDOFF_1_4_TOP_FILES) flow/scan_chain_order.py
	rm -rf $(HANDOFF) $(HANDOFF_WORK)
	mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	$(foreach level,$(HANDOFF_LEVELS),$(call handoff_level,$(level)))
	$(call handoff_1_4_chains,drz_band,$(T64_BAND_OUT)/final.def,$(T64_BAND_SETTINGS),)
	$(call handoff_1_4_chains,drz_top,$(T64_TOP_OUT)/final.def,$(T64_TOP_SETTINGS),$(T64_BAND_OUT)/drz_band.lef)
	cp $(HANDOFF_1_4_DOCS) $(HANDOFF)/
	cd $(HANDOFF) && sha256sum $$(ls | grep -v MANIFEST) > MANIFEST.sha256
	@echo "handoff: $$(wc -l < $(HANDOFF)/MANIFEST.sha256) files in $(HANDOFF)"

# The top's pins against release 1.1's
#
# The derivative's outline is larger, so each signal pin is held to its
# edge and to its place in the order along that edge, not to its
# coordinates. Release 1.1's top is read as make rebuilds it, and never
# built here.
HANDOFF_1_4_REFERENCE_TOP = $(ECO_OUT)/final.def

handoff-1-4-compare: $(T64_TOP_OUT)/final.def flow/pin_order.py
	@[ -f $(HANDOFF_1_4_REFERENCE_TOP) ] || { echo "CHECK FAIL: no $(HANDOFF_1_4_REFERENCE_TOP)"; exit 1; }
	@mkdir -p $(HANDOFF_1_4_WORK)
	$(PYTHON) flow/pin_order.py --old $(HANDOFF_1_4_REFERENCE_TOP) --new $< --names 1.1 1.4 \
	  > $(HANDOFF_1_4_WORK)/pin_order.txt || { cat $(HANDOFF_1_4_WORK)/pin_order.txt; exit 1; }
	@cat $(HANDOFF_1_4_WORK)/pin_order.txt

# Bad inputs of the comparison: copies of the derivative's top with two
# west pins exchanged, and with a north pin moved to the east edge, must
# each fail it on that fault.
HANDOFF_1_4_BAD = $(HANDOFF_1_4_WORK)/bad

handoff-1-4-compare-bad: $(T64_TOP_OUT)/final.def flow/pin_order.py tests/cases/pin_order_case.py
	@[ -f $(HANDOFF_1_4_REFERENCE_TOP) ] || { echo "CHECK FAIL: no $(HANDOFF_1_4_REFERENCE_TOP)"; exit 1; }
	rm -rf $(HANDOFF_1_4_BAD)
	mkdir -p $(HANDOFF_1_4_BAD)
	$(PYTHON) tests/cases/pin_order_case.py --def $< --out $(HANDOFF_1_4_BAD)/order.def \
	  --exchange 's_axis_tdata[0]' 's_axis_tdata[1]'
	! $(PYTHON) flow/pin_order.py --old $(HANDOFF_1_4_REFERENCE_TOP) --new $(HANDOFF_1_4_BAD)/order.def \
	  --names 1.1 bad > $(HANDOFF_1_4_BAD)/order.txt
	@grep -h '^west .*FAIL, position [0-9]* holds s_axis_tdata\[[01]\]' $(HANDOFF_1_4_BAD)/order.txt \
	  || { cat $(HANDOFF_1_4_BAD)/order.txt; echo "CHECK FAIL: the exchanged pins were not found"; exit 1; }
	$(PYTHON) tests/cases/pin_order_case.py --def $< --out $(HANDOFF_1_4_BAD)/edge.def --to-edge ring_in_valid east
	! $(PYTHON) flow/pin_order.py --old $(HANDOFF_1_4_REFERENCE_TOP) --new $(HANDOFF_1_4_BAD)/edge.def \
	  --names 1.1 bad > $(HANDOFF_1_4_BAD)/edge.txt
	@grep -h '^FAIL 1 pins on another edge: ring_in_valid (north to east)' $(HANDOFF_1_4_BAD)/edge.txt \
	  || { cat $(HANDOFF_1_4_BAD)/edge.txt; echo "CHECK FAIL: the moved pin was not found"; exit 1; }
	@echo "CHECK PASS: the comparison failed on two exchanged pins and on a pin moved to another edge"

# The derivative's top timed from its hand-off folder alone, against its
# sign-off
HANDOFF_1_4_SIGNOFF = $(BUILD)/signoff/drz_top_t64
HANDOFF_1_4_PERIOD = 8.695

handoff-1-4-sta:
	@[ -f $(HANDOFF_1_4)/MANIFEST.sha256 ] || { echo "COMPARE FAIL: no hand-off in $(HANDOFF_1_4)"; exit 1; }
	@mkdir -p $(HANDOFF_1_4_WORK)
	HANDOFF_DIR=$(HANDOFF_1_4) HANDOFF_MODE=func \
	  $(PNR) -exit -no_init -threads 4 flow/handoff_sta.tcl > $(HANDOFF_1_4_WORK)/sta_func.log 2>&1 \
	  || { tail -5 $(HANDOFF_1_4_WORK)/sta_func.log; exit 1; }
	@grep '^HANDOFF STA' $(HANDOFF_1_4_WORK)/sta_func.log
	@[ -f $(HANDOFF_1_4_SIGNOFF)/report.json ] \
	  || { echo "COMPARE FAIL: no sign-off report $(HANDOFF_1_4_SIGNOFF)/report.json"; exit 1; }
	$(PYTHON) flow/handoff_compare.py --log $(HANDOFF_1_4_WORK)/sta_func.log \
	  --report $(HANDOFF_1_4_SIGNOFF)/report.json --period $(HANDOFF_1_4_PERIOD)
