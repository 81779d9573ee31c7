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

# Layout of the derivative
#
# The released stage scripts run on the derivative's netlists with settings
# of their own, which name the 1024 x 32 SRAM and the floorplan's sizes, into
# folders of their own. Each stage is stamped by content as in flow.mk. The
# floorplan stage of each level stops on a die over its locked area, spares
# go in right after placement as in release 1.3, and the SRAM check stops
# the partition after its tree as at 130 MHz.
T64_BAND_OUT = $(BUILD)/drz_band_t64
T64_TOP_OUT = $(BUILD)/drz_top_t64
T64_BAND_NETLIST = $(R14)/synth/drz_band.v
T64_TOP_NETLIST = $(R14)/synth/drz_top.v
T64_BAND_SDC = constraints/drz_band_func.sdc
T64_TOP_SDC = constraints/drz_top_func.sdc
T64_BAND_SETTINGS = flow/release_1_4/drz_band/settings.tcl
T64_TOP_SETTINGS = flow/release_1_4/drz_top/settings.tcl
T64_FLOORPLAN = flow/release_1_4/floorplan.tcl
T64_ECO = flow/release_1_4/eco.tcl

T64_SRAM = RM_IHPSG13_2P_1024x32_c2_bm_bist
T64_SRAM_LEF = $(KIT_SRAM_REF)/lef/$(T64_SRAM).lef
T64_KIT_LEFS = $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef $(T64_SRAM_LEF)
T64_KIT_FILES = $(T64_KIT_LEFS) \
  $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(KIT_SRAM_REF)/lib/$(T64_SRAM)_slow_1p08V_125C.lib \
  $(KIT_SRAM_REF)/lib/$(T64_SRAM)_typ_1p20V_25C.lib \
  $(KIT_SRAM_REF)/lib/$(T64_SRAM)_fast_1p32V_m55C.lib \
  $(PLATFORM)/setRC.tcl
T64_KIT_GDS = $(PLATFORM)/gds/sg13g2_stdcell.gds $(KIT_SRAM_REF)/gds/$(T64_SRAM).gds

T64_BAND_VARS = FLOW_DESIGN=drz_band FLOW_OUT=$(T64_BAND_OUT) FLOW_NETLIST=$(T64_BAND_NETLIST) \
  FLOW_SDC=$(T64_BAND_SDC) FLOW_SETTINGS=$(T64_BAND_SETTINGS)
T64_TOP_VARS = FLOW_DESIGN=drz_top FLOW_OUT=$(T64_TOP_OUT) FLOW_NETLIST=$(T64_TOP_NETLIST) \
  FLOW_SDC=$(T64_TOP_SDC) FLOW_SETTINGS=$(T64_TOP_SETTINGS) \
  FLOW_BLOCK_LEF=$(T64_BAND_OUT)/drz_band.lef FLOW_BLOCK_VIEWS=$(T64_BAND_OUT)/drz_band

T64_BAND_VIEWS = $(T64_BAND_OUT)/drz_band.lef $(T64_BAND_OUT)/drz_band_slow.lib \
  $(T64_BAND_OUT)/drz_band_typ.lib $(T64_BAND_OUT)/drz_band_fast.lib
T64_TOP_VIEWS = $(T64_TOP_OUT)/drz_top.lef $(T64_TOP_OUT)/drz_top_slow.lib \
  $(T64_TOP_OUT)/drz_top_typ.lib $(T64_TOP_OUT)/drz_top_fast.lib

T64_SHARED = $(FLOW_COMMON) flow/release_1_3/spare_group.tcl /opt/signoff/sdc.tcl $(T64_KIT_FILES) flow/report.tcl
T64_BAND_INPUTS = $(T64_BAND_SETTINGS) flow/drz_band/settings.tcl $(T64_SHARED) \
  $(T64_BAND_SDC) constraints/drz_band_common.sdc
T64_TOP_INPUTS = $(T64_TOP_SETTINGS) flow/drz_top/settings.tcl $(T64_SHARED) \
  $(T64_TOP_SDC) constraints/drz_top_common.sdc $(T64_BAND_VIEWS)

# One level's stages, floorplan to views
# $(1) output folder, $(2) design, $(3) netlist, $(4) inputs, $(5) variables,
# $(6) checkpoint that the spare stage starts from
#
# The placement stage's database is kept as repaired.odb, and the spare
# stage writes placed.odb from it (or from the top's held_ports.odb), which
# the clock tree then reads. In the same way the detailed route is kept as
# detailed.odb, and the ECO stage writes routed.odb from it for the finish.
define t64_level
$(1)/floorplan.sha: $(T64_FLOORPLAN) flow/$(2)/floorplan.tcl $(3) $(4) FLOW_ALWAYS
	$$(flow_stamp)
$(1)/floorplan.odb: $(1)/floorplan.sha
	$$(call g130_stage,$(1),$(T64_FLOORPLAN),floorplan,$(5))
	@grep -h '^floorplan:' $(1)/floorplan.log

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

$(1)/eco.sha: $(T64_ECO) flow/eco/procs.tcl $(1)/detailed.odb $(4) FLOW_ALWAYS
	$$(flow_stamp)
$(1)/routed.odb: $(1)/eco.sha
	$$(call g130_stage,$(1),$(T64_ECO),eco,$(5) FLOW_ECO_START=$(1)/detailed.odb)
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

$(eval $(call t64_level,$(T64_BAND_OUT),drz_band,$(T64_BAND_NETLIST),$(T64_BAND_INPUTS),$(T64_BAND_VARS),repaired))
$(eval $(call t64_level,$(T64_TOP_OUT),drz_top,$(T64_TOP_NETLIST),$(T64_TOP_INPUTS),$(T64_TOP_VARS),held_ports))
$(eval $(call sram_check,$(T64_BAND_OUT),$(T64_BAND_VARS),$(T64_BAND_INPUTS)))

# Trees on the top's held ports
#
# The constraints hold test_mode by case analysis, so no repair sees its
# net. This stage buffers it after placement repair and before the spares.
T64_HELD_PORTS = flow/release_1_4/held_ports.tcl

$(T64_TOP_OUT)/held_ports.sha: $(T64_HELD_PORTS) $(T64_TOP_OUT)/repaired.odb $(T64_TOP_INPUTS) FLOW_ALWAYS
	$(flow_stamp)
$(T64_TOP_OUT)/held_ports.odb: $(T64_TOP_OUT)/held_ports.sha
	$(call g130_stage,$(T64_TOP_OUT),$(T64_HELD_PORTS),held_ports,$(T64_TOP_VARS))
	@grep -h '^held_ports:' $(T64_TOP_OUT)/held_ports.log

# The held-port stage's bad case: test_mode's tree marked dont_touch, so that
# its repair can change nothing and the slew check must stop the stage
HELD_PORTS_BAD = $(BUILD)/held_ports_1_4_bad

.PHONY: held-ports-1-4-bad

held-ports-1-4-bad: $(T64_TOP_OUT)/repaired.odb
	@mkdir -p $(HELD_PORTS_BAD)
	$(call g130_stage,$(HELD_PORTS_BAD),flow/release_1_4/held_ports_bad.tcl,bad_input,$(T64_TOP_VARS) \
	  FLOW_OUT=$(HELD_PORTS_BAD) HELD_PORTS_DB=$< HELD_PORTS_BAD_DB=$(HELD_PORTS_BAD)/repaired.odb)
	! $(T64_TOP_VARS) FLOW_OUT=$(HELD_PORTS_BAD) FLOW_DIR=flow \
	  $(PNR) -exit -no_init $(T64_HELD_PORTS) > $(HELD_PORTS_BAD)/held_ports.log 2>&1
	grep -q "limits missed on the held ports' trees" $(HELD_PORTS_BAD)/held_ports.log
	@grep -h '^held_ports:' $(HELD_PORTS_BAD)/held_ports.log

# The ECO stage's routing guard, seen to stop: the top's detailed route with
# a Metal2 obstruction over one register's input pin
ECO_GUARD_BAD = $(BUILD)/eco_guard_1_4_bad

.PHONY: eco-1-4-guard-bad

eco-1-4-guard-bad: $(T64_TOP_OUT)/detailed.odb
	@mkdir -p $(ECO_GUARD_BAD)
	$(call g130_stage,$(ECO_GUARD_BAD),flow/release_1_4/eco_guard_bad.tcl,bad_input,$(T64_TOP_VARS) \
	  FLOW_OUT=$(ECO_GUARD_BAD) ECO_GUARD_DB=$< ECO_GUARD_BAD_DB=$(ECO_GUARD_BAD)/detailed.odb)
	! $(T64_TOP_VARS) FLOW_OUT=$(ECO_GUARD_BAD) FLOW_DIR=flow FLOW_ECO_START=$(ECO_GUARD_BAD)/detailed.odb \
	  $(PNR) -exit -no_init $(T64_ECO) > $(ECO_GUARD_BAD)/eco.log 2>&1
	grep -q 'eco: [1-9][0-9]* routing and [0-9]* antenna violations after the repair' $(ECO_GUARD_BAD)/eco.log
	@grep -h 'violations after the repair' $(ECO_GUARD_BAD)/eco.log

# GDS, the partition's own first in the top's
$(T64_BAND_OUT)/final.gds: $(T64_BAND_OUT)/final.def flow/gds_merge.py $(T64_KIT_GDS) $(T64_KIT_LEFS)
	$(GDS_PYTHON) flow/gds_merge.py --def $< --lef $(T64_KIT_LEFS) --gds $(T64_KIT_GDS) \
	  --map $(LAYER_MAP) --allow-empty '$(SRAM_EMPTY_CELLS)' --out $@ > $(T64_BAND_OUT)/gds.log 2>&1 \
	  || { tail -20 $(T64_BAND_OUT)/gds.log; exit 1; }

$(T64_TOP_OUT)/final.gds: $(T64_TOP_OUT)/final.def $(T64_BAND_OUT)/final.gds flow/gds_merge.py $(T64_KIT_GDS) $(T64_KIT_LEFS) $(T64_BAND_OUT)/drz_band.lef
	$(GDS_PYTHON) flow/gds_merge.py --def $< --lef $(T64_KIT_LEFS) $(T64_BAND_OUT)/drz_band.lef \
	  --gds $(T64_BAND_OUT)/final.gds $(T64_KIT_GDS) \
	  --map $(LAYER_MAP) --allow-empty '$(SRAM_EMPTY_CELLS)' --out $@ > $(T64_TOP_OUT)/gds.log 2>&1 \
	  || { tail -20 $(T64_TOP_OUT)/gds.log; exit 1; }

# Pictures
#
# The picture scripts read the partition's views as PICTURE_BLOCK_LEF, so
# the partition's pictures are given the 1024 x 32 SRAM's abstract that way.
# $(1) DEF, $(2) picture, $(3) width, $(4) script, $(5) extra LEF, $(6) power,
# $(7) log
define t64_picture
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(1) PICTURE_FILE=$(2) PICTURE_WIDTH=$(3) PICTURE_POWER=$(6) \
	  PICTURE_BLOCK_LEF=$(5) $(OPENROAD) -exit -no_init $(4) > $(7) 2>&1 || { tail -20 $(7); exit 1; }
endef

$(T64_BAND_OUT)/placed.png: $(T64_BAND_OUT)/placed.def flow/picture.tcl
	$(call t64_picture,$<,$@,2400,flow/picture.tcl,$(T64_SRAM_LEF),false,$(T64_BAND_OUT)/picture.log)

$(T64_BAND_OUT)/final.png: $(T64_BAND_OUT)/final.def flow/final_picture.tcl
	$(call t64_picture,$<,$@,1600,flow/final_picture.tcl,$(T64_SRAM_LEF),false,$(T64_BAND_OUT)/final_picture.log)

$(T64_TOP_OUT)/placed.png: $(T64_TOP_OUT)/placed.def $(T64_BAND_OUT)/drz_band.lef flow/picture.tcl
	$(call t64_picture,$<,$@,2000,flow/picture.tcl,$(T64_BAND_OUT)/drz_band.lef,true,$(T64_TOP_OUT)/picture.log)

$(T64_TOP_OUT)/final.png: $(T64_TOP_OUT)/final.def $(T64_BAND_OUT)/drz_band.lef flow/final_picture.tcl
	$(call t64_picture,$<,$@,1200,flow/final_picture.tcl,$(T64_BAND_OUT)/drz_band.lef,false,$(T64_TOP_OUT)/final_picture.log)

# Routed pictures for the README
.PHONY: doc-pictures-1-4

doc-pictures-1-4: $(T64_BAND_OUT)/final.def $(T64_TOP_OUT)/final.def $(T64_BAND_OUT)/drz_band.lef
	@mkdir -p doc/images
	$(call t64_picture,$(T64_BAND_OUT)/final.def,doc/images/drz_band_t64.png,800,flow/final_picture.tcl,$(T64_SRAM_LEF),false,$(T64_BAND_OUT)/doc_picture.log)
	$(call t64_picture,$(T64_TOP_OUT)/final.def,doc/images/drz_top_t64.png,600,flow/final_picture.tcl,$(T64_BAND_OUT)/drz_band.lef,false,$(T64_TOP_OUT)/doc_picture.log)

# Worst setup path of each class at the slow corner
#
# At placement with ideal clocks and estimated wires, which is where the
# floorplan is judged, and on the routed level with its own parasitics.
# $(1) level, $(2) database, $(3) parasitics or "placement", $(4) SDC,
# $(5) partition's slow model (top only), $(6) log
define t64_paths
	PATHS_LEVEL=$(1) PATHS_DB=$(2) PATHS_SPEF=$(3) PATHS_SDC=$(4) PATHS_BLOCK=$(5) PATHS_SRAM=$(T64_SRAM) \
	  $(PNR) -exit -no_init -threads 8 flow/path_classes.tcl > $(6) 2>&1 || { tail -20 $(6); exit 1; }
	@grep '^PATHS' $(6)
endef

.PHONY: place-1-4-paths place-1-4-paths-top paths-1-4-band paths-1-4-top

place-1-4-paths: $(T64_BAND_OUT)/placed.odb
	$(call t64_paths,band,$<,placement,$(T64_BAND_SDC),,$(T64_BAND_OUT)/place_paths.log)

place-1-4-paths-top: $(T64_TOP_OUT)/placed.odb $(T64_BAND_VIEWS)
	$(call t64_paths,top,$<,placement,$(T64_TOP_SDC),$(T64_BAND_OUT)/drz_band_slow.lib,$(T64_TOP_OUT)/place_paths.log)

paths-1-4-band: $(T64_BAND_OUT)/final.odb $(T64_BAND_OUT)/final_slow.spef
	$(call t64_paths,band,$<,$(T64_BAND_OUT)/final_slow.spef,$(T64_BAND_SDC),,$(T64_BAND_OUT)/path_classes.log)

paths-1-4-top: $(T64_TOP_OUT)/final.odb $(T64_TOP_OUT)/final_slow.spef $(T64_BAND_VIEWS)
	$(call t64_paths,top,$<,$(T64_TOP_OUT)/final_slow.spef,$(T64_TOP_SDC),$(T64_BAND_OUT)/drz_band_slow.lib,$(T64_TOP_OUT)/path_classes.log)

# Targets
.PHONY: band-1-4-place band-1-4-route top-1-4-place top-1-4-route layout-1-4-band layout-1-4-top layout-1-4

band-1-4-place: $(T64_BAND_OUT)/placed.odb $(T64_BAND_OUT)/placed.png
band-1-4-route: $(T64_BAND_OUT)/global_route.odb
top-1-4-place: $(T64_TOP_OUT)/placed.odb $(T64_TOP_OUT)/placed.png
top-1-4-route: $(T64_TOP_OUT)/global_route.odb

layout-1-4-band: $(T64_BAND_OUT)/final.def $(T64_BAND_OUT)/final.gds $(T64_BAND_OUT)/final.v \
  $(T64_BAND_OUT)/final.png $(T64_BAND_VIEWS)
layout-1-4-top: $(T64_TOP_OUT)/final.def $(T64_TOP_OUT)/final.gds $(T64_TOP_OUT)/final.v \
  $(T64_TOP_OUT)/final.png $(T64_TOP_VIEWS)
layout-1-4: layout-1-4-band layout-1-4-top

# Sign-off of both levels, and the function checks that CI runs
.PHONY: signoff-band-t64 signoff-top-t64 function-t64 function-band-t64 function-top-t64

signoff-band-t64: layout-1-4-band src-1-4 $(T64_BAND_NETLIST)
	$(SIGNOFF) run signoff/drz_band_t64.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/drz_band_t64

signoff-top-t64: layout-1-4-top layout-1-4-band src-1-4 $(T64_TOP_NETLIST) $(ECO_OUT)/final.def
	$(SIGNOFF) run signoff/drz_top_t64.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/drz_top_t64

# The patched copy must exist: CI makes it once, ahead of the runs that
# read it side by side.
function-t64: function-band-t64 function-top-t64

function-band-t64 function-top-t64: function-%-t64:
	@[ -f $(R14_SRC)/patched ] || { echo "no patched copy in $(R14_SRC): make src-1-4 first"; exit 1; }
	$(SIGNOFF) run signoff/drz_$*_t64.toml --only $(FUNCTION_CHECKS) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff-function-$*-t64
