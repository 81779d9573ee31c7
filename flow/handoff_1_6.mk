# Hand-off of release 1.6, the derivative's self-test release
#
# Both levels come from release 1.6's routed folders and are collected and
# checked as release 1.0's are, into a folder of their own, with the order
# of every scan chain beside them. Both keep release 1.1's constraints at
# 115 MHz.
HANDOFF_1_6 = $(BUILD)/handoff_1_6
HANDOFF_1_6_WORK = $(BUILD)/handoff_1_6_work
HANDOFF_1_6_DOCS = $(HANDOFF_DOCS) doc/integration_1_4.rst doc/integration_1_6.rst
HANDOFF_1_6_BAND_FILES = $(addprefix $(R16_BAND_OUT)/,final.gds final.v final_slow.spef final_typ.spef \
  final_fast.spef drz_band.lef drz_band_slow.lib drz_band_typ.lib drz_band_fast.lib final.def)
HANDOFF_1_6_TOP_FILES = $(addprefix $(R16_TOP_OUT)/,final.gds final.v final_slow.spef final_typ.spef \
  final_fast.spef drz_top.lef drz_top_slow.lib drz_top_typ.lib drz_top_fast.lib final.def)

# Chain order files, read with release 1.4's settings under release 1.6's
define handoff_1_6_chains
	$(PYTHON) flow/scan_chain_order.py --design $(1) --def $(2) --settings flow/$(1)/settings.tcl $(3) \
	  --lef $(T64_KIT_LEFS) $(4) > $(HANDOFF)/$(1)_chains.txt \
	  || { cat $(HANDOFF)/$(1)_chains.txt; exit 1; }
	@grep -h '^# [0-9]* chains' $(HANDOFF)/$(1)_chains.txt

endef

.PHONY: handoff-1-6 handoff-1-6-compare handoff-1-6-compare-bad handoff-1-6-sta

handoff-1-6: HANDOFF = $(HANDOFF_1_6)
handoff-1-6: HANDOFF_WORK = $(HANDOFF_1_6_WORK)
handoff-1-6: HANDOFF_FROM_drz_band = $(R16_BAND_OUT)
handoff-1-6: HANDOFF_FROM_drz_top = $(R16_TOP_OUT)
handoff-1-6: HANDOFF_VARS_drz_band = FLOW_DIR=flow $(R16_BAND_VARS)
handoff-1-6: HANDOFF_VARS_drz_top = FLOW_DIR=flow $(R16_TOP_VARS)
handoff-1-6: $(HANDOFF_1_6_BAND_FILES) $(HANDOFF_1_6_TOP_FILES) $(HANDOFF_1_6_DOCS) flow/scan_chain_order.py
	rm -rf $(HANDOFF) $(HANDOFF_WORK)
	mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	$(foreach level,$(HANDOFF_LEVELS),$(call handoff_level,$(level)))
	$(call handoff_1_6_chains,drz_band,$(R16_BAND_OUT)/final.def,$(T64_BAND_SETTINGS) $(R16_BAND_SETTINGS),)
	$(call handoff_1_6_chains,drz_top,$(R16_TOP_OUT)/final.def,$(T64_TOP_SETTINGS) $(R16_TOP_SETTINGS),$(R16_BAND_OUT)/drz_band.lef)
	cp $(HANDOFF_1_6_DOCS) $(HANDOFF)/
	cd $(HANDOFF) && sha256sum $$(ls | grep -v MANIFEST) > MANIFEST.sha256
	@echo "handoff: $$(wc -l < $(HANDOFF)/MANIFEST.sha256) files in $(HANDOFF)"

# The top against release 1.4's
#
# Release 1.6 is a drop-in for release 1.4, so its top must keep release
# 1.4's outline and every pin's shapes, direction and use in its abstract,
# and every signal pin's edge and place along it in its final DEF. Both are
# compared with release 1.4's top as make rebuilds it.
HANDOFF_1_6_REFERENCE = $(T64_TOP_OUT)
HANDOFF_1_6_REFERENCE_TOP = $(T64_TOP_OUT)/final.def

handoff-1-6-compare: $(R16_TOP_OUT)/final.def $(R16_TOP_VIEWS) $(HANDOFF_1_6_REFERENCE_TOP) $(T64_TOP_VIEWS) \
  flow/pin_order.py flow/eco/compare_views.py
	@mkdir -p $(HANDOFF_1_6_WORK)
	$(call handoff_views_compare,$(HANDOFF_1_6_REFERENCE),$(R16_TOP_OUT),drz_top,$(HANDOFF_1_6_WORK)/views_compare_drz_top.rst)
	$(PYTHON) flow/pin_order.py --old $(HANDOFF_1_6_REFERENCE_TOP) --new $< --names 1.4 1.6 \
	  > $(HANDOFF_1_6_WORK)/pin_order.txt || { cat $(HANDOFF_1_6_WORK)/pin_order.txt; exit 1; }
	@cat $(HANDOFF_1_6_WORK)/pin_order.txt

# Bad inputs of the comparison: copies of release 1.6's top abstract with
# one pin moved by 0.42 um and with the outline 2 um wider, and a copy of
# its final DEF with two west pins exchanged, must each fail it on that
# fault.
HANDOFF_1_6_BAD = $(HANDOFF_1_6_WORK)/bad

handoff-1-6-compare-bad: $(R16_TOP_OUT)/final.def $(R16_TOP_VIEWS) $(HANDOFF_1_6_REFERENCE_TOP) $(T64_TOP_VIEWS) \
  flow/pin_order.py flow/eco/compare_views.py tests/cases/pin_order_case.py
	rm -rf $(HANDOFF_1_6_BAD)
	mkdir -p $(HANDOFF_1_6_BAD)/pin $(HANDOFF_1_6_BAD)/outline
	cp $(R16_TOP_OUT)/drz_top_*.lib $(HANDOFF_1_6_BAD)/pin/
	cp $(R16_TOP_OUT)/drz_top_*.lib $(HANDOFF_1_6_BAD)/outline/
	awk '/^  PIN / && !seen { seen = 1; pin = 1 } pin && /^ *RECT / { $$2 += 0.42; $$4 += 0.42; pin = 0 } 1' \
	  $(R16_TOP_OUT)/drz_top.lef > $(HANDOFF_1_6_BAD)/pin/drz_top.lef
	awk '/^  SIZE / { $$2 = $$2 + 2 } 1' $(R16_TOP_OUT)/drz_top.lef > $(HANDOFF_1_6_BAD)/outline/drz_top.lef
	! cmp -s $(R16_TOP_OUT)/drz_top.lef $(HANDOFF_1_6_BAD)/pin/drz_top.lef
	! cmp -s $(R16_TOP_OUT)/drz_top.lef $(HANDOFF_1_6_BAD)/outline/drz_top.lef
	! $(PYTHON) flow/eco/compare_views.py --old $(HANDOFF_1_6_REFERENCE) --new $(HANDOFF_1_6_BAD)/pin --level drz_top \
	  --check-pins > $(HANDOFF_1_6_BAD)/pin.rst
	@grep -h '^Pins: .* [1-9][0-9]* with other direction, use or shapes' $(HANDOFF_1_6_BAD)/pin.rst \
	  || { cat $(HANDOFF_1_6_BAD)/pin.rst; echo "CHECK FAIL: the moved pin was not found"; exit 1; }
	! $(PYTHON) flow/eco/compare_views.py --old $(HANDOFF_1_6_REFERENCE) --new $(HANDOFF_1_6_BAD)/outline --level drz_top \
	  --check-pins > $(HANDOFF_1_6_BAD)/outline.rst
	@grep -h '^Outline: .*DIFFERENT' $(HANDOFF_1_6_BAD)/outline.rst \
	  || { cat $(HANDOFF_1_6_BAD)/outline.rst; echo "CHECK FAIL: the wider outline was not found"; exit 1; }
	$(PYTHON) tests/cases/pin_order_case.py --def $< --out $(HANDOFF_1_6_BAD)/order.def \
	  --exchange 's_axis_tdata[0]' 's_axis_tdata[1]'
	! $(PYTHON) flow/pin_order.py --old $(HANDOFF_1_6_REFERENCE_TOP) --new $(HANDOFF_1_6_BAD)/order.def \
	  --names 1.4 bad > $(HANDOFF_1_6_BAD)/order.txt
	@grep -h '^west .*FAIL, position [0-9]* holds s_axis_tdata\[[01]\]' $(HANDOFF_1_6_BAD)/order.txt \
	  || { cat $(HANDOFF_1_6_BAD)/order.txt; echo "CHECK FAIL: the exchanged pins were not found"; exit 1; }
	@echo "CHECK PASS: the comparison failed on a moved pin, on a wider outline and on two exchanged pins"

# The top timed from its hand-off folder alone, against its sign-off, within
# release 1.5's bound of 2% of the period. Until the whole sign-off has run,
# HANDOFF_1_6_SIGNOFF can name a run of its slack check alone on the same
# layout.
HANDOFF_1_6_SIGNOFF ?= $(BUILD)/signoff/drz_top_t64_1_6
HANDOFF_1_6_PERIOD = 8.695

handoff-1-6-sta:
	@[ -f $(HANDOFF_1_6)/MANIFEST.sha256 ] || { echo "COMPARE FAIL: no hand-off in $(HANDOFF_1_6)"; exit 1; }
	@mkdir -p $(HANDOFF_1_6_WORK)
	HANDOFF_DIR=$(HANDOFF_1_6) HANDOFF_MODE=func \
	  $(PNR) -exit -no_init -threads 4 flow/handoff_sta.tcl > $(HANDOFF_1_6_WORK)/sta_func.log 2>&1 \
	  || { tail -5 $(HANDOFF_1_6_WORK)/sta_func.log; exit 1; }
	@grep '^HANDOFF STA' $(HANDOFF_1_6_WORK)/sta_func.log
	@[ -f $(HANDOFF_1_6_SIGNOFF)/report.json ] \
	  || { echo "COMPARE FAIL: no sign-off report $(HANDOFF_1_6_SIGNOFF)/report.json (make signoff-top-1-6)"; exit 1; }
	$(PYTHON) flow/handoff_compare.py --log $(HANDOFF_1_6_WORK)/sta_func.log \
	  --report $(HANDOFF_1_6_SIGNOFF)/report.json --period $(HANDOFF_1_6_PERIOD)
