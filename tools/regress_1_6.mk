# Release 1.6 on netlists: the derivative's self-test release against
# release 1.4, and its power on the workload and on a self-test run

# The including Makefile keeps its own default goal.
regress_1_6_default_goal := $(.DEFAULT_GOAL)

REGRESS_1_6_DIR = $(BUILD)/regress_1_6

# Netlists under test: routed by default, or synthesized with
# REGRESS_1_6_ON=synth, each into a folder of its own. Release 1.4's are
# always its routed ones.
REGRESS_1_6_ON ?= routed
ifeq ($(REGRESS_1_6_ON),synth)
REGRESS_1_6_NETLISTS = $(R16)/synth/drz_band.v $(R16)/synth/drz_top.v
REGRESS_1_6_RUN = 1.6_synth
else
REGRESS_1_6_NETLISTS = $(R16_BAND_OUT)/final.v $(R16_TOP_OUT)/final.v
REGRESS_1_6_RUN = 1.6
endif
REGRESS_1_6_REFERENCE = $(T64_BAND_OUT)/final.v $(T64_TOP_OUT)/final.v

# Release 1.4's workload and aborts run
#
# Both releases run release 1.4's own bench and model with the ring
# monitor, at 115 MHz. Release 1.6 runs a copy in which the model's ID is
# 0x445A0106 and nothing else differs, so that the bench still checks
# every read in full and holds every beat of every 1,024-beat drain to
# release 1.4's model. With no self-test started, every beat, every cycle
# and every ring byte must then equal release 1.4's, but for ID[7:0] in
# each read of register 0.
REGRESS_1_6_BENCH = $(REGRESS_1_6_DIR)/bench/drz_model.sv $(REGRESS_1_6_DIR)/bench/drz_tb.sv
REGRESS_1_6_WORKLOAD = +test=workload +seed=1 +period_ns=8.695
REGRESS_1_6_ABORTS = +test=aborts +seed=13 +period_ns=8.695
REGRESS_1_6_TESTS = workload aborts

$(REGRESS_1_6_BENCH) &: $(REGRESS_1_4_BENCH)
	@mkdir -p $(REGRESS_1_6_DIR)/bench
	$(foreach file,$(REGRESS_1_4_BENCH),sed 's/445A_0104/445A_0106/g' $(file) > $(REGRESS_1_6_DIR)/bench/$(notdir $(file)) &&) true
	@changed=$$({ $(foreach file,$(REGRESS_1_4_BENCH),diff $(file) $(REGRESS_1_6_DIR)/bench/$(notdir $(file));) } | grep -c '^>'); \
	[ "$$changed" = 1 ] || { echo "REGRESS FAIL: the bench of release 1.6 differs in $$changed lines, not 1"; \
	  rm -f $(REGRESS_1_6_BENCH); exit 1; }

# The runs use regress.mk's run, into this release's folder
REGRESS_1_6_RUNS = $(foreach test,$(REGRESS_1_6_TESTS),regress-1-6-1.4-$(test) regress-1-6-$(test))
$(REGRESS_1_6_RUNS): REGRESS_DIR = $(REGRESS_1_6_DIR)

# $(1) run folder, $(2) bench, $(3) netlists, $(4) bench arguments
define release_1_6_run
	$(call regress_run,$(1),$(COMPARE_IHP_DEFINES),$(REGRESS_1_4_MODELS),$(2) $(REGRESS_MONITOR) $(3),drz_tb $(REGRESS_MONITOR_TOP),$(4))
endef

# Release 1.4 against release 1.6, in one shell command so that the bad
# case can expect it to fail. Each log must hold whole drains of 1,024
# beats on consecutive cycles, each checked by the bench, and the
# comparison then holds every beat of both logs by index, cycle, data and
# hole flags, beats 512 to 1,023 of each drain included. It lets the four
# data bytes of every reply to a read of register 0 differ. Of those, only
# the first (ID[7:0]) may, from 04 to 06, and it must in every ID read.
# $(1) log of release 1.4, $(2) log of release 1.6, $(3) output file
define release_1_6_compare
{ { $(PYTHON) tests/compare/check_model_run.py $(1) --name 1.4 --quads 1024 \
  && $(PYTHON) tests/compare/check_model_run.py $(2) --name 1.6 --quads 1024 \
  && $(PYTHON) tests/compare/compare_release.py $(1) $(2) --names 1.4 1.6 --node 0x3A --free-registers 0; } > $(3); \
status=$$?; cat $(3); \
if [ $$status -ne 0 ]; then false; \
else free=$$(sed -n 's/.*compared, \([0-9]*\) of them free (read data of registers 0), [0-9]* differ$$/\1/p' $(3)); \
  if [ -z "$$free" ]; then echo "REGRESS FAIL: no comparison figures in $(3)"; false; \
  else grep '^RING ' $(1) | cut -d' ' -f4 > $(3).1.4 && grep '^RING ' $(2) | cut -d' ' -f4 > $(3).1.6 \
    && paste -d' ' $(3).1.4 $(3).1.6 | awk -v free=$$free ' \
      $$1 != $$2 { differ++; if (($$1 != "04" || $$2 != "06") && !line) { line = NR; old = $$1; new = $$2 } } \
      END { \
        if (line) { printf "REGRESS FAIL: ring byte %d is %s in release 1.4 and %s in release 1.6, not ID[7:0] from 04 to 06\n", line - 1, old, new; exit 1 } \
        if (4 * differ != free) { printf "REGRESS FAIL: %d of %d ID reads differ in ID[7:0]\n", differ, free / 4; exit 1 } \
        printf "REGRESS %d ID reads differ in ID[7:0] alone, 04 in release 1.4 and 06 in release 1.6\n", differ }'; \
  fi; \
fi; }
endef

.PHONY: regress-1-6-release regress-1-6-release-bad $(REGRESS_1_6_RUNS)
.NOTPARALLEL: regress-1-6-release regress-1-6-release-bad

regress-1-6-release: $(REGRESS_1_6_RUNS)
	@sha256sum $(REGRESS_1_6_REFERENCE) $(REGRESS_1_6_NETLISTS) | tee $(REGRESS_1_6_DIR)/$(REGRESS_1_6_RUN)/netlists.sha256
	@$(foreach test,$(REGRESS_1_6_TESTS),$(call release_1_6_compare,$(REGRESS_1_6_DIR)/1.4/$(test)/sim.log,$(REGRESS_1_6_DIR)/$(REGRESS_1_6_RUN)/$(test)/sim.log,$(REGRESS_1_6_DIR)/$(REGRESS_1_6_RUN)/compare_$(test).txt) &&) true

regress-1-6-1.4-workload: $(REGRESS_1_4_BENCH) $(REGRESS_1_6_REFERENCE)
	$(call release_1_6_run,1.4/workload,$(REGRESS_1_4_BENCH),$(REGRESS_1_6_REFERENCE),$(REGRESS_1_6_WORKLOAD))

regress-1-6-1.4-aborts: $(REGRESS_1_4_BENCH) $(REGRESS_1_6_REFERENCE)
	$(call release_1_6_run,1.4/aborts,$(REGRESS_1_4_BENCH),$(REGRESS_1_6_REFERENCE),$(REGRESS_1_6_ABORTS))

regress-1-6-workload: $(REGRESS_1_6_BENCH) $(REGRESS_1_6_NETLISTS)
	$(call release_1_6_run,$(REGRESS_1_6_RUN)/workload,$(REGRESS_1_6_BENCH),$(REGRESS_1_6_NETLISTS),$(REGRESS_1_6_WORKLOAD))

regress-1-6-aborts: $(REGRESS_1_6_BENCH) $(REGRESS_1_6_NETLISTS)
	$(call release_1_6_run,$(REGRESS_1_6_RUN)/aborts,$(REGRESS_1_6_BENCH),$(REGRESS_1_6_NETLISTS),$(REGRESS_1_6_ABORTS))

# Bad cases
#
# The comparison's own cases run on copies of the last runs' logs with
# register 0 free. The whole comparison must then fail on copies of the
# last runs' logs: an ID read whose last data byte was changed, which the
# comparison alone lets through, a changed data byte of another register's
# read, release 1.4 against itself, in which no ID read differs, and two
# copies of the workload whose last drain differs past beat 511, one with
# beat 1,023's data changed and one without that beat. Two netlists must
# fail in the bench: release 1.4's under release 1.6's copy, on the ID, and
# release 1.6's with B_ADDR[9] of bank 0's SRAM tied low, which reads rows
# 32 to 63 from rows 0 to 31, on a beat past 511.
REGRESS_1_6_BAD = $(REGRESS_1_6_DIR)/bad/$(REGRESS_1_6_RUN)
REGRESS_1_6_TIED = $(REGRESS_1_6_BAD)/drz_band_tied.v
REGRESS_1_6_MACRO = g_bank[0].u_bank_acc.u_sram.u_macro
REGRESS_1_6_ID_ERROR = register 0 reads 445a0104, expected 445a0106
REGRESS_1_6_UPPER_ERROR = output tile [0-9]+ beat (51[2-9]|5[2-9][0-9]|[6-9][0-9][0-9]|10[01][0-9]|102[0-3]) band

# $(1) case, $(2) sources, $(3) bench arguments, $(4) pattern of an error
# that the case must give
define regress_1_6_must_fail
	@mkdir -p $(REGRESS_1_6_BAD)/$(1)
	@for file in $(2); do [ -f $$file ] || { echo "CHECK FAIL $(1): missing $$file"; exit 1; }; done
	@status=0; log=$(REGRESS_1_6_BAD)/$(1)/sim.log; \
	timeout $(REGRESS_TIMEOUT) $(SIM) sim $(COMPARE_OPTIONS) $(COMPARE_IHP_DEFINES) $(addprefix -v ,$(REGRESS_1_4_MODELS)) \
	  $(2) --top drz_tb $(3) > $$log 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then echo "CHECK FAIL $(1): time-out after $(REGRESS_TIMEOUT) s, see $$log"; exit 1; fi; \
	if [ $$status -eq 0 ] || grep -qx 'BENCH PASS' $$log || ! grep -qx 'BENCH FAIL' $$log \
	  || ! grep -qE '^ERROR.*$(4)' $$log; then \
	  echo "CHECK FAIL $(1): the bench did not fail as it must (exit $$status), see $$log"; \
	  grep -m1 '^ERROR' $$log; exit 1; fi; \
	echo "$(1): fails as it must, $$(grep -c '^ERROR' $$log) errors, the first: $$(grep -m1 '^ERROR' $$log | cut -c1-200)"
endef

regress-1-6-release-bad: $(REGRESS_1_6_BENCH) $(REGRESS_1_6_REFERENCE) $(REGRESS_1_6_NETLISTS)
	@for log in $(foreach run,1.4 $(REGRESS_1_6_RUN),$(foreach test,$(REGRESS_1_6_TESTS),$(REGRESS_1_6_DIR)/$(run)/$(test)/sim.log)); do \
	  [ -f $$log ] || { echo "REGRESS FAIL: no $$log, run regress-1-6-release first"; exit 1; }; \
	done
	$(foreach test,$(REGRESS_1_6_TESTS),$(PYTHON) tests/compare/test_release.py $(REGRESS_1_6_DIR)/1.4/$(test)/sim.log \
	  $(REGRESS_1_6_DIR)/$(REGRESS_1_6_RUN)/$(test)/sim.log --out $(REGRESS_1_6_BAD)/$(test) --names 1.4 1.6 --free-registers 0 &&) true
	@set -e; bad=$(REGRESS_1_6_BAD)/aborts; \
	for case in read_0_data other_read_data; do \
	  if { $(call release_1_6_compare,$$bad/$${case}_1.4.log,$$bad/$${case}_1.6.log,$$bad/$$case.txt); }; then \
	    echo "CHECK FAIL: the comparison passed $$case"; exit 1; fi; \
	  echo "$$case: fails as it must"; \
	done; \
	log=$(REGRESS_1_6_DIR)/1.4/aborts/sim.log; \
	if { $(call release_1_6_compare,$$log,$$log,$$bad/unchanged.txt); }; then \
	  echo "CHECK FAIL: the comparison passed release 1.4 against itself"; exit 1; fi; \
	echo "unchanged: fails as it must"
	@set -e; bad=$(REGRESS_1_6_BAD)/workload; old=$(REGRESS_1_6_DIR)/1.4/workload/sim.log; \
	new=$(REGRESS_1_6_DIR)/$(REGRESS_1_6_RUN)/workload/sim.log; \
	last=$$(grep -n '^BEAT ' $$new | tail -1 | cut -d: -f1); \
	awk -v last=$$last 'NR == last { $$3 = substr($$3, 1, 63) (substr($$3, 64, 1) == "0" ? "1" : "0") } 1' $$new > $$bad/last_beat_data_1.6.log; \
	awk -v last=$$last 'NR != last' $$new > $$bad/last_beat_missing_1.6.log; \
	for case in last_beat_data last_beat_missing; do \
	  if cmp -s $$new $$bad/$${case}_1.6.log; then echo "CHECK FAIL: no change in $$case"; exit 1; fi; \
	  if { $(call release_1_6_compare,$$old,$$bad/$${case}_1.6.log,$$bad/$$case.txt); }; then \
	    echo "CHECK FAIL: the comparison passed $$case"; exit 1; fi; \
	  echo "$$case: fails as it must, $$(grep -m1 'FAIL' $$bad/$$case.txt)"; \
	done
	$(call regress_1_6_must_fail,release_1.4_netlists,$(REGRESS_1_6_BENCH) $(REGRESS_1_6_REFERENCE),$(REGRESS_1_6_ABORTS),$(REGRESS_1_6_ID_ERROR))
	$(PYTHON) tests/compare/tie_macro_pin.py $(word 1,$(REGRESS_1_6_NETLISTS)) \
	  --instance '$(REGRESS_1_6_MACRO)' --pin B_ADDR --out $(REGRESS_1_6_TIED)
	$(call regress_1_6_must_fail,rows_32_to_63,$(REGRESS_1_6_BENCH) $(REGRESS_1_6_TIED) $(word 2,$(REGRESS_1_6_NETLISTS)),$(REGRESS_1_6_WORKLOAD),$(REGRESS_1_6_UPPER_ERROR))
	@echo "CHECK PASS: every bad case of release 1.6's regression failed"

# Power on the workload at the typical corner
#
# As for release 1.5: the sign-off's power check on each level alone, the
# top from a copy of its configuration that gives drz_band the power of the
# partition's run in [power] macro_mw, and a table beside release 1.4. The
# workload is the bench's run named workload, in which no self-test is
# started. Release 1.4's two levels get the same runs here, so that a
# checkout that runs release 1.6's steps alone has its figures. Each
# level's report is a file target, so a new layout or a new patched copy
# runs it again.
POWER_1_6_DIR = $(BUILD)/power_1_6
POWER_1_6_CONFIG = $(POWER_1_6_DIR)/config
POWER_1_6_BAND = $(POWER_1_6_DIR)/drz_band_t64_1_6/report.json
POWER_1_6_TOP = $(POWER_1_6_DIR)/drz_top_t64_1_6/report.json
POWER_1_6_BAND_INPUTS = $(R16_BAND_OUT)/final.def $(R16_BAND_OUT)/final.gds $(R16_SRC)/patched \
  signoff/drz_band_t64_1_6.toml designs/drz_band_t64_1_6.json
POWER_1_6_TOP_INPUTS = $(R16_TOP_OUT)/final.def $(R16_TOP_OUT)/final.gds $(R16_BAND_VIEWS) $(R16_SRC)/patched \
  signoff/drz_top_t64_1_6.toml designs/drz_top_t64_1_6.json
POWER_1_6_REF_BAND = $(POWER_1_6_DIR)/release_1_4/drz_band_t64/report.json
POWER_1_6_REF_TOP = $(POWER_1_6_DIR)/release_1_4/drz_top_t64/report.json

# The runs and the top's copy are release 1.5's (power_1_5_run and
# power_1_5_top_config in regress_1_5.mk), with POWER_1_5_JOBS threads.
.PHONY: power-1-6 power-1-6-band power-1-6-top power-1-6-table power-1-6-bad
.NOTPARALLEL: power-1-6

power-1-6: power-1-6-band power-1-6-top power-1-6-table power-1-6-mbist

power-1-6-band: $(POWER_1_6_BAND)
power-1-6-top: $(POWER_1_6_TOP)

$(POWER_1_6_BAND): $(POWER_1_6_BAND_INPUTS)
	$(call power_1_5_run,signoff/drz_band_t64_1_6.toml,power,$@,)

$(POWER_1_6_TOP): $(POWER_1_6_BAND) $(POWER_1_6_TOP_INPUTS)
	$(call power_1_5_top_config,$(POWER_1_6_BAND),$(POWER_1_6_CONFIG)/drz_top_t64_1_6.toml,,signoff/drz_top_t64_1_6.toml)
	$(call power_1_5_run,$(POWER_1_6_CONFIG)/drz_top_t64_1_6.toml,power,$@,)

$(POWER_1_6_REF_BAND): $(T64_BAND_OUT)/final.def $(T64_BAND_OUT)/final.gds $(R14_SRC)/patched \
  signoff/drz_band_t64.toml designs/drz_band_t64.json
	$(call power_1_5_run,signoff/drz_band_t64.toml,power,$@,)

$(POWER_1_6_REF_TOP): $(POWER_1_6_REF_BAND) $(T64_TOP_OUT)/final.def $(T64_TOP_OUT)/final.gds $(T64_BAND_VIEWS) \
  $(R14_SRC)/patched signoff/drz_top_t64.toml designs/drz_top_t64.json
	$(call power_1_5_top_config,$(POWER_1_6_REF_BAND),$(POWER_1_6_CONFIG)/drz_top_t64.toml,,signoff/drz_top_t64.toml)
	$(call power_1_5_run,$(POWER_1_6_CONFIG)/drz_top_t64.toml,power,$@,)

power-1-6-table: $(POWER_1_6_BAND) $(POWER_1_6_TOP) $(POWER_1_6_REF_BAND) $(POWER_1_6_REF_TOP)
	$(PYTHON) tests/compare/power_table.py --copies 4 \
	  --release 1.4 $(POWER_1_6_REF_BAND) $(POWER_1_6_REF_TOP) \
	  --release 1.6 $(POWER_1_6_BAND) $(POWER_1_6_TOP) > $(POWER_1_6_DIR)/table.rst \
	  || { cat $(POWER_1_6_DIR)/table.rst; exit 1; }
	@cat $(POWER_1_6_DIR)/table.rst

# Bad case of the table: the workload's top with the partition of the
# self-test run, whose power that top did not count, must fail. Release
# 1.4's top with release 1.6's partition is run too, but the two partitions
# draw within 0.1% of each other, which the table's match allows, so that
# pairing is reported and not held as a bad case.
power-1-6-bad: $(POWER_1_6_MBIST_BAND) $(POWER_1_6_TOP) $(POWER_1_6_BAND) $(POWER_1_6_REF_TOP)
	@if $(PYTHON) tests/compare/power_table.py --copies 4 --release 1.6 \
	  $(POWER_1_6_MBIST_BAND) $(POWER_1_6_TOP) > $(POWER_1_6_DIR)/table_bad.rst; then \
	  cat $(POWER_1_6_DIR)/table_bad.rst; echo "CHECK FAIL: the power table took a top with another partition's power"; exit 1; fi
	@tail -1 $(POWER_1_6_DIR)/table_bad.rst
	@grep -q 'counts .* mW for its partitions, not 4 x' $(POWER_1_6_DIR)/table_bad.rst \
	  || { echo "CHECK FAIL: the power table failed for another reason"; exit 1; }
	@if $(PYTHON) tests/compare/power_table.py --copies 4 --release 1.4 \
	  $(POWER_1_6_BAND) $(POWER_1_6_REF_TOP) > $(POWER_1_6_DIR)/table_release_1_4_top.rst; then \
	  echo "NOT CAUGHT: release 1.4's top with release 1.6's partition, whose powers differ by less than the table's 0.1%"; \
	else tail -1 $(POWER_1_6_DIR)/table_release_1_4_top.rst; fi
	@echo "CHECK PASS: the power table refused a top with another partition's power"

# Power and drop on one self-test run
#
# The power and ir checks of both levels on the activity of a bench run
# that starts one fault-free self-test run after power-up and stacks a tile
# after it, taken in a window that holds the run alone: from the edge on
# which the distribution registers pass the start to the partitions to the
# edge on which done rises. The bench prints no time at either edge, so an
# RTL run of the same test with a probe beside the bench finds both, and
# the window goes into [power] of a copy of each level's configuration in
# ns. The netlists run the same cycles as the RTL, which the sign-off's
# gate-level runs and the regression above check. The top's copy counts
# each partition at the power of the partition's run. Each drop must be
# within its level's limit, and the two added within 3%, with the grid
# within its current density limits at both levels.
POWER_1_6_MBIST_CHECKS = power,ir
POWER_1_6_MBIST_WORKLOAD = +test=mbist +seed=1 +mbist=fault
POWER_1_6_WINDOW = $(POWER_1_6_DIR)/window
POWER_1_6_MBIST_BAND = $(POWER_1_6_DIR)/mbist_band/report.json
POWER_1_6_MBIST_TOP = $(POWER_1_6_DIR)/mbist_top/report.json
POWER_1_6_SRAM_MODEL = tb/drz_sram_2p_1024x32_model.sv
POWER_1_6_CELL_MODELS = $(COMPARE_IHP_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(COMPARE_IHP_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
POWER_1_6_MBIST_GRID = $(MAKE) --no-print-directory SIGNOFF_BAND_OUT=$(POWER_1_6_DIR)/mbist_band \
  SIGNOFF_TOP_OUT=$(POWER_1_6_DIR)/mbist_top GRID_BAND_LEF=$(R16_BAND_OUT)/drz_band.lef GRID_SRAM_LEF=$(T64_SRAM_LEF)

define power_1_6_probe
`timescale 1ns / 1ps

module drz_run_window;
  longint edges = 0;

  always @(posedge drz_tb.clk)
    edges++;

  always @(posedge drz_tb.dut.band_mbist_start[0])
    $$display("WINDOW begin %0.3f %0d", $$realtime, edges);

  always @(posedge drz_tb.dut.u_regs.mbist_done)
    $$display("WINDOW done %0.3f %0d", $$realtime, edges);
endmodule
endef
export power_1_6_probe

# One begin and one done, in that order, make the window
define power_1_6_window
import re, sys
log, workload = sys.argv[1:]
text = open(log).read()
begins = [(float(time), int(edge)) for time, edge in re.findall(r"^WINDOW begin (\S+) (\d+)$$", text, re.M)]
dones = [(float(time), int(edge)) for time, edge in re.findall(r"^WINDOW done (\S+) (\d+)$$", text, re.M)]
if len(begins) != 1 or len(dones) != 1 or dones[0][1] <= begins[0][1]:
    sys.exit(f"POWER FAIL {log}: begins {begins} and done {dones} (ns, clk edge), not one run")
(start, first), (end, last) = begins[0], dones[0]
print(f'\n[power]\nworkload = "{workload}"\nfrom_ns = {start:.3f}\nto_ns = {end:.3f}')
print(f"POWER window from clk edge {first} to {last}, {last - first} cycles, {start:.3f} to {end:.3f} ns", file=sys.stderr)
endef
export power_1_6_window

# Each run must name the self-test workload and span the window
define power_1_6_ran
import json, re, sys
report, workload, window = sys.argv[1:]
text = open(window).read()
span = float(re.search(r"^to_ns = (\S+)$$", text, re.M).group(1)) - float(re.search(r"^from_ns = (\S+)$$", text, re.M).group(1))
data = json.load(open(report))
total = next(item["text"] for item in data["checks"]["power"]["items"] if item["name"] == "total")
if f"on the run {workload}," not in total:
    sys.exit(f"POWER FAIL {report}: {total}, not on the run {workload}")
measured = data["figures"]["workload_ns"]
if abs(measured - span) > 0.001 * span:
    sys.exit(f"POWER FAIL {report}: activity over {measured:.3f} ns, not the window's {span:.3f} ns")
print(f"POWER {report}: {total}, over {measured:.3f} ns (window {span:.3f} ns)")
endef
export power_1_6_ran

.PHONY: power-1-6-mbist power-1-6-mbist-band power-1-6-mbist-top power-1-6-mbist-bad

power-1-6-mbist: $(POWER_1_6_MBIST_BAND) $(POWER_1_6_MBIST_TOP) $(POWER_1_6_BAND) $(POWER_1_6_TOP) $(R16_BAND_OUT)/drz_band.lef
	@$(foreach report,$(POWER_1_6_MBIST_BAND) $(POWER_1_6_MBIST_TOP),$(PYTHON) -c "$$power_1_6_ran" $(report) \
	  '$(POWER_1_6_MBIST_WORKLOAD)' $(POWER_1_6_WINDOW)/window.toml &&) true
	$(PYTHON) tests/compare/power_table.py --copies 4 \
	  --release 1.6 $(POWER_1_6_BAND) $(POWER_1_6_TOP) \
	  --release '1.6 self-test' $(POWER_1_6_MBIST_BAND) $(POWER_1_6_MBIST_TOP) > $(POWER_1_6_DIR)/table_mbist.rst \
	  || { cat $(POWER_1_6_DIR)/table_mbist.rst; exit 1; }
	@cat $(POWER_1_6_DIR)/table_mbist.rst
	@status=0; \
	for check in check-ir-sum check-em-band check-em-top; do \
	  $(POWER_1_6_MBIST_GRID) $$check || { echo "POWER FAIL: $$check"; status=1; }; \
	done; \
	exit $$status

power-1-6-mbist-band: $(POWER_1_6_MBIST_BAND)
power-1-6-mbist-top: $(POWER_1_6_MBIST_TOP)

# The window, from the RTL of the patched copy with the sign-off's SRAM model
$(POWER_1_6_WINDOW)/window.toml: $(R16_SRC)/patched designs/drz_top_t64_1_6.json $(POWER_1_6_SRAM_MODEL)
	@mkdir -p $(POWER_1_6_WINDOW)
	@printf '%s\n' "$$power_1_6_probe" > $(POWER_1_6_WINDOW)/drz_run_window.sv
	@files=$$($(PYTHON) -c 'import json, sys; design = json.load(open(sys.argv[1])); print(" ".join(design["files"] + design["bench"]["files"]))' \
	  designs/drz_top_t64_1_6.json) || exit 1; \
	status=0; log=$(POWER_1_6_WINDOW)/sim.log; \
	timeout $(REGRESS_TIMEOUT) $(SIM) sim $(COMPARE_OPTIONS) $(COMPARE_IHP_DEFINES) $(addprefix -v ,$(POWER_1_6_CELL_MODELS) $(POWER_1_6_SRAM_MODEL)) \
	  $$files $(POWER_1_6_WINDOW)/drz_run_window.sv --top drz_tb --top drz_run_window $(POWER_1_6_MBIST_WORKLOAD) > $$log 2>&1 || status=$$?; \
	if [ $$status -ne 0 ] || ! grep -qx 'BENCH PASS' $$log; then \
	  grep -v '^BEAT ' $$log | tail -20; echo "POWER FAIL: the window's run ended with exit $$status and no BENCH PASS, see $$log"; exit 1; fi
	$(PYTHON) -c "$$power_1_6_window" $(POWER_1_6_WINDOW)/sim.log '$(POWER_1_6_MBIST_WORKLOAD)' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; echo "POWER window unchanged"; else mv $@.new $@; fi

$(POWER_1_6_MBIST_BAND): $(POWER_1_6_WINDOW)/window.toml $(POWER_1_6_BAND_INPUTS)
	@mkdir -p $(POWER_1_6_CONFIG)
	cat signoff/drz_band_t64_1_6.toml $(POWER_1_6_WINDOW)/window.toml > $(POWER_1_6_CONFIG)/drz_band_t64_1_6_mbist.toml
	$(SIGNOFF) validate $(POWER_1_6_CONFIG)/drz_band_t64_1_6_mbist.toml
	$(call power_1_5_run,$(POWER_1_6_CONFIG)/drz_band_t64_1_6_mbist.toml,$(POWER_1_6_MBIST_CHECKS),$@,)

$(POWER_1_6_MBIST_TOP): $(POWER_1_6_MBIST_BAND) $(POWER_1_6_WINDOW)/window.toml $(POWER_1_6_TOP_INPUTS)
	@band=$$($(PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["figures"]["power_mw"])' $(POWER_1_6_MBIST_BAND)) \
	  || { echo "POWER FAIL: no partition power in $(POWER_1_6_MBIST_BAND)"; exit 1; }; \
	{ cat signoff/drz_top_t64_1_6.toml $(POWER_1_6_WINDOW)/window.toml; printf 'macro_mw = { drz_band = %s }\n' "$$band"; } \
	  > $(POWER_1_6_CONFIG)/drz_top_t64_1_6_mbist.toml; \
	echo "POWER $(POWER_1_6_CONFIG)/drz_top_t64_1_6_mbist.toml: each drz_band counts $$band mW"
	$(SIGNOFF) validate $(POWER_1_6_CONFIG)/drz_top_t64_1_6_mbist.toml
	$(call power_1_5_run,$(POWER_1_6_CONFIG)/drz_top_t64_1_6_mbist.toml,$(POWER_1_6_MBIST_CHECKS),$@,)

# Bad cases of the window: a copy of the probe's log with a second run
# begun, and one without done, must give no window, and the check of a run
# must refuse the workload run's report, which is neither on the self-test
# run nor over the window.
POWER_1_6_BAD = $(POWER_1_6_DIR)/bad

power-1-6-mbist-bad: $(POWER_1_6_WINDOW)/window.toml $(POWER_1_6_BAND)
	@mkdir -p $(POWER_1_6_BAD)
	@log=$(POWER_1_6_WINDOW)/sim.log; \
	awk '{ print } /^WINDOW begin / { print }' $$log > $(POWER_1_6_BAD)/two_runs.log; \
	grep -v '^WINDOW done ' $$log > $(POWER_1_6_BAD)/no_done.log; \
	for case in two_runs no_done; do \
	  if $(PYTHON) -c "$$power_1_6_window" $(POWER_1_6_BAD)/$$case.log '$(POWER_1_6_MBIST_WORKLOAD)' \
	    > $(POWER_1_6_BAD)/$$case.toml 2> $(POWER_1_6_BAD)/$$case.txt; then \
	    echo "CHECK FAIL: a window was made from $$case"; exit 1; fi; \
	  grep -q 'not one run$$' $(POWER_1_6_BAD)/$$case.txt || { cat $(POWER_1_6_BAD)/$$case.txt; exit 1; }; \
	  echo "$$case: $$(cat $(POWER_1_6_BAD)/$$case.txt)"; \
	done
	@if $(PYTHON) -c "$$power_1_6_ran" $(POWER_1_6_BAND) '$(POWER_1_6_MBIST_WORKLOAD)' $(POWER_1_6_WINDOW)/window.toml \
	  > $(POWER_1_6_BAD)/workload_run.txt 2>&1; then \
	  cat $(POWER_1_6_BAD)/workload_run.txt; echo "CHECK FAIL: the workload's report passed as a self-test run"; exit 1; fi
	@cat $(POWER_1_6_BAD)/workload_run.txt
	@echo "CHECK PASS: no window from a log of two runs or of no done, and the workload's report refused"

.DEFAULT_GOAL := $(regress_1_6_default_goal)
