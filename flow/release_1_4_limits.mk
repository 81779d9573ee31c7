# Release 1.4: the bench run to ABORT_COUNT's limit on the derivative's RTL
#
# +test=abort_limit drives 65,535 aborts through the stream, three more at
# 0xFFFF, one during rst_ring_n, a drained tile, and one after rst_n has
# cleared the count. At 64 rows each abort takes about 1,036 cycles, so the
# run is about 68 million cycles and stays out of the sign-off's list.
R14_LIMIT = $(R14)/abort_limit
R14_LIMIT_RUN = +test=abort_limit +seed=14 +period_ns=8.695
R14_LIMIT_ABORTS = 65540
R14_LIMIT_TIMEOUT = 3600
R14_LIMIT_THREADS ?= 4
R14_LIMIT_DESIGN = designs/drz_top_t64.json
R14_LIMIT_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
R14_LIMIT_MODELS = $(R14_LIMIT_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(R14_LIMIT_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(R14_LIMIT_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(R14_LIMIT_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_1024x32_c2_bm_bist.v

# Build and run of the bench on one RTL folder: $(1) run folder, $(2) RTL
#
# The sources are the design file's, with its RTL folder replaced by $(2).
# The build is optimized, unlike the mutant runner's. It takes about 9 min
# and then runs the 68 million cycles in about 10, where an unoptimized
# build would run them in about 45. The run fails on a missing file, a
# time-out, a simulator error, an ERROR line, no BENCH PASS, or an abort
# total other than 65,540, which would mean that the run stopped short.
define r14_limit_run
	command -v verilator > /dev/null || { echo "LIMIT FAIL: verilator not found on PATH"; exit 1; }; \
	for file in $(R14_LIMIT_MODELS) $(R14_LIMIT_DESIGN); do \
	  [ -f $$file ] || { echo "LIMIT FAIL: missing $$file"; exit 1; }; \
	done; \
	rm -rf $(1)/obj $(1)/sim.log $(1)/build.log $(1)/seconds; \
	mkdir -p $(1); \
	$(PYTHON) -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $(R14_LIMIT_DESIGN) \
	  | sed 's|^build/release_1_4/src/rtl/|$(2)/|' > $(1)/sources.f; \
	$(PYTHON) -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(R14_LIMIT_DESIGN) \
	  | sed 's|^build/release_1_4/src/|$(R14_SRC)/|' >> $(1)/sources.f; \
	while read -r file; do [ -f $$file ] || { echo "LIMIT FAIL: missing $$file"; exit 1; }; done < $(1)/sources.f; \
	start=$$(date +%s); \
	verilator --binary --timing -j $(R14_LIMIT_THREADS) --Mdir $(1)/obj --top-module drz_tb \
	  --timescale 1ns/1ps +define+FUNCTIONAL -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
	  $(R14_LIMIT_MODELS) -f $(1)/sources.f > $(1)/build.log 2>&1 \
	  || { tail -20 $(1)/build.log; echo "LIMIT FAIL: bench build failed, see $(1)/build.log"; exit 1; }; \
	echo "LIMIT build: $$(( $$(date +%s) - start )) s"; \
	start=$$(date +%s); \
	status=0; \
	timeout $(R14_LIMIT_TIMEOUT) $(1)/obj/Vdrz_tb $(R14_LIMIT_RUN) > $(1)/sim.log 2>&1 || status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	echo $$seconds > $(1)/seconds; \
	log=$(1)/sim.log; \
	grep -v '^BEAT \|^RING ' $$log | tail -12; \
	echo "LIMIT run: exit $$status, $$seconds s"; \
	if [ $$status -eq 124 ]; then echo "LIMIT FAIL: time-out after $(R14_LIMIT_TIMEOUT) s"; exit 1; fi; \
	if [ $$status -ne 0 ]; then echo "LIMIT FAIL: simulator exit $$status, see $$log"; exit 1; fi; \
	if grep -q '^ERROR' $$log; then echo "LIMIT FAIL: errors in $$log"; exit 1; fi; \
	[ "$$(grep '^BENCH' $$log | tail -1)" = "BENCH PASS" ] || { echo "LIMIT FAIL: no BENCH PASS, see $$log"; exit 1; }; \
	aborted=$$(sed -n 's/^abort_limit: .* \([0-9]*\) aborted,.*/\1/p' $$log); \
	[ "$$aborted" = "$(R14_LIMIT_ABORTS)" ] || { echo "LIMIT FAIL: $${aborted:-no} aborts counted, expected $(R14_LIMIT_ABORTS)"; exit 1; }
endef

.PHONY: abort-limit-1-4 abort-limit-1-4-bad

abort-limit-1-4: $(R14_SRC)/patched
	@$(call r14_limit_run,$(R14_LIMIT)/rtl,$(R14_SRC)/rtl)
	@echo "CHECK PASS: ABORT_COUNT held at 0xFFFF through $(R14_LIMIT_ABORTS) aborts and cleared by rst_n"

# Bad case: the derivative's RTL with release 1.1's register file count,
# which wraps. The run must fail at the first abort after 0xFFFF.
R14_LIMIT_SATURATION = framing_error_event && !abort_count_full

abort-limit-1-4-bad: $(R14_SRC)/patched
	rm -rf $(R14_LIMIT)/wrap
	mkdir -p $(R14_LIMIT)/wrap
	cp -r $(R14_SRC)/rtl $(R14_LIMIT)/wrap/rtl
	[ "$$(grep -c -F '$(R14_LIMIT_SATURATION)' $(R14_LIMIT)/wrap/rtl/drz_regs.sv)" = 1 ] \
	  || { echo "CHECK FAIL: the count's hold is not found once in drz_regs.sv"; exit 1; }
	sed -i 's/$(R14_LIMIT_SATURATION)/framing_error_event/' $(R14_LIMIT)/wrap/rtl/drz_regs.sv
	@if ( $(call r14_limit_run,$(R14_LIMIT)/wrap,$(R14_LIMIT)/wrap/rtl) ); then \
	  echo "CHECK FAIL: the run passed on a count that wraps"; exit 1; \
	fi
	grep -q '^ERROR.*ABORT_COUNT after abort 1 at 0xFFFF: register 7 reads 00000000, expected 0000ffff' \
	  $(R14_LIMIT)/wrap/sim.log
	@echo "CHECK PASS: the run failed on a count that wraps at 0xFFFF"
