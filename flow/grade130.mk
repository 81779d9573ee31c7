# Release 1.2: the 130 MHz speed grade, laid out anew at both levels
#
# The released scripts run on the released netlists (release 1.0's
# partition, release 1.1's top) with the 130 MHz constraints and settings,
# into folders of their own. Each stage is stamped by content as in
# flow.mk, so a stage runs again only when one of its inputs changes.

G130_BAND_OUT = $(BUILD)/drz_band_130
G130_TOP_OUT = $(BUILD)/drz_top_130
G130_BAND_NETLIST = $(BAND_NETLIST)
G130_TOP_NETLIST = $(ECO)/synth/drz_top.v
G130_BAND_SDC = constraints/drz_band_130_func.sdc
G130_TOP_SDC = constraints/drz_top_130_func.sdc
G130_BAND_SETTINGS = flow/grade130/drz_band/settings.tcl
G130_TOP_SETTINGS = flow/grade130/drz_top/settings.tcl

G130_BAND_VARS = FLOW_DESIGN=drz_band FLOW_OUT=$(G130_BAND_OUT) FLOW_NETLIST=$(G130_BAND_NETLIST) \
  FLOW_SDC=$(G130_BAND_SDC) FLOW_SETTINGS=$(G130_BAND_SETTINGS)
G130_TOP_VARS = FLOW_DESIGN=drz_top FLOW_OUT=$(G130_TOP_OUT) FLOW_NETLIST=$(G130_TOP_NETLIST) \
  FLOW_SDC=$(G130_TOP_SDC) FLOW_SETTINGS=$(G130_TOP_SETTINGS) \
  FLOW_BLOCK_LEF=$(G130_BAND_OUT)/drz_band.lef FLOW_BLOCK_VIEWS=$(G130_BAND_OUT)/drz_band

G130_BAND_VIEWS = $(G130_BAND_OUT)/drz_band.lef $(G130_BAND_OUT)/drz_band_slow.lib \
  $(G130_BAND_OUT)/drz_band_typ.lib $(G130_BAND_OUT)/drz_band_fast.lib
G130_TOP_VIEWS = $(G130_TOP_OUT)/drz_top.lef $(G130_TOP_OUT)/drz_top_slow.lib \
  $(G130_TOP_OUT)/drz_top_typ.lib $(G130_TOP_OUT)/drz_top_fast.lib

G130_BAND_INPUTS = $(G130_BAND_SETTINGS) flow/drz_band/settings.tcl $(FLOW_COMMON) \
  $(G130_BAND_SDC) constraints/drz_band_common.sdc /opt/signoff/sdc.tcl $(KIT_FILES) flow/report.tcl
G130_TOP_INPUTS = $(G130_TOP_SETTINGS) flow/drz_top/settings.tcl $(FLOW_COMMON) \
  $(G130_TOP_SDC) constraints/drz_top_130_common.sdc /opt/signoff/sdc.tcl $(KIT_FILES) flow/report.tcl \
  $(G130_BAND_VIEWS)

# $(1) output folder, $(2) script, $(3) log name, $(4) variables
define g130_stage
	@mkdir -p $(1)
	$(4) FLOW_DIR=flow $(PNR) -exit -no_init $(2) > $(1)/$(3).log 2>&1 \
	  || { tail -20 $(1)/$(3).log; exit 1; }
endef

# One level's stages, floorplan to finish
# $(1) prefix, $(2) output folder, $(3) floorplan folder, $(4) netlist,
# $(5) inputs, $(6) variables
define g130_level
$(2)/floorplan.sha: flow/$(3)/floorplan.tcl $(4) $(5) FLOW_ALWAYS
	$$(flow_stamp)
$(2)/floorplan.odb: $(2)/floorplan.sha
	$$(call g130_stage,$(2),flow/$(3)/floorplan.tcl,floorplan,$(6))

$(2)/scan.sha: flow/scan_insert.tcl $(2)/floorplan.odb $(5) FLOW_ALWAYS
	$$(flow_stamp)
$(2)/scan.odb: $(2)/scan.sha
	$$(call g130_stage,$(2),flow/scan_insert.tcl,scan,$(6))

$(2)/power_grid.sha: flow/$(3)/power_grid.tcl $(2)/scan.odb $(5) FLOW_ALWAYS
	$$(flow_stamp)
$(2)/power_grid.odb: $(2)/power_grid.sha
	$$(call g130_stage,$(2),flow/$(3)/power_grid.tcl,power_grid,$(6))

$(2)/global_place.sha: flow/global_place.tcl flow/scan_stitch.tcl flow/constraint_gaps.tcl $(2)/power_grid.odb $(5) FLOW_ALWAYS
	$$(flow_stamp)
$(2)/global_place.odb: $(2)/global_place.sha
	$$(call g130_stage,$(2),flow/global_place.tcl,global_place,$(6))

$(2)/placed.sha: flow/place_repair.tcl $(2)/global_place.odb $(5) FLOW_ALWAYS
	$$(flow_stamp)
$(2)/placed.odb $(2)/placed.def &: $(2)/placed.sha
	$$(call g130_stage,$(2),flow/place_repair.tcl,place_repair,$(6))

$(2)/cts.sha: flow/cts.tcl $(2)/placed.odb $(5) FLOW_ALWAYS
	$$(flow_stamp)
$(2)/cts.odb: $(2)/cts.sha
	$$(call g130_stage,$(2),flow/cts.tcl,cts,$(6))

$(2)/global_route.sha: flow/global_route.tcl $(2)/cts.odb $(5) FLOW_ALWAYS
	$$(flow_stamp)
$(2)/global_route.odb: $(2)/global_route.sha
	$$(call g130_stage,$(2),flow/global_route.tcl,global_route,$(6))

$(2)/routed.sha: flow/detail_route.tcl $(2)/global_route.odb $(5) FLOW_ALWAYS
	$$(flow_stamp)
$(2)/routed.odb: $(2)/routed.sha
	$$(call g130_stage,$(2),flow/detail_route.tcl,detail_route,$(6))

$(2)/final.sha: flow/finish.tcl $(2)/routed.odb $(5) FLOW_ALWAYS
	$$(flow_stamp)
$(2)/final.odb $(2)/final.def $(2)/final.v $(2)/final.spef &: $(2)/final.sha
	$$(call g130_stage,$(2),flow/finish.tcl,finish,$(6))

$(2)/final_slow.spef $(2)/final_typ.spef $(2)/final_fast.spef &: $(2)/final.spef flow/spef_corners.py
	$$(PYTHON) flow/spef_corners.py --spef $$< --out $(2)/final

$(2)/abstract_%.sha: flow/abstract.tcl $(2)/final.odb $(2)/final_%.spef $(5) FLOW_ALWAYS
	$$(flow_stamp)
endef

$(eval $(call g130_level,g130_band,$(G130_BAND_OUT),drz_band,$(G130_BAND_NETLIST),$(G130_BAND_INPUTS),$(G130_BAND_VARS)))
$(eval $(call g130_level,g130_top,$(G130_TOP_OUT),drz_top,$(G130_TOP_NETLIST),$(G130_TOP_INPUTS),$(G130_TOP_VARS)))

# Views, each corner in a session of its own
$(G130_BAND_OUT)/drz_band.lef $(G130_BAND_OUT)/drz_band_slow.lib &: $(G130_BAND_OUT)/abstract_slow.sha
	$(call g130_stage,$(G130_BAND_OUT),flow/abstract.tcl,abstract_slow,$(G130_BAND_VARS) FLOW_CORNER=slow)
$(G130_BAND_OUT)/drz_band_typ.lib: $(G130_BAND_OUT)/abstract_typ.sha
	$(call g130_stage,$(G130_BAND_OUT),flow/abstract.tcl,abstract_typ,$(G130_BAND_VARS) FLOW_CORNER=typ)
$(G130_BAND_OUT)/drz_band_fast.lib: $(G130_BAND_OUT)/abstract_fast.sha
	$(call g130_stage,$(G130_BAND_OUT),flow/abstract.tcl,abstract_fast,$(G130_BAND_VARS) FLOW_CORNER=fast)

$(G130_TOP_OUT)/drz_top.lef $(G130_TOP_OUT)/drz_top_slow.lib &: $(G130_TOP_OUT)/abstract_slow.sha
	$(call g130_stage,$(G130_TOP_OUT),flow/abstract.tcl,abstract_slow,$(G130_TOP_VARS) FLOW_CORNER=slow)
$(G130_TOP_OUT)/drz_top_typ.lib: $(G130_TOP_OUT)/abstract_typ.sha
	$(call g130_stage,$(G130_TOP_OUT),flow/abstract.tcl,abstract_typ,$(G130_TOP_VARS) FLOW_CORNER=typ)
$(G130_TOP_OUT)/drz_top_fast.lib: $(G130_TOP_OUT)/abstract_fast.sha
	$(call g130_stage,$(G130_TOP_OUT),flow/abstract.tcl,abstract_fast,$(G130_TOP_VARS) FLOW_CORNER=fast)

# SRAM clock slew and read-data load, checked after the clock tree
#
# Routing starts only once the partition's SRAM pins are within the plan's
# figures. sram-check-bad gives the check a tree with one SRAM's clock leaf
# weakened and one read-data register moved away, which it must stop on.
define sram_check
$(1)/sram_check.sha: flow/sram_check.tcl $(1)/cts.odb $(3) FLOW_ALWAYS
	$$(flow_stamp)
$(1)/sram_check.ok: $(1)/sram_check.sha
	$$(call g130_stage,$(1),flow/sram_check.tcl,sram_check,$(2) SRAM_CHECK_DB=$(1)/cts.odb SRAM_CHECK_REPORT=$(1)/sram_check.rpt)
	@grep -h '^sram check:' $(1)/sram_check.log
	@touch $$@
$(1)/global_route.odb: | $(1)/sram_check.ok
endef

$(eval $(call sram_check,$(G130_BAND_OUT),$(G130_BAND_VARS),$(G130_BAND_INPUTS)))

.PHONY: sram-check-bad

sram-check-bad: $(G130_BAND_OUT)/cts.odb
	@mkdir -p $(BUILD)/sram_check_bad
	$(call g130_stage,$(BUILD)/sram_check_bad,flow/sram_check_bad.tcl,bad_input,$(G130_BAND_VARS) \
	  FLOW_OUT=$(BUILD)/sram_check_bad SRAM_CHECK_DB=$< SRAM_CHECK_BAD_DB=$(BUILD)/sram_check_bad/cts.odb)
	! $(G130_BAND_VARS) FLOW_OUT=$(BUILD)/sram_check_bad FLOW_DIR=flow SRAM_CHECK_DB=$(BUILD)/sram_check_bad/cts.odb \
	  SRAM_CHECK_REPORT=$(BUILD)/sram_check_bad/sram_check.rpt \
	  $(PNR) -exit -no_init flow/sram_check.tcl > $(BUILD)/sram_check_bad/sram_check.log 2>&1
	grep -q '^FAIL .*B_CLK clock slew' $(BUILD)/sram_check_bad/sram_check.rpt
	grep -q '^FAIL .*B_DOUT.0. read-data load' $(BUILD)/sram_check_bad/sram_check.rpt
	@grep -h '^FAIL' $(BUILD)/sram_check_bad/sram_check.rpt
	@echo "CHECK PASS: the SRAM check stopped on the weakened clock and the far register"

# GDS, the partition's own first in the top's
$(G130_BAND_OUT)/final.gds: $(G130_BAND_OUT)/final.def flow/gds_merge.py $(KIT_GDS) $(KIT_LEFS)
	$(GDS_PYTHON) flow/gds_merge.py --def $< --lef $(KIT_LEFS) --gds $(KIT_GDS) \
	  --map $(LAYER_MAP) --allow-empty '$(SRAM_EMPTY_CELLS)' --out $@ > $(G130_BAND_OUT)/gds.log 2>&1 \
	  || { tail -20 $(G130_BAND_OUT)/gds.log; exit 1; }

$(G130_TOP_OUT)/final.gds: $(G130_TOP_OUT)/final.def $(G130_BAND_OUT)/final.gds flow/gds_merge.py $(KIT_GDS) $(KIT_LEFS) $(G130_BAND_OUT)/drz_band.lef
	$(GDS_PYTHON) flow/gds_merge.py --def $< --lef $(KIT_LEFS) $(G130_BAND_OUT)/drz_band.lef \
	  --gds $(G130_BAND_OUT)/final.gds $(KIT_GDS) \
	  --map $(LAYER_MAP) --allow-empty '$(SRAM_EMPTY_CELLS)' --out $@ > $(G130_TOP_OUT)/gds.log 2>&1 \
	  || { tail -20 $(G130_TOP_OUT)/gds.log; exit 1; }

# Pictures
$(G130_BAND_OUT)/placed.png: $(G130_BAND_OUT)/placed.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_FILE=$@ PICTURE_WIDTH=2400 PICTURE_POWER=false \
	  $(OPENROAD) -exit -no_init flow/picture.tcl > $(G130_BAND_OUT)/picture.log 2>&1 \
	  || { tail -20 $(G130_BAND_OUT)/picture.log; exit 1; }

$(G130_BAND_OUT)/final.png: $(G130_BAND_OUT)/final.def flow/final_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_FILE=$@ PICTURE_WIDTH=1600 PICTURE_POWER=false \
	  $(OPENROAD) -exit -no_init flow/final_picture.tcl > $(G130_BAND_OUT)/final_picture.log 2>&1 \
	  || { tail -20 $(G130_BAND_OUT)/final_picture.log; exit 1; }

$(G130_TOP_OUT)/placed.png: $(G130_TOP_OUT)/placed.def $(G130_BAND_OUT)/drz_band.lef flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_FILE=$@ PICTURE_WIDTH=2000 PICTURE_POWER=true \
	  PICTURE_BLOCK_LEF=$(G130_BAND_OUT)/drz_band.lef \
	  $(OPENROAD) -exit -no_init flow/picture.tcl > $(G130_TOP_OUT)/picture.log 2>&1 \
	  || { tail -20 $(G130_TOP_OUT)/picture.log; exit 1; }

$(G130_TOP_OUT)/final.png: $(G130_TOP_OUT)/final.def $(G130_BAND_OUT)/drz_band.lef flow/final_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_FILE=$@ PICTURE_WIDTH=1200 PICTURE_POWER=false \
	  PICTURE_BLOCK_LEF=$(G130_BAND_OUT)/drz_band.lef \
	  $(OPENROAD) -exit -no_init flow/final_picture.tcl > $(G130_TOP_OUT)/final_picture.log 2>&1 \
	  || { tail -20 $(G130_TOP_OUT)/final_picture.log; exit 1; }

# Worst path of each class at the slow corner, as in the plan's budget
define g130_paths
	PATHS_LEVEL=$(1) PATHS_DB=$(2)/final.odb PATHS_SPEF=$(2)/final_slow.spef PATHS_SDC=$(3) PATHS_BLOCK=$(4) \
	  $(PNR) -exit -no_init -threads 4 flow/path_classes.tcl > $(2)/path_classes.log 2>&1 \
	  || { tail -20 $(2)/path_classes.log; exit 1; }
	@grep '^PATHS' $(2)/path_classes.log
endef

# Targets

.PHONY: band-130-place band-130-final band-130-views band-130-paths band-130-check
.PHONY: top-130-place top-130-final top-130-views top-130-paths top-130-check
.PHONY: layout-130 signoff-band-130 signoff-top-130 function-130

band-130-place: $(G130_BAND_OUT)/placed.odb $(G130_BAND_OUT)/placed.png
band-130-final: $(G130_BAND_OUT)/final.def $(G130_BAND_OUT)/final.gds $(G130_BAND_OUT)/final.v $(G130_BAND_OUT)/final.png
band-130-views: $(G130_BAND_VIEWS)
top-130-place: $(G130_TOP_OUT)/placed.odb $(G130_TOP_OUT)/placed.png
top-130-final: $(G130_TOP_OUT)/final.def $(G130_TOP_OUT)/final.gds $(G130_TOP_OUT)/final.v $(G130_TOP_OUT)/final.png
top-130-views: $(G130_TOP_VIEWS)

layout-130: band-130-final band-130-views top-130-final top-130-views

band-130-paths: $(G130_BAND_OUT)/final_slow.spef
	$(call g130_paths,band,$(G130_BAND_OUT),$(G130_BAND_SDC),)

top-130-paths: $(G130_TOP_OUT)/final_slow.spef $(G130_BAND_VIEWS)
	$(call g130_paths,top,$(G130_TOP_OUT),$(G130_TOP_SDC),$(G130_BAND_OUT)/drz_band_slow.lib)

band-130-check: $(G130_BAND_OUT)/placed.def
	$(PYTHON) flow/check_floorplan.py --level partition --def $< --settings flow/drz_band/settings.tcl \
	  --lef $(KIT_LEFS)

top-130-check: $(G130_TOP_OUT)/placed.def
	$(PYTHON) flow/check_floorplan.py --level top --def $< --settings flow/drz_top/settings.tcl \
	  --lef $(KIT_LEFS) $(G130_BAND_OUT)/drz_band.lef

# Sign-off of both levels, and the function checks that CI runs
signoff-band-130: band-130-final band-130-views eco-src
	$(SIGNOFF) run signoff/drz_band_130.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/drz_band_130

signoff-top-130: top-130-final band-130-final band-130-views eco-src
	$(SIGNOFF) run signoff/drz_top_130.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/drz_top_130

# The patched copy must exist: CI makes it once, ahead of the runs that
# read it side by side.
function-130:
	@[ -f $(ECO_SRC)/patched ] || { echo "no patched copy in $(ECO_SRC): make eco-src first"; exit 1; }
	$(SIGNOFF) run signoff/drz_band_130.toml --only $(FUNCTION_CHECKS) --out $(BUILD)/signoff-function-band-130
	$(SIGNOFF) run signoff/drz_top_130.toml --only $(FUNCTION_CHECKS) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff-function-top-130

# The project's own checks on release 1.2, each the release's check run on
# the 130 MHz files, into folders of their own
G130_SIGNOFF_BAND = $(BUILD)/signoff/drz_band_130
G130_SIGNOFF_TOP = $(BUILD)/signoff/drz_top_130
G130_CHECK_VARS = LAYOUT_CHECKS_DIR=$(BUILD)/layout_checks_130 CHECKS_DIR=$(BUILD)/checks_130 \
  CHECKS_RTL=$(ECO_SRC)/rtl \
  SCAN_BAND_DATABASE=$(G130_BAND_OUT)/final.odb SCAN_TOP_DATABASE=$(G130_TOP_OUT)/final.odb \
  FLAT_BAND_DIR=$(G130_SIGNOFF_BAND) FLAT_TOP_DIR=$(G130_SIGNOFF_TOP) \
  FLAT_SDC_func=constraints/drz_top_130_func.sdc FLAT_SDC_shift=constraints/drz_top_130_shift.sdc \
  SIGNOFF_BAND_OUT=$(G130_SIGNOFF_BAND) SIGNOFF_TOP_OUT=$(G130_SIGNOFF_TOP) \
  TM2_GDS=$(G130_TOP_OUT)/final.gds GRID_BAND_LEF=$(G130_BAND_OUT)/drz_band.lef
G130_CHECKS = check-latency check-xcheck check-scan-band check-scan-top check-flat check-port-skew \
  check-port-skew-bad check-tm2 check-ir-sum check-em-band check-em-top

.PHONY: $(addsuffix -130,$(G130_CHECKS))

$(addsuffix -130,$(G130_CHECKS)): %-130: eco-src
	$(MAKE) --no-print-directory $* $(G130_CHECK_VARS)

# Pictures of the 130 MHz layouts for the README
.PHONY: doc-pictures-130

doc-pictures-130: $(G130_BAND_OUT)/final.def $(G130_TOP_OUT)/final.def
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(G130_BAND_OUT)/final.def PICTURE_FILE=doc/images/drz_band_130.png \
	  PICTURE_WIDTH=800 PICTURE_POWER=false \
	  $(OPENROAD) -exit -no_init flow/final_picture.tcl > $(G130_BAND_OUT)/doc_picture.log 2>&1
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(G130_TOP_OUT)/final.def PICTURE_FILE=doc/images/drz_top_130.png \
	  PICTURE_WIDTH=600 PICTURE_POWER=false PICTURE_BLOCK_LEF=$(G130_BAND_OUT)/drz_band.lef \
	  $(OPENROAD) -exit -no_init flow/final_picture.tcl > $(G130_TOP_OUT)/doc_picture.log 2>&1
