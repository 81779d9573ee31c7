# Hand-off of release 1.2, the 130 MHz speed grade
#
# Both levels come from the 130 MHz layouts and are collected and checked as
# release 1.0's are, into a folder of their own. The partition's shift
# constraints are the released ones, since the shift clock did not change.
HANDOFF_1_2 = $(BUILD)/handoff_1_2
HANDOFF_1_2_WORK = $(BUILD)/handoff_1_2_work
HANDOFF_1_2_DOCS = $(HANDOFF_DOCS) doc/integration_1_2.rst
HANDOFF_1_2_SIGNOFF = $(BUILD)/signoff/drz_top_130
HANDOFF_1_2_PERIOD = 7.692

.PHONY: handoff-1-2 handoff-1-2-compare handoff-1-2-compare-bad handoff-1-2-sta

handoff-1-2: HANDOFF = $(HANDOFF_1_2)
handoff-1-2: HANDOFF_WORK = $(HANDOFF_1_2_WORK)
handoff-1-2: HANDOFF_FROM_drz_band = $(G130_BAND_OUT)
handoff-1-2: HANDOFF_FROM_drz_top = $(G130_TOP_OUT)
handoff-1-2: HANDOFF_VARS_drz_band = FLOW_DIR=flow $(G130_BAND_VARS)
handoff-1-2: HANDOFF_VARS_drz_top = FLOW_DIR=flow $(G130_TOP_VARS)
handoff-1-2: HANDOFF_SOURCE_SDC_drz_band_func = constraints/drz_band_130_func.sdc
handoff-1-2: HANDOFF_SOURCE_SDC_drz_top_func = constraints/drz_top_130_func.sdc
handoff-1-2: HANDOFF_SOURCE_SDC_drz_top_shift = constraints/drz_top_130_shift.sdc
handoff-1-2: layout-130
	rm -rf $(HANDOFF) $(HANDOFF_WORK)
	mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	$(foreach level,$(HANDOFF_LEVELS),$(call handoff_level,$(level)))
	cp $(HANDOFF_1_2_DOCS) $(HANDOFF)/
	cd $(HANDOFF) && sha256sum $$(ls | grep -v MANIFEST) > MANIFEST.sha256
	@echo "handoff: $$(wc -l < $(HANDOFF)/MANIFEST.sha256) files in $(HANDOFF)"

# Abstracts and timing models of releases 1.1 and 1.2 compared
#
# Pins are compared by direction, use and shapes. Their antenna figures
# change with the new routing and are counted, but do not fail the check.
# $(1) old folder, $(2) new folder, $(3) level, $(4) output
define handoff_views_compare
	$(PYTHON) flow/eco/compare_views.py --old $(1) --new $(2) --level $(3) --check-pins > $(4) \
	  || { cat $(4); exit 1; }
	@cat $(4)

endef

handoff-1-2-compare:
	@for folder in $(HANDOFF_1_1) $(HANDOFF_1_2); do \
	  [ -f $$folder/MANIFEST.sha256 ] || { echo "COMPARE FAIL: no hand-off in $$folder"; exit 1; }; \
	done
	$(foreach level,$(HANDOFF_LEVELS),$(call handoff_views_compare,$(HANDOFF_1_1),$(HANDOFF_1_2),$(level),$(HANDOFF_1_2_WORK)/views_compare_$(level).rst))

# Bad inputs of the comparison: one pin of the partition moved by 0.42 um,
# and the partition's outline made 2 um wider, must each fail it
HANDOFF_1_2_BAD = $(HANDOFF_1_2_WORK)/bad

handoff-1-2-compare-bad:
	@[ -f $(HANDOFF_1_2)/MANIFEST.sha256 ] || { echo "COMPARE FAIL: no hand-off in $(HANDOFF_1_2)"; exit 1; }
	rm -rf $(HANDOFF_1_2_BAD)
	mkdir -p $(HANDOFF_1_2_BAD)/pin $(HANDOFF_1_2_BAD)/outline
	cp $(HANDOFF_1_2)/drz_band_*.lib $(HANDOFF_1_2_BAD)/pin/
	cp $(HANDOFF_1_2)/drz_band_*.lib $(HANDOFF_1_2_BAD)/outline/
	awk '/^  PIN / && !seen { seen = 1; pin = 1 } pin && /^ *RECT / { $$2 += 0.42; $$4 += 0.42; pin = 0 } 1' \
	  $(HANDOFF_1_2)/drz_band.lef > $(HANDOFF_1_2_BAD)/pin/drz_band.lef
	awk '/^  SIZE / { $$2 = $$2 + 2 } 1' $(HANDOFF_1_2)/drz_band.lef > $(HANDOFF_1_2_BAD)/outline/drz_band.lef
	! cmp -s $(HANDOFF_1_2)/drz_band.lef $(HANDOFF_1_2_BAD)/pin/drz_band.lef
	! cmp -s $(HANDOFF_1_2)/drz_band.lef $(HANDOFF_1_2_BAD)/outline/drz_band.lef
	! $(PYTHON) flow/eco/compare_views.py --old $(HANDOFF_1_1) --new $(HANDOFF_1_2_BAD)/pin --level drz_band \
	  --check-pins > $(HANDOFF_1_2_BAD)/pin.rst
	@grep -h '^Pins\|^COMPARE' $(HANDOFF_1_2_BAD)/pin.rst
	! $(PYTHON) flow/eco/compare_views.py --old $(HANDOFF_1_1) --new $(HANDOFF_1_2_BAD)/outline --level drz_band \
	  --check-pins > $(HANDOFF_1_2_BAD)/outline.rst
	@grep -h '^Outline\|^COMPARE' $(HANDOFF_1_2_BAD)/outline.rst
	@echo "CHECK PASS: the comparison failed on a moved pin and on a wider outline"

# The 130 MHz top timed from its hand-off folder alone, against its sign-off
handoff-1-2-sta:
	@[ -f $(HANDOFF_1_2)/MANIFEST.sha256 ] || { echo "COMPARE FAIL: no hand-off in $(HANDOFF_1_2)"; exit 1; }
	HANDOFF_DIR=$(HANDOFF_1_2) HANDOFF_MODE=func \
	  $(PNR) -exit -no_init -threads 4 flow/handoff_sta.tcl > $(HANDOFF_1_2_WORK)/sta_func.log 2>&1 \
	  || { tail -5 $(HANDOFF_1_2_WORK)/sta_func.log; exit 1; }
	@grep '^HANDOFF STA' $(HANDOFF_1_2_WORK)/sta_func.log
	@[ -f $(HANDOFF_1_2_SIGNOFF)/report.json ] \
	  || { echo "COMPARE FAIL: no sign-off report $(HANDOFF_1_2_SIGNOFF)/report.json (make signoff-top-130)"; exit 1; }
	$(PYTHON) flow/handoff_compare.py --log $(HANDOFF_1_2_WORK)/sta_func.log \
	  --report $(HANDOFF_1_2_SIGNOFF)/report.json --period $(HANDOFF_1_2_PERIOD)
