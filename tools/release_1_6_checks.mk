# Release 1.6: equivalence of the derivative's routed levels with its RTL
#
# Each level's reference is written by gatesyn from the patched copy, whose
# controller is patched too, with the 1024 x 32 SRAMs (and at the top the
# partitions) as boxes and without the scan outputs, which the netlist's copy
# loses too. eqcheck runs in the build's real folder with its inputs one
# folder below, once at test_mode 0 and once at 1, and only exit 0 passes.
# The netlists are not built here: a missing one fails the target.

# Simulator options of the latency and reset benches, for the checks in
# flow/release_1_6_checks.mk
R16_LATENCY_OPTIONS = +define+DRZ_SRAM_MASTER=$(R16_MACRO) +define+DRZ_SRAM_ADDRESS_BITS=$(R16_SRAM_ADDRESS_BITS)
R16_XCHECK_OPTIONS = -G DRAIN_BEATS=$(R16_DRAIN_BEATS)

EQ_1_6_DIR ?= $(R16)/eq
EQ_1_6_SOURCES ?= $(R16_SRC)
EQ_1_6_STAGES ?= $(R16_SYNTH)
EQ_1_6_BAND_NETLIST ?= $(R16_BAND_OUT)/final.v
EQ_1_6_TOP_NETLIST ?= $(R16_TOP_OUT)/final.v
EQ_1_6_LIBS = $(R16_SLOW_LIBS)
EQ_1_6_THREADS ?= 4

# eqcheck jobs, filled in for each run
#
# Scan swap, stitching and repair keep every register's name, so the
# partition's registers are paired one to one under synthesis's hints. The
# top's spare flops have no register in the RTL, so its registers are
# matched by function. Scan stitching gives the registers that enable clock
# gates a second reader, and the top has two clocks, so the control rule is
# off in both: glitches and crossings are left to the sign-off's crossings
# check.
define eq_1_6_band_job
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

define eq_1_6_top_job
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
export eq_1_6_band_job eq_1_6_top_job

# Folder, reference and hints of one level: $(1) level, $(2) folder name,
# $(3) netlist
define r16_eq_inputs
	[ -f $(3) ] || { echo "CHECK FAIL: no netlist $(3)"; exit 1; }; \
	dir=$$(realpath -m $(EQ_1_6_DIR))/$(2); \
	rm -rf $$dir; \
	mkdir -p $$dir/in; \
	for file in $(EQ_1_6_LIBS) $(EQ_1_6_SOURCES)/patched $(EQ_1_6_SOURCES)/rtl/drz_mbist.sv $(EQ_1_6_STAGES)/$(1)/stages; do \
	  [ -e $$file ] || { echo "CHECK FAIL: no $$file"; exit 1; }; \
	done; \
	(cd $(EQ_1_6_SOURCES) && $(SYNTH) ref --top $(1) $(addprefix --lib ,$(EQ_1_6_LIBS)) \
	  --blackbox $(R16_MACRO) $(if $(filter drz_top,$(1)),--blackbox drz_band) --remove-port scan_out \
	  -o $$dir/in/$(1).ref.v --findings $$dir/ref.findings \
	  rtl/drz_pkg.sv $$(ls rtl/*.sv | grep -v drz_pkg) rtl/ihp/*.sv) \
	  > $$dir/ref.log 2>&1 || { tail -20 $$dir/ref.log; exit 1; }; \
	cp -r $(EQ_1_6_STAGES)/$(1)/stages $$dir/in/stages;
endef

# One netlist against the reference: $(1) level, $(2) netlist, $(3) copy's
# name, $(4) run name, $(5) test_mode
define r16_eq_run
	[ -f $(2) ] || { echo "CHECK FAIL: no netlist $(2)"; exit 1; }; \
	python3 flow/strip_port.py --top $(1) --port scan_out $(2) $$dir/in/$(3); \
	printf '%s\n' "$$eq_1_6_$(subst drz_,,$(1))_job" | sed -e 's|@STDCELL_LIB@|$(word 1,$(EQ_1_6_LIBS))|' \
	  -e 's|@SRAM_LIB@|$(word 2,$(EQ_1_6_LIBS))|' -e "s|@CANDIDATE@|$(3)|" -e "s|@TEST_MODE@|$(5)|" \
	  -e "s|@NAME@|$(4)|" -e "s|@THREADS@|$(EQ_1_6_THREADS)|" > $$dir/job_$(4).yaml; \
	status=0; \
	start=$$(date +%s); \
	(cd $$dir && $(EQ) --config job_$(4).yaml > eqcheck_$(4).out 2>&1) || status=$$?; \
	grep -h 'Verdict' $$dir/eqcheck_$(4).out | sed "s/^.*Verdict/$(4): Verdict/" || true; \
	echo "$(4): exit $$status, $$(( $$(date +%s) - start )) s";
endef

.PHONY: eq-1-6-band eq-1-6-top eq-1-6-bad

eq-1-6-band: $(R16_SRC)/patched
	@set -e; \
	$(call r16_eq_inputs,drz_band,band,$(EQ_1_6_BAND_NETLIST)) \
	for mode in 0 1; do \
	  $(call r16_eq_run,drz_band,$(EQ_1_6_BAND_NETLIST),drz_band.v,test_mode$$mode,$$mode) \
	  [ $$status -eq 0 ] || exit $$status; \
	done

eq-1-6-top: $(R16_SRC)/patched
	@set -e; \
	$(call r16_eq_inputs,drz_top,top,$(EQ_1_6_TOP_NETLIST)) \
	for mode in 0 1; do \
	  $(call r16_eq_run,drz_top,$(EQ_1_6_TOP_NETLIST),drz_top.v,test_mode$$mode,$$mode) \
	  [ $$status -eq 0 ] || exit $$status; \
	done

# Bad inputs on self-test signals, one set at each level
#
# Each copy must be found different at test_mode 0 and 1. A refusal or no
# answer (exit 2 to 5) fails the case as a pass would. In the partition,
# the two high bits of one macro's test address are exchanged, which a
# 9-bit test address could not show. In the top, u_band0's start is tied
# low, which shows at that box's pin at once. Two of u_band0's fail flags
# exchanged would be the top's nearer case, but they reach a port only
# through MBIST_STATUS and the ring, and the checker gave no answer on them
# (exit 2), as at release 1.5.
#
# $(1) bad copy, $(2) level, $(3) case name, $(4) what was done
define r16_eq_bad_modes
	echo "case: $(4)"; \
	for mode in 0 1; do \
	  $(call r16_eq_run,$(2),$(1),$(2).v,$(3)_test_mode$$mode,$$mode) \
	  [ $$status -eq 1 ] || { echo "CHECK FAIL: $(4) was not found different at test_mode $$mode (exit $$status)"; exit 1; }; \
	done;
endef

define r16_eq_bad_address
	$(call r16_eq_inputs,drz_band,bad_partition_address,$(EQ_1_6_BAND_NETLIST)) \
	$(PYTHON) tests/cases/netlist_swap_case.py --netlist $(EQ_1_6_BAND_NETLIST) --out $$dir/drz_band_swapped.v \
	  --instance 'g_bank[0].u_bank_acc.u_sram.u_macro' --pin A_BIST_ADDR --bits 9 8; \
	$(call r16_eq_bad_modes,$$dir/drz_band_swapped.v,drz_band,swapped,A_BIST_ADDR[9] and [8] of bank 0's macro exchanged)
endef

define r16_eq_bad_start
	$(call r16_eq_inputs,drz_top,bad_top_start,$(EQ_1_6_TOP_NETLIST)) \
	sed -e "/ u_band0 *(/,/);/ s/\.in_mbist_start([^)]*)/.in_mbist_start(1'b0)/" \
	  $(EQ_1_6_TOP_NETLIST) > $$dir/drz_top_start_low.v; \
	[ $$(diff $(EQ_1_6_TOP_NETLIST) $$dir/drz_top_start_low.v | grep -c '^>') -eq 1 ] \
	  && [ $$(grep -c "\.in_mbist_start(1'b0)" $$dir/drz_top_start_low.v) -eq 1 ] \
	  || { echo "CHECK FAIL: u_band0's in_mbist_start not found once in $(EQ_1_6_TOP_NETLIST)"; exit 1; }; \
	$(call r16_eq_bad_modes,$$dir/drz_top_start_low.v,drz_top,start_low,u_band0.in_mbist_start tied low)
endef

eq-1-6-bad: $(R16_SRC)/patched tests/cases/netlist_swap_case.py
	@set -e; \
	$(r16_eq_bad_address) \
	$(r16_eq_bad_start) \
	echo "CHECK PASS: the partition with two test address bits exchanged, and the top with a partition's start tied low, differ from release 1.6's RTL"
