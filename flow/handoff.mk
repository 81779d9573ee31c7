# Hand-off to chip integration
#
# Everything comes from the routed databases of both levels: GDS, abstracts,
# timing models, netlists, parasitics at the three extraction corners, and
# constraints that stand alone. Each standalone SDC is read back in a second
# session, and the constraints that the timer then holds must equal those of
# the committed SDC.
HANDOFF = $(BUILD)/handoff
HANDOFF_WORK = $(BUILD)/handoff_work
HANDOFF_LEVELS = drz_band drz_top
HANDOFF_MODES = func shift
HANDOFF_DOCS ?= doc/port_table.rst doc/integration.rst
HANDOFF_VARS_drz_band = FLOW_DESIGN=drz_band FLOW_DIR=flow FLOW_OUT=$(BAND_OUT) $(BAND_VARS)
HANDOFF_VARS_drz_top = FLOW_DESIGN=drz_top FLOW_DIR=flow FLOW_OUT=$(TOP_OUT) $(TOP_VARS)
.PHONY: handoff

# $(1) level, $(2) mode, $(3) session
define handoff_sdc_session
	$(HANDOFF_VARS_$(1)) HANDOFF_MODE=$(2) HANDOFF_SDC=constraints/$(1)_$(2).sdc \
	  HANDOFF_OUT=$(HANDOFF)/$(1)_$(2).sdc HANDOFF_SESSION=$(3) \
	  HANDOFF_TIMER_SDC=$(HANDOFF_WORK)/$(1)_$(2).$(3).sdc \
	  HANDOFF_SPEF_slow=$(HANDOFF)/$(1)_slow.spef HANDOFF_SPEF_typ=$(HANDOFF)/$(1)_typ.spef \
	  HANDOFF_SPEF_fast=$(HANDOFF)/$(1)_fast.spef \
	  $(PNR) -exit -no_init flow/handoff_sdc.tcl > $(HANDOFF_WORK)/$(1)_$(2).$(3).log 2>&1 \
	  || { tail -5 $(HANDOFF_WORK)/$(1)_$(2).$(3).log; exit 1; }
	grep -qx 'HANDOFF SDC $(1) $(2) $(3) done' $(HANDOFF_WORK)/$(1)_$(2).$(3).log

endef

define handoff_sdc
	$(call handoff_sdc_session,$(1),$(2),resolve)
	$(call handoff_sdc_session,$(1),$(2),verify)
	cmp $(HANDOFF_WORK)/$(1)_$(2).resolve.sdc $(HANDOFF_WORK)/$(1)_$(2).verify.sdc \
	  || { echo "handoff: $(1)_$(2).sdc does not give the committed constraints"; exit 1; }
	! grep -nE 'source|/opt/|at_mean_arrival|\$$[a-z{]' $(HANDOFF)/$(1)_$(2).sdc | grep -v '^[0-9]*:#' \
	  || { echo "handoff: $(1)_$(2).sdc still reads a file or a variable"; exit 1; }

endef

define handoff_level
	cp $(BUILD)/$(1)/final.gds $(HANDOFF)/$(1).gds
	cp $(BUILD)/$(1)/$(1).lef $(BUILD)/$(1)/$(1)_slow.lib $(BUILD)/$(1)/$(1)_typ.lib \
	  $(BUILD)/$(1)/$(1)_fast.lib $(HANDOFF)/
	cp $(BUILD)/$(1)/final.v $(HANDOFF)/$(1).v
	$(HANDOFF_VARS_$(1)) HANDOFF_OUT=$(HANDOFF)/$(1)_pg.v \
	  $(PNR) -exit -no_init flow/handoff_netlist.tcl > $(HANDOFF_WORK)/$(1)_pg.log 2>&1 \
	  || { tail -5 $(HANDOFF_WORK)/$(1)_pg.log; exit 1; }
	$(PYTHON) flow/spef_corners.py --spef $(BUILD)/$(1)/final.spef --out $(HANDOFF)/$(1)
	$(foreach mode,$(HANDOFF_MODES),$(call handoff_sdc,$(1),$(mode)))
endef

handoff: top-final top-views band-final band-views
	rm -rf $(HANDOFF) $(HANDOFF_WORK)
	mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	$(foreach level,$(HANDOFF_LEVELS),$(call handoff_level,$(level)))
	cp $(HANDOFF_DOCS) $(HANDOFF)/
	cd $(HANDOFF) && sha256sum $$(ls | grep -v MANIFEST) > MANIFEST.sha256
	@echo "handoff: $$(wc -l < $(HANDOFF)/MANIFEST.sha256) files in $(HANDOFF)"
