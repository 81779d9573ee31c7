# Release 1.4: synthesis, parameter check and unit benches of the 64-row
# derivative, on the patched copy made by flow/release_1_4.mk

R14_MACRO = RM_IHPSG13_2P_1024x32_c2_bm_bist
R14_SLOW_LIBS = $(IHP_CELLS)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(IHP_SRAM)/lib/$(R14_MACRO)_slow_1p08V_125C.lib
R14_LEFS = $(IHP_CELLS)/lef/sg13g2_tech.lef $(IHP_CELLS)/lef/sg13g2_stdcell.lef $(IHP_SRAM)/lef/$(R14_MACRO).lef

# Synthesis of both levels
#
# gatesyn runs the released script from inside the patched copy, as for
# releases 1.1 and 1.3, and is given the 1024 x 32 macro by name.
R14_SYNTH = $(R14)/synth

$(R14_SYNTH)/%.sha: $(R14_SRC)/patched $(SYNTH_SCRIPT) $(SIGNOFF_SDC) $(R14_SLOW_LIBS) $(R14_LEFS) FORCE
	@mkdir -p $(dir $@)
	@{ $(SYNTH) --version; echo $(R14_MACRO); sha256sum $(SYNTH_SCRIPT) $(SIGNOFF_SDC) $(R14_SLOW_LIBS) $(R14_LEFS); \
	  cd $(R14_SRC) && sha256sum $$(find rtl constraints -type f | sort); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(R14_SYNTH)/%.v: $(R14_SYNTH)/%.sha
	@mkdir -p $(R14_SYNTH)/$*
	cd $(R14_SRC) && $(SYNTH) --run-record $(abspath $(R14_SYNTH))/$*/run.json $(abspath $(SYNTH_SCRIPT)) \
	  ihp $* $(abspath $@) $(abspath $(R14_SYNTH))/$* $(R14_MACRO) \
	  > $(abspath $(R14_SYNTH))/$*/synth.log 2>&1 || { tail -20 $(R14_SYNTH)/$*/synth.log; exit 1; }
	@grep -h 'FLOW-040' $(R14_SYNTH)/$*/synth.log
	@cat $(R14_SYNTH)/$*/summary.txt

.PRECIOUS: $(R14_SYNTH)/%.sha

.PHONY: synth-1-4

synth-1-4: $(R14_SYNTH)/drz_band.v $(R14_SYNTH)/drz_top.v
