# Release 1.6: the project's own checks on the derivative with the memory self-test
#
# Each check is the release's check run on release 1.6's files, into folders
# of their own, with release 1.4's 1024 x 32 bank wherever a check names the
# memory. The simulations read the patched copy, whose rtl/drz_mbist.sv is
# patched too. The layout checks read the routed levels and the sign-off
# runs of drz_band_t64_1_6 and drz_top_t64_1_6. They fail when a layout or a
# run is missing, or a run is older than the DEF of the level that it
# judged, rather than build it, so make signoff must lay out and sign off
# both levels first.
R16_SIGNOFF_BAND ?= $(BUILD)/signoff/drz_band_t64_1_6
R16_SIGNOFF_TOP ?= $(BUILD)/signoff/drz_top_t64_1_6

# Bank address width and drain length
R16_SRAM_ADDRESS_BITS = 10
R16_DRAIN_BEATS = 1024

R16_CHECK_VARS = LAYOUT_CHECKS_DIR=$(BUILD)/layout_checks_1_6 CHECKS_DIR=$(BUILD)/checks_1_6 \
  CHECKS_RTL=$(R16_SRC)/rtl CHECKS_SRAM=$(T64_SRAM) LAYOUT_CHECKS_SRAM=$(T64_SRAM) \
  CHECKS_LATENCY_OPTIONS='$(R16_LATENCY_OPTIONS)' CHECKS_XCHECK_OPTIONS='$(R16_XCHECK_OPTIONS)' \
  SCAN_BAND_DATABASE=$(R16_BAND_OUT)/final.odb SCAN_TOP_DATABASE=$(R16_TOP_OUT)/final.odb \
  FLAT_BAND_DIR=$(R16_SIGNOFF_BAND) FLAT_TOP_DIR=$(R16_SIGNOFF_TOP) \
  SIGNOFF_BAND_OUT=$(R16_SIGNOFF_BAND) SIGNOFF_TOP_OUT=$(R16_SIGNOFF_TOP) \
  TM2_GDS=$(R16_TOP_OUT)/final.gds GRID_BAND_LEF=$(R16_BAND_OUT)/drz_band.lef \
  GRID_SRAM_LEF=$(T64_SRAM_LEF)
R16_CHECKS = check-latency check-xcheck check-scan-band check-scan-top check-flat check-port-skew \
  check-port-skew-bad check-tm2 check-ir-sum check-em-band check-em-top

# Sign-off runs that each check reads, by level
check-flat-1-6 check-port-skew-1-6 check-port-skew-bad-1-6 check-ir-sum-1-6: R16_READS = BAND TOP
check-em-band-1-6: R16_READS = BAND
check-em-top-1-6: R16_READS = TOP

# Layout files that each check reads
check-scan-band-1-6: R16_LAYOUT = $(R16_BAND_OUT)/final.odb
check-scan-top-1-6: R16_LAYOUT = $(R16_BAND_OUT)/final.odb $(R16_TOP_OUT)/final.odb
check-tm2-1-6: R16_LAYOUT = $(R16_TOP_OUT)/final.def $(R16_TOP_OUT)/final.gds
check-em-top-1-6: R16_LAYOUT = $(R16_BAND_OUT)/drz_band.lef

# The GDS is merged by a rule of its own after the DEF, so a GDS older than
# the DEF belongs to an earlier layout and is not judged.
check-tm2-1-6: R16_AFTER_DEF = $(R16_TOP_OUT)/final.gds

# $(1) sign-off folder, $(2) the level's DEF
define r16_signoff_current
	@[ -f $(1)/report.json ] || { echo "CHECK FAIL: no sign-off run in $(1)"; exit 1; }
	@[ -f $(2) ] || { echo "CHECK FAIL: no layout $(2)"; exit 1; }
	@[ $(1)/report.json -nt $(2) ] \
	  || { echo "CHECK FAIL: the sign-off run in $(1) is older than $(2)"; exit 1; }

endef

.PHONY: $(addsuffix -1-6,$(R16_CHECKS))

$(addsuffix -1-6,$(R16_CHECKS)): %-1-6:
	@for file in $(R16_LAYOUT); do \
	  [ -f $$file ] || { echo "CHECK FAIL: no layout $$file"; exit 1; }; \
	done
	@for file in $(R16_AFTER_DEF); do \
	  [ $$file -nt $(R16_TOP_OUT)/final.def ] || { echo "CHECK FAIL: $$file is older than $(R16_TOP_OUT)/final.def"; exit 1; }; \
	done
	$(foreach level,$(R16_READS),$(call r16_signoff_current,$(R16_SIGNOFF_$(level)),$(R16_$(level)_OUT)/final.def))
	$(MAKE) --no-print-directory $* $(R16_CHECK_VARS)

check-latency-1-6 check-xcheck-1-6: $(R16_SRC)/patched

# Bad inputs of both simulations
#
# First, release 1.6's sources with release 1.4's bank settings left out:
# the benches then look for the 512 x 32 bank and a drain of 512 beats, and
# both checks must fail, which shows that they take the 1024 x 32 bank.
# Second, the settings kept and the controller's test enable set by reset
# instead of cleared: every macro then stays on its test ports, and both
# checks must fail, which shows that they simulate the patched controller
# and the macros' port multiplexer.
R16_CHECK_BAD = $(BUILD)/checks_1_6_bad
R16_CHECK_BAD_SETTINGS_VARS = CHECKS_DIR=$(R16_CHECK_BAD)/released_bank CHECKS_RTL=$(R16_SRC)/rtl \
  CHECKS_SRAM=$(T64_SRAM)
R16_CHECK_BAD_ENABLE_VARS = CHECKS_DIR=$(R16_CHECK_BAD)/enable_set CHECKS_RTL=$(R16_CHECK_BAD)/rtl \
  CHECKS_SRAM=$(T64_SRAM) CHECKS_LATENCY_OPTIONS='$(R16_LATENCY_OPTIONS)' \
  CHECKS_XCHECK_OPTIONS='$(R16_XCHECK_OPTIONS)'

$(R16_CHECK_BAD)/rtl/drz_mbist.sv: $(R16_SRC)/patched
	rm -rf $(R16_CHECK_BAD)/rtl
	mkdir -p $(R16_CHECK_BAD)
	cp -r $(R16_SRC)/rtl $(R16_CHECK_BAD)/rtl
	sed -i 's/^      enable <= 1.b0;$$/      enable <= 1'"'"'b1;/' $@
	@changed=$$(diff $(R16_SRC)/rtl/drz_mbist.sv $@ | grep -c '^>'); \
	[ "$$changed" = 1 ] || { echo "CHECK FAIL: the bad copy changes $$changed lines of the controller, not 1"; \
	  rm -f $@; exit 1; }

.PHONY: check-latency-1-6-bad check-xcheck-1-6-bad

check-latency-1-6-bad: $(R16_SRC)/patched $(R16_CHECK_BAD)/rtl/drz_mbist.sv
	! $(MAKE) --no-print-directory check-latency $(R16_CHECK_BAD_SETTINGS_VARS)
	grep -qx 'CHECK FAIL 0 bank memories found below u_band0, expected 4' $(R16_CHECK_BAD)/released_bank/latency/sim.log
	! $(MAKE) --no-print-directory check-latency $(R16_CHECK_BAD_ENABLE_VARS)
	grep -q '^CHECK FAIL no write of pixel [0-9]* seen' $(R16_CHECK_BAD)/enable_set/latency/sim.log
	@echo "CHECK PASS: the latency check found no 512 x 32 bank, and no accumulator write with the macros held on their test ports"

check-xcheck-1-6-bad: $(R16_SRC)/patched $(R16_CHECK_BAD)/rtl/drz_mbist.sv
	! $(MAKE) --no-print-directory check-xcheck $(R16_CHECK_BAD_SETTINGS_VARS)
	grep -q '^CHECK FAIL [0-9]* output beats seen, expected 512' $(R16_CHECK_BAD)/released_bank/xcheck/sim.log
	! $(MAKE) --no-print-directory check-xcheck $(R16_CHECK_BAD_ENABLE_VARS)
	grep -q '^CHECK FAIL clk cycle [0-9]*: m_axis_t\(data\|user\) is' $(R16_CHECK_BAD)/enable_set/xcheck/sim.log
	@echo "CHECK PASS: the reset check failed on a drain of 512 beats, and on unknown output beats with the macros held on their test ports"
