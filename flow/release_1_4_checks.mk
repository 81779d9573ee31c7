# Release 1.4: the project's own checks on the 64-row derivative
#
# Each check is the release's check run on the derivative's files, into
# folders of their own, with the 1024 x 32 bank wherever a check names the
# memory. The layout checks read the routed levels and the sign-off runs of
# drz_band_t64 and drz_top_t64, and fail when one is missing rather than
# build it.
R14_SIGNOFF_BAND = $(BUILD)/signoff/drz_band_t64
R14_SIGNOFF_TOP = $(BUILD)/signoff/drz_top_t64

# The bank holds 1,024 words, so its address has 10 bits and a tile
# drains in 1,024 beats
R14_SRAM_ADDRESS_BITS = 10
R14_DRAIN_BEATS = 1024

R14_CHECK_VARS = LAYOUT_CHECKS_DIR=$(BUILD)/layout_checks_1_4 CHECKS_DIR=$(BUILD)/checks_1_4 \
  CHECKS_RTL=$(R14_SRC)/rtl CHECKS_SRAM=$(T64_SRAM) LAYOUT_CHECKS_SRAM=$(T64_SRAM) \
  CHECKS_LATENCY_OPTIONS='$(R14_LATENCY_OPTIONS)' CHECKS_XCHECK_OPTIONS='$(R14_XCHECK_OPTIONS)' \
  SCAN_BAND_DATABASE=$(T64_BAND_OUT)/final.odb SCAN_TOP_DATABASE=$(T64_TOP_OUT)/final.odb \
  FLAT_BAND_DIR=$(R14_SIGNOFF_BAND) FLAT_TOP_DIR=$(R14_SIGNOFF_TOP) \
  SIGNOFF_BAND_OUT=$(R14_SIGNOFF_BAND) SIGNOFF_TOP_OUT=$(R14_SIGNOFF_TOP) \
  TM2_GDS=$(T64_TOP_OUT)/final.gds GRID_BAND_LEF=$(T64_BAND_OUT)/drz_band.lef \
  GRID_SRAM_LEF=$(T64_SRAM_LEF)
R14_CHECKS = check-latency check-xcheck check-scan-band check-scan-top check-flat check-port-skew \
  check-port-skew-bad check-tm2 check-ir-sum check-em-band check-em-top

.PHONY: $(addsuffix -1-4,$(R14_CHECKS))

$(addsuffix -1-4,$(R14_CHECKS)): %-1-4: src-1-4
	$(MAKE) --no-print-directory $* $(R14_CHECK_VARS)

# Bad inputs of the bank settings: the derivative's RTL with the released
# memory and drain must fail both simulations, which shows that the checks
# above take the 1024 x 32 bank and do not pass by default.
R14_CHECK_BAD_VARS = CHECKS_DIR=$(BUILD)/checks_1_4_bad CHECKS_RTL=$(R14_SRC)/rtl CHECKS_SRAM=$(T64_SRAM)

.PHONY: check-latency-1-4-bad check-xcheck-1-4-bad

check-latency-1-4-bad: src-1-4
	! $(MAKE) --no-print-directory check-latency $(R14_CHECK_BAD_VARS)
	grep -qx 'CHECK FAIL 0 bank memories found below u_band0, expected 4' $(BUILD)/checks_1_4_bad/latency/sim.log
	@echo "CHECK PASS: the latency check found no 512 x 32 bank in the derivative"

check-xcheck-1-4-bad: src-1-4
	! $(MAKE) --no-print-directory check-xcheck $(R14_CHECK_BAD_VARS)
	grep -q '^CHECK FAIL [0-9]* output beats seen, expected 512' $(BUILD)/checks_1_4_bad/xcheck/sim.log
	@echo "CHECK PASS: the reset check failed on the released drain of 512 beats"

# Floorplan and scan targets
#
# The derivative's settings override the release's, so both are read in
# that order. Its floorplan puts the SRAM pairs 10 to 20 um from the core's
# north and south edges, against 20 to 40 um at release, to keep the
# partition near 3:1 around the taller macros.
.PHONY: band-1-4-check top-1-4-check

band-1-4-check: $(T64_BAND_OUT)/placed.def
	$(PYTHON) flow/check_floorplan.py --level partition --def $< \
	  --settings flow/drz_band/settings.tcl $(T64_BAND_SETTINGS) --lef $(T64_KIT_LEFS) \
	  --sram $(T64_SRAM) --sram-edge-margin 10 20

top-1-4-check: $(T64_TOP_OUT)/placed.def
	$(PYTHON) flow/check_floorplan.py --level top --def $< \
	  --settings flow/drz_top/settings.tcl $(T64_TOP_SETTINGS) --lef $(T64_KIT_LEFS) $(T64_BAND_OUT)/drz_band.lef
