# Release 1.4: the 64-row derivative, a pair of levels of its own
# (drz_band_t64 under drz_top_t64) with 1024 x 32 banks

# Sources of the derivative
#
# Release 1.1's and 1.3's patches and then the derivative's, applied to a
# copy of the released sources, so the released sources and every earlier
# release stay as they are.
R14 = $(BUILD)/release_1_4
R14_SRC = $(R14)/src
R14_PATCHES = eco/rtl.patch eco/bench.patch eco/rtl_1_3.patch eco/bench_1_3.patch \
  eco/rtl_t64.patch eco/bench_t64.patch

$(R14)/src.sha: $(R14_PATCHES) $(ECO_COPIED_FILES) FLOW_ALWAYS
	@mkdir -p $(R14)
	@sha256sum $(filter-out FLOW_ALWAYS,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(R14_SRC)/patched: $(R14)/src.sha
	rm -rf $(R14_SRC)
	mkdir -p $(R14_SRC)
	tar cf - $(ECO_COPIED) | tar xf - -C $(R14_SRC)
	$(foreach patch,$(R14_PATCHES),patch -p1 -d $(R14_SRC) --no-backup-if-mismatch < $(patch) &&) true
	touch $@

.PHONY: src-1-4

src-1-4: $(R14_SRC)/patched
