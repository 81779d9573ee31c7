# Release 1.6: synthesis of both levels of the 64-row derivative with the
# memory self-test, on the patched copy made by flow/release_1_6_src.mk

R16 ?= $(BUILD)/release_1_6
R16_SRC ?= $(R16)/src
R16_SYNTH = $(R16)/synth
R16_MACRO = RM_IHPSG13_2P_1024x32_c2_bm_bist
R16_SLOW_LIBS = $(IHP_CELLS)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(IHP_SRAM)/lib/$(R16_MACRO)_slow_1p08V_125C.lib
R16_LEFS = $(IHP_CELLS)/lef/sg13g2_tech.lef $(IHP_CELLS)/lef/sg13g2_stdcell.lef $(IHP_SRAM)/lef/$(R16_MACRO).lef

# Synthesis of both levels
#
# gatesyn runs the released script from inside the patched copy, as for
# release 1.4, reads every rtl/*.sv there and is given the 1024 x 32 macro
# by name. The copy's controller is the patched one, so a copy without
# rtl/drz_mbist.sv stops the run.
$(R16_SYNTH)/%.sha: $(R16_SRC)/patched $(SYNTH_SCRIPT) $(SIGNOFF_SDC) $(R16_SLOW_LIBS) $(R16_LEFS) FORCE
	@mkdir -p $(dir $@)
	@[ -f $(R16_SRC)/rtl/drz_mbist.sv ] || { echo "$(R16_SRC)/rtl/drz_mbist.sv is missing"; exit 1; }
	@{ $(SYNTH) --version; echo $(R16_MACRO); sha256sum $(SYNTH_SCRIPT) $(SIGNOFF_SDC) $(R16_SLOW_LIBS) $(R16_LEFS); \
	  cd $(R16_SRC) && sha256sum $$(find rtl constraints -type f | sort); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(R16_SYNTH)/%.v: $(R16_SYNTH)/%.sha
	@mkdir -p $(R16_SYNTH)/$*
	cd $(R16_SRC) && $(SYNTH) --run-record $(abspath $(R16_SYNTH))/$*/run.json $(abspath $(SYNTH_SCRIPT)) \
	  ihp $* $(abspath $@) $(abspath $(R16_SYNTH))/$* $(R16_MACRO) \
	  > $(abspath $(R16_SYNTH))/$*/synth.log 2>&1 || { tail -20 $(R16_SYNTH)/$*/synth.log; exit 1; }
	@grep -h 'FLOW-040' $(R16_SYNTH)/$*/synth.log
	@cat $(R16_SYNTH)/$*/summary.txt

.PRECIOUS: $(R16_SYNTH)/%.sha

.PHONY: synth-1-6

synth-1-6: $(R16_SYNTH)/drz_band.v $(R16_SYNTH)/drz_top.v

# Bad case: a copy without the controller must stop before synthesis
.PHONY: synth-1-6-bad

synth-1-6-bad: $(R16_SRC)/patched
	rm -rf $(R16)/bad_source $(R16)/bad_synth
	mkdir -p $(R16)/bad_source
	cp -r $(R16_SRC)/rtl $(R16_SRC)/constraints $(R16)/bad_source/
	rm $(R16)/bad_source/rtl/drz_mbist.sv
	touch $(R16)/bad_source/patched
	! $(MAKE) --no-print-directory R16_SRC=$(R16)/bad_source R16_SYNTH=$(R16)/bad_synth \
	  $(R16)/bad_synth/drz_band.v > $(R16)/bad_synth.log 2>&1
	grep -q 'bad_source/rtl/drz_mbist.sv is missing' $(R16)/bad_synth.log
	test ! -f $(R16)/bad_synth/drz_band.v
	@echo "CHECK PASS: synthesis stopped on a copy without the controller"
