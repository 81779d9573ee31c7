# Release 1.5: the project's own checks on the memory self-test release
#
# Each check is the release's check run on release 1.5's files, into
# folders of their own. The simulations read the patched copy, whose
# rtl/drz_mbist.sv is the checkout's. The layout checks read the routed
# levels and the sign-off runs of drz_band_1_5 and drz_top_1_5, and fail when
# a run is missing, or older than the DEF of the level that it judged,
# rather than build it.
R15_SIGNOFF_BAND ?= $(BUILD)/signoff/drz_band_1_5
R15_SIGNOFF_TOP ?= $(BUILD)/signoff/drz_top_1_5

R15_CHECK_VARS = LAYOUT_CHECKS_DIR=$(BUILD)/layout_checks_1_5 CHECKS_DIR=$(BUILD)/checks_1_5 \
  CHECKS_RTL=$(R15_SRC)/rtl \
  SCAN_BAND_DATABASE=$(R15_BAND_OUT)/final.odb SCAN_TOP_DATABASE=$(R15_TOP_OUT)/final.odb \
  FLAT_BAND_DIR=$(R15_SIGNOFF_BAND) FLAT_TOP_DIR=$(R15_SIGNOFF_TOP) \
  SIGNOFF_BAND_OUT=$(R15_SIGNOFF_BAND) SIGNOFF_TOP_OUT=$(R15_SIGNOFF_TOP) \
  TM2_GDS=$(R15_TOP_OUT)/final.gds GRID_BAND_LEF=$(R15_BAND_OUT)/drz_band.lef
R15_CHECKS = check-latency check-xcheck check-scan-band check-scan-top check-flat check-port-skew \
  check-port-skew-bad check-tm2 check-ir-sum check-em-band check-em-top

# Sign-off runs that each check reads, by level
check-flat-1-5 check-port-skew-1-5 check-port-skew-bad-1-5 check-ir-sum-1-5: R15_READS = BAND TOP
check-em-band-1-5: R15_READS = BAND
check-em-top-1-5: R15_READS = TOP

# $(1) sign-off folder, $(2) the level's DEF
define r15_signoff_current
	@[ -f $(1)/report.json ] || { echo "CHECK FAIL: no sign-off run in $(1)"; exit 1; }
	@[ -f $(2) ] || { echo "CHECK FAIL: no layout $(2)"; exit 1; }
	@[ $(1)/report.json -nt $(2) ] \
	  || { echo "CHECK FAIL: the sign-off run in $(1) is older than $(2)"; exit 1; }

endef

.PHONY: $(addsuffix -1-5,$(R15_CHECKS))

$(addsuffix -1-5,$(R15_CHECKS)): %-1-5:
	$(foreach level,$(R15_READS),$(call r15_signoff_current,$(R15_SIGNOFF_$(level)),$(R15_$(level)_OUT)/final.def))
	$(MAKE) --no-print-directory $* $(R15_CHECK_VARS)

check-latency-1-5 check-xcheck-1-5: $(R15_SRC)/patched
check-scan-band-1-5: $(R15_BAND_OUT)/final.odb
check-scan-top-1-5: $(R15_BAND_OUT)/final.odb $(R15_TOP_OUT)/final.odb
check-tm2-1-5: $(R15_TOP_OUT)/final.gds
check-em-top-1-5: $(R15_BAND_OUT)/drz_band.lef

# Bad input of both simulations: release 1.5's sources with the
# controller's test enable set by reset instead of cleared. Every macro then
# stays on its test ports, which neither takes the accumulators' writes nor
# reads for them, and both checks must fail. This shows that they simulate
# the controller and the macros' port multiplexer, and do not pass with the
# test ports left out.
R15_CHECK_BAD = $(BUILD)/checks_1_5_bad
R15_CHECK_BAD_VARS = CHECKS_DIR=$(R15_CHECK_BAD) CHECKS_RTL=$(R15_CHECK_BAD)/rtl

$(R15_CHECK_BAD)/rtl/drz_mbist.sv: $(R15_SRC)/patched
	rm -rf $(R15_CHECK_BAD)/rtl
	mkdir -p $(R15_CHECK_BAD)
	cp -r $(R15_SRC)/rtl $(R15_CHECK_BAD)/rtl
	sed -i 's/^      enable <= 1.b0;$$/      enable <= 1'"'"'b1;/' $@
	@changed=$$(diff $(R15_SRC)/rtl/drz_mbist.sv $@ | grep -c '^>'); \
	[ "$$changed" = 1 ] || { echo "CHECK FAIL: the bad copy changes $$changed lines of the controller, not 1"; \
	  rm -f $@; exit 1; }

.PHONY: check-latency-1-5-bad check-xcheck-1-5-bad

check-latency-1-5-bad: $(R15_CHECK_BAD)/rtl/drz_mbist.sv
	! $(MAKE) --no-print-directory check-latency $(R15_CHECK_BAD_VARS)
	grep -q '^CHECK FAIL no write of pixel [0-9]* seen' $(R15_CHECK_BAD)/latency/sim.log
	@echo "CHECK PASS: the latency check saw no accumulator write with the macros held on their test ports"

check-xcheck-1-5-bad: $(R15_CHECK_BAD)/rtl/drz_mbist.sv
	! $(MAKE) --no-print-directory check-xcheck $(R15_CHECK_BAD_VARS)
	grep -q '^CHECK FAIL clk cycle [0-9]*: m_axis_t\(data\|user\) is' $(R15_CHECK_BAD)/xcheck/sim.log
	@echo "CHECK PASS: the reset check found unknown output beats with the macros held on their test ports"
