# Layout flow from floorplan to GDS, for the partition and the top
#
# Each stage is one script that reads the checkpoint of the stage before it
# and writes its own. A stage runs again when the content of an input
# changes, not its date: its stamp holds the sha256 of the inputs and is
# rewritten only when that changes.
#
# The place-and-route command comes from the tools include:
#   PNR ?= <place-and-route command>
# Scripts run from the project root.

BUILD ?= build
SYNTH_DIR ?= $(BUILD)/synth
PYTHON ?= python3
OPENROAD ?= openroad
SIGNOFF ?= signoff

BAND_OUT = $(BUILD)/drz_band
TOP_OUT = $(BUILD)/drz_top
BAND_NETLIST ?= $(SYNTH_DIR)/drz_band.v
TOP_NETLIST ?= $(SYNTH_DIR)/drz_top.v
BAND_SDC = constraints/drz_band_func.sdc
TOP_SDC = constraints/drz_top_func.sdc
BAND_SDC_FILES = $(BAND_SDC) constraints/drz_band_common.sdc /opt/signoff/sdc.tcl
TOP_SDC_FILES = $(TOP_SDC) constraints/drz_top_common.sdc /opt/signoff/sdc.tcl

PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_SRAM_REF = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
KIT_SRAM = RM_IHPSG13_2P_512x32_c2_bm_bist
KIT_LEFS = \
  $(PLATFORM)/lef/sg13g2_tech.lef \
  $(PLATFORM)/lef/sg13g2_stdcell.lef \
  $(KIT_SRAM_REF)/lef/$(KIT_SRAM).lef
KIT_FILES = $(KIT_LEFS) \
  $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(KIT_SRAM_REF)/lib/$(KIT_SRAM)_slow_1p08V_125C.lib \
  $(KIT_SRAM_REF)/lib/$(KIT_SRAM)_typ_1p20V_25C.lib \
  $(KIT_SRAM_REF)/lib/$(KIT_SRAM)_fast_1p32V_m55C.lib \
  $(PLATFORM)/setRC.tcl

FLOW_COMMON = flow/common.tcl flow/pins.tcl

# Layouts merged into the GDS. The SRAM's GDS holds a few empty
# placeholder cells of its bit-cell kit.
KIT_GDS = $(PLATFORM)/gds/sg13g2_stdcell.gds $(KIT_SRAM_REF)/gds/$(KIT_SRAM).gds
LAYER_MAP = $(PLATFORM)/sg13g2.map
SRAM_EMPTY_CELLS = RM_IHPSG13_2P_BITKIT_16x2_.*
GDS_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))

.DELETE_ON_ERROR:

FLOW_ALWAYS:

define flow_stamp
	@test -n "$(PNR)" || { echo "PNR is not set; tools/tools.mk sets it"; exit 1; }
	@mkdir -p $(dir $@)
	@{ echo "$(PNR)"; $(PNR) -version; sha256sum $(filter-out FLOW_ALWAYS,$^); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# $(1) design, $(2) script, $(3) log name, $(4) further variables
define run_stage
	FLOW_DESIGN=$(1) FLOW_DIR=flow FLOW_OUT=$(BUILD)/$(1) $(4) \
	  $(PNR) -exit -no_init $(2) > $(BUILD)/$(1)/$(3).log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/$(3).log; exit 1; }
endef

BAND_VARS = FLOW_NETLIST=$(BAND_NETLIST) FLOW_SDC=$(BAND_SDC)
TOP_VARS = FLOW_NETLIST=$(TOP_NETLIST) FLOW_SDC=$(TOP_SDC) \
  FLOW_BLOCK_LEF=$(BAND_OUT)/drz_band.lef FLOW_BLOCK_VIEWS=$(BAND_OUT)/drz_band
BAND_VIEWS = $(BAND_OUT)/drz_band.lef $(BAND_OUT)/drz_band_slow.lib \
  $(BAND_OUT)/drz_band_typ.lib $(BAND_OUT)/drz_band_fast.lib

# Partition stages

BAND_INPUTS = flow/drz_band/settings.tcl $(FLOW_COMMON) $(BAND_SDC_FILES) $(KIT_FILES)

$(BAND_OUT)/floorplan.sha: flow/drz_band/floorplan.tcl $(BAND_NETLIST) $(BAND_INPUTS) FLOW_ALWAYS
	$(flow_stamp)
$(BAND_OUT)/floorplan.odb: $(BAND_OUT)/floorplan.sha
	$(call run_stage,drz_band,flow/drz_band/floorplan.tcl,floorplan,$(BAND_VARS))

$(BAND_OUT)/scan.sha: flow/scan_insert.tcl $(BAND_OUT)/floorplan.odb $(BAND_INPUTS) FLOW_ALWAYS
	$(flow_stamp)
$(BAND_OUT)/scan.odb: $(BAND_OUT)/scan.sha
	$(call run_stage,drz_band,flow/scan_insert.tcl,scan,$(BAND_VARS))

$(BAND_OUT)/power_grid.sha: flow/drz_band/power_grid.tcl $(BAND_OUT)/scan.odb $(BAND_INPUTS) FLOW_ALWAYS
	$(flow_stamp)
$(BAND_OUT)/power_grid.odb: $(BAND_OUT)/power_grid.sha
	$(call run_stage,drz_band,flow/drz_band/power_grid.tcl,power_grid,$(BAND_VARS))

$(BAND_OUT)/global_place.sha: flow/global_place.tcl flow/scan_stitch.tcl $(BAND_OUT)/power_grid.odb $(BAND_INPUTS) FLOW_ALWAYS
	$(flow_stamp)
$(BAND_OUT)/global_place.odb: $(BAND_OUT)/global_place.sha
	$(call run_stage,drz_band,flow/global_place.tcl,global_place,$(BAND_VARS))

$(BAND_OUT)/placed.sha: flow/place_repair.tcl $(BAND_OUT)/global_place.odb $(BAND_INPUTS) FLOW_ALWAYS
	$(flow_stamp)
$(BAND_OUT)/placed.odb $(BAND_OUT)/placed.def &: $(BAND_OUT)/placed.sha
	$(call run_stage,drz_band,flow/place_repair.tcl,place_repair,$(BAND_VARS))

# Clock tree, routing and finish
BAND_LAYOUT_INPUTS = $(BAND_INPUTS) flow/report.tcl

$(BAND_OUT)/cts.sha: flow/cts.tcl $(BAND_OUT)/placed.odb $(BAND_LAYOUT_INPUTS) FLOW_ALWAYS
	$(flow_stamp)
$(BAND_OUT)/cts.odb: $(BAND_OUT)/cts.sha
	$(call run_stage,drz_band,flow/cts.tcl,cts,$(BAND_VARS))

$(BAND_OUT)/global_route.sha: flow/global_route.tcl $(BAND_OUT)/cts.odb $(BAND_LAYOUT_INPUTS) FLOW_ALWAYS
	$(flow_stamp)
$(BAND_OUT)/global_route.odb: $(BAND_OUT)/global_route.sha
	$(call run_stage,drz_band,flow/global_route.tcl,global_route,$(BAND_VARS))

$(BAND_OUT)/routed.sha: flow/detail_route.tcl $(BAND_OUT)/global_route.odb $(BAND_LAYOUT_INPUTS) FLOW_ALWAYS
	$(flow_stamp)
$(BAND_OUT)/routed.odb: $(BAND_OUT)/routed.sha
	$(call run_stage,drz_band,flow/detail_route.tcl,detail_route,$(BAND_VARS))

$(BAND_OUT)/final.sha: flow/finish.tcl $(BAND_OUT)/routed.odb $(BAND_LAYOUT_INPUTS) FLOW_ALWAYS
	$(flow_stamp)
$(BAND_OUT)/final.odb $(BAND_OUT)/final.def $(BAND_OUT)/final.v $(BAND_OUT)/final.spef &: $(BAND_OUT)/final.sha
	$(call run_stage,drz_band,flow/finish.tcl,finish,$(BAND_VARS))

$(BAND_OUT)/final.gds: $(BAND_OUT)/final.def flow/gds_merge.py $(KIT_GDS) $(KIT_LEFS)
	$(GDS_PYTHON) flow/gds_merge.py --def $< --lef $(KIT_LEFS) --gds $(KIT_GDS) \
	  --map $(LAYER_MAP) --allow-empty '$(SRAM_EMPTY_CELLS)' --out $@ > $(BAND_OUT)/gds.log 2>&1 \
	  || { tail -20 $(BAND_OUT)/gds.log; exit 1; }

# Parasitics at the three extraction corners, for the views and the hand-off
$(BAND_OUT)/final_slow.spef $(BAND_OUT)/final_typ.spef $(BAND_OUT)/final_fast.spef &: $(BAND_OUT)/final.spef flow/spef_corners.py
	$(PYTHON) flow/spef_corners.py --spef $< --out $(BAND_OUT)/final

# Views for the top: the abstract and a timing model of each corner, each
# model from a session of its own with that corner's parasitics, all from
# the routed partition
$(BAND_OUT)/abstract_%.sha: flow/abstract.tcl $(BAND_OUT)/final.odb $(BAND_OUT)/final_%.spef $(BAND_INPUTS) FLOW_ALWAYS
	$(flow_stamp)
$(BAND_OUT)/drz_band.lef $(BAND_OUT)/drz_band_slow.lib &: $(BAND_OUT)/abstract_slow.sha
	$(call run_stage,drz_band,flow/abstract.tcl,abstract_slow,$(BAND_VARS) FLOW_CORNER=slow)
$(BAND_OUT)/drz_band_typ.lib: $(BAND_OUT)/abstract_typ.sha
	$(call run_stage,drz_band,flow/abstract.tcl,abstract_typ,$(BAND_VARS) FLOW_CORNER=typ)
$(BAND_OUT)/drz_band_fast.lib: $(BAND_OUT)/abstract_fast.sha
	$(call run_stage,drz_band,flow/abstract.tcl,abstract_fast,$(BAND_VARS) FLOW_CORNER=fast)

# Top stages

TOP_INPUTS = flow/drz_top/settings.tcl $(FLOW_COMMON) $(TOP_SDC_FILES) $(KIT_FILES) $(BAND_VIEWS)

$(TOP_OUT)/floorplan.sha: flow/drz_top/floorplan.tcl $(TOP_NETLIST) $(TOP_INPUTS) FLOW_ALWAYS
	$(flow_stamp)
$(TOP_OUT)/floorplan.odb: $(TOP_OUT)/floorplan.sha
	$(call run_stage,drz_top,flow/drz_top/floorplan.tcl,floorplan,$(TOP_VARS))

$(TOP_OUT)/scan.sha: flow/scan_insert.tcl $(TOP_OUT)/floorplan.odb $(TOP_INPUTS) FLOW_ALWAYS
	$(flow_stamp)
$(TOP_OUT)/scan.odb: $(TOP_OUT)/scan.sha
	$(call run_stage,drz_top,flow/scan_insert.tcl,scan,$(TOP_VARS))

$(TOP_OUT)/power_grid.sha: flow/drz_top/power_grid.tcl $(TOP_OUT)/scan.odb $(TOP_INPUTS) FLOW_ALWAYS
	$(flow_stamp)
$(TOP_OUT)/power_grid.odb: $(TOP_OUT)/power_grid.sha
	$(call run_stage,drz_top,flow/drz_top/power_grid.tcl,power_grid,$(TOP_VARS))

$(TOP_OUT)/global_place.sha: flow/global_place.tcl flow/scan_stitch.tcl $(TOP_OUT)/power_grid.odb $(TOP_INPUTS) FLOW_ALWAYS
	$(flow_stamp)
$(TOP_OUT)/global_place.odb: $(TOP_OUT)/global_place.sha
	$(call run_stage,drz_top,flow/global_place.tcl,global_place,$(TOP_VARS))

$(TOP_OUT)/placed.sha: flow/place_repair.tcl $(TOP_OUT)/global_place.odb $(TOP_INPUTS) FLOW_ALWAYS
	$(flow_stamp)
$(TOP_OUT)/placed.odb $(TOP_OUT)/placed.def &: $(TOP_OUT)/placed.sha
	$(call run_stage,drz_top,flow/place_repair.tcl,place_repair,$(TOP_VARS))

# Top clock tree, routing and finish
TOP_LAYOUT_INPUTS = $(TOP_INPUTS) flow/report.tcl

$(TOP_OUT)/cts.sha: flow/cts.tcl $(TOP_OUT)/placed.odb $(TOP_LAYOUT_INPUTS) FLOW_ALWAYS
	$(flow_stamp)
$(TOP_OUT)/cts.odb: $(TOP_OUT)/cts.sha
	$(call run_stage,drz_top,flow/cts.tcl,cts,$(TOP_VARS))

$(TOP_OUT)/global_route.sha: flow/global_route.tcl $(TOP_OUT)/cts.odb $(TOP_LAYOUT_INPUTS) FLOW_ALWAYS
	$(flow_stamp)
$(TOP_OUT)/global_route.odb: $(TOP_OUT)/global_route.sha
	$(call run_stage,drz_top,flow/global_route.tcl,global_route,$(TOP_VARS))

$(TOP_OUT)/routed.sha: flow/detail_route.tcl $(TOP_OUT)/global_route.odb $(TOP_LAYOUT_INPUTS) FLOW_ALWAYS
	$(flow_stamp)
$(TOP_OUT)/routed.odb: $(TOP_OUT)/routed.sha
	$(call run_stage,drz_top,flow/detail_route.tcl,detail_route,$(TOP_VARS))

$(TOP_OUT)/final.sha: flow/finish.tcl $(TOP_OUT)/routed.odb $(TOP_LAYOUT_INPUTS) FLOW_ALWAYS
	$(flow_stamp)
$(TOP_OUT)/final.odb $(TOP_OUT)/final.def $(TOP_OUT)/final.v $(TOP_OUT)/final.spef &: $(TOP_OUT)/final.sha
	$(call run_stage,drz_top,flow/finish.tcl,finish,$(TOP_VARS))

# The partition's own GDS comes first, so that its cells keep the layout
# that it was checked with.
$(TOP_OUT)/final.gds: $(TOP_OUT)/final.def $(BAND_OUT)/final.gds flow/gds_merge.py $(KIT_GDS) $(KIT_LEFS) $(BAND_OUT)/drz_band.lef
	$(GDS_PYTHON) flow/gds_merge.py --def $< --lef $(KIT_LEFS) $(BAND_OUT)/drz_band.lef \
	  --gds $(BAND_OUT)/final.gds $(KIT_GDS) \
	  --map $(LAYER_MAP) --allow-empty '$(SRAM_EMPTY_CELLS)' --out $@ > $(TOP_OUT)/gds.log 2>&1 \
	  || { tail -20 $(TOP_OUT)/gds.log; exit 1; }

# Pictures

$(BAND_OUT)/placed.png: $(BAND_OUT)/placed.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_FILE=$@ PICTURE_WIDTH=2400 PICTURE_POWER=false \
	  $(OPENROAD) -exit -no_init flow/picture.tcl > $(BAND_OUT)/picture.log 2>&1 \
	  || { tail -20 $(BAND_OUT)/picture.log; exit 1; }

$(BAND_OUT)/final.png: $(BAND_OUT)/final.def flow/final_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_FILE=$@ PICTURE_WIDTH=1600 PICTURE_POWER=false \
	  $(OPENROAD) -exit -no_init flow/final_picture.tcl > $(BAND_OUT)/final_picture.log 2>&1 \
	  || { tail -20 $(BAND_OUT)/final_picture.log; exit 1; }

$(TOP_OUT)/placed.png: $(TOP_OUT)/placed.def $(BAND_OUT)/drz_band.lef flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_FILE=$@ PICTURE_WIDTH=2000 PICTURE_POWER=true \
	  PICTURE_BLOCK_LEF=$(BAND_OUT)/drz_band.lef \
	  $(OPENROAD) -exit -no_init flow/picture.tcl > $(TOP_OUT)/picture.log 2>&1 \
	  || { tail -20 $(TOP_OUT)/picture.log; exit 1; }

$(TOP_OUT)/final.png: $(TOP_OUT)/final.def $(BAND_OUT)/drz_band.lef flow/final_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_FILE=$@ PICTURE_WIDTH=1200 PICTURE_POWER=false \
	  PICTURE_BLOCK_LEF=$(BAND_OUT)/drz_band.lef \
	  $(OPENROAD) -exit -no_init flow/final_picture.tcl > $(TOP_OUT)/final_picture.log 2>&1 \
	  || { tail -20 $(TOP_OUT)/final_picture.log; exit 1; }

# Views of the top for chip integration, made as the partition's are
$(TOP_OUT)/final_slow.spef $(TOP_OUT)/final_typ.spef $(TOP_OUT)/final_fast.spef &: $(TOP_OUT)/final.spef flow/spef_corners.py
	$(PYTHON) flow/spef_corners.py --spef $< --out $(TOP_OUT)/final

$(TOP_OUT)/abstract_%.sha: flow/abstract.tcl $(TOP_OUT)/final.odb $(TOP_OUT)/final_%.spef $(TOP_INPUTS) FLOW_ALWAYS
	$(flow_stamp)
$(TOP_OUT)/drz_top.lef $(TOP_OUT)/drz_top_slow.lib &: $(TOP_OUT)/abstract_slow.sha
	$(call run_stage,drz_top,flow/abstract.tcl,abstract_slow,$(TOP_VARS) FLOW_CORNER=slow)
$(TOP_OUT)/drz_top_typ.lib: $(TOP_OUT)/abstract_typ.sha
	$(call run_stage,drz_top,flow/abstract.tcl,abstract_typ,$(TOP_VARS) FLOW_CORNER=typ)
$(TOP_OUT)/drz_top_fast.lib: $(TOP_OUT)/abstract_fast.sha
	$(call run_stage,drz_top,flow/abstract.tcl,abstract_fast,$(TOP_VARS) FLOW_CORNER=fast)

TOP_VIEWS = $(TOP_OUT)/drz_top.lef $(TOP_OUT)/drz_top_slow.lib \
  $(TOP_OUT)/drz_top_typ.lib $(TOP_OUT)/drz_top_fast.lib

# Targets

.PHONY: band-floorplan band-place band-abstract band-picture band-check band-early
.PHONY: top-floorplan top-place top-picture top-check top-early top-views
.PHONY: band-cts band-route band-final band-views top-cts top-route top-final
.PHONY: place-and-route

band-floorplan: $(BAND_OUT)/floorplan.odb
band-place: $(BAND_OUT)/placed.odb
band-abstract: $(BAND_VIEWS)
band-picture: $(BAND_OUT)/placed.png
top-floorplan: $(TOP_OUT)/floorplan.odb
top-place: $(TOP_OUT)/placed.odb
top-picture: $(TOP_OUT)/placed.png

band-cts: $(BAND_OUT)/cts.odb
band-route: $(BAND_OUT)/routed.odb
band-final: $(BAND_OUT)/final.def $(BAND_OUT)/final.gds $(BAND_OUT)/final.v $(BAND_OUT)/final.png
band-views: $(BAND_VIEWS)
top-cts: $(TOP_OUT)/cts.odb
top-route: $(TOP_OUT)/routed.odb
top-final: $(TOP_OUT)/final.def $(TOP_OUT)/final.gds $(TOP_OUT)/final.v $(TOP_OUT)/final.png

# Both levels to GDS, the top on the routed partition's views
place-and-route: band-final band-views top-final

band-check: $(BAND_OUT)/placed.def
	$(PYTHON) flow/check_floorplan.py --level partition --def $< --settings flow/drz_band/settings.tcl \
	  --lef $(KIT_LEFS)

top-check: $(TOP_OUT)/placed.def
	$(PYTHON) flow/check_floorplan.py --level top --def $< --settings flow/drz_top/settings.tcl \
	  --lef $(KIT_LEFS) $(BAND_OUT)/drz_band.lef

band-early: $(BAND_OUT)/placed.def
	$(SIGNOFF) run signoff/drz_band.toml --early $< --out $(BUILD)/signoff-early-band

top-early: $(TOP_OUT)/placed.def
	$(SIGNOFF) run signoff/drz_top.toml --early $< --out $(BUILD)/signoff-early-top

top-views: $(TOP_VIEWS)
