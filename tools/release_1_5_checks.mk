# Release 1.5: equivalence of the self-test release's routed levels with
# its RTL
#
# Each level's reference is written by gatesyn from the patched copy, with
# the checkout's rtl/drz_mbist.sv in place of the copy's, the SRAMs (and at
# the top the partitions) as boxes and without the scan outputs, which the
# netlist's copy loses too. eqcheck runs in the build's real folder with its
# inputs one folder below, once at test_mode 0 and once at 1, and only exit 0
# passes.
EQ_1_5_DIR ?= $(R15)/eq
EQ_1_5_SOURCES ?= $(R15_SRC)
EQ_1_5_CONTROLLER = rtl/drz_mbist.sv
EQ_1_5_STAGES ?= $(R15_SYNTH)
EQ_1_5_BAND_NETLIST ?= $(R15_BAND_OUT)/final.v
EQ_1_5_TOP_NETLIST ?= $(R15_TOP_OUT)/final.v
EQ_1_5_LIBS = $(IHP_SLOW_LIBS)
EQ_1_5_THREADS ?= 4

# eqcheck jobs, filled in for each run
#
# Scan swap, stitching and repair keep every register's name, so the
# partition's registers are paired one to one under synthesis's hints. The
# top's spare flops have no register in the RTL, so its registers are
# matched by function. Scan stitching gives the registers that enable clock
# gates a second reader, and the top has two clocks, so the control rule is
# off in both: glitches and crossings are left to the sign-off's crossings
# check.
define eq_1_5_band_job
input_paths:
  - ['in/drz_band.ref.v', 'in/drz_band.ref.v.boxes']
  - ['in/@CANDIDATE@', 'in/drz_band.ref.v.boxes']
verilog_design1_top: 'drz_band'
verilog_design2_top: 'drz_band'
liberty_files: ['@STDCELL_LIB@', '@SRAM_LIB@']
registers: paired
golden_x: free
coarse_cells: true
clock: ['clk']
control_rule: off
constants: {scan_en: 0, test_mode: @TEST_MODE@}
hints: ['in/stages']
threads: @THREADS@
budget_wall_s: 1800
report_json: 'report_@NAME@.json'
log_file: 'eqcheck_@NAME@.log'
endef

define eq_1_5_top_job
input_paths:
  - ['in/drz_top.ref.v', 'in/drz_top.ref.v.boxes']
  - ['in/@CANDIDATE@', 'in/drz_top.ref.v.boxes']
verilog_design1_top: 'drz_top'
verilog_design2_top: 'drz_top'
liberty_files: ['@STDCELL_LIB@', '@SRAM_LIB@']
registers: free
mode: settled
golden_x: free
coarse_cells: true
clock: ['clk', 'clk_ring']
control_rule: off
constants: {scan_en: 0, test_mode: @TEST_MODE@}
hints: ['in/stages']
threads: @THREADS@
budget_wall_s: 1800
report_json: 'report_@NAME@.json'
log_file: 'eqcheck_@NAME@.log'
endef
export eq_1_5_band_job eq_1_5_top_job

# Folder, reference and hints of one level: $(1) level, $(2) folder name
define r15_eq_inputs
	dir=$$(realpath -m $(EQ_1_5_DIR))/$(2); \
	rm -rf $$dir; \
	mkdir -p $$dir/in; \
	for file in $(EQ_1_5_LIBS) $(EQ_1_5_SOURCES)/patched $(EQ_1_5_CONTROLLER) $(EQ_1_5_STAGES)/$(1)/stages; do \
	  [ -e $$file ] || { echo "CHECK FAIL: no $$file"; exit 1; }; \
	done; \
	(cd $(EQ_1_5_SOURCES) && $(SYNTH) ref --top $(1) $(addprefix --lib ,$(EQ_1_5_LIBS)) \
	  --blackbox $(IHP_MACRO) $(if $(filter drz_top,$(1)),--blackbox drz_band) --remove-port scan_out \
	  -o $$dir/in/$(1).ref.v --findings $$dir/ref.findings \
	  rtl/drz_pkg.sv $$(ls rtl/*.sv | grep -v 'drz_pkg\|drz_mbist') $(CURDIR)/$(EQ_1_5_CONTROLLER) rtl/ihp/*.sv) \
	  > $$dir/ref.log 2>&1 || { tail -20 $$dir/ref.log; exit 1; }; \
	cp -r $(EQ_1_5_STAGES)/$(1)/stages $$dir/in/stages;
endef

# One netlist against the reference: $(1) level, $(2) netlist, $(3) copy's
# name, $(4) run name, $(5) test_mode
define r15_eq_run
	[ -f $(2) ] || { echo "CHECK FAIL: no netlist $(2)"; exit 1; }; \
	python3 flow/strip_port.py --top $(1) --port scan_out $(2) $$dir/in/$(3); \
	printf '%s\n' "$$eq_1_5_$(subst drz_,,$(1))_job" | sed -e 's|@STDCELL_LIB@|$(word 1,$(EQ_1_5_LIBS))|' \
	  -e 's|@SRAM_LIB@|$(word 2,$(EQ_1_5_LIBS))|' -e "s|@CANDIDATE@|$(3)|" -e "s|@TEST_MODE@|$(5)|" \
	  -e "s|@NAME@|$(4)|" -e "s|@THREADS@|$(EQ_1_5_THREADS)|" > $$dir/job_$(4).yaml; \
	status=0; \
	start=$$(date +%s); \
	(cd $$dir && $(EQ) --config job_$(4).yaml > eqcheck_$(4).out 2>&1) || status=$$?; \
	grep -h 'Verdict' $$dir/eqcheck_$(4).out | sed "s/^.*Verdict/$(4): Verdict/" || true; \
	echo "$(4): exit $$status, $$(( $$(date +%s) - start )) s";
endef

.PHONY: eq-1-5-band eq-1-5-top eq-1-5-bad

eq-1-5-band: $(EQ_1_5_BAND_NETLIST) $(R15_SRC)/patched $(EQ_1_5_CONTROLLER)
	@set -e; \
	$(call r15_eq_inputs,drz_band,band) \
	for mode in 0 1; do \
	  $(call r15_eq_run,drz_band,$(EQ_1_5_BAND_NETLIST),drz_band.v,test_mode$$mode,$$mode) \
	  [ $$status -eq 0 ] || exit $$status; \
	done

eq-1-5-top: $(EQ_1_5_TOP_NETLIST) $(R15_SRC)/patched $(EQ_1_5_CONTROLLER)
	@set -e; \
	$(call r15_eq_inputs,drz_top,top) \
	for mode in 0 1; do \
	  $(call r15_eq_run,drz_top,$(EQ_1_5_TOP_NETLIST),drz_top.v,test_mode$$mode,$$mode) \
	  [ $$status -eq 0 ] || exit $$status; \
	done

# Bad inputs: copies of the routed netlists with two bits exchanged, at one
# SRAM's test write address in the partition and at u_band0's drain address
# in the top. Each must be found different at test_mode 0. A refusal or no
# answer (exit 2 to 5) fails the case as a pass would. u_band0's fail flags
# would be the top's own case, but a swap there shows at a port only after
# a whole self-test run and a read of MBIST_STATUS, deeper than eqcheck's
# traces reach, and it ends with no answer (exit 2). The top's self-test
# case therefore ties u_band0's in_mbist_start low, which shows at that
# box pin at once, and it must be found different at test_mode 0 and 1.
# $(1) level, $(2) folder name, $(3) netlist, $(4) instance, $(5) pin,
# $(6) bits
define r15_eq_bad
	$(call r15_eq_inputs,$(1),bad_$(2)) \
	$(PYTHON) tests/cases/netlist_swap_case.py --netlist $(3) --out $$dir/$(1)_swapped.v \
	  --instance '$(4)' --pin $(5) --bits $(6); \
	$(call r15_eq_run,$(1),$$dir/$(1)_swapped.v,$(1).v,swapped,0) \
	[ $$status -eq 1 ] || { echo "CHECK FAIL: the $(2) with bits $(6) of $(5) exchanged was not found different (exit $$status)"; exit 1; };
endef

# The top with u_band0's self-test start tied low
define r15_eq_bad_start
	$(call r15_eq_inputs,drz_top,bad_top_start) \
	sed -e "s/\.in_mbist_start(.u_stream_in\.g_band\[0\]\.mbist_start )/.in_mbist_start(1'b0)/" \
	  $(EQ_1_5_TOP_NETLIST) > $$dir/drz_top_start_low.v; \
	[ $$(grep -c "\.in_mbist_start(1'b0)" $$dir/drz_top_start_low.v) -eq 1 ] \
	  || { echo "CHECK FAIL: u_band0's in_mbist_start not found once in $(EQ_1_5_TOP_NETLIST)"; exit 1; }; \
	echo "case: u_band0.in_mbist_start tied low"; \
	for mode in 0 1; do \
	  $(call r15_eq_run,drz_top,$$dir/drz_top_start_low.v,drz_top.v,start_low_test_mode$$mode,$$mode) \
	  [ $$status -eq 1 ] || { echo "CHECK FAIL: the top with u_band0's start tied low was not found different at test_mode $$mode (exit $$status)"; exit 1; }; \
	done;
endef

eq-1-5-bad: $(EQ_1_5_BAND_NETLIST) $(EQ_1_5_TOP_NETLIST) $(R15_SRC)/patched $(EQ_1_5_CONTROLLER) tests/cases/netlist_swap_case.py
	@set -e; \
	$(call r15_eq_bad,drz_band,partition,$(EQ_1_5_BAND_NETLIST),g_bank[0].u_bank_acc.u_sram.u_macro,A_BIST_ADDR,8 0) \
	$(call r15_eq_bad,drz_top,top,$(EQ_1_5_TOP_NETLIST),u_band0,in_drain_address,8 7) \
	$(call r15_eq_bad_start) \
	echo "CHECK PASS: both netlists with exchanged address bits, and the top with a partition's start tied low, differ from release 1.5's RTL"
