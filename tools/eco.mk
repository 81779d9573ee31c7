# Synthesis of the release 1.1 copy, made by flow/eco.mk
#
# gatesyn runs the released script from inside the patched copy, whose
# rtl/ and constraints/ it then reads in place of the released ones.

ECO_SYNTH = $(ECO)/synth

$(ECO_SYNTH)/drz_top.sha: $(ECO_SRC)/patched $(SYNTH_SCRIPT) $(SIGNOFF_SDC) $(IHP_SLOW_LIBS) $(IHP_LEFS) FORCE
	@mkdir -p $(dir $@)
	@{ $(SYNTH) --version; sha256sum $(SYNTH_SCRIPT) $(SIGNOFF_SDC) $(IHP_SLOW_LIBS) $(IHP_LEFS); \
	  cd $(ECO_SRC) && sha256sum $$(find rtl constraints -type f | sort); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_SYNTH)/drz_top.v: $(ECO_SYNTH)/drz_top.sha
	@mkdir -p $(ECO_SYNTH)/drz_top
	cd $(ECO_SRC) && $(SYNTH) --run-record $(abspath $(ECO_SYNTH))/drz_top/run.json $(abspath $(SYNTH_SCRIPT)) \
	  ihp drz_top $(abspath $@) $(abspath $(ECO_SYNTH))/drz_top \
	  > $(abspath $(ECO_SYNTH))/drz_top/synth.log 2>&1 || { tail -20 $(ECO_SYNTH)/drz_top/synth.log; exit 1; }
	@cat $(ECO_SYNTH)/drz_top/summary.txt

.PHONY: eco-synth

eco-synth: $(ECO_SYNTH)/drz_top.v
