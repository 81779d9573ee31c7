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

# Equivalence of release 1.1's routed top with the patched RTL
#
# The reference is written from the patched copy with the partitions and
# SRAMs as boxes and without the scan outputs, which the netlist's copy
# loses too. eqcheck runs in the build's real folder, with its inputs one
# folder below. eq-eco-bad gives it release 1.0's top in place of 1.1's,
# which must be found different.
ECO_EQ_JOB = tools/eqcheck/drz_top_eco.yaml

define eco_eq_run
	sed -e 's|@STDCELL_LIB@|$(word 1,$(IHP_SLOW_LIBS))|' -e 's|@SRAM_LIB@|$(word 2,$(IHP_SLOW_LIBS))|' \
	  -e "s|@CANDIDATE@|$(2)|" -e "s|@TEST_MODE@|$(3)|" -e "s|@NAME@|$(1)|" $(ECO_EQ_JOB) > $$dir/job_$(1).yaml; \
	status=0; \
	(cd $$dir && $(EQ) --config job_$(1).yaml > eqcheck_$(1).out 2>&1) || status=$$?; \
	grep -h 'Verdict' $$dir/eqcheck_$(1).out | sed "s/^.*Verdict/$(1): Verdict/" || true;
endef

define eco_eq_inputs
	dir=$$(realpath -e $(ECO))/eq; \
	rm -rf $$dir; \
	mkdir -p $$dir/in; \
	(cd $(ECO_SRC) && $(SYNTH) ref --top drz_top $(addprefix --lib ,$(IHP_SLOW_LIBS)) --blackbox $(IHP_MACRO) \
	  --blackbox drz_band --remove-port scan_out -o $$dir/in/drz_top.ref.v \
	  rtl/drz_pkg.sv $$(ls rtl/*.sv | grep -v drz_pkg) rtl/ihp/*.sv) > $$dir/ref.log 2>&1 \
	  || { tail -20 $$dir/ref.log; exit 1; };
endef

.PHONY: eq-eco eq-eco-bad

eq-eco: $(ECO_OUT)/final.v $(ECO_SRC)/patched $(ECO_EQ_JOB)
	@set -e; \
	$(eco_eq_inputs) \
	python3 flow/strip_port.py --top drz_top --port scan_out $(ECO_OUT)/final.v $$dir/in/drz_top.v; \
	for mode in 0 1; do \
	  $(call eco_eq_run,test_mode$$mode,drz_top.v,$$mode) \
	  [ $$status -eq 0 ] || exit $$status; \
	done

eq-eco-bad: $(TOP_OUT)/final.v $(ECO_SRC)/patched $(ECO_EQ_JOB)
	@set -e; \
	$(eco_eq_inputs) \
	python3 flow/strip_port.py --top drz_top --port scan_out $(TOP_OUT)/final.v $$dir/in/drz_top_1_0.v; \
	$(call eco_eq_run,release_1_0,drz_top_1_0.v,0) \
	[ $$status -eq 1 ] || { echo "CHECK FAIL: release 1.0's top was not found different (exit $$status)"; exit 1; }; \
	echo "CHECK PASS: release 1.0's top differs from the patched RTL"

# Equivalence of release 1.2's routed top with the same patched RTL
.PHONY: eq-130

eq-130: $(G130_TOP_OUT)/final.v $(ECO_SRC)/patched $(ECO_EQ_JOB)
	@set -e; \
	$(eco_eq_inputs) \
	python3 flow/strip_port.py --top drz_top --port scan_out $(G130_TOP_OUT)/final.v $$dir/in/drz_top.v; \
	for mode in 0 1; do \
	  $(call eco_eq_run,grade130_test_mode$$mode,drz_top.v,$$mode) \
	  [ $$status -eq 0 ] || exit $$status; \
	done

# Synthesis of the release 1.3 copy, made by flow/release_1_3.mk, as for
# release 1.1
R13_SYNTH = $(R13)/synth

$(R13_SYNTH)/drz_top.sha: $(R13_SRC)/patched $(SYNTH_SCRIPT) $(SIGNOFF_SDC) $(IHP_SLOW_LIBS) $(IHP_LEFS) FORCE
	@mkdir -p $(dir $@)
	@{ $(SYNTH) --version; sha256sum $(SYNTH_SCRIPT) $(SIGNOFF_SDC) $(IHP_SLOW_LIBS) $(IHP_LEFS); \
	  cd $(R13_SRC) && sha256sum $$(find rtl constraints -type f | sort); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(R13_SYNTH)/drz_top.v: $(R13_SYNTH)/drz_top.sha
	@mkdir -p $(R13_SYNTH)/drz_top
	cd $(R13_SRC) && $(SYNTH) --run-record $(abspath $(R13_SYNTH))/drz_top/run.json $(abspath $(SYNTH_SCRIPT)) \
	  ihp drz_top $(abspath $@) $(abspath $(R13_SYNTH))/drz_top \
	  > $(abspath $(R13_SYNTH))/drz_top/synth.log 2>&1 || { tail -20 $(R13_SYNTH)/drz_top/synth.log; exit 1; }
	@cat $(R13_SYNTH)/drz_top/summary.txt

# Equivalence of release 1.3's ECO'd top with the 1.3 RTL
#
# As for release 1.1, with the reference written from the 1.3 copy.
# eq-1-3-bad gives it the base's top, which still wraps and reads
# 0x445A0002, and which must be found different.
R13_EQ_JOB = tools/eqcheck/drz_top_1_3.yaml

define r13_eq_inputs
	dir=$$(realpath -e $(R13))/eq; \
	rm -rf $$dir; \
	mkdir -p $$dir/in; \
	(cd $(R13_SRC) && $(SYNTH) ref --top drz_top $(addprefix --lib ,$(IHP_SLOW_LIBS)) --blackbox $(IHP_MACRO) \
	  --blackbox drz_band --remove-port scan_out -o $$dir/in/drz_top.ref.v \
	  rtl/drz_pkg.sv $$(ls rtl/*.sv | grep -v drz_pkg) rtl/ihp/*.sv) > $$dir/ref.log 2>&1 \
	  || { tail -20 $$dir/ref.log; exit 1; };
endef

define r13_eq_run
	sed -e 's|@STDCELL_LIB@|$(word 1,$(IHP_SLOW_LIBS))|' -e 's|@SRAM_LIB@|$(word 2,$(IHP_SLOW_LIBS))|' \
	  -e "s|@CANDIDATE@|$(2)|" -e "s|@TEST_MODE@|$(3)|" -e "s|@NAME@|$(1)|" $(R13_EQ_JOB) > $$dir/job_$(1).yaml; \
	status=0; \
	(cd $$dir && $(EQ) --config job_$(1).yaml > eqcheck_$(1).out 2>&1) || status=$$?; \
	grep -h 'Verdict' $$dir/eqcheck_$(1).out | sed "s/^.*Verdict/$(1): Verdict/" || true;
endef

.PHONY: eq-1-3 eq-1-3-bad

eq-1-3: $(R13_ECO_OUT)/final.v $(R13_SRC)/patched $(R13_EQ_JOB)
	@set -e; \
	$(r13_eq_inputs) \
	python3 flow/strip_port.py --top drz_top --port scan_out $(R13_ECO_OUT)/final.v $$dir/in/drz_top.v; \
	for mode in 0 1; do \
	  $(call r13_eq_run,release_1_3_test_mode$$mode,drz_top.v,$$mode) \
	  [ $$status -eq 0 ] || exit $$status; \
	done

eq-1-3-bad: $(R13_TOP_OUT)/final.v $(R13_SRC)/patched $(R13_EQ_JOB)
	@set -e; \
	$(r13_eq_inputs) \
	python3 flow/strip_port.py --top drz_top --port scan_out $(R13_TOP_OUT)/final.v $$dir/in/drz_top_base.v; \
	$(call r13_eq_run,base,drz_top_base.v,0) \
	[ $$status -eq 1 ] || { echo "CHECK FAIL: the base's top was not found different (exit $$status)"; exit 1; }; \
	echo "CHECK PASS: the base's top differs from the 1.3 RTL"
