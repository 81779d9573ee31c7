# Release 1.5: the patched sources of the memory self-test release
#
# Release 1.1's and 1.3's patches and then release 1.5's, applied to a copy
# of the released sources as for release 1.4, so the released sources and
# every earlier release stay as they are. The controller, rtl/drz_mbist.sv,
# is not patched: the copy holds it as it stands in the checkout, and
# release 1.5's file lists read it from the checkout.
R15 = $(BUILD)/release_1_5
R15_SRC = $(R15)/src
R15_PATCHES = eco/rtl.patch eco/bench.patch eco/rtl_1_3.patch eco/bench_1_3.patch \
  eco/rtl_1_5.patch eco/bench_1_5.patch

$(R15)/src.sha: $(R15_PATCHES) $(ECO_COPIED_FILES) FLOW_ALWAYS
	@mkdir -p $(R15)
	@sha256sum $(filter-out FLOW_ALWAYS,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(R15_SRC)/patched: $(R15)/src.sha
	rm -rf $(R15_SRC)
	mkdir -p $(R15_SRC)
	tar cf - $(ECO_COPIED) | tar xf - -C $(R15_SRC)
	$(foreach patch,$(R15_PATCHES),patch -p1 -d $(R15_SRC) --no-backup-if-mismatch < $(patch) &&) true
	touch $@

.PHONY: src-1-5

src-1-5: $(R15_SRC)/patched
