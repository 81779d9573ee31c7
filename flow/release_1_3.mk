# Release 1.3: spare cells in a new base of the 130 MHz grade, and a
# metal-only change on that base's routed top

# Sources of release 1.3
#
# Release 1.1's patches and then release 1.3's, applied to a copy of the
# released sources as for release 1.1.
R13 = $(BUILD)/release_1_3
R13_SRC = $(R13)/src
R13_PATCHES = eco/rtl.patch eco/bench.patch eco/rtl_1_3.patch eco/bench_1_3.patch

$(R13)/src.sha: $(R13_PATCHES) $(ECO_COPIED_FILES) FLOW_ALWAYS
	@mkdir -p $(R13)
	@sha256sum $(filter-out FLOW_ALWAYS,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(R13_SRC)/patched: $(R13)/src.sha
	rm -rf $(R13_SRC)
	mkdir -p $(R13_SRC)
	tar cf - $(ECO_COPIED) | tar xf - -C $(R13_SRC)
	$(foreach patch,$(R13_PATCHES),patch -p1 -d $(R13_SRC) --no-backup-if-mismatch < $(patch) &&) true
	touch $@

.PHONY: src-1-3

src-1-3: $(R13_SRC)/patched

# The base: release 1.2 with spare cells
#
# Each level starts from release 1.2's legal placement, the spare stage
# adds the groups and legalizes them, and the released scripts then run
# from the clock tree to the views with release 1.2's settings, into
# folders of their own. The SRAM check stops the partition after its tree
# as in release 1.2.
R13_BAND_OUT = $(BUILD)/drz_band_1_3
R13_TOP_OUT = $(BUILD)/drz_top_1_3
R13_BAND_SETTINGS = flow/release_1_3/drz_band/settings.tcl
R13_TOP_SETTINGS = flow/release_1_3/drz_top/settings.tcl

R13_BAND_VARS = FLOW_DESIGN=drz_band FLOW_OUT=$(R13_BAND_OUT) FLOW_NETLIST=$(G130_BAND_NETLIST) \
  FLOW_SDC=$(G130_BAND_SDC) FLOW_SETTINGS=$(R13_BAND_SETTINGS)
R13_TOP_VARS = FLOW_DESIGN=drz_top FLOW_OUT=$(R13_TOP_OUT) FLOW_NETLIST=$(G130_TOP_NETLIST) \
  FLOW_SDC=$(G130_TOP_SDC) FLOW_SETTINGS=$(R13_TOP_SETTINGS) \
  FLOW_BLOCK_LEF=$(R13_BAND_OUT)/drz_band.lef FLOW_BLOCK_VIEWS=$(R13_BAND_OUT)/drz_band

R13_BAND_VIEWS = $(R13_BAND_OUT)/drz_band.lef $(R13_BAND_OUT)/drz_band_slow.lib \
  $(R13_BAND_OUT)/drz_band_typ.lib $(R13_BAND_OUT)/drz_band_fast.lib
R13_TOP_VIEWS = $(R13_TOP_OUT)/drz_top.lef $(R13_TOP_OUT)/drz_top_slow.lib \
  $(R13_TOP_OUT)/drz_top_typ.lib $(R13_TOP_OUT)/drz_top_fast.lib

R13_SPARE_FILES = flow/release_1_3/spare_group.tcl
R13_BAND_INPUTS = $(R13_BAND_SETTINGS) $(R13_SPARE_FILES) $(G130_BAND_INPUTS)
R13_TOP_INPUTS = $(R13_TOP_SETTINGS) $(R13_SPARE_FILES) $(filter-out $(G130_BAND_VIEWS),$(G130_TOP_INPUTS)) \
  $(R13_BAND_VIEWS)

# $(1) output folder, $(2) release 1.2's folder, $(3) inputs, $(4) variables
define r13_level
$(1)/spares.sha: flow/spares.tcl $(2)/placed.odb $(3) FLOW_ALWAYS
	$$(flow_stamp)
$(1)/placed.odb $(1)/placed.def &: $(1)/spares.sha
	$$(call g130_stage,$(1),flow/spares.tcl,spares,$(4) FLOW_SPARE_START=$(2)/placed.odb)
	@grep -h '^spares:' $(1)/spares.log

$(1)/cts.sha: flow/cts.tcl $(1)/placed.odb $(3) FLOW_ALWAYS
	$$(flow_stamp)
$(1)/cts.odb: $(1)/cts.sha
	$$(call g130_stage,$(1),flow/cts.tcl,cts,$(4))

$(1)/global_route.sha: flow/global_route.tcl $(1)/cts.odb $(3) FLOW_ALWAYS
	$$(flow_stamp)
$(1)/global_route.odb: $(1)/global_route.sha
	$$(call g130_stage,$(1),flow/global_route.tcl,global_route,$(4))

$(1)/routed.sha: flow/detail_route.tcl $(1)/global_route.odb $(3) FLOW_ALWAYS
	$$(flow_stamp)
$(1)/routed.odb: $(1)/routed.sha
	$$(call g130_stage,$(1),flow/detail_route.tcl,detail_route,$(4))

$(1)/final.sha: flow/finish.tcl $(1)/routed.odb $(3) FLOW_ALWAYS
	$$(flow_stamp)
$(1)/final.odb $(1)/final.def $(1)/final.v $(1)/final.spef &: $(1)/final.sha
	$$(call g130_stage,$(1),flow/finish.tcl,finish,$(4))

$(1)/final_slow.spef $(1)/final_typ.spef $(1)/final_fast.spef &: $(1)/final.spef flow/spef_corners.py
	$$(PYTHON) flow/spef_corners.py --spef $$< --out $(1)/final

$(1)/abstract_%.sha: flow/abstract.tcl $(1)/final.odb $(1)/final_%.spef $(3) FLOW_ALWAYS
	$$(flow_stamp)
endef

$(eval $(call r13_level,$(R13_BAND_OUT),$(G130_BAND_OUT),$(R13_BAND_INPUTS),$(R13_BAND_VARS)))
$(eval $(call r13_level,$(R13_TOP_OUT),$(G130_TOP_OUT),$(R13_TOP_INPUTS),$(R13_TOP_VARS)))
$(eval $(call sram_check,$(R13_BAND_OUT),$(R13_BAND_VARS),$(R13_BAND_INPUTS)))

# Views, each corner in a session of its own
$(R13_BAND_OUT)/drz_band.lef $(R13_BAND_OUT)/drz_band_slow.lib &: $(R13_BAND_OUT)/abstract_slow.sha
	$(call g130_stage,$(R13_BAND_OUT),flow/abstract.tcl,abstract_slow,$(R13_BAND_VARS) FLOW_CORNER=slow)
$(R13_BAND_OUT)/drz_band_typ.lib: $(R13_BAND_OUT)/abstract_typ.sha
	$(call g130_stage,$(R13_BAND_OUT),flow/abstract.tcl,abstract_typ,$(R13_BAND_VARS) FLOW_CORNER=typ)
$(R13_BAND_OUT)/drz_band_fast.lib: $(R13_BAND_OUT)/abstract_fast.sha
	$(call g130_stage,$(R13_BAND_OUT),flow/abstract.tcl,abstract_fast,$(R13_BAND_VARS) FLOW_CORNER=fast)

$(R13_TOP_OUT)/drz_top.lef $(R13_TOP_OUT)/drz_top_slow.lib &: $(R13_TOP_OUT)/abstract_slow.sha
	$(call g130_stage,$(R13_TOP_OUT),flow/abstract.tcl,abstract_slow,$(R13_TOP_VARS) FLOW_CORNER=slow)
$(R13_TOP_OUT)/drz_top_typ.lib: $(R13_TOP_OUT)/abstract_typ.sha
	$(call g130_stage,$(R13_TOP_OUT),flow/abstract.tcl,abstract_typ,$(R13_TOP_VARS) FLOW_CORNER=typ)
$(R13_TOP_OUT)/drz_top_fast.lib: $(R13_TOP_OUT)/abstract_fast.sha
	$(call g130_stage,$(R13_TOP_OUT),flow/abstract.tcl,abstract_fast,$(R13_TOP_VARS) FLOW_CORNER=fast)

# GDS, the partition's own first in the top's
$(R13_BAND_OUT)/final.gds: $(R13_BAND_OUT)/final.def flow/gds_merge.py $(KIT_GDS) $(KIT_LEFS)
	$(GDS_PYTHON) flow/gds_merge.py --def $< --lef $(KIT_LEFS) --gds $(KIT_GDS) \
	  --map $(LAYER_MAP) --allow-empty '$(SRAM_EMPTY_CELLS)' --out $@ > $(R13_BAND_OUT)/gds.log 2>&1 \
	  || { tail -20 $(R13_BAND_OUT)/gds.log; exit 1; }

$(R13_TOP_OUT)/final.gds: $(R13_TOP_OUT)/final.def $(R13_BAND_OUT)/final.gds flow/gds_merge.py $(KIT_GDS) $(KIT_LEFS) $(R13_BAND_OUT)/drz_band.lef
	$(GDS_PYTHON) flow/gds_merge.py --def $< --lef $(KIT_LEFS) $(R13_BAND_OUT)/drz_band.lef \
	  --gds $(R13_BAND_OUT)/final.gds $(KIT_GDS) \
	  --map $(LAYER_MAP) --allow-empty '$(SRAM_EMPTY_CELLS)' --out $@ > $(R13_TOP_OUT)/gds.log 2>&1 \
	  || { tail -20 $(R13_TOP_OUT)/gds.log; exit 1; }

# Pictures
$(R13_BAND_OUT)/final.png: $(R13_BAND_OUT)/final.def flow/final_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_FILE=$@ PICTURE_WIDTH=1600 PICTURE_POWER=false \
	  $(OPENROAD) -exit -no_init flow/final_picture.tcl > $(R13_BAND_OUT)/final_picture.log 2>&1 \
	  || { tail -20 $(R13_BAND_OUT)/final_picture.log; exit 1; }

$(R13_TOP_OUT)/final.png: $(R13_TOP_OUT)/final.def $(R13_BAND_OUT)/drz_band.lef flow/final_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_FILE=$@ PICTURE_WIDTH=1200 PICTURE_POWER=false \
	  PICTURE_BLOCK_LEF=$(R13_BAND_OUT)/drz_band.lef \
	  $(OPENROAD) -exit -no_init flow/final_picture.tcl > $(R13_TOP_OUT)/final_picture.log 2>&1 \
	  || { tail -20 $(R13_TOP_OUT)/final_picture.log; exit 1; }

.PHONY: band-1-3-place band-1-3-final band-1-3-views band-1-3-paths top-1-3-place top-1-3-final top-1-3-views
.PHONY: top-1-3-paths layout-1-3

band-1-3-place: $(R13_BAND_OUT)/placed.odb
band-1-3-final: $(R13_BAND_OUT)/final.def $(R13_BAND_OUT)/final.gds $(R13_BAND_OUT)/final.v $(R13_BAND_OUT)/final.png
band-1-3-views: $(R13_BAND_VIEWS)
top-1-3-place: $(R13_TOP_OUT)/placed.odb
top-1-3-final: $(R13_TOP_OUT)/final.def $(R13_TOP_OUT)/final.gds $(R13_TOP_OUT)/final.v $(R13_TOP_OUT)/final.png
top-1-3-views: $(R13_TOP_VIEWS)

layout-1-3: band-1-3-final band-1-3-views top-1-3-final top-1-3-views

band-1-3-paths: $(R13_BAND_OUT)/final_slow.spef
	$(call g130_paths,band,$(R13_BAND_OUT),$(G130_BAND_SDC),)

top-1-3-paths: $(R13_TOP_OUT)/final_slow.spef $(R13_BAND_VIEWS)
	$(call g130_paths,top,$(R13_TOP_OUT),$(G130_TOP_SDC),$(R13_BAND_OUT)/drz_band_slow.lib)

# Worst path of each class on the placement with spares, beside release
# 1.2's placement timed the same way
define r13_place_paths
	PATHS_LEVEL=band PATHS_DB=$(1) PATHS_SPEF=placement PATHS_SDC=$(G130_BAND_SDC) \
	  $(PNR) -exit -no_init -threads 4 flow/path_classes.tcl > $(2) 2>&1 || { tail -20 $(2); exit 1; }
endef

.PHONY: band-1-3-place-paths

band-1-3-place-paths: $(R13_BAND_OUT)/placed.odb $(G130_BAND_OUT)/placed.odb
	$(call r13_place_paths,$(G130_BAND_OUT)/placed.odb,$(R13_BAND_OUT)/place_paths_1_2.log)
	$(call r13_place_paths,$(R13_BAND_OUT)/placed.odb,$(R13_BAND_OUT)/place_paths.log)
	$(PYTHON) flow/compare_path_classes.py --before $(R13_BAND_OUT)/place_paths_1_2.log \
	  --after $(R13_BAND_OUT)/place_paths.log --labels 1.2 1.3 | tee $(R13_BAND_OUT)/place_paths.txt

# Floorplan and scan targets of the base, spares included
.PHONY: band-1-3-check top-1-3-check

band-1-3-check: $(R13_BAND_OUT)/placed.def
	$(PYTHON) flow/check_floorplan.py --level partition --def $< --settings flow/drz_band/settings.tcl \
	  --lef $(KIT_LEFS)

top-1-3-check: $(R13_TOP_OUT)/placed.def
	$(PYTHON) flow/check_floorplan.py --level top --def $< --settings flow/drz_top/settings.tcl \
	  --lef $(KIT_LEFS) $(R13_BAND_OUT)/drz_band.lef

# The metal-only change on the base's routed top
#
# The ECO stage rewires spares on the base's routed top and routes the
# changed nets. Finish, GDS and views then run the released scripts on the
# change's own folder.
R13_ECO_OUT = $(R13)/eco
R13_ECO_VARS = FLOW_DESIGN=drz_top FLOW_OUT=$(R13_ECO_OUT) FLOW_NETLIST=$(R13)/synth/drz_top.v \
  FLOW_SDC=$(G130_TOP_SDC) FLOW_SETTINGS=$(R13_TOP_SETTINGS) \
  FLOW_BLOCK_LEF=$(R13_BAND_OUT)/drz_band.lef FLOW_BLOCK_VIEWS=$(R13_BAND_OUT)/drz_band
R13_ECO_SCRIPTS = flow/eco/release_1_3.tcl flow/eco/procs.tcl
R13_ECO_VIEWS = $(R13_ECO_OUT)/drz_top.lef $(R13_ECO_OUT)/drz_top_slow.lib \
  $(R13_ECO_OUT)/drz_top_typ.lib $(R13_ECO_OUT)/drz_top_fast.lib

$(R13_ECO_OUT)/routed.sha: $(R13_ECO_SCRIPTS) $(R13_TOP_OUT)/final.odb $(R13_TOP_INPUTS) FLOW_ALWAYS
	$(flow_stamp)
$(R13_ECO_OUT)/routed.odb: $(R13_ECO_OUT)/routed.sha
	$(call g130_stage,$(R13_ECO_OUT),flow/eco/release_1_3.tcl,eco,$(R13_ECO_VARS) FLOW_ECO_START=$(R13_TOP_OUT)/final.odb)
	@grep -h '^eco:' $(R13_ECO_OUT)/eco.log

$(R13_ECO_OUT)/final.sha: flow/finish.tcl $(R13_ECO_OUT)/routed.odb $(R13_TOP_INPUTS) FLOW_ALWAYS
	$(flow_stamp)
$(R13_ECO_OUT)/final.odb $(R13_ECO_OUT)/final.def $(R13_ECO_OUT)/final.v $(R13_ECO_OUT)/final.spef &: $(R13_ECO_OUT)/final.sha
	$(call g130_stage,$(R13_ECO_OUT),flow/finish.tcl,finish,$(R13_ECO_VARS))

$(R13_ECO_OUT)/final_slow.spef $(R13_ECO_OUT)/final_typ.spef $(R13_ECO_OUT)/final_fast.spef &: $(R13_ECO_OUT)/final.spef flow/spef_corners.py
	$(PYTHON) flow/spef_corners.py --spef $< --out $(R13_ECO_OUT)/final

$(R13_ECO_OUT)/abstract_%.sha: flow/abstract.tcl $(R13_ECO_OUT)/final.odb $(R13_ECO_OUT)/final_%.spef $(R13_TOP_INPUTS) FLOW_ALWAYS
	$(flow_stamp)
$(R13_ECO_OUT)/drz_top.lef $(R13_ECO_OUT)/drz_top_slow.lib &: $(R13_ECO_OUT)/abstract_slow.sha
	$(call g130_stage,$(R13_ECO_OUT),flow/abstract.tcl,abstract_slow,$(R13_ECO_VARS) FLOW_CORNER=slow)
$(R13_ECO_OUT)/drz_top_typ.lib: $(R13_ECO_OUT)/abstract_typ.sha
	$(call g130_stage,$(R13_ECO_OUT),flow/abstract.tcl,abstract_typ,$(R13_ECO_VARS) FLOW_CORNER=typ)
$(R13_ECO_OUT)/drz_top_fast.lib: $(R13_ECO_OUT)/abstract_fast.sha
	$(call g130_stage,$(R13_ECO_OUT),flow/abstract.tcl,abstract_fast,$(R13_ECO_VARS) FLOW_CORNER=fast)

$(R13_ECO_OUT)/final.gds: $(R13_ECO_OUT)/final.def $(R13_BAND_OUT)/final.gds flow/gds_merge.py $(KIT_GDS) $(KIT_LEFS) $(R13_BAND_OUT)/drz_band.lef
	$(GDS_PYTHON) flow/gds_merge.py --def $< --lef $(KIT_LEFS) $(R13_BAND_OUT)/drz_band.lef \
	  --gds $(R13_BAND_OUT)/final.gds $(KIT_GDS) \
	  --map $(LAYER_MAP) --allow-empty '$(SRAM_EMPTY_CELLS)' --out $@ > $(R13_ECO_OUT)/gds.log 2>&1 \
	  || { tail -20 $(R13_ECO_OUT)/gds.log; exit 1; }

$(R13_ECO_OUT)/final.png: $(R13_ECO_OUT)/final.def $(R13_BAND_OUT)/drz_band.lef flow/final_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_FILE=$@ PICTURE_WIDTH=1200 PICTURE_POWER=false \
	  PICTURE_BLOCK_LEF=$(R13_BAND_OUT)/drz_band.lef \
	  $(OPENROAD) -exit -no_init flow/final_picture.tcl > $(R13_ECO_OUT)/final_picture.log 2>&1 \
	  || { tail -20 $(R13_ECO_OUT)/final_picture.log; exit 1; }

.PHONY: eco-1-3-layout eco-1-3-views eco-1-3

eco-1-3-layout: $(R13_ECO_OUT)/final.def $(R13_ECO_OUT)/final.gds $(R13_ECO_OUT)/final.v $(R13_ECO_OUT)/final.png
eco-1-3-views: $(R13_ECO_VIEWS)
eco-1-3: src-1-3 $(R13)/synth/drz_top.v eco-1-3-layout eco-1-3-views

# Sign-off of the base's two levels and of the change, and the function
# checks that CI runs
.PHONY: signoff-band-1-3 signoff-top-1-3 signoff-eco-1-3 function-1-3

signoff-band-1-3: band-1-3-final band-1-3-views eco-src
	$(SIGNOFF) run signoff/drz_band_1_3.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/drz_band_1_3

signoff-top-1-3: top-1-3-final band-1-3-final band-1-3-views eco-src
	$(SIGNOFF) run signoff/drz_top_1_3.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/drz_top_1_3

signoff-eco-1-3: eco-1-3 band-1-3-final band-1-3-views
	$(SIGNOFF) run signoff/drz_top_1_3_eco.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/drz_top_1_3_eco

# The patched copies must exist: CI makes them once, ahead of the runs that
# read them side by side.
function-1-3:
	@[ -f $(ECO_SRC)/patched ] || { echo "no patched copy in $(ECO_SRC): make eco-src first"; exit 1; }
	@[ -f $(R13_SRC)/patched ] || { echo "no patched copy in $(R13_SRC): make src-1-3 first"; exit 1; }
	$(SIGNOFF) run signoff/drz_band_1_3.toml --only $(FUNCTION_CHECKS) --out $(BUILD)/signoff-function-band-1-3
	$(SIGNOFF) run signoff/drz_top_1_3.toml --only $(FUNCTION_CHECKS) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff-function-top-1-3
	$(SIGNOFF) run signoff/drz_top_1_3_eco.toml --only $(FUNCTION_CHECKS) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff-function-eco-1-3

# The project's own checks on release 1.3 (the base's partition and the
# ECO'd top), each the release's check run on the 1.3 files, into folders of
# their own. The -1-3-base checks run the top's own checks on the base's top.
R13_SIGNOFF_BAND = $(BUILD)/signoff/drz_band_1_3
R13_SIGNOFF_TOP = $(BUILD)/signoff/drz_top_1_3
R13_SIGNOFF_ECO = $(BUILD)/signoff/drz_top_1_3_eco
R13_CHECK_VARS = LAYOUT_CHECKS_DIR=$(BUILD)/layout_checks_1_3 CHECKS_DIR=$(BUILD)/checks_1_3 \
  CHECKS_RTL=$(R13_SRC)/rtl \
  SCAN_BAND_DATABASE=$(R13_BAND_OUT)/final.odb SCAN_TOP_DATABASE=$(R13_ECO_OUT)/final.odb \
  FLAT_BAND_DIR=$(R13_SIGNOFF_BAND) FLAT_TOP_DIR=$(R13_SIGNOFF_ECO) \
  FLAT_SDC_func=constraints/drz_top_130_func.sdc FLAT_SDC_shift=constraints/drz_top_130_shift.sdc \
  SIGNOFF_BAND_OUT=$(R13_SIGNOFF_BAND) SIGNOFF_TOP_OUT=$(R13_SIGNOFF_ECO) \
  TM2_GDS=$(R13_ECO_OUT)/final.gds GRID_BAND_LEF=$(R13_BAND_OUT)/drz_band.lef
R13_BASE_CHECK_VARS = LAYOUT_CHECKS_DIR=$(BUILD)/layout_checks_1_3_base CHECKS_DIR=$(BUILD)/checks_1_3_base \
  CHECKS_RTL=$(ECO_SRC)/rtl \
  SCAN_BAND_DATABASE=$(R13_BAND_OUT)/final.odb SCAN_TOP_DATABASE=$(R13_TOP_OUT)/final.odb \
  FLAT_BAND_DIR=$(R13_SIGNOFF_BAND) FLAT_TOP_DIR=$(R13_SIGNOFF_TOP) \
  FLAT_SDC_func=constraints/drz_top_130_func.sdc FLAT_SDC_shift=constraints/drz_top_130_shift.sdc \
  SIGNOFF_BAND_OUT=$(R13_SIGNOFF_BAND) SIGNOFF_TOP_OUT=$(R13_SIGNOFF_TOP) \
  TM2_GDS=$(R13_TOP_OUT)/final.gds GRID_BAND_LEF=$(R13_BAND_OUT)/drz_band.lef
R13_CHECKS = $(G130_CHECKS)
R13_BASE_CHECKS = check-scan-top check-flat check-port-skew check-tm2 check-ir-sum check-em-top

.PHONY: $(addsuffix -1-3,$(R13_CHECKS)) $(addsuffix -1-3-base,$(R13_BASE_CHECKS))

$(addsuffix -1-3,$(R13_CHECKS)): %-1-3: src-1-3
	$(MAKE) --no-print-directory $* $(R13_CHECK_VARS)

$(addsuffix -1-3-base,$(R13_BASE_CHECKS)): %-1-3-base: eco-src
	$(MAKE) --no-print-directory $* $(R13_BASE_CHECK_VARS)

# Pictures of release 1.3 for the README: the partition, the ECO'd top and
# a close-up of the register file's spare groups after the change
.PHONY: doc-pictures-1-3

doc-pictures-1-3: $(R13_BAND_OUT)/final.def $(R13_ECO_OUT)/final.def
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(R13_BAND_OUT)/final.def PICTURE_FILE=doc/images/drz_band_1_3.png \
	  PICTURE_WIDTH=800 PICTURE_POWER=false \
	  $(OPENROAD) -exit -no_init flow/final_picture.tcl > $(R13_BAND_OUT)/doc_picture.log 2>&1
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(R13_ECO_OUT)/final.def PICTURE_FILE=doc/images/drz_top_1_3.png \
	  PICTURE_WIDTH=600 PICTURE_POWER=false PICTURE_BLOCK_LEF=$(R13_BAND_OUT)/drz_band.lef \
	  $(OPENROAD) -exit -no_init flow/final_picture.tcl > $(R13_ECO_OUT)/doc_picture.log 2>&1
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(R13_ECO_OUT)/final.def PICTURE_FILE=doc/images/drz_top_1_3_spares.png \
	  PICTURE_WIDTH=480 PICTURE_BLOCK_LEF=$(R13_BAND_OUT)/drz_band.lef PICTURE_PREFIX=spare_regs_ \
	  $(OPENROAD) -exit -no_init flow/eco/picture.tcl > $(R13_ECO_OUT)/spare_picture.log 2>&1 \
	  || { tail -20 $(R13_ECO_OUT)/spare_picture.log; exit 1; }

# Worst path of each class on the routed base, beside release 1.2's layout
.PHONY: paths-1-3-compare

paths-1-3-compare: band-1-3-paths top-1-3-paths band-130-paths top-130-paths
	$(PYTHON) flow/compare_path_classes.py --before $(G130_BAND_OUT)/path_classes.log \
	  --after $(R13_BAND_OUT)/path_classes.log --labels 1.2 1.3
	$(PYTHON) flow/compare_path_classes.py --before $(G130_TOP_OUT)/path_classes.log \
	  --after $(R13_TOP_OUT)/path_classes.log --labels 1.2 1.3

# Release 1.3's register file: the unit benches of the 1.3 copy, and the
# proof that ABORT_COUNT holds at 0xFFFF and still counts below it. The bad
# case gives the proof release 1.1's register file, which wraps, and passes
# only when the proof fails on it with a counterexample.
.PHONY: regs-1-3-unit regs-1-3-proof regs-1-3-proof-bad

regs-1-3-unit: src-1-3
	BUILD_DIR=$(abspath $(R13))/unit/top bash $(R13_SRC)/tests/unit/top/run.sh

regs-1-3-proof: src-1-3
	BUILD_DIR=$(abspath $(R13))/proof bash tests/regs_1_3/run.sh $(R13_SRC)/rtl

regs-1-3-proof-bad: eco-src
	BUILD_DIR=$(abspath $(R13))/proof_bad bash tests/regs_1_3/run.sh --expect-fail $(ECO_SRC)/rtl

# Floorplan and scan targets of the ECO'd top, on its placement without
# wires, as for release 1.1
$(R13_ECO_OUT)/placed.def: $(R13_ECO_OUT)/final.odb flow/eco/placed_def.tcl
	$(call g130_stage,$(R13_ECO_OUT),flow/eco/placed_def.tcl,placed_def,$(R13_ECO_VARS))

.PHONY: eco-1-3-check

eco-1-3-check: $(R13_ECO_OUT)/placed.def
	$(PYTHON) flow/check_floorplan.py --level top --def $< --settings flow/drz_top/settings.tcl \
	  --lef $(KIT_LEFS) $(R13_BAND_OUT)/drz_band.lef

# Placed cells of release 1.3 by unit, spares on rows of their own, each
# checked against its sign-off report
.PHONY: cell-counts-1-3

cell-counts-1-3: $(R13_BAND_OUT)/final.def $(R13_TOP_OUT)/final.def $(R13_ECO_OUT)/final.def
	$(PYTHON) flow/cell_counts.py --def $(R13_BAND_OUT)/final.def --lef $(KIT_LEFS) \
	  --report $(R13_SIGNOFF_BAND)/report.json > $(R13)/cell_counts_band.rst
	$(PYTHON) flow/cell_counts.py --def $(R13_TOP_OUT)/final.def --lef $(KIT_LEFS) $(R13_BAND_OUT)/drz_band.lef \
	  --report $(R13_SIGNOFF_TOP)/report.json > $(R13)/cell_counts_top.rst
	$(PYTHON) flow/cell_counts.py --def $(R13_ECO_OUT)/final.def --lef $(KIT_LEFS) $(R13_BAND_OUT)/drz_band.lef \
	  --report $(R13_SIGNOFF_ECO)/report.json > $(R13)/cell_counts_eco.rst
	@grep -h -A3 'Spare' $(R13)/cell_counts_band.rst $(R13)/cell_counts_top.rst $(R13)/cell_counts_eco.rst
