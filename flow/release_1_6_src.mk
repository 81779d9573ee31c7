# Release 1.6: the patched sources of the 64-row derivative with the memory
# self-test
#
# Release 1.4's patches and then release 1.6's, applied to a copy of the
# released sources, so the released sources and every earlier release stay
# as they are. Unlike release 1.5, the copy's rtl/drz_mbist.sv is patched
# too, to take its address width from the bank depth.
R16 = $(BUILD)/release_1_6
R16_SRC = $(R16)/src
R16_PATCHES = eco/rtl.patch eco/bench.patch eco/rtl_1_3.patch eco/bench_1_3.patch \
  eco/rtl_t64.patch eco/bench_t64.patch eco/rtl_1_6.patch eco/bench_1_6.patch

$(R16)/src.sha: $(R16_PATCHES) $(ECO_COPIED_FILES) FLOW_ALWAYS
	@mkdir -p $(R16)
	@sha256sum $(filter-out FLOW_ALWAYS,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(R16_SRC)/patched: $(R16)/src.sha
	rm -rf $(R16_SRC)
	mkdir -p $(R16_SRC)
	tar cf - $(ECO_COPIED) | tar xf - -C $(R16_SRC)
	$(foreach patch,$(R16_PATCHES),patch -p1 -d $(R16_SRC) --no-backup-if-mismatch < $(patch) &&) true
	touch $@

.PHONY: src-1-6

src-1-6: $(R16_SRC)/patched

# Lint of both levels and the unit benches: the controller over 1,024
# words, and the wait for idle, run length and closing clear at the top.
# The bad case runs each bench on copies of the patched RTL with one thing
# broken, and passes only if every copy fails the checks it must.
.PHONY: unit-1-6 unit-1-6-bad

UNIT_THREADS ?= 4

unit-1-6: $(R16_SRC)/patched
	THREADS=$(UNIT_THREADS) bash tests/unit_1_6/run.sh

unit-1-6-bad: $(R16_SRC)/patched
	$(PYTHON) tests/unit_1_6/bad_cases.py $(R16_SRC)/rtl $(R16)/unit_bad $(UNIT_THREADS)
