# Release 1.1 against release 1.0 on netlists, and the sky130 reference of 1.1

# The including Makefile keeps its own default goal.
regress_default_goal := $(.DEFAULT_GOAL)

SIM ?= poppy
SYNTH ?= gatesyn
PYTHON ?= python3
BUILD ?= build

REGRESS_DIR ?= $(BUILD)/regress
REGRESS_ECO = $(BUILD)/eco
REGRESS_TIMEOUT ?= 900

# Netlists of both releases, which share the partition
REGRESS_1_0_NETLISTS = $(BUILD)/drz_band/final.v $(BUILD)/drz_top/final.v
REGRESS_1_1_NETLISTS = $(BUILD)/drz_band/final.v $(REGRESS_ECO)/layout/final.v

REGRESS_BENCH = tb/drz_model.sv tb/drz_tb.sv
REGRESS_MONITOR = tests/compare/drz_ring_monitor.sv
REGRESS_MONITOR_TOP = drz_ring_monitor

REGRESS_WORKLOAD = +test=workload +seed=1
REGRESS_FRAMING = +test=framing +seed=5

# One run: name, defines, models, sources, tops, bench arguments
# The simulator's options and the kits' models are those of compare.mk. A
# run fails on a missing file, a time-out, a nonzero exit or no BENCH PASS,
# and leaves its log and its time in seconds in the run's folder.
define regress_run
	@mkdir -p $(REGRESS_DIR)/$(1)
	@for file in $(3) $(4); do \
	  [ -f $$file ] || { echo "REGRESS FAIL $(1): missing $$file"; exit 1; }; \
	done
	@rm -f $(REGRESS_DIR)/$(1)/sim.log $(REGRESS_DIR)/$(1)/seconds
	@start=$$(date +%s); status=0; \
	timeout $(REGRESS_TIMEOUT) $(SIM) sim $(COMPARE_OPTIONS) $(2) $(addprefix -v ,$(3)) $(4) $(addprefix --top ,$(5)) \
	  $(6) +trace > $(REGRESS_DIR)/$(1)/sim.log 2>&1 || status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	echo $$seconds > $(REGRESS_DIR)/$(1)/seconds; \
	log=$(REGRESS_DIR)/$(1)/sim.log; \
	echo "REGRESS run $(1): exit $$status, $$seconds s, $$(grep -c '^BEAT ' $$log) beats, $$(grep -c '^RING ' $$log) ring bytes, $$(grep -x 'BENCH PASS' $$log || echo 'no BENCH PASS')"; \
	if [ $$status -ne 0 ]; then \
	  grep -v '^BEAT \|^RING ' $$log | tail -20; \
	  if [ $$status -eq 124 ]; then echo "REGRESS FAIL $(1): time-out after $(REGRESS_TIMEOUT) s"; fi; \
	  echo "REGRESS FAIL $(1): simulator exit $$status, see $$log"; \
	  exit 1; \
	fi; \
	grep -qx 'BENCH PASS' $$log || { grep -v '^BEAT \|^RING ' $$log | tail -20; echo "REGRESS FAIL $(1): no BENCH PASS, see $$log"; exit 1; }
endef

# One release's run of one test, with the ring monitor as a second top
define release_run
	$(call regress_run,release_$(1)/$(2),$(COMPARE_IHP_DEFINES),$(COMPARE_IHP_MODELS),$(REGRESS_BENCH) $(REGRESS_MONITOR) $(3),drz_tb $(REGRESS_MONITOR_TOP),$(4))
endef

define release_compare
	$(PYTHON) tests/compare/compare_release.py $(REGRESS_DIR)/release_1.0/$(1)/sim.log $(REGRESS_DIR)/release_1.1/$(1)/sim.log \
	  --names 1.0 1.1 --node 0x3A --free-registers 0 7
endef

.PHONY: regress-release regress-release-bad regress-1.0-workload regress-1.1-workload regress-1.0-framing regress-1.1-framing

# The runs go one after the other, even under -j, to keep to their threads.
.NOTPARALLEL: regress-release compare-sky130-eco

regress-release: regress-1.0-workload regress-1.1-workload regress-1.0-framing regress-1.1-framing
	$(call release_compare,workload)
	$(call release_compare,framing)

regress-1.0-workload:
	$(call release_run,1.0,workload,$(REGRESS_1_0_NETLISTS),$(REGRESS_WORKLOAD))

regress-1.1-workload:
	$(call release_run,1.1,workload,$(REGRESS_1_1_NETLISTS),$(REGRESS_WORKLOAD))

regress-1.0-framing:
	$(call release_run,1.0,framing,$(REGRESS_1_0_NETLISTS),$(REGRESS_FRAMING))

regress-1.1-framing:
	$(call release_run,1.1,framing,$(REGRESS_1_1_NETLISTS),$(REGRESS_FRAMING))

# The comparison on bad copies of the last regress-release's logs
regress-release-bad:
	@for log in $(foreach release,1.0 1.1,$(foreach test,workload framing,$(REGRESS_DIR)/release_$(release)/$(test)/sim.log)); do \
	  [ -f $$log ] || { echo "REGRESS FAIL: no $$log, run regress-release first"; exit 1; }; \
	done
	$(foreach test,workload framing,$(PYTHON) tests/compare/test_release.py $(REGRESS_DIR)/release_1.0/$(test)/sim.log \
	  $(REGRESS_DIR)/release_1.1/$(test)/sim.log --out $(REGRESS_DIR)/bad/$(test) &&) true

# sky130 reference of release 1.1
#
# Both levels are synthesized with the released script from inside the
# patched copy, whose rtl/ and constraints/ it then reads.
REGRESS_SKY130 = $(REGRESS_ECO)/synth/sky130
REGRESS_SKY130_NETLIST = $(REGRESS_SKY130)/drz_top_full.v

# The patched bench, from the copy that flow/eco.mk makes
REGRESS_ECO_PATCHED = $(REGRESS_ECO)/src/patched
REGRESS_ECO_BENCH = $(REGRESS_ECO)/src/tb/drz_model.sv $(REGRESS_ECO)/src/tb/drz_tb.sv
$(REGRESS_ECO_BENCH): $(REGRESS_ECO_PATCHED) ;

$(REGRESS_SKY130)/drz_band.sha $(REGRESS_SKY130)/drz_top.sha: $(REGRESS_ECO_PATCHED) $(SYNTH_SCRIPT) $(SIGNOFF_SDC) $(SKY130_SLOW_LIBS) $(SKY130_LEFS) FORCE
	@[ -f $(REGRESS_ECO)/src/patched ] || { echo "REGRESS FAIL: no patched copy in $(REGRESS_ECO)/src"; exit 1; }
	@mkdir -p $(dir $@)
	@{ $(SYNTH) --version; sha256sum $(SYNTH_SCRIPT) $(SIGNOFF_SDC) $(SKY130_SLOW_LIBS) $(SKY130_LEFS); \
	  cd $(REGRESS_ECO)/src && sha256sum $$(find rtl constraints -type f | sort); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(REGRESS_SKY130)/drz_band.v $(REGRESS_SKY130)/drz_top.v: $(REGRESS_SKY130)/%.v: $(REGRESS_SKY130)/%.sha
	@mkdir -p $(REGRESS_SKY130)/$*
	@start=$$(date +%s); \
	cd $(REGRESS_ECO)/src && $(SYNTH) --run-record $(abspath $(REGRESS_SKY130))/$*/run.json $(abspath $(SYNTH_SCRIPT)) \
	  sky130 $* $(abspath $@) $(abspath $(REGRESS_SKY130))/$* \
	  > $(abspath $(REGRESS_SKY130))/$*/synth.log 2>&1 || { tail -20 $(abspath $(REGRESS_SKY130))/$*/synth.log; exit 1; }; \
	echo "REGRESS synthesis sky130 $*: $$(( $$(date +%s) - start )) s"
	@cat $(REGRESS_SKY130)/$*/summary.txt

# The whole reference: the top, whose partitions are left as instances,
# followed by the partition's own module
$(REGRESS_SKY130_NETLIST): $(REGRESS_SKY130)/drz_top.v $(REGRESS_SKY130)/drz_band.v
	cat $^ > $@

.PHONY: compare-sky130-eco regress-eco-ihp regress-eco-sky130

compare-sky130-eco: regress-eco-ihp regress-eco-sky130
	$(PYTHON) tests/compare/compare_traces.py $(REGRESS_DIR)/eco_ihp/sim.log $(REGRESS_DIR)/eco_sky130/sim.log \
	  --names ihp_1.1 sky130_1.1

regress-eco-ihp: $(REGRESS_ECO_BENCH)
	@echo "REGRESS bench: $(REGRESS_ECO_BENCH)"
	$(call regress_run,eco_ihp,$(COMPARE_IHP_DEFINES),$(COMPARE_IHP_MODELS),$(REGRESS_ECO_BENCH) $(REGRESS_1_1_NETLISTS),drz_tb,$(REGRESS_WORKLOAD))

regress-eco-sky130: $(REGRESS_SKY130_NETLIST) $(REGRESS_ECO_BENCH) tests/compare/quiet_memories.py
	@mkdir -p $(REGRESS_DIR)/eco_sky130
	@echo "REGRESS bench: $(REGRESS_ECO_BENCH)"
	$(PYTHON) tests/compare/quiet_memories.py $(REGRESS_SKY130_NETLIST) --top drz_top --scope drz_tb.dut \
	  --master $(COMPARE_SKY130_MACRO) --parameter VERBOSE=0 --expect 16 --module $(COMPARE_QUIET_TOP) \
	  --out $(REGRESS_DIR)/eco_sky130/quiet.sv
	$(call regress_run,eco_sky130,$(COMPARE_SKY130_DEFINES),$(COMPARE_SKY130_MODELS),$(REGRESS_ECO_BENCH) $(REGRESS_SKY130_NETLIST) $(REGRESS_DIR)/eco_sky130/quiet.sv,drz_tb $(COMPARE_QUIET_TOP),$(REGRESS_WORKLOAD))

# Release 1.2 against release 1.1
#
# The 130 MHz grade is a new layout of release 1.1's netlists, so every
# beat and every ring byte must match, the read data of ABORT_COUNT and ID
# included. Both releases run release 1.1's patched bench with the ring
# monitor, into folders of their own.
REGRESS_130_DIR = $(REGRESS_DIR)/grade130
REGRESS_1_2_NETLISTS = $(BUILD)/drz_band_130/final.v $(BUILD)/drz_top_130/final.v
REGRESS_ABORTS = +test=aborts +seed=13

define release_130_run
	$(call regress_run,grade130/$(1)/$(2),$(COMPARE_IHP_DEFINES),$(COMPARE_IHP_MODELS),$(REGRESS_ECO_BENCH) $(REGRESS_MONITOR) $(3),drz_tb $(REGRESS_MONITOR_TOP),$(4))
endef

define release_130_compare
	$(PYTHON) tests/compare/compare_release.py $(REGRESS_130_DIR)/1.1/$(1)/sim.log $(REGRESS_130_DIR)/1.2/$(1)/sim.log \
	  --names 1.1 1.2 --node 0x3A --free-registers
endef

.PHONY: regress-130 regress-130-bad regress-130-1.1-workload regress-130-1.2-workload
.PHONY: regress-130-1.1-aborts regress-130-1.2-aborts compare-sky130-130 regress-130-ihp
.NOTPARALLEL: regress-130 compare-sky130-130

regress-130: regress-130-1.1-workload regress-130-1.2-workload regress-130-1.1-aborts regress-130-1.2-aborts
	$(call release_130_compare,workload)
	$(call release_130_compare,aborts)

regress-130-1.1-workload: $(REGRESS_ECO_BENCH)
	$(call release_130_run,1.1,workload,$(REGRESS_1_1_NETLISTS),$(REGRESS_WORKLOAD))

regress-130-1.2-workload: $(REGRESS_ECO_BENCH)
	$(call release_130_run,1.2,workload,$(REGRESS_1_2_NETLISTS),$(REGRESS_WORKLOAD))

regress-130-1.1-aborts: $(REGRESS_ECO_BENCH)
	$(call release_130_run,1.1,aborts,$(REGRESS_1_1_NETLISTS),$(REGRESS_ABORTS))

regress-130-1.2-aborts: $(REGRESS_ECO_BENCH)
	$(call release_130_run,1.2,aborts,$(REGRESS_1_2_NETLISTS),$(REGRESS_ABORTS))

# The strict comparison on bad copies of the last regress-130's logs, in
# which a changed read data byte of register 7 must now fail too
regress-130-bad:
	@for log in $(foreach release,1.1 1.2,$(foreach test,workload aborts,$(REGRESS_130_DIR)/$(release)/$(test)/sim.log)); do \
	  [ -f $$log ] || { echo "REGRESS FAIL: no $$log, run regress-130 first"; exit 1; }; \
	done
	$(foreach test,workload aborts,$(PYTHON) tests/compare/test_release.py $(REGRESS_130_DIR)/1.1/$(test)/sim.log \
	  $(REGRESS_130_DIR)/1.2/$(test)/sim.log --out $(REGRESS_130_DIR)/bad/$(test) --names 1.1 1.2 --free-registers &&) true

# The sky130 reference of release 1.1's RTL against release 1.2's netlists
compare-sky130-130: regress-130-ihp regress-eco-sky130
	$(PYTHON) tests/compare/compare_traces.py $(REGRESS_130_DIR)/ihp_1.2/sim.log $(REGRESS_DIR)/eco_sky130/sim.log \
	  --names ihp_1.2 sky130_1.1

regress-130-ihp: $(REGRESS_ECO_BENCH)
	@echo "REGRESS bench: $(REGRESS_ECO_BENCH)"
	$(call regress_run,grade130/ihp_1.2,$(COMPARE_IHP_DEFINES),$(COMPARE_IHP_MODELS),$(REGRESS_ECO_BENCH) $(REGRESS_1_2_NETLISTS),drz_tb,$(REGRESS_WORKLOAD))

# Release 1.3: the base against release 1.2, and the change against the base
#
# The base is a new layout of release 1.2's netlists with spare cells, so
# every beat and ring byte must match release 1.2's, the read data of every
# register included. The change may differ only in the ID read.
#
# Both sides of each comparison run release 1.1's patched bench, which the
# base passes. Release 1.3's bench is a patch of its own that can add or
# change stimulus, and the base would fail its ID checks, so it cannot serve
# as common ground. The change runs a copy of release 1.1's bench in which
# the three places that expect ID 0x445A0002 expect 0x445A0003 and nothing
# else differs, so that its bench still checks every read in full.
REGRESS_1_3_DIR = $(REGRESS_DIR)/release_1_3
REGRESS_1_3_BASE_NETLISTS = $(R13_BAND_OUT)/final.v $(R13_TOP_OUT)/final.v
REGRESS_1_3_NETLISTS = $(R13_BAND_OUT)/final.v $(R13_ECO_OUT)/final.v
REGRESS_1_3_BENCH = $(REGRESS_1_3_DIR)/bench/drz_model.sv $(REGRESS_1_3_DIR)/bench/drz_tb.sv

# Release 1.3 runs at 130 MHz, so its runs take the bench's clock at that
# period, which sets how the core and ring clocks meet.
REGRESS_1_3_WORKLOAD = $(REGRESS_WORKLOAD) +period_ns=7.692
REGRESS_1_3_ABORTS = $(REGRESS_ABORTS) +period_ns=7.692

$(REGRESS_1_3_BENCH) &: $(REGRESS_ECO_BENCH)
	@mkdir -p $(REGRESS_1_3_DIR)/bench
	$(foreach file,$(REGRESS_ECO_BENCH),sed 's/445A_0002/445A_0003/g' $(file) > $(REGRESS_1_3_DIR)/bench/$(notdir $(file)) &&) true
	@changed=$$({ $(foreach file,$(REGRESS_ECO_BENCH),diff $(file) $(REGRESS_1_3_DIR)/bench/$(notdir $(file));) } | grep -c '^>'); \
	[ "$$changed" = 3 ] || { echo "REGRESS FAIL: the bench of the change differs in $$changed lines, not 3"; \
	  rm -f $(REGRESS_1_3_BENCH); exit 1; }

# $(1) release folder, $(2) test, $(3) bench, $(4) netlists, $(5) bench arguments
define release_1_3_run
	$(call regress_run,release_1_3/$(1)/$(2),$(COMPARE_IHP_DEFINES),$(COMPARE_IHP_MODELS),$(3) $(REGRESS_MONITOR) $(4),drz_tb $(REGRESS_MONITOR_TOP),$(5))
endef

define release_1_3_compare
	$(PYTHON) tests/compare/compare_release.py $(REGRESS_1_3_DIR)/1.2/$(1)/sim.log $(REGRESS_1_3_DIR)/base/$(1)/sim.log \
	  --names 1.2 base --node 0x3A --free-registers
endef

# The change against the base, in one shell command so that the bad case
# can expect it to fail. The comparison lets the four data bytes of every
# reply to a read of register 0 differ. Of those, only the first (ID[7:0])
# may, from 02 in the base to 03 in the change, and it must in every ID read
# that was done, so the count of differing bytes is a quarter of the free
# ones. $(1) base log, $(2) log of the change, $(3) output file
define release_1_3_change_compare
{ $(PYTHON) tests/compare/compare_release.py $(1) $(2) --names base 1.3 --node 0x3A --free-registers 0 > $(3); \
status=$$?; cat $(3); \
if [ $$status -ne 0 ]; then false; \
else free=$$(sed -n 's/.*compared, \([0-9]*\) of them free (read data of registers 0), [0-9]* differ$$/\1/p' $(3)); \
  if [ -z "$$free" ]; then echo "CHANGE FAIL: no comparison figures in $(3)"; false; \
  else grep '^RING ' $(1) | cut -d' ' -f4 > $(3).base && grep '^RING ' $(2) | cut -d' ' -f4 > $(3).change \
    && paste -d' ' $(3).base $(3).change | awk -v free=$$free ' \
      $$1 != $$2 { differ++; if (($$1 != "02" || $$2 != "03") && !line) { line = NR; base = $$1; change = $$2 } } \
      END { \
        if (line) { printf "CHANGE FAIL: ring byte %d is %s in the base and %s in the change, not ID[7:0] from 02 to 03\n", line - 1, base, change; exit 1 } \
        if (4 * differ != free) { printf "CHANGE FAIL: %d of %d ID reads differ in ID[7:0]\n", differ, free / 4; exit 1 } \
        printf "CHANGE %d ID reads differ in ID[7:0] alone, 02 in the base and 03 in the change\n", differ }'; \
  fi; \
fi; }
endef

.PHONY: regress-1-3 regress-1-3-bad regress-1-3-eco regress-1-3-eco-bad compare-sky130-1-3
.PHONY: regress-1-3-1.2-workload regress-1-3-1.2-aborts regress-1-3-base-workload regress-1-3-base-aborts
.PHONY: regress-1-3-change-workload regress-1-3-change-aborts regress-1-3-ihp regress-1-3-sky130
.NOTPARALLEL: regress-1-3 regress-1-3-eco compare-sky130-1-3

regress-1-3: regress-1-3-1.2-workload regress-1-3-base-workload regress-1-3-1.2-aborts regress-1-3-base-aborts
	$(call release_1_3_compare,workload)
	$(call release_1_3_compare,aborts)

regress-1-3-eco: regress-1-3-base-workload regress-1-3-change-workload regress-1-3-base-aborts regress-1-3-change-aborts
	@$(foreach test,workload aborts,$(call release_1_3_change_compare,$(REGRESS_1_3_DIR)/base/$(test)/sim.log,$(REGRESS_1_3_DIR)/1.3/$(test)/sim.log,$(REGRESS_1_3_DIR)/compare_$(test).txt) &&) true

regress-1-3-1.2-workload: $(REGRESS_ECO_BENCH)
	$(call release_1_3_run,1.2,workload,$(REGRESS_ECO_BENCH),$(REGRESS_1_2_NETLISTS),$(REGRESS_1_3_WORKLOAD))

regress-1-3-1.2-aborts: $(REGRESS_ECO_BENCH)
	$(call release_1_3_run,1.2,aborts,$(REGRESS_ECO_BENCH),$(REGRESS_1_2_NETLISTS),$(REGRESS_1_3_ABORTS))

regress-1-3-base-workload: $(REGRESS_ECO_BENCH)
	$(call release_1_3_run,base,workload,$(REGRESS_ECO_BENCH),$(REGRESS_1_3_BASE_NETLISTS),$(REGRESS_1_3_WORKLOAD))

regress-1-3-base-aborts: $(REGRESS_ECO_BENCH)
	$(call release_1_3_run,base,aborts,$(REGRESS_ECO_BENCH),$(REGRESS_1_3_BASE_NETLISTS),$(REGRESS_1_3_ABORTS))

regress-1-3-change-workload: $(REGRESS_1_3_BENCH)
	$(call release_1_3_run,1.3,workload,$(REGRESS_1_3_BENCH),$(REGRESS_1_3_NETLISTS),$(REGRESS_1_3_WORKLOAD))

regress-1-3-change-aborts: $(REGRESS_1_3_BENCH)
	$(call release_1_3_run,1.3,aborts,$(REGRESS_1_3_BENCH),$(REGRESS_1_3_NETLISTS),$(REGRESS_1_3_ABORTS))

# Bad copies of the last runs' logs
#
# The base against release 1.2 is the strict comparison, as for release
# 1.2. For the change, the comparison's own cases run with register 0
# free, and the whole check must then fail on three of its copies: a read
# of register 0 whose last data byte was changed, which the comparison
# lets through, a changed data byte of another register's read, and the
# base against itself, in which the ID reads do not differ.
REGRESS_1_3_BAD = $(REGRESS_1_3_DIR)/bad

define release_1_3_logs
	@for log in $(foreach release,$(1),$(foreach test,workload aborts,$(REGRESS_1_3_DIR)/$(release)/$(test)/sim.log)); do \
	  [ -f $$log ] || { echo "REGRESS FAIL: no $$log, run $(2) first"; exit 1; }; \
	done
endef

regress-1-3-bad:
	$(call release_1_3_logs,1.2 base,regress-1-3)
	$(foreach test,workload aborts,$(PYTHON) tests/compare/test_release.py $(REGRESS_1_3_DIR)/1.2/$(test)/sim.log \
	  $(REGRESS_1_3_DIR)/base/$(test)/sim.log --out $(REGRESS_1_3_BAD)/base/$(test) --names 1.2 base --free-registers &&) true

regress-1-3-eco-bad:
	$(call release_1_3_logs,base 1.3,regress-1-3-eco)
	$(foreach test,workload aborts,$(PYTHON) tests/compare/test_release.py $(REGRESS_1_3_DIR)/base/$(test)/sim.log \
	  $(REGRESS_1_3_DIR)/1.3/$(test)/sim.log --out $(REGRESS_1_3_BAD)/1.3/$(test) --names base 1.3 --free-registers 0 &&) true
	@set -e; bad=$(REGRESS_1_3_BAD)/1.3/aborts; \
	for case in read_0_data other_read_data; do \
	  if { $(call release_1_3_change_compare,$$bad/$${case}_base.log,$$bad/$${case}_1.3.log,$$bad/$$case.txt); }; then \
	    echo "CHECK FAIL: the change's comparison passed $$case"; exit 1; fi; \
	  echo "$$case: fail as it must"; \
	done; \
	log=$(REGRESS_1_3_DIR)/base/aborts/sim.log; \
	if { $(call release_1_3_change_compare,$$log,$$log,$$bad/unchanged.txt); }; then \
	  echo "CHECK FAIL: the change's comparison passed the base against itself"; exit 1; fi; \
	echo "unchanged: fail as it must"
	@echo "CHECK PASS: the change's comparison failed on each bad copy"

# sky130 reference of release 1.3
#
# Both levels are synthesized from inside the 1.3 copy, as for release 1.1,
# and run the workload against release 1.3's netlists, the change's top
# with the base's partition. Both sides are release 1.3, so both run the
# copy's own bench.
REGRESS_1_3_SKY130 = $(R13)/synth/sky130
REGRESS_1_3_SKY130_NETLIST = $(REGRESS_1_3_SKY130)/drz_top_full.v
REGRESS_1_3_COPY_BENCH = $(R13_SRC)/tb/drz_model.sv $(R13_SRC)/tb/drz_tb.sv
$(REGRESS_1_3_COPY_BENCH): $(R13_SRC)/patched ;

$(REGRESS_1_3_SKY130)/drz_band.sha $(REGRESS_1_3_SKY130)/drz_top.sha: $(R13_SRC)/patched $(SYNTH_SCRIPT) $(SIGNOFF_SDC) $(SKY130_SLOW_LIBS) $(SKY130_LEFS) FORCE
	@[ -f $(R13_SRC)/patched ] || { echo "REGRESS FAIL: no patched copy in $(R13_SRC)"; exit 1; }
	@mkdir -p $(dir $@)
	@{ $(SYNTH) --version; sha256sum $(SYNTH_SCRIPT) $(SIGNOFF_SDC) $(SKY130_SLOW_LIBS) $(SKY130_LEFS); \
	  cd $(R13_SRC) && sha256sum $$(find rtl constraints -type f | sort); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(REGRESS_1_3_SKY130)/drz_band.v $(REGRESS_1_3_SKY130)/drz_top.v: $(REGRESS_1_3_SKY130)/%.v: $(REGRESS_1_3_SKY130)/%.sha
	@mkdir -p $(REGRESS_1_3_SKY130)/$*
	@start=$$(date +%s); \
	cd $(R13_SRC) && $(SYNTH) --run-record $(abspath $(REGRESS_1_3_SKY130))/$*/run.json $(abspath $(SYNTH_SCRIPT)) \
	  sky130 $* $(abspath $@) $(abspath $(REGRESS_1_3_SKY130))/$* \
	  > $(abspath $(REGRESS_1_3_SKY130))/$*/synth.log 2>&1 || { tail -20 $(abspath $(REGRESS_1_3_SKY130))/$*/synth.log; exit 1; }; \
	echo "REGRESS synthesis sky130 1.3 $*: $$(( $$(date +%s) - start )) s"
	@cat $(REGRESS_1_3_SKY130)/$*/summary.txt

$(REGRESS_1_3_SKY130_NETLIST): $(REGRESS_1_3_SKY130)/drz_top.v $(REGRESS_1_3_SKY130)/drz_band.v
	cat $^ > $@

compare-sky130-1-3: regress-1-3-ihp regress-1-3-sky130
	$(PYTHON) tests/compare/compare_traces.py $(REGRESS_1_3_DIR)/ihp/sim.log $(REGRESS_1_3_DIR)/sky130/sim.log \
	  --names ihp_1.3 sky130_1.3

regress-1-3-ihp: $(REGRESS_1_3_COPY_BENCH)
	@echo "REGRESS bench: $(REGRESS_1_3_COPY_BENCH)"
	$(call regress_run,release_1_3/ihp,$(COMPARE_IHP_DEFINES),$(COMPARE_IHP_MODELS),$(REGRESS_1_3_COPY_BENCH) $(REGRESS_1_3_NETLISTS),drz_tb,$(REGRESS_1_3_WORKLOAD))

regress-1-3-sky130: $(REGRESS_1_3_SKY130_NETLIST) $(REGRESS_1_3_COPY_BENCH) tests/compare/quiet_memories.py
	@mkdir -p $(REGRESS_1_3_DIR)/sky130
	@echo "REGRESS bench: $(REGRESS_1_3_COPY_BENCH)"
	$(PYTHON) tests/compare/quiet_memories.py $(REGRESS_1_3_SKY130_NETLIST) --top drz_top --scope drz_tb.dut \
	  --master $(COMPARE_SKY130_MACRO) --parameter VERBOSE=0 --expect 16 --module $(COMPARE_QUIET_TOP) \
	  --out $(REGRESS_1_3_DIR)/sky130/quiet.sv
	$(call regress_run,release_1_3/sky130,$(COMPARE_SKY130_DEFINES),$(COMPARE_SKY130_MODELS),$(REGRESS_1_3_COPY_BENCH) $(REGRESS_1_3_SKY130_NETLIST) $(REGRESS_1_3_DIR)/sky130/quiet.sv,drz_tb $(COMPARE_QUIET_TOP),$(REGRESS_1_3_WORKLOAD))

.DEFAULT_GOAL := $(regress_default_goal)

# Release 1.3's bench run to ABORT_COUNT's limit, on the 1.3 RTL
#
# +test=abort_limit drives 65,535 aborts through the stream and then checks
# the count at 0xFFFF, during the ring reset and after rst_n. It takes
# minutes, so it runs here and not in the sign-off's list of bench runs.
# It took 684 s on one machine and more than the general 900 s time-out on
# a slower one, so it has an hour, as release 1.4's limit run.
REGRESS_1_3_RTL = $(addprefix $(R13_SRC)/,$(RTL_IHP))

.PHONY: abort-limit-1-3

abort-limit-1-3: REGRESS_TIMEOUT = 3600

abort-limit-1-3: src-1-3
	$(call regress_run,release_1_3/rtl/abort_limit,$(COMPARE_IHP_DEFINES),$(COMPARE_IHP_MODELS),$(REGRESS_1_3_RTL) $(R13_SRC)/tb/drz_model.sv $(R13_SRC)/tb/drz_tb.sv,drz_tb,+test=abort_limit +seed=14 +period_ns=7.692)
