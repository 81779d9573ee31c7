# Release 1.5: the memory self-test release, a pair of levels of its own
# (drz_band_1_5 under drz_top_1_5), a drop-in for release 1.1's top

# Layout
#
# The released stage scripts run on release 1.5's netlists with settings of
# their own into folders of their own, each stage stamped by content as in
# flow.mk. The floorplan stage adds the controller's region to the
# partition and copies release 1.1's pins onto the top, and stops on a die
# over its locked area. Spares go in right after placement as in release
# 1.3's base, the top's test_mode gets its tree as in release 1.4, and the
# SRAM check stops the partition after its tree.
R15 ?= $(BUILD)/release_1_5
R15_BAND_OUT = $(BUILD)/drz_band_1_5
R15_TOP_OUT = $(BUILD)/drz_top_1_5
R15_BAND_NETLIST = $(R15)/synth/drz_band.v
R15_TOP_NETLIST = $(R15)/synth/drz_top.v
R15_BAND_SDC = constraints/drz_band_func.sdc
R15_TOP_SDC = constraints/drz_top_func.sdc
R15_BAND_SETTINGS = flow/release_1_5/drz_band/settings.tcl
R15_TOP_SETTINGS = flow/release_1_5/drz_top/settings.tcl
R15_FLOORPLAN = flow/release_1_5/floorplan.tcl
R15_ECO = flow/release_1_4/eco.tcl
R15_HELD_PORTS = flow/release_1_4/held_ports.tcl

# Release 1.1's routed top as make rebuilds it, whose outline and pins the
# top keeps
R15_FROZEN_DEF = $(ECO_OUT)/final.def

R15_BAND_VARS = FLOW_DESIGN=drz_band FLOW_OUT=$(R15_BAND_OUT) FLOW_NETLIST=$(R15_BAND_NETLIST) \
  FLOW_SDC=$(R15_BAND_SDC) FLOW_SETTINGS=$(R15_BAND_SETTINGS)
R15_TOP_VARS = FLOW_DESIGN=drz_top FLOW_OUT=$(R15_TOP_OUT) FLOW_NETLIST=$(R15_TOP_NETLIST) \
  FLOW_SDC=$(R15_TOP_SDC) FLOW_SETTINGS=$(R15_TOP_SETTINGS) \
  FLOW_BLOCK_LEF=$(R15_BAND_OUT)/drz_band.lef FLOW_BLOCK_VIEWS=$(R15_BAND_OUT)/drz_band \
  FLOW_FROZEN_DEF=$(R15_FROZEN_DEF)

R15_BAND_VIEWS = $(R15_BAND_OUT)/drz_band.lef $(R15_BAND_OUT)/drz_band_slow.lib \
  $(R15_BAND_OUT)/drz_band_typ.lib $(R15_BAND_OUT)/drz_band_fast.lib
R15_TOP_VIEWS = $(R15_TOP_OUT)/drz_top.lef $(R15_TOP_OUT)/drz_top_slow.lib \
  $(R15_TOP_OUT)/drz_top_typ.lib $(R15_TOP_OUT)/drz_top_fast.lib

R15_SHARED = $(FLOW_COMMON) flow/release_1_3/spare_group.tcl /opt/signoff/sdc.tcl $(KIT_FILES) flow/report.tcl
R15_BAND_INPUTS = $(R15_BAND_SETTINGS) flow/drz_band/settings.tcl $(R15_SHARED) \
  $(R15_BAND_SDC) constraints/drz_band_common.sdc
R15_TOP_INPUTS = $(R15_TOP_SETTINGS) flow/drz_top/settings.tcl $(R15_SHARED) \
  $(R15_TOP_SDC) constraints/drz_top_common.sdc $(R15_BAND_VIEWS)

# One level's stages, floorplan to views
# $(1) output folder, $(2) design, $(3) netlist, $(4) inputs, $(5) variables,
# $(6) checkpoint that the spare stage starts from, $(7) further floorplan
# inputs
#
# Placement repair is kept as repaired.odb and the spare stage writes
# placed.odb from it (or from the top's held_ports.odb). The detailed route
# is kept as detailed.odb, and the ECO stage writes routed.odb from it.
define r15_level
$(1)/floorplan.sha: $(R15_FLOORPLAN) flow/$(2)/floorplan.tcl $(3) $(4) $(7) FLOW_ALWAYS
	$$(flow_stamp)
$(1)/floorplan.odb: $(1)/floorplan.sha
	$$(call g130_stage,$(1),$(R15_FLOORPLAN),floorplan,$(5))
	@grep -h '^floorplan: \(die\|region\|cells\|[0-9]* pins\)' $(1)/floorplan.log

$(1)/scan.sha: flow/scan_insert.tcl $(1)/floorplan.odb $(4) FLOW_ALWAYS
	$$(flow_stamp)
$(1)/scan.odb: $(1)/scan.sha
	$$(call g130_stage,$(1),flow/scan_insert.tcl,scan,$(5))

$(1)/power_grid.sha: flow/$(2)/power_grid.tcl $(1)/scan.odb $(4) FLOW_ALWAYS
	$$(flow_stamp)
$(1)/power_grid.odb: $(1)/power_grid.sha
	$$(call g130_stage,$(1),flow/$(2)/power_grid.tcl,power_grid,$(5))

$(1)/global_place.sha: flow/global_place.tcl flow/scan_stitch.tcl flow/constraint_gaps.tcl $(1)/power_grid.odb $(4) FLOW_ALWAYS
	$$(flow_stamp)
$(1)/global_place.odb: $(1)/global_place.sha
	$$(call g130_stage,$(1),flow/global_place.tcl,global_place,$(5))

$(1)/place_repair.sha: flow/place_repair.tcl $(1)/global_place.odb $(4) FLOW_ALWAYS
	$$(flow_stamp)
$(1)/repaired.odb $(1)/repaired.def &: $(1)/place_repair.sha
	$$(call g130_stage,$(1),flow/place_repair.tcl,place_repair,$(5))
	mv $(1)/placed.odb $(1)/repaired.odb
	mv $(1)/placed.def $(1)/repaired.def
	mv $(1)/placed.v $(1)/repaired.v
	@head -3 $(1)/place_repair.rpt

$(1)/spares.sha: flow/spares.tcl $(1)/$(6).odb $(4) FLOW_ALWAYS
	$$(flow_stamp)
$(1)/placed.odb $(1)/placed.def &: $(1)/spares.sha
	$$(call g130_stage,$(1),flow/spares.tcl,spares,$(5) FLOW_SPARE_START=$(1)/$(6).odb)
	@grep -h '^spares:' $(1)/spares.log

$(1)/cts.sha: flow/cts.tcl $(1)/placed.odb $(4) FLOW_ALWAYS
	$$(flow_stamp)
$(1)/cts.odb: $(1)/cts.sha
	$$(call g130_stage,$(1),flow/cts.tcl,cts,$(5))

$(1)/global_route.sha: flow/global_route.tcl $(1)/cts.odb $(4) FLOW_ALWAYS
	$$(flow_stamp)
$(1)/global_route.odb: $(1)/global_route.sha
	$$(call g130_stage,$(1),flow/global_route.tcl,global_route,$(5))

$(1)/detail_route.sha: flow/detail_route.tcl $(1)/global_route.odb $(4) FLOW_ALWAYS
	$$(flow_stamp)
$(1)/detailed.odb: $(1)/detail_route.sha
	$$(call g130_stage,$(1),flow/detail_route.tcl,detail_route,$(5))
	mv $(1)/routed.odb $(1)/detailed.odb

$(1)/eco.sha: $(R15_ECO) flow/eco/procs.tcl $(1)/detailed.odb $(4) FLOW_ALWAYS
	$$(flow_stamp)
$(1)/routed.odb: $(1)/eco.sha
	$$(call g130_stage,$(1),$(R15_ECO),eco,$(5) FLOW_ECO_START=$(1)/detailed.odb)
	@grep -h '^eco:' $(1)/eco.log

$(1)/final.sha: flow/finish.tcl $(1)/routed.odb $(4) FLOW_ALWAYS
	$$(flow_stamp)
$(1)/final.odb $(1)/final.def $(1)/final.v $(1)/final.spef &: $(1)/final.sha
	$$(call g130_stage,$(1),flow/finish.tcl,finish,$(5))
	@cat $(1)/stages.rpt

$(1)/final_slow.spef $(1)/final_typ.spef $(1)/final_fast.spef &: $(1)/final.spef flow/spef_corners.py
	$$(PYTHON) flow/spef_corners.py --spef $$< --out $(1)/final

$(1)/abstract_%.sha: flow/abstract.tcl $(1)/final.odb $(1)/final_%.spef $(4) FLOW_ALWAYS
	$$(flow_stamp)
$(1)/$(2).lef $(1)/$(2)_slow.lib &: $(1)/abstract_slow.sha
	$$(call g130_stage,$(1),flow/abstract.tcl,abstract_slow,$(5) FLOW_CORNER=slow)
$(1)/$(2)_typ.lib: $(1)/abstract_typ.sha
	$$(call g130_stage,$(1),flow/abstract.tcl,abstract_typ,$(5) FLOW_CORNER=typ)
$(1)/$(2)_fast.lib: $(1)/abstract_fast.sha
	$$(call g130_stage,$(1),flow/abstract.tcl,abstract_fast,$(5) FLOW_CORNER=fast)
endef

$(eval $(call r15_level,$(R15_BAND_OUT),drz_band,$(R15_BAND_NETLIST),$(R15_BAND_INPUTS),$(R15_BAND_VARS),repaired,))
$(eval $(call r15_level,$(R15_TOP_OUT),drz_top,$(R15_TOP_NETLIST),$(R15_TOP_INPUTS),$(R15_TOP_VARS),held_ports,$(R15_FROZEN_DEF)))

# The top's test_mode tree, after placement repair and before the spares
$(R15_TOP_OUT)/held_ports.sha: $(R15_HELD_PORTS) $(R15_TOP_OUT)/repaired.odb $(R15_TOP_INPUTS) FLOW_ALWAYS
	$(flow_stamp)
$(R15_TOP_OUT)/held_ports.odb: $(R15_TOP_OUT)/held_ports.sha
	$(call g130_stage,$(R15_TOP_OUT),$(R15_HELD_PORTS),held_ports,$(R15_TOP_VARS))
	@grep -h '^held_ports:' $(R15_TOP_OUT)/held_ports.log

# SRAM check after the partition's tree
#
# All four clock pins of every macro, functional against BIST clock arrival
# at each corner, the BIST enables against one period and the read-data
# load. Global routing waits for it.
R15_SRAM_CHECK = flow/release_1_5/sram_check.tcl

$(R15_BAND_OUT)/sram_check.sha: $(R15_SRAM_CHECK) $(R15_BAND_OUT)/cts.odb $(R15_BAND_INPUTS) FLOW_ALWAYS
	$(flow_stamp)
$(R15_BAND_OUT)/sram_check.ok: $(R15_BAND_OUT)/sram_check.sha
	$(call g130_stage,$(R15_BAND_OUT),$(R15_SRAM_CHECK),sram_check,$(R15_BAND_VARS) \
	  SRAM_CHECK_DB=$(R15_BAND_OUT)/cts.odb SRAM_CHECK_REPORT=$(R15_BAND_OUT)/sram_check.rpt)
	@grep -h '^sram check:' $(R15_BAND_OUT)/sram_check.log
	@touch $@
$(R15_BAND_OUT)/global_route.odb: | $(R15_BAND_OUT)/sram_check.ok

# The check's bad case: the partition's tree with one macro's A_BIST_CLK
# behind a delay cell and its B_BIST_EN behind 40, which it must stop on
SRAM_CHECK_1_5_BAD = $(BUILD)/sram_check_1_5_bad

.PHONY: sram-check-1-5-bad

sram-check-1-5-bad: $(R15_BAND_OUT)/cts.odb
	@mkdir -p $(SRAM_CHECK_1_5_BAD)
	$(call g130_stage,$(SRAM_CHECK_1_5_BAD),flow/release_1_5/sram_check_bad.tcl,bad_input,$(R15_BAND_VARS) \
	  FLOW_OUT=$(SRAM_CHECK_1_5_BAD) SRAM_CHECK_DB=$< SRAM_CHECK_BAD_DB=$(SRAM_CHECK_1_5_BAD)/cts.odb)
	! $(R15_BAND_VARS) FLOW_OUT=$(SRAM_CHECK_1_5_BAD) FLOW_DIR=flow SRAM_CHECK_DB=$(SRAM_CHECK_1_5_BAD)/cts.odb \
	  SRAM_CHECK_REPORT=$(SRAM_CHECK_1_5_BAD)/sram_check.rpt \
	  $(PNR) -exit -no_init $(R15_SRAM_CHECK) > $(SRAM_CHECK_1_5_BAD)/sram_check.log 2>&1
	grep -q '^FAIL .* A_BIST_CLK against A_CLK at fast' $(SRAM_CHECK_1_5_BAD)/sram_check.rpt
	grep -q '^FAIL .*/B_BIST_EN latest arrival .* at slow' $(SRAM_CHECK_1_5_BAD)/sram_check.rpt
	@grep -h '^FAIL' $(SRAM_CHECK_1_5_BAD)/sram_check.rpt
	@echo "CHECK PASS: the SRAM check stopped on the late BIST clock and the late BIST enable"

# GDS, the partition's own first in the top's
$(R15_BAND_OUT)/final.gds: $(R15_BAND_OUT)/final.def flow/gds_merge.py $(KIT_GDS) $(KIT_LEFS)
	$(GDS_PYTHON) flow/gds_merge.py --def $< --lef $(KIT_LEFS) --gds $(KIT_GDS) \
	  --map $(LAYER_MAP) --allow-empty '$(SRAM_EMPTY_CELLS)' --out $@ > $(R15_BAND_OUT)/gds.log 2>&1 \
	  || { tail -20 $(R15_BAND_OUT)/gds.log; exit 1; }

$(R15_TOP_OUT)/final.gds: $(R15_TOP_OUT)/final.def $(R15_BAND_OUT)/final.gds flow/gds_merge.py $(KIT_GDS) $(KIT_LEFS) $(R15_BAND_OUT)/drz_band.lef
	$(GDS_PYTHON) flow/gds_merge.py --def $< --lef $(KIT_LEFS) $(R15_BAND_OUT)/drz_band.lef \
	  --gds $(R15_BAND_OUT)/final.gds $(KIT_GDS) \
	  --map $(LAYER_MAP) --allow-empty '$(SRAM_EMPTY_CELLS)' --out $@ > $(R15_TOP_OUT)/gds.log 2>&1 \
	  || { tail -20 $(R15_TOP_OUT)/gds.log; exit 1; }

# Pictures
# $(1) DEF, $(2) picture, $(3) width, $(4) script, $(5) partition's LEF or
# none, $(6) power, $(7) log
define r15_picture
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(1) PICTURE_FILE=$(2) PICTURE_WIDTH=$(3) PICTURE_POWER=$(6) \
	  $(if $(5),PICTURE_BLOCK_LEF=$(5)) $(OPENROAD) -exit -no_init $(4) > $(7) 2>&1 || { tail -20 $(7); exit 1; }
endef

$(R15_BAND_OUT)/placed.png: $(R15_BAND_OUT)/placed.def flow/picture.tcl
	$(call r15_picture,$<,$@,2400,flow/picture.tcl,,false,$(R15_BAND_OUT)/picture.log)

$(R15_BAND_OUT)/final.png: $(R15_BAND_OUT)/final.def flow/final_picture.tcl
	$(call r15_picture,$<,$@,1600,flow/final_picture.tcl,,false,$(R15_BAND_OUT)/final_picture.log)

$(R15_TOP_OUT)/placed.png: $(R15_TOP_OUT)/placed.def $(R15_BAND_OUT)/drz_band.lef flow/picture.tcl
	$(call r15_picture,$<,$@,2000,flow/picture.tcl,$(R15_BAND_OUT)/drz_band.lef,true,$(R15_TOP_OUT)/picture.log)

$(R15_TOP_OUT)/final.png: $(R15_TOP_OUT)/final.def $(R15_BAND_OUT)/drz_band.lef flow/final_picture.tcl
	$(call r15_picture,$<,$@,1200,flow/final_picture.tcl,$(R15_BAND_OUT)/drz_band.lef,false,$(R15_TOP_OUT)/final_picture.log)

# Routed pictures for the README
.PHONY: doc-pictures-1-5

doc-pictures-1-5: $(R15_BAND_OUT)/final.def $(R15_TOP_OUT)/final.def $(R15_BAND_OUT)/drz_band.lef
	@mkdir -p doc/images
	$(call r15_picture,$(R15_BAND_OUT)/final.def,doc/images/drz_band_1_5.png,800,flow/final_picture.tcl,,false,$(R15_BAND_OUT)/doc_picture.log)
	$(call r15_picture,$(R15_TOP_OUT)/final.def,doc/images/drz_top_1_5.png,600,flow/final_picture.tcl,$(R15_BAND_OUT)/drz_band.lef,false,$(R15_TOP_OUT)/doc_picture.log)

# Worst setup path of each class at the slow corner, the released classes
# and the self-test's own
#
# At placement with ideal clocks and estimated wires, which is where the
# floorplan is judged, and on the routed level with its own parasitics.
# $(1) level, $(2) database, $(3) parasitics or "placement", $(4) SDC,
# $(5) partition's slow model (top only), $(6) log
define r15_paths
	PATHS_LEVEL=$(1) PATHS_DB=$(2) PATHS_SPEF=$(3) PATHS_SDC=$(4) PATHS_BLOCK=$(5) \
	  $(PNR) -exit -no_init -threads 4 flow/path_classes.tcl > $(6) 2>&1 || { tail -20 $(6); exit 1; }
	PATHS_LEVEL=$(1) PATHS_DB=$(2) PATHS_SPEF=$(3) PATHS_SDC=$(4) PATHS_BLOCK=$(5) \
	  $(PNR) -exit -no_init -threads 4 flow/release_1_5/bist_paths.tcl >> $(6) 2>&1 || { tail -20 $(6); exit 1; }
	@grep '^PATHS' $(6)
endef

.PHONY: place-1-5-paths place-1-5-paths-top paths-1-5-band paths-1-5-top

place-1-5-paths: $(R15_BAND_OUT)/placed.odb
	$(call r15_paths,band,$<,placement,$(R15_BAND_SDC),,$(R15_BAND_OUT)/place_paths.log)

place-1-5-paths-top: $(R15_TOP_OUT)/placed.odb $(R15_BAND_VIEWS)
	$(call r15_paths,top,$<,placement,$(R15_TOP_SDC),$(R15_BAND_OUT)/drz_band_slow.lib,$(R15_TOP_OUT)/place_paths.log)

paths-1-5-band: $(R15_BAND_OUT)/final.odb $(R15_BAND_OUT)/final_slow.spef
	$(call r15_paths,band,$<,$(R15_BAND_OUT)/final_slow.spef,$(R15_BAND_SDC),,$(R15_BAND_OUT)/path_classes.log)

paths-1-5-top: $(R15_TOP_OUT)/final.odb $(R15_TOP_OUT)/final_slow.spef $(R15_BAND_VIEWS)
	$(call r15_paths,top,$<,$(R15_TOP_OUT)/final_slow.spef,$(R15_TOP_SDC),$(R15_BAND_OUT)/drz_band_slow.lib,$(R15_TOP_OUT)/path_classes.log)

# Floorplan and scan targets, the release's settings read under release
# 1.5's own
.PHONY: band-1-5-check top-1-5-check

band-1-5-check: $(R15_BAND_OUT)/placed.def
	$(PYTHON) flow/check_floorplan.py --level partition --def $< \
	  --settings flow/drz_band/settings.tcl $(R15_BAND_SETTINGS) --lef $(KIT_LEFS)

top-1-5-check: $(R15_TOP_OUT)/placed.def
	$(PYTHON) flow/check_floorplan.py --level top --def $< \
	  --settings flow/drz_top/settings.tcl $(R15_TOP_SETTINGS) --lef $(KIT_LEFS) $(R15_BAND_OUT)/drz_band.lef

# Targets
.PHONY: band-1-5-place band-1-5-route top-1-5-place top-1-5-route layout-1-5-band layout-1-5-top layout-1-5
.PHONY: band-1-5-early top-1-5-early

band-1-5-place: $(R15_BAND_OUT)/placed.odb $(R15_BAND_OUT)/placed.png
band-1-5-route: $(R15_BAND_OUT)/global_route.odb
top-1-5-place: $(R15_TOP_OUT)/placed.odb $(R15_TOP_OUT)/placed.png
top-1-5-route: $(R15_TOP_OUT)/global_route.odb

layout-1-5-band: $(R15_BAND_OUT)/final.def $(R15_BAND_OUT)/final.gds $(R15_BAND_OUT)/final.v \
  $(R15_BAND_OUT)/final.png $(R15_BAND_VIEWS)
layout-1-5-top: $(R15_TOP_OUT)/final.def $(R15_TOP_OUT)/final.gds $(R15_TOP_OUT)/final.v \
  $(R15_TOP_OUT)/final.png $(R15_TOP_VIEWS)
layout-1-5: layout-1-5-band layout-1-5-top

band-1-5-early: $(R15_BAND_OUT)/placed.def
	$(SIGNOFF) run signoff/drz_band_1_5.toml --early $< --out $(BUILD)/signoff-early-band-1-5

top-1-5-early: $(R15_TOP_OUT)/placed.def
	$(SIGNOFF) run signoff/drz_top_1_5.toml --early $< --out $(BUILD)/signoff-early-top-1-5

# Sign-off of both levels, and the function checks that CI runs
.PHONY: signoff-band-1-5 signoff-top-1-5 function-1-5 function-band-1-5 function-top-1-5

signoff-band-1-5: layout-1-5-band src-1-5 $(R15_BAND_NETLIST)
	$(SIGNOFF) run signoff/drz_band_1_5.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/drz_band_1_5

signoff-top-1-5: layout-1-5-top layout-1-5-band src-1-5 $(R15_TOP_NETLIST) $(R15_FROZEN_DEF)
	$(SIGNOFF) run signoff/drz_top_1_5.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/drz_top_1_5

# The patched copy must exist: CI makes it once, ahead of the runs that
# read it side by side.
function-1-5: function-band-1-5 function-top-1-5

function-band-1-5 function-top-1-5: function-%-1-5:
	@[ -f $(R15)/src/patched ] || { echo "no patched copy in $(R15)/src: make src-1-5 first"; exit 1; }
	$(SIGNOFF) run signoff/drz_$*_1_5.toml --only $(FUNCTION_CHECKS) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff-function-$*-1-5

# Release 1.5's two GDS against their lines in the checksum record
.PHONY: release-gds-1-5

release-gds-1-5: layout-1-5
	grep -E ' build/drz_(band|top)_1_5/final\.gds$$' runs/gds_sha256.txt > $(BUILD)/gds_sha256_1_5.txt
	test $$(wc -l < $(BUILD)/gds_sha256_1_5.txt) -eq 2
	sha256sum --check --strict $(BUILD)/gds_sha256_1_5.txt
