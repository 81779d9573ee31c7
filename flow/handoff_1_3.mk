# Hand-off of release 1.3, the change on the spare base
#
# The partition's files come from the base and the top's from the change,
# collected and checked as release 1.2's are, into a folder of their own.
# Both levels keep the 130 MHz constraints.
HANDOFF_1_3 = $(BUILD)/handoff_1_3
HANDOFF_1_3_WORK = $(BUILD)/handoff_1_3_work
HANDOFF_1_3_DOCS = $(HANDOFF_DOCS) doc/integration_1_2.rst doc/integration_1_3.rst

# Other releases' layouts are read as they are, and never built here
define handoff_1_3_inputs
	@for file in $(1); do [ -f $$file ] || { echo "CHECK FAIL: no $$file"; exit 1; }; done
	@mkdir -p $(HANDOFF_1_3_WORK)
endef

.PHONY: handoff-1-3 handoff-1-3-compare handoff-1-3-layers handoff-1-3-layers-bad handoff-1-3-spares
.PHONY: handoff-1-3-chains handoff-1-3-chains-bad handoff-1-3-sta

handoff-1-3: HANDOFF = $(HANDOFF_1_3)
handoff-1-3: HANDOFF_WORK = $(HANDOFF_1_3_WORK)
handoff-1-3: HANDOFF_FROM_drz_band = $(R13_BAND_OUT)
handoff-1-3: HANDOFF_FROM_drz_top = $(R13_ECO_OUT)
handoff-1-3: HANDOFF_VARS_drz_band = FLOW_DIR=flow $(R13_BAND_VARS)
handoff-1-3: HANDOFF_VARS_drz_top = FLOW_DIR=flow $(R13_ECO_VARS)
handoff-1-3: HANDOFF_SOURCE_SDC_drz_band_func = constraints/drz_band_130_func.sdc
handoff-1-3: HANDOFF_SOURCE_SDC_drz_top_func = constraints/drz_top_130_func.sdc
handoff-1-3: HANDOFF_SOURCE_SDC_drz_top_shift = constraints/drz_top_130_shift.sdc
handoff-1-3: band-1-3-final band-1-3-views eco-1-3-layout eco-1-3-views
	rm -rf $(HANDOFF) $(HANDOFF_WORK)
	mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	$(foreach level,$(HANDOFF_LEVELS),$(call handoff_level,$(level)))
	cp $(HANDOFF_1_3_DOCS) $(HANDOFF)/
	cd $(HANDOFF) && sha256sum $$(ls | grep -v MANIFEST) > MANIFEST.sha256
	@echo "handoff: $$(wc -l < $(HANDOFF)/MANIFEST.sha256) files in $(HANDOFF)"

# Abstracts and timing models against release 1.2's hand-off
#
# Both levels must keep release 1.2's outline and pins. The models are
# compared too, and so is the change's top against the base's, whose
# difference is the change alone. handoff-1-2-compare-bad shows the same
# comparison failing on a moved pin and on a wider outline.
handoff-1-3-compare:
	@for folder in $(HANDOFF_1_2) $(HANDOFF_1_3); do \
	  [ -f $$folder/MANIFEST.sha256 ] || { echo "COMPARE FAIL: no hand-off in $$folder"; exit 1; }; \
	done
	$(foreach level,$(HANDOFF_LEVELS),$(call handoff_views_compare,$(HANDOFF_1_2),$(HANDOFF_1_3),$(level),$(HANDOFF_1_3_WORK)/views_compare_$(level).rst))
	$(call handoff_views_compare,$(R13_TOP_OUT),$(HANDOFF_1_3),drz_top,$(HANDOFF_1_3_WORK)/views_compare_base_drz_top.rst)

# Layers that the change cuts again
#
# The base's top GDS against the change's, from the top cell down. Any
# layer other than metal, via and their pin and label datatypes must not
# differ. The bad case is the base's top against release 1.2's, whose cells
# moved, and must fail on base layers.
KIT_LAYER_PROPERTIES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
HANDOFF_1_3_LAYERS = $(HANDOFF_1_3_WORK)/layers.txt

define gds_layer_diff
$(GDS_PYTHON) flow/gds_layer_diff.py --old $(1) --new $(2) --map $(LAYER_MAP) --layers $(KIT_LAYER_PROPERTIES)
endef

handoff-1-3-layers: $(R13_TOP_OUT)/final.gds $(R13_ECO_OUT)/final.gds flow/gds_layer_diff.py
	@mkdir -p $(HANDOFF_1_3_WORK)
	$(call gds_layer_diff,$(R13_TOP_OUT)/final.gds,$(R13_ECO_OUT)/final.gds) > $(HANDOFF_1_3_LAYERS) \
	  || { cat $(HANDOFF_1_3_LAYERS); exit 1; }
	@cat $(HANDOFF_1_3_LAYERS)

handoff-1-3-layers-bad:
	$(call handoff_1_3_inputs,$(G130_TOP_OUT)/final.gds $(R13_TOP_OUT)/final.gds)
	! $(call gds_layer_diff,$(G130_TOP_OUT)/final.gds,$(R13_TOP_OUT)/final.gds) > $(HANDOFF_1_3_WORK)/layers_bad.txt
	@grep '^LAYERS FAIL: [0-9]* layers other than metal and via differ' $(HANDOFF_1_3_WORK)/layers_bad.txt \
	  || { cat $(HANDOFF_1_3_WORK)/layers_bad.txt; echo "CHECK FAIL: the comparison did not fail on base layers"; exit 1; }
	@echo "CHECK PASS: the layer comparison failed on release 1.2's top against the base's"

# Spares left after the change, at both levels
HANDOFF_1_3_SPARES = $(HANDOFF_1_3_WORK)/spares.rst

handoff-1-3-spares: $(R13_BAND_OUT)/final.def $(R13_ECO_OUT)/final.def flow/spare_table.py
	@mkdir -p $(HANDOFF_1_3_WORK)
	$(PYTHON) flow/spare_table.py --level partition $(R13_BAND_OUT)/final.def --level top $(R13_ECO_OUT)/final.def \
	  --lef $(KIT_LEFS) > $(HANDOFF_1_3_SPARES) || { cat $(HANDOFF_1_3_SPARES); exit 1; }
	@cat $(HANDOFF_1_3_SPARES)

# Scan chains of release 1.3 against release 1.2's, flop by flop
#
# The base keeps release 1.2's stitching and the change reconnects no
# scan pin, so every chain must hold the same flops in the same order. The
# bad case is release 1.1's top against release 1.2's, which was stitched
# anew, and must fail.
define scan_order
$(PYTHON) flow/scan_order.py --level $(1) --old $(2) --new $(3) --names $(4) --settings flow/$(5)/settings.tcl \
	  --lef $(KIT_LEFS) $(6) --require-same
endef

handoff-1-3-chains: $(R13_BAND_OUT)/final.def $(R13_ECO_OUT)/final.def
	$(call handoff_1_3_inputs,$(G130_BAND_OUT)/final.def $(G130_TOP_OUT)/final.def)
	$(call scan_order,partition,$(G130_BAND_OUT)/final.def,$(R13_BAND_OUT)/final.def,1.2 1.3,drz_band,) \
	  > $(HANDOFF_1_3_WORK)/chains_drz_band.txt || { cat $(HANDOFF_1_3_WORK)/chains_drz_band.txt; exit 1; }
	@cat $(HANDOFF_1_3_WORK)/chains_drz_band.txt
	$(call scan_order,top,$(G130_TOP_OUT)/final.def,$(R13_ECO_OUT)/final.def,1.2 1.3,drz_top,$(R13_BAND_OUT)/drz_band.lef) \
	  > $(HANDOFF_1_3_WORK)/chains_drz_top.txt || { cat $(HANDOFF_1_3_WORK)/chains_drz_top.txt; exit 1; }
	@cat $(HANDOFF_1_3_WORK)/chains_drz_top.txt

handoff-1-3-chains-bad:
	$(call handoff_1_3_inputs,$(ECO_OUT)/final.def $(G130_TOP_OUT)/final.def)
	! $(call scan_order,top,$(ECO_OUT)/final.def,$(G130_TOP_OUT)/final.def,1.1 1.2,drz_top,$(G130_BAND_OUT)/drz_band.lef) \
	  > $(HANDOFF_1_3_WORK)/chains_bad.txt
	@grep '^SCAN ORDER FAIL top' $(HANDOFF_1_3_WORK)/chains_bad.txt \
	  || { cat $(HANDOFF_1_3_WORK)/chains_bad.txt; echo "CHECK FAIL: the chain comparison did not fail"; exit 1; }
	@echo "CHECK PASS: the chain comparison failed on release 1.1's top against release 1.2's"

# The change's top timed from its hand-off folder alone, against its
# sign-off
HANDOFF_1_3_SIGNOFF = $(BUILD)/signoff/drz_top_1_3_eco
HANDOFF_1_3_PERIOD = 7.692

handoff-1-3-sta:
	@[ -f $(HANDOFF_1_3)/MANIFEST.sha256 ] || { echo "COMPARE FAIL: no hand-off in $(HANDOFF_1_3)"; exit 1; }
	HANDOFF_DIR=$(HANDOFF_1_3) HANDOFF_MODE=func \
	  $(PNR) -exit -no_init -threads 4 flow/handoff_sta.tcl > $(HANDOFF_1_3_WORK)/sta_func.log 2>&1 \
	  || { tail -5 $(HANDOFF_1_3_WORK)/sta_func.log; exit 1; }
	@grep '^HANDOFF STA' $(HANDOFF_1_3_WORK)/sta_func.log
	@[ -f $(HANDOFF_1_3_SIGNOFF)/report.json ] \
	  || { echo "COMPARE FAIL: no sign-off report $(HANDOFF_1_3_SIGNOFF)/report.json (make signoff-eco-1-3)"; exit 1; }
	$(PYTHON) flow/handoff_compare.py --log $(HANDOFF_1_3_WORK)/sta_func.log \
	  --report $(HANDOFF_1_3_SIGNOFF)/report.json --period $(HANDOFF_1_3_PERIOD)
