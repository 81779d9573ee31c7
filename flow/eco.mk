# Release 1.1: ABORT_COUNT, made as an ECO on the released top
#
# The released RTL, benches and flow stay as they are, so every target
# above still builds and signs release 1.0. The patches in eco/ are applied
# to a copy of the sources in the build folder, the copy's top is
# synthesized with the released script, and the layout script in
# flow/eco/ edits the released routed top. Finish, GDS and views then run
# the released scripts on the ECO's own folder.

ECO = $(BUILD)/eco
ECO_SRC = $(ECO)/src
ECO_OUT = $(ECO)/layout
ECO_PATCHES = eco/rtl.patch eco/bench.patch
ECO_COPIED = rtl tb tests/unit/top constraints
ECO_COPIED_FILES = $(sort $(shell find $(ECO_COPIED) -type f))

# The patched copy, made again whenever a patch or a copied file changes
$(ECO)/src.sha: $(ECO_PATCHES) $(ECO_COPIED_FILES) FLOW_ALWAYS
	@mkdir -p $(ECO)
	@sha256sum $(filter-out FLOW_ALWAYS,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_SRC)/patched: $(ECO)/src.sha
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	tar cf - $(ECO_COPIED) | tar xf - -C $(ECO_SRC)
	$(foreach patch,$(ECO_PATCHES),patch -p1 -d $(ECO_SRC) --no-backup-if-mismatch < $(patch) &&) true
	touch $@

# Layout
#
# One stage edits, places and routes the change on the released routed
# top, and finish writes the hand-off files as for the release.
ECO_VARS = FLOW_DESIGN=drz_top FLOW_DIR=flow FLOW_OUT=$(ECO_OUT) FLOW_NETLIST=$(ECO)/synth/drz_top.v \
  FLOW_SDC=$(TOP_SDC) FLOW_BLOCK_LEF=$(BAND_OUT)/drz_band.lef FLOW_BLOCK_VIEWS=$(BAND_OUT)/drz_band
ECO_SCRIPTS = flow/eco/release_1_1.tcl flow/eco/procs.tcl

define eco_stage
	@mkdir -p $(ECO_OUT)
	$(ECO_VARS) $(2) $(PNR) -exit -no_init $(1) > $(ECO_OUT)/$(3).log 2>&1 \
	  || { tail -20 $(ECO_OUT)/$(3).log; exit 1; }
	@grep -h '^stage:\|^eco: fill\|cells added' $(ECO_OUT)/$(3).log || true
endef

$(ECO_OUT)/routed.sha: $(ECO_SCRIPTS) $(TOP_OUT)/final.odb $(TOP_LAYOUT_INPUTS) FLOW_ALWAYS
	$(flow_stamp)
$(ECO_OUT)/routed.odb: $(ECO_OUT)/routed.sha
	$(call eco_stage,flow/eco/release_1_1.tcl,FLOW_ECO_START=$(TOP_OUT)/final.odb,eco)

$(ECO_OUT)/final.sha: flow/finish.tcl $(ECO_OUT)/routed.odb $(TOP_LAYOUT_INPUTS) FLOW_ALWAYS
	$(flow_stamp)
$(ECO_OUT)/final.odb $(ECO_OUT)/final.def $(ECO_OUT)/final.v $(ECO_OUT)/final.spef &: $(ECO_OUT)/final.sha
	$(call eco_stage,flow/finish.tcl,,finish)

$(ECO_OUT)/final.gds: $(ECO_OUT)/final.def $(BAND_OUT)/final.gds flow/gds_merge.py $(KIT_GDS) $(KIT_LEFS) $(BAND_OUT)/drz_band.lef
	$(GDS_PYTHON) flow/gds_merge.py --def $< --lef $(KIT_LEFS) $(BAND_OUT)/drz_band.lef \
	  --gds $(BAND_OUT)/final.gds $(KIT_GDS) \
	  --map $(LAYER_MAP) --allow-empty '$(SRAM_EMPTY_CELLS)' --out $@ > $(ECO_OUT)/gds.log 2>&1 \
	  || { tail -20 $(ECO_OUT)/gds.log; exit 1; }

$(ECO_OUT)/final_slow.spef $(ECO_OUT)/final_typ.spef $(ECO_OUT)/final_fast.spef &: $(ECO_OUT)/final.spef flow/spef_corners.py
	$(PYTHON) flow/spef_corners.py --spef $< --out $(ECO_OUT)/final

# Views, each corner in a session of its own
$(ECO_OUT)/abstract_%.sha: flow/abstract.tcl $(ECO_OUT)/final.odb $(ECO_OUT)/final_%.spef $(TOP_INPUTS) FLOW_ALWAYS
	$(flow_stamp)
$(ECO_OUT)/drz_top.lef $(ECO_OUT)/drz_top_slow.lib &: $(ECO_OUT)/abstract_slow.sha
	$(call eco_stage,flow/abstract.tcl,FLOW_CORNER=slow,abstract_slow)
$(ECO_OUT)/drz_top_typ.lib: $(ECO_OUT)/abstract_typ.sha
	$(call eco_stage,flow/abstract.tcl,FLOW_CORNER=typ,abstract_typ)
$(ECO_OUT)/drz_top_fast.lib: $(ECO_OUT)/abstract_fast.sha
	$(call eco_stage,flow/abstract.tcl,FLOW_CORNER=fast,abstract_fast)

ECO_VIEWS = $(ECO_OUT)/drz_top.lef $(ECO_OUT)/drz_top_slow.lib $(ECO_OUT)/drz_top_typ.lib $(ECO_OUT)/drz_top_fast.lib

$(ECO_OUT)/final.png: $(ECO_OUT)/final.def $(BAND_OUT)/drz_band.lef flow/final_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_FILE=$@ PICTURE_WIDTH=1200 PICTURE_POWER=false \
	  PICTURE_BLOCK_LEF=$(BAND_OUT)/drz_band.lef \
	  $(OPENROAD) -exit -no_init flow/final_picture.tcl > $(ECO_OUT)/final_picture.log 2>&1 \
	  || { tail -20 $(ECO_OUT)/final_picture.log; exit 1; }

.PHONY: eco eco-src eco-layout eco-views eco-function eco-unit signoff-eco eco-check

eco-src: $(ECO_SRC)/patched

eco-layout: $(ECO_OUT)/final.def $(ECO_OUT)/final.gds $(ECO_OUT)/final.v $(ECO_OUT)/final.png

eco-views: $(ECO_VIEWS)

eco: eco-src $(ECO)/synth/drz_top.v eco-layout eco-views

# Function sign-off of the patched copy: lock, design and bench
eco-function: eco-src
	$(SIGNOFF) run signoff/drz_top_eco.toml --only $(FUNCTION_CHECKS) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff-function-eco

eco-unit: eco-src
	BUILD_DIR=$(abspath $(ECO))/unit/top bash $(ECO_SRC)/tests/unit/top/run.sh

signoff-eco: eco band-final band-views
	$(SIGNOFF) run signoff/drz_top_eco.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/drz_top_eco

# Floorplan and scan targets of the ECO'd top, on its placement without
# wires, which the check reads as it reads the release's placed top
$(ECO_OUT)/placed.def: $(ECO_OUT)/final.odb flow/eco/placed_def.tcl
	$(call eco_stage,flow/eco/placed_def.tcl,,placed_def)

eco-check: $(ECO_OUT)/placed.def
	$(PYTHON) flow/check_floorplan.py --level top --def $< --settings flow/drz_top/settings.tcl \
	  --lef $(KIT_LEFS) $(BAND_OUT)/drz_band.lef

# Hand-off of release 1.1
#
# The partition's files are release 1.0's. The top's come from the ECO's
# folder, made and checked as the release's are, into a folder of their own.
HANDOFF_1_1 = $(BUILD)/handoff_1_1
HANDOFF_1_1_WORK = $(BUILD)/handoff_1_1_work

define handoff_eco_top
	cp $(ECO_OUT)/final.gds $(HANDOFF)/drz_top.gds
	cp $(ECO_VIEWS) $(HANDOFF)/
	cp $(ECO_OUT)/final.v $(HANDOFF)/drz_top.v
	$(HANDOFF_VARS_drz_top) HANDOFF_OUT=$(HANDOFF)/drz_top_pg.v \
	  $(PNR) -exit -no_init flow/handoff_netlist.tcl > $(HANDOFF_WORK)/drz_top_pg.log 2>&1 \
	  || { tail -5 $(HANDOFF_WORK)/drz_top_pg.log; exit 1; }
	$(foreach corner,slow typ fast,cp $(ECO_OUT)/final_$(corner).spef $(HANDOFF)/drz_top_$(corner).spef;)
	$(foreach mode,$(HANDOFF_MODES),$(call handoff_sdc,drz_top,$(mode)))
endef

.PHONY: handoff-1-1 handoff-1-1-sta

handoff-1-1: HANDOFF = $(HANDOFF_1_1)
handoff-1-1: HANDOFF_WORK = $(HANDOFF_1_1_WORK)
handoff-1-1: HANDOFF_VARS_drz_top = $(ECO_VARS)
handoff-1-1: eco band-final band-views
	rm -rf $(HANDOFF) $(HANDOFF_WORK)
	mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	$(call handoff_level,drz_band)
	$(handoff_eco_top)
	cp $(HANDOFF_DOCS) $(HANDOFF)/
	cd $(HANDOFF) && sha256sum $$(ls | grep -v MANIFEST) > MANIFEST.sha256
	@echo "handoff: $$(wc -l < $(HANDOFF)/MANIFEST.sha256) files in $(HANDOFF)"

# The ECO'd top timed from its hand-off folder alone, against its sign-off
handoff-1-1-sta:
	HANDOFF_DIR=$(HANDOFF_1_1) HANDOFF_MODE=func \
	  $(PNR) -exit -no_init -threads 4 flow/handoff_sta.tcl > $(HANDOFF_1_1_WORK)/sta_func.log 2>&1 \
	  || { tail -5 $(HANDOFF_1_1_WORK)/sta_func.log; exit 1; }
	$(PYTHON) flow/handoff_compare.py --log $(HANDOFF_1_1_WORK)/sta_func.log \
	  --report $(BUILD)/signoff/drz_top_eco/report.json

# The project's own checks on release 1.1, each the release's check run
# on the ECO's files, into folders of their own
ECO_SIGNOFF_OUT = $(BUILD)/signoff/drz_top_eco
ECO_CHECK_VARS = LAYOUT_CHECKS_DIR=$(BUILD)/layout_checks_eco CHECKS_DIR=$(BUILD)/checks_eco \
  CHECKS_RTL=$(ECO_SRC)/rtl SCAN_TOP_DATABASE=$(ECO_OUT)/final.odb FLAT_TOP_DIR=$(ECO_SIGNOFF_OUT) \
  SIGNOFF_TOP_OUT=$(ECO_SIGNOFF_OUT) TM2_GDS=$(ECO_OUT)/final.gds
ECO_CHECKS = check-latency check-xcheck check-scan-top check-flat check-port-skew check-tm2 check-ir-sum check-em-top

.PHONY: $(addsuffix -eco,$(ECO_CHECKS))

$(addsuffix -eco,$(ECO_CHECKS)): %-eco:
	$(MAKE) --no-print-directory $* $(ECO_CHECK_VARS)

# The change's placed cells by type, for the port table
.PHONY: eco-cells

eco-cells: $(ECO_OUT)/final.def
	$(PYTHON) flow/eco/eco_cells.py --def $< --lef $(KIT_LEFS) | tee $(ECO)/eco_cells.txt

# Pins and timing models of the two releases' tops compared, for the
# integration notes
.PHONY: handoff-compare

handoff-compare:
	$(PYTHON) flow/eco/compare_views.py --old $(HANDOFF) --new $(HANDOFF_1_1) | tee $(HANDOFF_1_1_WORK)/views_compare.rst

# Close-up of release 1.1's new cells for the README
.PHONY: eco-picture

eco-picture: $(ECO_OUT)/final.def $(BAND_OUT)/drz_band.lef flow/eco/picture.tcl
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_FILE=doc/images/drz_top_eco.png PICTURE_WIDTH=480 \
	  PICTURE_BLOCK_LEF=$(BAND_OUT)/drz_band.lef PICTURE_PREFIX=eco_ \
	  $(OPENROAD) -exit -no_init flow/eco/picture.tcl > $(ECO_OUT)/eco_picture.log 2>&1 \
	  || { tail -20 $(ECO_OUT)/eco_picture.log; exit 1; }
