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

# A speed grade sets these per target: the folder of a level's layout and
# the committed SDC of a level and mode.
handoff_from = $(or $(HANDOFF_FROM_$(1)),$(BUILD)/$(1))
handoff_source_sdc = $(or $(HANDOFF_SOURCE_SDC_$(1)_$(2)),constraints/$(1)_$(2).sdc)

# $(1) level, $(2) mode, $(3) session, $(4) standalone SDC, $(5) timer's SDC
define handoff_sdc_session
	$(HANDOFF_VARS_$(1)) HANDOFF_MODE=$(2) HANDOFF_SDC=$(call handoff_source_sdc,$(1),$(2)) \
	  HANDOFF_OUT=$(4) HANDOFF_SESSION=$(3) HANDOFF_TIMER_SDC=$(5) \
	  HANDOFF_SPEF_slow=$(HANDOFF)/$(1)_slow.spef HANDOFF_SPEF_typ=$(HANDOFF)/$(1)_typ.spef \
	  HANDOFF_SPEF_fast=$(HANDOFF)/$(1)_fast.spef \
	  $(PNR) -exit -no_init flow/handoff_sdc.tcl > $(5:.sdc=.log) 2>&1 \
	  || { tail -5 $(5:.sdc=.log); exit 1; }
	grep -qx 'HANDOFF SDC $(1) $(2) $(3) done' $(5:.sdc=.log)

endef

# The standalone SDC of a level and mode, and its two checks
HANDOFF_UNRESOLVED = source|/opt/|at_mean_arrival|\$$[a-z{]

define handoff_sdc
	$(call handoff_sdc_session,$(1),$(2),resolve,$(HANDOFF)/$(1)_$(2).sdc,$(HANDOFF_WORK)/$(1)_$(2).resolve.sdc)
	$(call handoff_sdc_session,$(1),$(2),verify,$(HANDOFF)/$(1)_$(2).sdc,$(HANDOFF_WORK)/$(1)_$(2).verify.sdc)
	cmp $(HANDOFF_WORK)/$(1)_$(2).resolve.sdc $(HANDOFF_WORK)/$(1)_$(2).verify.sdc \
	  || { echo "handoff: $(1)_$(2).sdc does not give the committed constraints"; exit 1; }
	! grep -nE '$(HANDOFF_UNRESOLVED)' $(HANDOFF)/$(1)_$(2).sdc | grep -v '^[0-9]*:#' \
	  || { echo "handoff: $(1)_$(2).sdc still reads a file or a variable"; exit 1; }

endef

define handoff_level
	cp $(call handoff_from,$(1))/final.gds $(HANDOFF)/$(1).gds
	cp $(call handoff_from,$(1))/$(1).lef $(call handoff_from,$(1))/$(1)_slow.lib $(call handoff_from,$(1))/$(1)_typ.lib \
	  $(call handoff_from,$(1))/$(1)_fast.lib $(HANDOFF)/
	cp $(call handoff_from,$(1))/final.v $(HANDOFF)/$(1).v
	$(HANDOFF_VARS_$(1)) HANDOFF_OUT=$(HANDOFF)/$(1)_pg.v \
	  $(PNR) -exit -no_init flow/handoff_netlist.tcl > $(HANDOFF_WORK)/$(1)_pg.log 2>&1 \
	  || { tail -5 $(HANDOFF_WORK)/$(1)_pg.log; exit 1; }
	$(foreach corner,slow typ fast,cp $(call handoff_from,$(1))/final_$(corner).spef $(HANDOFF)/$(1)_$(corner).spef;)
	$(foreach mode,$(HANDOFF_MODES),$(call handoff_sdc,$(1),$(mode)))
endef

handoff: top-final top-views band-final band-views
	rm -rf $(HANDOFF) $(HANDOFF_WORK)
	mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	$(foreach level,$(HANDOFF_LEVELS),$(call handoff_level,$(level)))
	cp $(HANDOFF_DOCS) $(HANDOFF)/
	cd $(HANDOFF) && sha256sum $$(ls | grep -v MANIFEST) > MANIFEST.sha256
	@echo "handoff: $$(wc -l < $(HANDOFF)/MANIFEST.sha256) files in $(HANDOFF)"

# Bad inputs of both SDC checks: the top's func SDC without the hold
# exception of the resets must give other constraints, and one line that
# reads a variable must be caught
HANDOFF_BAD = $(HANDOFF_WORK)/bad
HANDOFF_BAD_LINE = set_false_path -hold -from [get_ports {rst_n rst_ring_n}]
.PHONY: handoff-sdc-bad handoff-sta handoff-sta-bad

handoff-sdc-bad:
	rm -rf $(HANDOFF_BAD)
	mkdir -p $(HANDOFF_BAD)
	grep -vxF '$(HANDOFF_BAD_LINE)' $(HANDOFF)/drz_top_func.sdc > $(HANDOFF_BAD)/drz_top_func.sdc || true
	[ $$(($$(wc -l < $(HANDOFF)/drz_top_func.sdc) - $$(wc -l < $(HANDOFF_BAD)/drz_top_func.sdc))) -eq 1 ]
	$(call handoff_sdc_session,drz_top,func,verify,$(HANDOFF_BAD)/drz_top_func.sdc,$(HANDOFF_BAD)/verify.sdc)
	! cmp -s $(HANDOFF_WORK)/drz_top_func.resolve.sdc $(HANDOFF_BAD)/verify.sdc \
	  || { echo "CHECK FAIL: the SDC without an exception gave the same constraints"; exit 1; }
	{ cat $(HANDOFF)/drz_top_func.sdc; echo 'set_max_delay $$clk_period -from [get_ports rst_n]'; } \
	  > $(HANDOFF_BAD)/variable.sdc
	! grep -nE '$(HANDOFF_UNRESOLVED)' $(HANDOFF_BAD)/variable.sdc | grep -v '^[0-9]*:#' > /dev/null \
	  && { echo "CHECK FAIL: a line that reads a variable was not caught"; exit 1; } || true
	@echo "CHECK PASS: both hand-off SDC checks failed on their bad inputs"

# Timing of the top from build/handoff alone, against the sign-off's report
HANDOFF_STA_LOG = $(HANDOFF_WORK)/sta_func.log

handoff-sta:
	HANDOFF_DIR=$(HANDOFF) HANDOFF_MODE=func \
	  $(PNR) -exit -no_init -threads 4 flow/handoff_sta.tcl > $(HANDOFF_STA_LOG) 2>&1 \
	  || { tail -5 $(HANDOFF_STA_LOG); exit 1; }
	$(PYTHON) flow/handoff_compare.py --log $(HANDOFF_STA_LOG) --report $(BUILD)/signoff/drz_top/report.json

# Bad input of the comparison: the session's slow setup slack moved by
# 0.3 ns must fail it
handoff-sta-bad:
	awk '/^HANDOFF STA func slow setup /{ $$6 = sprintf("%.4f", $$6 - 0.3) } 1' \
	  $(HANDOFF_STA_LOG) > $(HANDOFF_WORK)/sta_func_bad.log
	! cmp -s $(HANDOFF_STA_LOG) $(HANDOFF_WORK)/sta_func_bad.log
	! $(PYTHON) flow/handoff_compare.py --log $(HANDOFF_WORK)/sta_func_bad.log \
	  --report $(BUILD)/signoff/drz_top/report.json
	@echo "CHECK PASS: the comparison failed on a slack moved by 0.3 ns"
