# Release 1.5 on netlists: the self-test release against release 1.3, and
# its power on the workload and on a self-test run

# The including Makefile keeps its own default goal.
regress_1_5_default_goal := $(.DEFAULT_GOAL)

REGRESS_1_5_DIR = $(REGRESS_DIR)/release_1_5
REGRESS_1_5_NETLISTS = $(R15_BAND_OUT)/final.v $(R15_TOP_OUT)/final.v

# Release 1.3's workload and aborts run
#
# Both releases run release 1.3's own bench with the ring monitor, at 115
# MHz, release 1.5's clock. Release 1.5 runs a copy in which the one place
# that expects ID 0x445A0003 expects 0x445A0005 and nothing else differs,
# so that its bench still checks every read in full. With no self-test
# started, every beat, every cycle and every ring byte must then equal
# release 1.3's, but for ID[7:0] in each read of register 0.
REGRESS_1_5_BENCH = $(REGRESS_1_5_DIR)/bench/drz_model.sv $(REGRESS_1_5_DIR)/bench/drz_tb.sv
REGRESS_1_5_WORKLOAD = +test=workload +seed=1 +period_ns=8.695
REGRESS_1_5_ABORTS = +test=aborts +seed=13 +period_ns=8.695
REGRESS_1_5_TESTS = workload aborts

$(REGRESS_1_5_BENCH) &: $(REGRESS_1_3_COPY_BENCH)
	@mkdir -p $(REGRESS_1_5_DIR)/bench
	$(foreach file,$(REGRESS_1_3_COPY_BENCH),sed 's/445A_0003/445A_0005/g' $(file) > $(REGRESS_1_5_DIR)/bench/$(notdir $(file)) &&) true
	@changed=$$({ $(foreach file,$(REGRESS_1_3_COPY_BENCH),diff $(file) $(REGRESS_1_5_DIR)/bench/$(notdir $(file));) } | grep -c '^>'); \
	[ "$$changed" = 1 ] || { echo "REGRESS FAIL: the bench of release 1.5 differs in $$changed lines, not 1"; \
	  rm -f $(REGRESS_1_5_BENCH); exit 1; }

# $(1) release folder, $(2) test, $(3) bench, $(4) netlists, $(5) bench arguments
define release_1_5_run
	$(call regress_run,release_1_5/$(1)/$(2),$(COMPARE_IHP_DEFINES),$(COMPARE_IHP_MODELS),$(3) $(REGRESS_MONITOR) $(4),drz_tb $(REGRESS_MONITOR_TOP),$(5))
endef

# Release 1.3 against release 1.5, in one shell command so that the bad
# case can expect it to fail. The comparison lets the four data bytes of
# every reply to a read of register 0 differ. Of those, only the first
# (ID[7:0]) may, from 03 to 05, and it must in every ID read that was done,
# so the count of differing bytes is a quarter of the free ones.
# $(1) log of release 1.3, $(2) log of release 1.5, $(3) output file
define release_1_5_compare
{ $(PYTHON) tests/compare/compare_release.py $(1) $(2) --names 1.3 1.5 --node 0x3A --free-registers 0 > $(3); \
status=$$?; cat $(3); \
if [ $$status -ne 0 ]; then false; \
else free=$$(sed -n 's/.*compared, \([0-9]*\) of them free (read data of registers 0), [0-9]* differ$$/\1/p' $(3)); \
  if [ -z "$$free" ]; then echo "REGRESS FAIL: no comparison figures in $(3)"; false; \
  else grep '^RING ' $(1) | cut -d' ' -f4 > $(3).1.3 && grep '^RING ' $(2) | cut -d' ' -f4 > $(3).1.5 \
    && paste -d' ' $(3).1.3 $(3).1.5 | awk -v free=$$free ' \
      $$1 != $$2 { differ++; if (($$1 != "03" || $$2 != "05") && !line) { line = NR; old = $$1; new = $$2 } } \
      END { \
        if (line) { printf "REGRESS FAIL: ring byte %d is %s in release 1.3 and %s in release 1.5, not ID[7:0] from 03 to 05\n", line - 1, old, new; exit 1 } \
        if (4 * differ != free) { printf "REGRESS FAIL: %d of %d ID reads differ in ID[7:0]\n", differ, free / 4; exit 1 } \
        printf "REGRESS %d ID reads differ in ID[7:0] alone, 03 in release 1.3 and 05 in release 1.5\n", differ }'; \
  fi; \
fi; }
endef

.PHONY: regress-1-5-release regress-1-5-release-bad
.PHONY: $(foreach test,$(REGRESS_1_5_TESTS),regress-1-5-1.3-$(test) regress-1-5-$(test))
.NOTPARALLEL: regress-1-5-release regress-1-5-release-bad

regress-1-5-release: $(foreach test,$(REGRESS_1_5_TESTS),regress-1-5-1.3-$(test) regress-1-5-$(test))
	@$(foreach test,$(REGRESS_1_5_TESTS),$(call release_1_5_compare,$(REGRESS_1_5_DIR)/1.3/$(test)/sim.log,$(REGRESS_1_5_DIR)/1.5/$(test)/sim.log,$(REGRESS_1_5_DIR)/compare_$(test).txt) &&) true

regress-1-5-1.3-workload: $(REGRESS_1_3_COPY_BENCH) $(REGRESS_1_3_NETLISTS)
	$(call release_1_5_run,1.3,workload,$(REGRESS_1_3_COPY_BENCH),$(REGRESS_1_3_NETLISTS),$(REGRESS_1_5_WORKLOAD))

regress-1-5-1.3-aborts: $(REGRESS_1_3_COPY_BENCH) $(REGRESS_1_3_NETLISTS)
	$(call release_1_5_run,1.3,aborts,$(REGRESS_1_3_COPY_BENCH),$(REGRESS_1_3_NETLISTS),$(REGRESS_1_5_ABORTS))

regress-1-5-workload: $(REGRESS_1_5_BENCH) $(REGRESS_1_5_NETLISTS)
	$(call release_1_5_run,1.5,workload,$(REGRESS_1_5_BENCH),$(REGRESS_1_5_NETLISTS),$(REGRESS_1_5_WORKLOAD))

regress-1-5-aborts: $(REGRESS_1_5_BENCH) $(REGRESS_1_5_NETLISTS)
	$(call release_1_5_run,1.5,aborts,$(REGRESS_1_5_BENCH),$(REGRESS_1_5_NETLISTS),$(REGRESS_1_5_ABORTS))

# Bad cases
#
# The comparison's own cases run on copies of the last runs' logs with
# register 0 free. The whole comparison must then fail on three copies of
# the aborts run: a read of register 0 whose last data byte was changed,
# which the comparison alone lets through, a changed data byte of another
# register's read, and release 1.3 against itself, in which no ID read
# differs. Release 1.3's netlists under release 1.5's copy of the bench must
# fail in the bench on the aborts run, whose ID reads the copy checks.
REGRESS_1_5_BAD = $(REGRESS_1_5_DIR)/bad

regress-1-5-release-bad: $(REGRESS_1_5_BENCH) $(REGRESS_1_3_NETLISTS)
	@for log in $(foreach release,1.3 1.5,$(foreach test,$(REGRESS_1_5_TESTS),$(REGRESS_1_5_DIR)/$(release)/$(test)/sim.log)); do \
	  [ -f $$log ] || { echo "REGRESS FAIL: no $$log, run regress-1-5-release first"; exit 1; }; \
	done
	$(foreach test,$(REGRESS_1_5_TESTS),$(PYTHON) tests/compare/test_release.py $(REGRESS_1_5_DIR)/1.3/$(test)/sim.log \
	  $(REGRESS_1_5_DIR)/1.5/$(test)/sim.log --out $(REGRESS_1_5_BAD)/$(test) --names 1.3 1.5 --free-registers 0 &&) true
	@set -e; bad=$(REGRESS_1_5_BAD)/aborts; \
	for case in read_0_data other_read_data; do \
	  if { $(call release_1_5_compare,$$bad/$${case}_1.3.log,$$bad/$${case}_1.5.log,$$bad/$$case.txt); }; then \
	    echo "CHECK FAIL: the comparison passed $$case"; exit 1; fi; \
	  echo "$$case: fails as it must"; \
	done; \
	log=$(REGRESS_1_5_DIR)/1.3/aborts/sim.log; \
	if { $(call release_1_5_compare,$$log,$$log,$$bad/unchanged.txt); }; then \
	  echo "CHECK FAIL: the comparison passed release 1.3 against itself"; exit 1; fi; \
	echo "unchanged: fails as it must"
	@mkdir -p $(REGRESS_1_5_BAD)/release_1.3_netlists
	@status=0; log=$(REGRESS_1_5_BAD)/release_1.3_netlists/sim.log; \
	timeout $(REGRESS_TIMEOUT) $(SIM) sim $(COMPARE_OPTIONS) $(COMPARE_IHP_DEFINES) $(addprefix -v ,$(COMPARE_IHP_MODELS)) \
	  $(REGRESS_1_5_BENCH) $(REGRESS_1_3_NETLISTS) --top drz_tb $(REGRESS_1_5_ABORTS) > $$log 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then echo "CHECK FAIL: time-out after $(REGRESS_TIMEOUT) s, see $$log"; exit 1; fi; \
	if [ $$status -eq 0 ] || grep -qx 'BENCH PASS' $$log || ! grep -q '^ERROR.*register 0 reads 445a0003, expected 445a0005' $$log; then \
	  echo "CHECK FAIL: release 1.3's netlists did not fail on the ID under release 1.5's bench (exit $$status), see $$log"; exit 1; fi; \
	echo "release 1.3's netlists: fail as they must, first error: $$(grep -m1 '^ERROR' $$log | cut -c1-160)"
	@echo "CHECK PASS: every bad case of release 1.5's regression failed"

# Power on the workload at the typical corner
#
# As for release 1.4: the sign-off's power check on each level alone, the
# top from a copy of its configuration that gives drz_band the power of the
# partition's run in [power] macro_mw, and a table beside release 1.1's
# sign-off runs. The workload is the bench's run named workload, in which
# no self-test is started. Each level's report is a file target, so a new
# layout or a new patched copy runs it again.
POWER_1_5_DIR = $(BUILD)/power_1_5
POWER_1_5_CONFIG = $(POWER_1_5_DIR)/config
POWER_1_5_JOBS ?= 4
POWER_1_5_BAND = $(POWER_1_5_DIR)/drz_band_1_5/report.json
POWER_1_5_TOP = $(POWER_1_5_DIR)/drz_top_1_5/report.json
POWER_1_5_BAND_INPUTS = $(R15_BAND_OUT)/final.def $(R15_BAND_OUT)/final.gds $(R15_SRC)/patched \
  signoff/drz_band_1_5.toml designs/drz_band_1_5.json
POWER_1_5_TOP_INPUTS = $(R15_TOP_OUT)/final.def $(R15_TOP_OUT)/final.gds $(R15_BAND_VIEWS) $(R15_SRC)/patched \
  signoff/drz_top_1_5.toml designs/drz_top_1_5.json

# A partition's power, as macro_mw of a copy of the top's configuration:
# $(1) partition's report, $(2) copy, $(3) further lines of [power], $(4)
# the top's configuration, release 1.5's by default
define power_1_5_top_config
	@mkdir -p $(dir $(2))
	@band=$$($(PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["figures"]["power_mw"])' $(1)) \
	  || { echo "POWER FAIL: no partition power in $(1)"; exit 1; }; \
	{ cat $(or $(4),signoff/drz_top_1_5.toml); printf '\n[power]\nmacro_mw = { drz_band = %s }\n$(3)' "$$band"; } > $(2); \
	echo "POWER $(2): each drz_band counts $$band mW"
	$(SIGNOFF) validate $(2)
endef

# $(1) configuration, $(2) checks, $(3) report, $(4) further options. A
# failed run leaves no report, so make runs it again.
define power_1_5_run
	@mkdir -p $(dir $(3))
	@start=$$(date +%s); \
	$(SIGNOFF) run $(1) --only $(2) -j $(POWER_1_5_JOBS) $(4) --out $(dir $(3)) > $(patsubst %/,%.log,$(dir $(3))) 2>&1 \
	  || { tail -20 $(patsubst %/,%.log,$(dir $(3))); rm -f $(3); exit 1; }; \
	echo "POWER $(notdir $(patsubst %/,%,$(dir $(3)))): $$(( $$(date +%s) - start )) s"; tail -3 $(patsubst %/,%.log,$(dir $(3)))
endef

.PHONY: power-1-5 power-1-5-band power-1-5-top power-1-5-table power-1-5-bad
.NOTPARALLEL: power-1-5

power-1-5: power-1-5-band power-1-5-top power-1-5-table power-1-5-mbist

power-1-5-band: $(POWER_1_5_BAND)
power-1-5-top: $(POWER_1_5_TOP)

$(POWER_1_5_BAND): $(POWER_1_5_BAND_INPUTS)
	$(call power_1_5_run,signoff/drz_band_1_5.toml,power,$@,)

$(POWER_1_5_TOP): $(POWER_1_5_BAND) $(POWER_1_5_TOP_INPUTS)
	$(call power_1_5_top_config,$(POWER_1_5_BAND),$(POWER_1_5_CONFIG)/drz_top_1_5.toml,)
	$(call power_1_5_run,$(POWER_1_5_CONFIG)/drz_top_1_5.toml,power,$@,)

# Release 1.1's two levels by the same runs, since a checkout that runs
# release 1.5's steps alone has no whole sign-off of release 1.1
POWER_1_5_REF_BAND = $(POWER_1_5_DIR)/release_1_1/drz_band/report.json
POWER_1_5_REF_TOP = $(POWER_1_5_DIR)/release_1_1/drz_top_eco/report.json

$(POWER_1_5_REF_BAND): $(BAND_OUT)/final.def $(BAND_OUT)/final.gds $(SYNTH_DIR)/drz_band.v \
  signoff/drz_band.toml designs/drz_band.json
	$(call power_1_5_run,signoff/drz_band.toml,power,$@,)

$(POWER_1_5_REF_TOP): $(POWER_1_5_REF_BAND) $(ECO_OUT)/final.def $(ECO_OUT)/final.gds $(BAND_VIEWS) \
  $(ECO_SRC)/patched $(ECO)/synth/drz_top.v signoff/drz_top_eco.toml eco/design.json
	$(call power_1_5_top_config,$(POWER_1_5_REF_BAND),$(POWER_1_5_CONFIG)/drz_top_eco.toml,,signoff/drz_top_eco.toml)
	$(call power_1_5_run,$(POWER_1_5_CONFIG)/drz_top_eco.toml,power,$@,)

power-1-5-table: $(POWER_1_5_BAND) $(POWER_1_5_TOP) $(POWER_1_5_REF_BAND) $(POWER_1_5_REF_TOP)
	$(PYTHON) tests/compare/power_table.py --copies 4 \
	  --release 1.1 $(POWER_1_5_REF_BAND) $(POWER_1_5_REF_TOP) \
	  --release 1.5 $(POWER_1_5_BAND) $(POWER_1_5_TOP) > $(POWER_1_5_DIR)/table.rst \
	  || { cat $(POWER_1_5_DIR)/table.rst; exit 1; }
	@cat $(POWER_1_5_DIR)/table.rst

# The table on release 1.1's top with release 1.5's partition, whose power
# that top did not count, must fail.
power-1-5-bad: $(POWER_1_5_BAND) $(POWER_1_5_REF_TOP)
	@if $(PYTHON) tests/compare/power_table.py --copies 4 --release 1.1 \
	  $(POWER_1_5_BAND) $(POWER_1_5_REF_TOP) > $(POWER_1_5_DIR)/table_bad.rst; then \
	  cat $(POWER_1_5_DIR)/table_bad.rst; echo "CHECK FAIL: the power table took a top with another partition's power"; exit 1; fi
	@tail -1 $(POWER_1_5_DIR)/table_bad.rst
	@grep -q 'counts .* mW for its partitions, not 4 x' $(POWER_1_5_DIR)/table_bad.rst \
	  || { echo "CHECK FAIL: the power table failed for another reason"; exit 1; }
	@echo "CHECK PASS: the power table refused a top with another partition's power"

# Power and drop on a self-test run
#
# The power and ir checks of both levels on the activity of a bench run
# that starts two fault-free self-test runs after power-up (+mbist=fault
# with no fault planted) and stacks one tile after them. The runs fill about
# 86% of its clock cycles, and power-up and the tile the rest: the bench
# prints no time at a run's start or end that a window could take. Each
# configuration is a copy with the workload as a [vars] entry,
# which -D sets here, and the top's copy counts each partition at the power
# of the partition's self-test run. Each drop must be within its level's
# limit, and the two added within 3%, with the grid within its current
# density limits at both levels.
POWER_1_5_MBIST_CHECKS = power,ir
POWER_1_5_MBIST_WORKLOAD ?= +test=mbist +seed=1 +mbist=fault +mbist_runs=2
POWER_1_5_MBIST_BAND = $(POWER_1_5_DIR)/mbist_band/report.json
POWER_1_5_MBIST_TOP = $(POWER_1_5_DIR)/mbist_top/report.json
POWER_1_5_WORKLOAD_LINE = \n[vars]\nworkload = "+test=workload +seed=1"\n
POWER_1_5_MBIST_GRID = $(MAKE) --no-print-directory SIGNOFF_BAND_OUT=$(POWER_1_5_DIR)/mbist_band \
  SIGNOFF_TOP_OUT=$(POWER_1_5_DIR)/mbist_top GRID_BAND_LEF=$(R15_BAND_OUT)/drz_band.lef

.PHONY: power-1-5-mbist power-1-5-mbist-band power-1-5-mbist-top

# Each run must name the self-test workload as the one it ran
define power_1_5_ran
import json, sys
report, workload = sys.argv[1:]
total = next(item["text"] for item in json.load(open(report))["checks"]["power"]["items"] if item["name"] == "total")
if f"on the run {workload}," not in total:
    sys.exit(f"POWER FAIL {report}: {total}, not on the run {workload}")
print(f"POWER {report}: {total}")
endef
export power_1_5_ran

power-1-5-mbist: $(POWER_1_5_MBIST_BAND) $(POWER_1_5_MBIST_TOP) $(POWER_1_5_BAND) $(POWER_1_5_TOP) $(R15_BAND_OUT)/drz_band.lef
	@$(foreach report,$(POWER_1_5_MBIST_BAND) $(POWER_1_5_MBIST_TOP),$(PYTHON) -c "$$power_1_5_ran" $(report) '$(POWER_1_5_MBIST_WORKLOAD)' &&) true
	$(PYTHON) tests/compare/power_table.py --copies 4 \
	  --release 1.5 $(POWER_1_5_BAND) $(POWER_1_5_TOP) \
	  --release '1.5 self-test' $(POWER_1_5_MBIST_BAND) $(POWER_1_5_MBIST_TOP) > $(POWER_1_5_DIR)/table_mbist.rst \
	  || { cat $(POWER_1_5_DIR)/table_mbist.rst; exit 1; }
	@cat $(POWER_1_5_DIR)/table_mbist.rst
	$(POWER_1_5_MBIST_GRID) check-ir-sum
	$(POWER_1_5_MBIST_GRID) check-em-band
	$(POWER_1_5_MBIST_GRID) check-em-top

power-1-5-mbist-band: $(POWER_1_5_MBIST_BAND)
power-1-5-mbist-top: $(POWER_1_5_MBIST_TOP)

$(POWER_1_5_MBIST_BAND): $(POWER_1_5_BAND_INPUTS)
	@mkdir -p $(POWER_1_5_CONFIG)
	{ cat signoff/drz_band_1_5.toml; printf '$(POWER_1_5_WORKLOAD_LINE)\n[power]\nworkload = "$$workload"\n'; } \
	  > $(POWER_1_5_CONFIG)/drz_band_1_5_mbist.toml
	$(SIGNOFF) validate $(POWER_1_5_CONFIG)/drz_band_1_5_mbist.toml
	$(call power_1_5_run,$(POWER_1_5_CONFIG)/drz_band_1_5_mbist.toml,$(POWER_1_5_MBIST_CHECKS),$@,-D 'workload=$(POWER_1_5_MBIST_WORKLOAD)')

$(POWER_1_5_MBIST_TOP): $(POWER_1_5_MBIST_BAND) $(POWER_1_5_TOP_INPUTS)
	$(call power_1_5_top_config,$(POWER_1_5_MBIST_BAND),$(POWER_1_5_CONFIG)/drz_top_1_5_mbist.toml,workload = "$$workload"\n$(POWER_1_5_WORKLOAD_LINE))
	$(call power_1_5_run,$(POWER_1_5_CONFIG)/drz_top_1_5_mbist.toml,$(POWER_1_5_MBIST_CHECKS),$@,-D 'workload=$(POWER_1_5_MBIST_WORKLOAD)')

.DEFAULT_GOAL := $(regress_1_5_default_goal)
