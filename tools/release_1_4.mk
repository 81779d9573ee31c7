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

# Parameter check
#
# The derivative's sources with TILE_HEIGHT forced back to 32 and the
# 512 x 32 wrapper in place of the 1024 x 32 one must describe release 1.3
# again. Each level of that copy is synthesized with the released script and
# proved by eqcheck against a reference written from release 1.3's RTL, at
# test_mode 0 and 1. eq-1-4-param-bad also shortens the sweep by one address
# in the copy, so the clears leave a cell untouched, and the top must then be
# found different.
R14_PARAM = $(R14)/param

# Copy of the derivative at 32 rows: replace exactly one line, or fail
define r14_replace
	[ "$$(grep -c -F '$(2)' $(1))" = 1 ] || { echo "CHECK FAIL: '$(2)' is not found once in $(1)"; exit 1; }; \
	sed -i 's/$(2)/$(3)/' $(1);
endef

define r14_param_tree
	rm -rf $(1); \
	mkdir -p $(1); \
	cp -r $(R14_SRC)/rtl $(R14_SRC)/constraints $(1)/; \
	$(call r14_replace,$(1)/rtl/drz_pkg.sv,localparam int TILE_HEIGHT = 64;,localparam int TILE_HEIGHT = 32;) \
	$(call r14_replace,$(1)/rtl/drz_bank_acc.sv,drz_sram_1024x32 u_sram,drz_sram_512x32 u_sram) \
	rm $(1)/rtl/ihp/drz_sram_1024x32.sv; \
	cp $(R13_SRC)/rtl/ihp/drz_sram_512x32.sv $(1)/rtl/ihp/;
endef

# Synthesis of one level of a copy, with the 512 x 32 macro
define r14_param_synth
	mkdir -p $(1)/synth/$(2); \
	(cd $(1) && $(SYNTH) $(abspath $(SYNTH_SCRIPT)) ihp $(2) $(abspath $(1))/synth/$(2).v $(abspath $(1))/synth/$(2)) \
	  > $(1)/synth/$(2)/synth.log 2>&1 || { tail -20 $(1)/synth/$(2)/synth.log; exit 1; };
endef

# References from release 1.3's RTL, with the partition and the SRAMs as boxes
define r14_param_references
	dir=$$(realpath -e $(R14_PARAM))/eq; \
	rm -rf $$dir; \
	mkdir -p $$dir/in; \
	(cd $(R13_SRC) && $(SYNTH) ref --top drz_band $(addprefix --lib ,$(IHP_SLOW_LIBS)) --blackbox $(IHP_MACRO) \
	  -o $$dir/in/drz_band.ref.v rtl/drz_pkg.sv $$(ls rtl/*.sv | grep -v drz_pkg) rtl/ihp/*.sv) > $$dir/ref_band.log 2>&1 \
	  || { tail -20 $$dir/ref_band.log; exit 1; }; \
	(cd $(R13_SRC) && $(SYNTH) ref --top drz_top $(addprefix --lib ,$(IHP_SLOW_LIBS)) --blackbox $(IHP_MACRO) \
	  --blackbox drz_band -o $$dir/in/drz_top.ref.v rtl/drz_pkg.sv $$(ls rtl/*.sv | grep -v drz_pkg) rtl/ihp/*.sv) \
	  > $$dir/ref_top.log 2>&1 || { tail -20 $$dir/ref_top.log; exit 1; };
endef

# One job: level, name, netlist, stages folder and test_mode; sets status
define r14_param_run
	cp $(3) $$dir/in/$(2).v; \
	rm -rf $$dir/in/$(2).stages; \
	cp -r $(4) $$dir/in/$(2).stages; \
	sed -e 's|@STDCELL_LIB@|$(word 1,$(IHP_SLOW_LIBS))|' -e 's|@SRAM_LIB@|$(word 2,$(IHP_SLOW_LIBS))|' \
	  -e "s|@CANDIDATE@|$(2).v|" -e "s|@STAGES@|$(2).stages|" -e "s|@TEST_MODE@|$(5)|" -e "s|@NAME@|$(2)|" \
	  tools/eqcheck/$(1)_param.yaml > $$dir/job_$(2).yaml; \
	status=0; \
	(cd $$dir && $(EQ) --config job_$(2).yaml > eqcheck_$(2).out 2>&1) || status=$$?; \
	grep -h 'Verdict' $$dir/eqcheck_$(2).out | sed "s/^.*Verdict/$(2): Verdict/" || true;
endef

.PHONY: eq-1-4-param eq-1-4-param-bad

eq-1-4-param: $(R14_SRC)/patched $(R13_SRC)/patched tools/eqcheck/drz_band_param.yaml tools/eqcheck/drz_top_param.yaml
	@set -e; \
	tree=$(R14_PARAM)/rows32; \
	$(call r14_param_tree,$$tree) \
	$(call r14_param_synth,$$tree,drz_band) \
	$(call r14_param_synth,$$tree,drz_top) \
	$(r14_param_references) \
	for level in drz_band drz_top; do \
	  for mode in 0 1; do \
	    $(call r14_param_run,$${level},$${level}_test_mode$${mode},$$tree/synth/$${level}.v,$$tree/synth/$${level}/stages,$${mode}) \
	    [ $$status -eq 0 ] || { echo "CHECK FAIL: $$level at 32 rows, test_mode $$mode, differs from release 1.3 (exit $$status)"; exit 1; }; \
	  done; \
	done; \
	echo "CHECK PASS: the derivative at 32 rows equals release 1.3 at both levels"

eq-1-4-param-bad: $(R14_SRC)/patched $(R13_SRC)/patched tools/eqcheck/drz_top_param.yaml
	@set -e; \
	tree=$(R14_PARAM)/rows32_short_sweep; \
	$(call r14_param_tree,$$tree) \
	$(call r14_replace,$$tree/rtl/drz_sequencer.sv,(BANK_DEPTH - 1),(BANK_DEPTH - 2)) \
	$(call r14_param_synth,$$tree,drz_top) \
	$(r14_param_references) \
	$(call r14_param_run,drz_top,short_sweep,$$tree/synth/drz_top.v,$$tree/synth/drz_top/stages,0) \
	[ $$status -eq 1 ] || { echo "CHECK FAIL: the short sweep was not found different (exit $$status)"; exit 1; }; \
	echo "CHECK PASS: the short sweep differs from release 1.3"
