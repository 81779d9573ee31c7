# Release 1.5: synthesis of both levels of the memory self-test release,
# on the patched copy made by flow/release_1_5_src.mk

R15 ?= $(BUILD)/release_1_5
R15_SRC ?= $(R15)/src
R15_SYNTH = $(R15)/synth

# Synthesis of both levels
#
# gatesyn runs the released script from inside the patched copy, as for
# releases 1.1, 1.3 and 1.4, and reads every rtl/*.sv there. The controller
# is rtl/drz_mbist.sv of the checkout, so the copy must hold it unchanged:
# a copy without it, or with an older one, stops the run.
$(R15_SYNTH)/%.sha: $(R15_SRC)/patched rtl/drz_mbist.sv $(SYNTH_SCRIPT) $(SIGNOFF_SDC) $(IHP_SLOW_LIBS) $(IHP_LEFS) FORCE
	@mkdir -p $(dir $@)
	@cmp -s rtl/drz_mbist.sv $(R15_SRC)/rtl/drz_mbist.sv \
	  || { echo "$(R15_SRC)/rtl/drz_mbist.sv is missing or differs from rtl/drz_mbist.sv"; exit 1; }
	@{ $(SYNTH) --version; sha256sum $(SYNTH_SCRIPT) $(SIGNOFF_SDC) $(IHP_SLOW_LIBS) $(IHP_LEFS); \
	  cd $(R15_SRC) && sha256sum $$(find rtl constraints -type f | sort); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(R15_SYNTH)/%.v: $(R15_SYNTH)/%.sha
	@mkdir -p $(R15_SYNTH)/$*
	cd $(R15_SRC) && $(SYNTH) --run-record $(abspath $(R15_SYNTH))/$*/run.json $(abspath $(SYNTH_SCRIPT)) \
	  ihp $* $(abspath $@) $(abspath $(R15_SYNTH))/$* \
	  > $(abspath $(R15_SYNTH))/$*/synth.log 2>&1 || { tail -20 $(R15_SYNTH)/$*/synth.log; exit 1; }
	@grep -h 'FLOW-040' $(R15_SYNTH)/$*/synth.log
	@cat $(R15_SYNTH)/$*/summary.txt

.PRECIOUS: $(R15_SYNTH)/%.sha

.PHONY: synth-1-5

synth-1-5: $(R15_SYNTH)/drz_band.v $(R15_SYNTH)/drz_top.v
