# Release 1.4: equivalence of the derivative's routed levels with its RTL
#
# Each level's reference is written from the patched copy with the SRAMs
# (and at the top the partitions) as boxes and without the scan outputs,
# which the netlist's copy loses too. eqcheck runs in the build's real
# folder with its inputs one folder below, once at test_mode 0 and once at
# 1, and only exit 0 passes.

# Simulator options of the derivative's latency and reset benches, for
# the checks in flow/release_1_4_checks.mk
R14_LATENCY_OPTIONS = +define+DRZ_SRAM_MASTER=$(R14_MACRO) +define+DRZ_SRAM_ADDRESS_BITS=$(R14_SRAM_ADDRESS_BITS)
R14_XCHECK_OPTIONS = -G DRAIN_BEATS=$(R14_DRAIN_BEATS)

EQ_1_4_DIR ?= $(R14)/eq
EQ_1_4_SOURCES ?= $(R14_SRC)
EQ_1_4_MACRO ?= $(R14_MACRO)
EQ_1_4_STAGES ?= $(R14_SYNTH)
EQ_1_4_BAND_NETLIST ?= $(T64_BAND_OUT)/final.v
EQ_1_4_TOP_NETLIST ?= $(T64_TOP_OUT)/final.v
EQ_1_4_LIBS = $(IHP_CELLS)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(IHP_SRAM)/lib/$(EQ_1_4_MACRO)_slow_1p08V_125C.lib
EQ_1_4_BAND_JOB = tools/eqcheck/drz_band_t64.yaml
EQ_1_4_TOP_JOB = tools/eqcheck/drz_top_t64.yaml

# Folder, reference and hints of one level: $(1) level, $(2) folder name
define r14_eq_inputs
	dir=$$(realpath -m $(EQ_1_4_DIR))/$(2); \
	rm -rf $$dir; \
	mkdir -p $$dir/in; \
	for file in $(EQ_1_4_LIBS) $(EQ_1_4_SOURCES)/patched; do \
	  [ -f $$file ] || { echo "CHECK FAIL: no $$file"; exit 1; }; \
	done; \
	(cd $(EQ_1_4_SOURCES) && $(SYNTH) ref --top $(1) $(addprefix --lib ,$(EQ_1_4_LIBS)) \
	  --blackbox $(EQ_1_4_MACRO) $(if $(filter drz_top,$(1)),--blackbox drz_band) --remove-port scan_out \
	  -o $$dir/in/$(1).ref.v rtl/drz_pkg.sv $$(ls rtl/*.sv | grep -v drz_pkg) rtl/ihp/*.sv) \
	  > $$dir/ref.log 2>&1 || { tail -20 $$dir/ref.log; exit 1; }; \
	cp -r $(EQ_1_4_STAGES)/$(1)/stages $$dir/in/stages;
endef

# One netlist against the reference: $(1) level, $(2) netlist, $(3) copy's
# name, $(4) job, $(5) run name, $(6) test_mode
define r14_eq_run
	[ -f $(2) ] || { echo "CHECK FAIL: no netlist $(2)"; exit 1; }; \
	python3 flow/strip_port.py --top $(1) --port scan_out $(2) $$dir/in/$(3); \
	sed -e 's|@STDCELL_LIB@|$(word 1,$(EQ_1_4_LIBS))|' -e 's|@SRAM_LIB@|$(word 2,$(EQ_1_4_LIBS))|' \
	  -e "s|@CANDIDATE@|$(3)|" -e "s|@TEST_MODE@|$(6)|" -e "s|@NAME@|$(5)|" $(4) > $$dir/job_$(5).yaml; \
	status=0; \
	(cd $$dir && $(EQ) --config job_$(5).yaml > eqcheck_$(5).out 2>&1) || status=$$?; \
	grep -h 'Verdict' $$dir/eqcheck_$(5).out | sed "s/^.*Verdict/$(5): Verdict/" || true;
endef

.PHONY: eq-1-4-band eq-1-4-top eq-1-4-bad

eq-1-4-band: $(EQ_1_4_BAND_NETLIST) $(EQ_1_4_BAND_JOB)
	@set -e; \
	$(call r14_eq_inputs,drz_band,band) \
	for mode in 0 1; do \
	  $(call r14_eq_run,drz_band,$(EQ_1_4_BAND_NETLIST),drz_band.v,$(EQ_1_4_BAND_JOB),test_mode$$mode,$$mode) \
	  [ $$status -eq 0 ] || exit $$status; \
	done

eq-1-4-top: $(EQ_1_4_TOP_NETLIST) $(EQ_1_4_TOP_JOB)
	@set -e; \
	$(call r14_eq_inputs,drz_top,top) \
	for mode in 0 1; do \
	  $(call r14_eq_run,drz_top,$(EQ_1_4_TOP_NETLIST),drz_top.v,$(EQ_1_4_TOP_JOB),test_mode$$mode,$$mode) \
	  [ $$status -eq 0 ] || exit $$status; \
	done

# Bad inputs: copies of the derivative's routed netlists with the two high
# bits of the wider bank address exchanged, at one SRAM's write port in the
# partition and at u_band0's drain address in the top. Each must be found
# different. A refusal or no answer (exit 2 to 5) fails the case as a pass
# would. Release 1.3's levels cannot serve here: their 9-bit drain address
# is refused (exit 3) before any comparison.
define r14_eq_bad
	$(call r14_eq_inputs,$(1),bad_$(2)) \
	$(PYTHON) tests/cases/netlist_swap_case.py --netlist $(3) --out $$dir/$(1)_swapped.v \
	  --instance '$(4)' --pin $(5) --bits 9 8; \
	$(call r14_eq_run,$(1),$$dir/$(1)_swapped.v,$(1).v,$(6),swapped,0) \
	[ $$status -eq 1 ] || { echo "CHECK FAIL: the $(2) with $(5)[9] and [8] exchanged was not found different (exit $$status)"; exit 1; };
endef

eq-1-4-bad: $(EQ_1_4_BAND_NETLIST) $(EQ_1_4_TOP_NETLIST) $(EQ_1_4_BAND_JOB) $(EQ_1_4_TOP_JOB) tests/cases/netlist_swap_case.py
	@set -e; \
	$(call r14_eq_bad,drz_band,partition,$(EQ_1_4_BAND_NETLIST),g_bank[0].u_bank_acc.u_sram.u_macro,A_ADDR,$(EQ_1_4_BAND_JOB)) \
	$(call r14_eq_bad,drz_top,top,$(EQ_1_4_TOP_NETLIST),u_band0,in_drain_address,$(EQ_1_4_TOP_JOB)) \
	echo "CHECK PASS: both netlists with an exchanged address bit differ from the derivative's RTL"
