# Release 1.6: the 64-row derivative with the memory self-test, a pair of
# levels of its own (drz_band_t64_1_6 under drz_top_t64_1_6), a drop-in for
# release 1.4's top

# Layout
#
# The released stage scripts run on release 1.6's netlists with settings of
# their own into folders of their own, each stage stamped by content as in
# flow.mk. The floorplan stage adds the controller's region to the
# partition, and to the top release 1.5's region of the core reset
# synchronizer and release 1.4's pins, and stops on a die over its locked
# area. Spares go in right after placement as in release 1.4, the top's
# test_mode gets its tree as in release 1.4, and the SRAM check stops the
# partition after its tree. The partition's spare and clock tree stages
# are the released stages with one change each. The top's global
# placement and placement repair are the released stages, each stopping on
# a cell over the partition stack, global placement after taking out its
# own buffers there and placement repair after cutting the facing groups
# back to their registers.
R16_BAND_OUT = $(BUILD)/drz_band_t64_1_6
R16_TOP_OUT = $(BUILD)/drz_top_t64_1_6
R16_BAND_NETLIST = $(R16)/synth/drz_band.v
R16_TOP_NETLIST = $(R16)/synth/drz_top.v
R16_BAND_SDC = constraints/drz_band_func.sdc
R16_TOP_SDC = constraints/drz_top_func.sdc
R16_BAND_SETTINGS = flow/release_1_6/drz_band/settings.tcl
R16_TOP_SETTINGS = flow/release_1_6/drz_top/settings.tcl
R16_FLOORPLAN = flow/release_1_6/floorplan.tcl
R16_TOP_GLOBAL_PLACE = flow/release_1_6/global_place.tcl
R16_TOP_PLACE_REPAIR = flow/release_1_6/place_repair.tcl
R16_BAND_SPARES = flow/release_1_6/spares.tcl
R16_BAND_CTS = flow/release_1_6/cts.tcl
R16_ECO = flow/release_1_4/eco.tcl
R16_HELD_PORTS = flow/release_1_4/held_ports.tcl

# Threads of the path reports; the stages take theirs from the settings
R16_THREADS ?= 6

# Release 1.4's routed top as make rebuilds it, whose outline and pins the
# top keeps
R16_FROZEN_DEF = $(T64_TOP_OUT)/final.def

R16_BAND_VARS = FLOW_DESIGN=drz_band FLOW_OUT=$(R16_BAND_OUT) FLOW_NETLIST=$(R16_BAND_NETLIST) \
  FLOW_SDC=$(R16_BAND_SDC) FLOW_SETTINGS=$(R16_BAND_SETTINGS)
R16_TOP_VARS = FLOW_DESIGN=drz_top FLOW_OUT=$(R16_TOP_OUT) FLOW_NETLIST=$(R16_TOP_NETLIST) \
  FLOW_SDC=$(R16_TOP_SDC) FLOW_SETTINGS=$(R16_TOP_SETTINGS) \
  FLOW_BLOCK_LEF=$(R16_BAND_OUT)/drz_band.lef FLOW_BLOCK_VIEWS=$(R16_BAND_OUT)/drz_band \
  FLOW_FROZEN_DEF=$(R16_FROZEN_DEF)

R16_BAND_VIEWS = $(R16_BAND_OUT)/drz_band.lef $(R16_BAND_OUT)/drz_band_slow.lib \
  $(R16_BAND_OUT)/drz_band_typ.lib $(R16_BAND_OUT)/drz_band_fast.lib
R16_TOP_VIEWS = $(R16_TOP_OUT)/drz_top.lef $(R16_TOP_OUT)/drz_top_slow.lib \
  $(R16_TOP_OUT)/drz_top_typ.lib $(R16_TOP_OUT)/drz_top_fast.lib

R16_SHARED = $(FLOW_COMMON) flow/release_1_3/spare_group.tcl /opt/signoff/sdc.tcl $(T64_KIT_FILES) flow/report.tcl
R16_BAND_INPUTS = $(R16_BAND_SETTINGS) $(T64_BAND_SETTINGS) flow/drz_band/settings.tcl $(R16_SHARED) \
  $(R16_BAND_SDC) constraints/drz_band_common.sdc
R16_TOP_INPUTS = $(R16_TOP_SETTINGS) $(T64_TOP_SETTINGS) flow/drz_top/settings.tcl $(R16_SHARED) \
  $(R16_TOP_SDC) constraints/drz_top_common.sdc $(R16_BAND_VIEWS) flow/release_1_6/over_blocks.tcl

# One level's stages, floorplan to views
# $(1) output folder, $(2) design, $(3) netlist, $(4) inputs, $(5) variables,
# $(6) checkpoint that the spare stage starts from, $(7) further floorplan
# inputs, $(8) global placement script, $(9) placement repair script,
# $(10) spare script, $(11) clock tree script
#
# Placement repair is kept as repaired.odb and the spare stage writes
# placed.odb from it (or from the top's held_ports.odb). The detailed route
# is kept as detailed.odb, and the ECO stage writes routed.odb from it. The
# placement repair step prints the legalizer's largest move.
define r16_level
$(1)/floorplan.sha: $(R16_FLOORPLAN) flow/$(2)/floorplan.tcl $(3) $(4) $(7) FLOW_ALWAYS
	$$(flow_stamp)
$(1)/floorplan.odb: $(1)/floorplan.sha
	$$(call g130_stage,$(1),$(R16_FLOORPLAN),floorplan,$(5))
	@grep -h '^floorplan: \(cells\|die\|partition\|region\|SRAM\|west\|[0-9]* pins\)' $(1)/floorplan.log

$(1)/scan.sha: flow/scan_insert.tcl $(1)/floorplan.odb $(4) FLOW_ALWAYS
	$$(flow_stamp)
$(1)/scan.odb: $(1)/scan.sha
	$$(call g130_stage,$(1),flow/scan_insert.tcl,scan,$(5))

$(1)/power_grid.sha: flow/$(2)/power_grid.tcl $(1)/scan.odb $(4) FLOW_ALWAYS
	$$(flow_stamp)
$(1)/power_grid.odb: $(1)/power_grid.sha
	$$(call g130_stage,$(1),flow/$(2)/power_grid.tcl,power_grid,$(5))

$(1)/global_place.sha: $(sort $(8) flow/global_place.tcl) flow/scan_stitch.tcl flow/constraint_gaps.tcl $(1)/power_grid.odb $(4) FLOW_ALWAYS
	$$(flow_stamp)
$(1)/global_place.odb: $(1)/global_place.sha
	$$(call g130_stage,$(1),$(8),global_place,$(5))
	@grep -h '^global_place:' $(1)/global_place.log || true

$(1)/place_repair.sha: $(sort $(9) flow/place_repair.tcl) $(1)/global_place.odb $(4) FLOW_ALWAYS
	$$(flow_stamp)
$(1)/repaired.odb $(1)/repaired.def &: $(1)/place_repair.sha
	$$(call g130_stage,$(1),$(9),place_repair,$(5))
	mv $(1)/placed.odb $(1)/repaired.odb
	mv $(1)/placed.def $(1)/repaired.def
	mv $(1)/placed.v $(1)/repaired.v
	@head -3 $(1)/place_repair.rpt
	@grep -h '^place_repair:\|^max displacement' $(1)/place_repair.log

$(1)/spares.sha: $(sort $(10) flow/spares.tcl) $(1)/$(6).odb $(4) FLOW_ALWAYS
	$$(flow_stamp)
$(1)/placed.odb $(1)/placed.def &: $(1)/spares.sha
	$$(call g130_stage,$(1),$(10),spares,$(5) FLOW_SPARE_START=$(1)/$(6).odb)
	@grep -h '^spares:' $(1)/spares.log

$(1)/cts.sha: $(sort $(11) flow/cts.tcl) $(1)/placed.odb $(4) FLOW_ALWAYS
	$$(flow_stamp)
$(1)/cts.odb: $(1)/cts.sha
	$$(call g130_stage,$(1),$(11),cts,$(5))
	@grep -h '^cts: .*BIST' $(1)/cts.log || true

$(1)/global_route.sha: flow/global_route.tcl $(1)/cts.odb $(4) FLOW_ALWAYS
	$$(flow_stamp)
$(1)/global_route.odb: $(1)/global_route.sha
	$$(call g130_stage,$(1),flow/global_route.tcl,global_route,$(5))

$(1)/detail_route.sha: flow/detail_route.tcl $(1)/global_route.odb $(4) FLOW_ALWAYS
	$$(flow_stamp)
$(1)/detailed.odb: $(1)/detail_route.sha
	$$(call g130_stage,$(1),flow/detail_route.tcl,detail_route,$(5))
	mv $(1)/routed.odb $(1)/detailed.odb

$(1)/eco.sha: $(R16_ECO) flow/eco/procs.tcl $(1)/detailed.odb $(4) FLOW_ALWAYS
	$$(flow_stamp)
$(1)/routed.odb: $(1)/eco.sha
	$$(call g130_stage,$(1),$(R16_ECO),eco,$(5) FLOW_ECO_START=$(1)/detailed.odb)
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

$(eval $(call r16_level,$(R16_BAND_OUT),drz_band,$(R16_BAND_NETLIST),$(R16_BAND_INPUTS),$(R16_BAND_VARS),repaired,,flow/global_place.tcl,flow/place_repair.tcl,$(R16_BAND_SPARES),$(R16_BAND_CTS)))
$(eval $(call r16_level,$(R16_TOP_OUT),drz_top,$(R16_TOP_NETLIST),$(R16_TOP_INPUTS),$(R16_TOP_VARS),held_ports,$(R16_FROZEN_DEF),$(R16_TOP_GLOBAL_PLACE),$(R16_TOP_PLACE_REPAIR),flow/spares.tcl,flow/cts.tcl))

# The top's test_mode tree, after placement repair and before the spares
$(R16_TOP_OUT)/held_ports.sha: $(R16_HELD_PORTS) $(R16_TOP_OUT)/repaired.odb $(R16_TOP_INPUTS) FLOW_ALWAYS
	$(flow_stamp)
$(R16_TOP_OUT)/held_ports.odb: $(R16_TOP_OUT)/held_ports.sha
	$(call g130_stage,$(R16_TOP_OUT),$(R16_HELD_PORTS),held_ports,$(R16_TOP_VARS))
	@grep -h '^held_ports:' $(R16_TOP_OUT)/held_ports.log

# SRAM check after the partition's tree
#
# All four clock pins of every macro, functional against BIST clock arrival
# at each corner, the BIST enables against one period and the read-data
# load. Global routing waits for it.
R16_SRAM_CHECK = flow/release_1_6/sram_check.tcl

$(R16_BAND_OUT)/sram_check.sha: $(R16_SRAM_CHECK) $(R16_BAND_OUT)/cts.odb $(R16_BAND_INPUTS) FLOW_ALWAYS
	$(flow_stamp)
$(R16_BAND_OUT)/sram_check.ok: $(R16_BAND_OUT)/sram_check.sha
	$(call g130_stage,$(R16_BAND_OUT),$(R16_SRAM_CHECK),sram_check,$(R16_BAND_VARS) \
	  SRAM_CHECK_DB=$(R16_BAND_OUT)/cts.odb SRAM_CHECK_REPORT=$(R16_BAND_OUT)/sram_check.rpt)
	@grep -h '^sram check:' $(R16_BAND_OUT)/sram_check.log
	@touch $@
$(R16_BAND_OUT)/global_route.odb: | $(R16_BAND_OUT)/sram_check.ok

# The check's bad case: the partition's tree with each of the four clock
# pins behind a delay cell on a macro of its own, both BIST enables of one
# macro behind twenty, and both port A clock pins of another macro behind
# one chain. The check must stop on both ports of two macros each, which it
# would not if it read only one pin of a pair, on both late enables at the
# slow corner, and on the early port A enable at the fast corner, where
# that macro's clock pins still pass every other item.
R16_SRAM_CHECK_BAD = $(BUILD)/sram_check_1_6_bad

.PHONY: sram-check-1-6-bad

sram-check-1-6-bad: $(R16_BAND_OUT)/cts.odb
	@mkdir -p $(R16_SRAM_CHECK_BAD)
	$(call g130_stage,$(R16_SRAM_CHECK_BAD),flow/release_1_6/sram_check_bad.tcl,bad_input,$(R16_BAND_VARS) \
	  FLOW_OUT=$(R16_SRAM_CHECK_BAD) SRAM_CHECK_DB=$< SRAM_CHECK_BAD_DB=$(R16_SRAM_CHECK_BAD)/cts.odb)
	! $(R16_BAND_VARS) FLOW_OUT=$(R16_SRAM_CHECK_BAD) FLOW_DIR=flow SRAM_CHECK_DB=$(R16_SRAM_CHECK_BAD)/cts.odb \
	  SRAM_CHECK_REPORT=$(R16_SRAM_CHECK_BAD)/sram_check.rpt \
	  $(PNR) -exit -no_init $(R16_SRAM_CHECK) > $(R16_SRAM_CHECK_BAD)/sram_check.log 2>&1
	for port in A B; do \
	  test $$(grep "^FAIL .* $${port}_BIST_CLK against $${port}_CLK at fast" $(R16_SRAM_CHECK_BAD)/sram_check.rpt \
	    | awk '{print $$2}' | sort -u | wc -l) -eq 2 || exit 1; \
	  grep -q "^FAIL .*/$${port}_BIST_EN latest arrival .* at slow" $(R16_SRAM_CHECK_BAD)/sram_check.rpt || exit 1; \
	done
	macros=$$(grep "^FAIL .*/A_BIST_EN earliest arrival .* at fast" $(R16_SRAM_CHECK_BAD)/sram_check.rpt \
	  | awk '{print $$2}' | sed 's|/A_BIST_EN$$||' | sort -u); \
	test $$(echo "$$macros" | grep -c .) -eq 1 || exit 1; \
	! grep -F -e "FAIL $$macros A_BIST_CLK against" -e "FAIL $$macros/A_BIST_EN latest" \
	  -e "FAIL $$macros/A_CLK clock slew" -e "FAIL $$macros/A_BIST_CLK clock slew" $(R16_SRAM_CHECK_BAD)/sram_check.rpt
	@grep -h '^FAIL .* at slow\|^FAIL .*earliest' $(R16_SRAM_CHECK_BAD)/sram_check.rpt
	@echo "CHECK PASS: the SRAM check stopped on each of the four clock pins, on both late BIST enables and on an early one"

# The same check on the routed partition with its own parasitics, once
.PHONY: sram-check-1-6-routed

sram-check-1-6-routed: $(R16_BAND_OUT)/final.odb $(R16_BAND_OUT)/final_slow.spef
	$(call g130_stage,$(R16_BAND_OUT),$(R16_SRAM_CHECK),sram_check_routed,$(R16_BAND_VARS) \
	  SRAM_CHECK_DB=$< SRAM_CHECK_SPEF=$(R16_BAND_OUT)/final SRAM_CHECK_REPORT=$(R16_BAND_OUT)/sram_check_routed.rpt)
	@grep -h '^sram check:' $(R16_BAND_OUT)/sram_check_routed.log

# The floorplan stage's stops, each seen once: the partition held to a
# smaller die area, the partition's controller region made taller than the
# channel's rows, the top given a copy of release 1.4's DEF with a wider
# die, and the top's synchronizer region given registers that no test_mode
# mux reads
R16_FLOORPLAN_BAD = $(BUILD)/floorplan_1_6_bad

.PHONY: floorplan-1-6-bad

floorplan-1-6-bad: $(R16_BAND_NETLIST) $(R16_TOP_NETLIST) $(R16_BAND_VIEWS) $(R16_FROZEN_DEF)
	@mkdir -p $(R16_FLOORPLAN_BAD)/area $(R16_FLOORPLAN_BAD)/region $(R16_FLOORPLAN_BAD)/die $(R16_FLOORPLAN_BAD)/sync
	printf 'source %s\nset die_area_max 2600000.0\n' $(R16_BAND_SETTINGS) > $(R16_FLOORPLAN_BAD)/area/settings.tcl
	printf 'source %s\nset region_aspect 0.3\n' $(R16_BAND_SETTINGS) > $(R16_FLOORPLAN_BAD)/region/settings.tcl
	printf 'source %s\nset reset_sync_registers {u_regs.*}\n' $(R16_TOP_SETTINGS) > $(R16_FLOORPLAN_BAD)/sync/settings.tcl
	sed 's/^DIEAREA ( 0 0 ) ( \([0-9]*\) /DIEAREA ( 0 0 ) ( 1\1 /' $(R16_FROZEN_DEF) > $(R16_FLOORPLAN_BAD)/die/frozen.def
	! cmp -s $(R16_FROZEN_DEF) $(R16_FLOORPLAN_BAD)/die/frozen.def
	for case in area region; do \
	  ! $(R16_BAND_VARS) FLOW_OUT=$(R16_FLOORPLAN_BAD)/$$case FLOW_SETTINGS=$(R16_FLOORPLAN_BAD)/$$case/settings.tcl \
	    FLOW_DIR=flow $(PNR) -exit -no_init $(R16_FLOORPLAN) > $(R16_FLOORPLAN_BAD)/$$case/floorplan.log 2>&1 || exit 1; \
	done
	! $(R16_TOP_VARS) FLOW_OUT=$(R16_FLOORPLAN_BAD)/die FLOW_FROZEN_DEF=$(R16_FLOORPLAN_BAD)/die/frozen.def \
	  FLOW_DIR=flow $(PNR) -exit -no_init $(R16_FLOORPLAN) > $(R16_FLOORPLAN_BAD)/die/floorplan.log 2>&1
	! $(R16_TOP_VARS) FLOW_OUT=$(R16_FLOORPLAN_BAD)/sync FLOW_SETTINGS=$(R16_FLOORPLAN_BAD)/sync/settings.tcl \
	  FLOW_DIR=flow $(PNR) -exit -no_init $(R16_FLOORPLAN) > $(R16_FLOORPLAN_BAD)/sync/floorplan.log 2>&1
	grep -q 'die area [0-9]* um2 exceeds the locked 2600000 um2' $(R16_FLOORPLAN_BAD)/area/floorplan.log
	grep -q 'controller region [0-9.]* um high does not fit the channel' $(R16_FLOORPLAN_BAD)/region/floorplan.log
	grep -q "die .* differs from release 1.4's" $(R16_FLOORPLAN_BAD)/die/floorplan.log
	grep -q '0 test_mode loads take a synchronizer register, not 1' $(R16_FLOORPLAN_BAD)/sync/floorplan.log
	test ! -f $(R16_FLOORPLAN_BAD)/area/floorplan.odb -a ! -f $(R16_FLOORPLAN_BAD)/region/floorplan.odb \
	  -a ! -f $(R16_FLOORPLAN_BAD)/die/floorplan.odb -a ! -f $(R16_FLOORPLAN_BAD)/sync/floorplan.odb
	@grep -h 'exceeds\|does not fit\|differs\|take a synchronizer' $(R16_FLOORPLAN_BAD)/*/floorplan.log
	@echo "CHECK PASS: the floorplan stage stopped on the die area, the controller region, release 1.4's die and the synchronizer region"

# The top's global placement stage, seen to stop: the stage with release
# 1.6's top settings but its placer's buffers left where they are
R16_GLOBAL_PLACE_BAD = $(BUILD)/global_place_1_6_bad

.PHONY: global-place-1-6-bad

global-place-1-6-bad: $(R16_TOP_OUT)/power_grid.odb $(R16_BAND_VIEWS)
	@mkdir -p $(R16_GLOBAL_PLACE_BAD)
	cp $< $(R16_GLOBAL_PLACE_BAD)/power_grid.odb
	printf 'source %s\nset unbuffer_over_blocks 0\n' $(R16_TOP_SETTINGS) > $(R16_GLOBAL_PLACE_BAD)/settings.tcl
	! $(R16_TOP_VARS) FLOW_OUT=$(R16_GLOBAL_PLACE_BAD) FLOW_SETTINGS=$(R16_GLOBAL_PLACE_BAD)/settings.tcl FLOW_DIR=flow \
	  $(PNR) -exit -no_init $(R16_TOP_GLOBAL_PLACE) > $(R16_GLOBAL_PLACE_BAD)/global_place.log 2>&1
	grep -q 'global_place: [1-9][0-9]* cells left over the partition stack, at most 0 allowed' $(R16_GLOBAL_PLACE_BAD)/global_place.log
	@grep -h '^global_place:\|cells left over' $(R16_GLOBAL_PLACE_BAD)/global_place.log
	@echo "CHECK PASS: global placement stopped on its buffers left over the partition stack"

# The top's placement repair stage, seen to stop: the stage on the global
# placement with one register fixed over u_band1, which legalization
# leaves there
R16_PLACE_REPAIR_BAD = $(BUILD)/place_repair_1_6_bad

.PHONY: place-repair-1-6-bad

place-repair-1-6-bad: $(R16_TOP_OUT)/global_place.odb $(R16_BAND_VIEWS)
	@mkdir -p $(R16_PLACE_REPAIR_BAD)
	rm -f $(R16_PLACE_REPAIR_BAD)/placed.odb
	$(call g130_stage,$(R16_PLACE_REPAIR_BAD),flow/release_1_6/over_blocks_bad.tcl,bad_input,$(R16_TOP_VARS) \
	  FLOW_OUT=$(R16_PLACE_REPAIR_BAD) OVER_BLOCKS_DB=$< OVER_BLOCKS_BAD_DB=$(R16_PLACE_REPAIR_BAD)/global_place.odb)
	! $(R16_TOP_VARS) FLOW_OUT=$(R16_PLACE_REPAIR_BAD) FLOW_DIR=flow \
	  $(PNR) -exit -no_init $(R16_TOP_PLACE_REPAIR) > $(R16_PLACE_REPAIR_BAD)/place_repair.log 2>&1
	grep -q 'place_repair: 1 cells over the partition stack after legalization, at most 0 allowed' \
	  $(R16_PLACE_REPAIR_BAD)/place_repair.log
	test ! -f $(R16_PLACE_REPAIR_BAD)/placed.odb
	@grep -h '^place_repair:\|^bad input:' $(R16_PLACE_REPAIR_BAD)/bad_input.log $(R16_PLACE_REPAIR_BAD)/place_repair.log
	@echo "CHECK PASS: placement repair stopped on a cell over the partition stack after legalization"

# The partition's SRAM channel at placement
#
# The channel's cells and the controller region's free rows, over the
# channel's rows, must stay within the partition's global placement
# density. Beyond it the plan's remedy at the kept height is called. The
# routed figure, with the tree and the hold cells, is printed beside it.
R16_CHANNEL_FILL = flow/release_1_6/channel_fill.tcl
R16_CHANNEL_BAD = $(BUILD)/channel_1_6_bad

.PHONY: channel-1-6 channel-1-6-bad

channel-1-6: $(R16_BAND_OUT)/placed.odb $(R16_BAND_OUT)/final.odb
	$(call g130_stage,$(R16_BAND_OUT),$(R16_CHANNEL_FILL),channel_routed,$(R16_BAND_VARS) CHANNEL_DB=$(R16_BAND_OUT)/final.odb)
	$(call g130_stage,$(R16_BAND_OUT),$(R16_CHANNEL_FILL),channel,$(R16_BAND_VARS) \
	  CHANNEL_DB=$(R16_BAND_OUT)/placed.odb CHANNEL_FILL_MAX=0.60)
	@grep -h '^channel:' $(R16_BAND_OUT)/channel.log $(R16_BAND_OUT)/channel_routed.log

channel-1-6-bad: $(R16_BAND_OUT)/placed.odb
	@mkdir -p $(R16_CHANNEL_BAD)
	$(call g130_stage,$(R16_CHANNEL_BAD),flow/release_1_6/channel_fill_bad.tcl,bad_input,$(R16_BAND_VARS) \
	  FLOW_OUT=$(R16_CHANNEL_BAD) CHANNEL_DB=$< CHANNEL_BAD_DB=$(R16_CHANNEL_BAD)/placed.odb)
	! $(R16_BAND_VARS) FLOW_OUT=$(R16_CHANNEL_BAD) FLOW_DIR=flow CHANNEL_DB=$(R16_CHANNEL_BAD)/placed.odb CHANNEL_FILL_MAX=0.60 \
	  $(PNR) -exit -no_init $(R16_CHANNEL_FILL) > $(R16_CHANNEL_BAD)/channel.log 2>&1
	grep -q 'channel: load 0\.[6-9][0-9]* over 0\.60' $(R16_CHANNEL_BAD)/channel.log
	@grep -h '^bad input:\|^channel:\|over 0.60' $(R16_CHANNEL_BAD)/bad_input.log $(R16_CHANNEL_BAD)/channel.log
	@echo "CHECK PASS: the channel's fill stopped on cells moved into the channel"

# The top's core reset synchronizer on the routed top: where it sits, and
# the worst slew on the test_mode tree and on its reset tree at the slow
# corner
.PHONY: resets-1-6-top

resets-1-6-top: $(R16_TOP_OUT)/final.odb $(R16_TOP_OUT)/final_slow.spef $(R16_BAND_VIEWS)
	$(call g130_stage,$(R16_TOP_OUT),flow/release_1_6/reset_trees.tcl,resets,$(R16_TOP_VARS) \
	  RESETS_DB=$< RESETS_SPEF=$(R16_TOP_OUT)/final_slow.spef)
	@grep -h '^resets:' $(R16_TOP_OUT)/resets.log

# GDS, the partition's own first in the top's
$(R16_BAND_OUT)/final.gds: $(R16_BAND_OUT)/final.def flow/gds_merge.py $(T64_KIT_GDS) $(T64_KIT_LEFS)
	$(GDS_PYTHON) flow/gds_merge.py --def $< --lef $(T64_KIT_LEFS) --gds $(T64_KIT_GDS) \
	  --map $(LAYER_MAP) --allow-empty '$(SRAM_EMPTY_CELLS)' --out $@ > $(R16_BAND_OUT)/gds.log 2>&1 \
	  || { tail -20 $(R16_BAND_OUT)/gds.log; exit 1; }

$(R16_TOP_OUT)/final.gds: $(R16_TOP_OUT)/final.def $(R16_BAND_OUT)/final.gds flow/gds_merge.py $(T64_KIT_GDS) $(T64_KIT_LEFS) $(R16_BAND_OUT)/drz_band.lef
	$(GDS_PYTHON) flow/gds_merge.py --def $< --lef $(T64_KIT_LEFS) $(R16_BAND_OUT)/drz_band.lef \
	  --gds $(R16_BAND_OUT)/final.gds $(T64_KIT_GDS) \
	  --map $(LAYER_MAP) --allow-empty '$(SRAM_EMPTY_CELLS)' --out $@ > $(R16_TOP_OUT)/gds.log 2>&1 \
	  || { tail -20 $(R16_TOP_OUT)/gds.log; exit 1; }

# Pictures
#
# The picture scripts read the partition's views as PICTURE_BLOCK_LEF, so
# the partition's pictures are given the 1024 x 32 SRAM's abstract that way.
# $(1) DEF, $(2) picture, $(3) width, $(4) script, $(5) extra LEF, $(6) power,
# $(7) log
define r16_picture
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(1) PICTURE_FILE=$(2) PICTURE_WIDTH=$(3) PICTURE_POWER=$(6) \
	  PICTURE_BLOCK_LEF=$(5) $(OPENROAD) -exit -no_init $(4) > $(7) 2>&1 || { tail -20 $(7); exit 1; }
endef

$(R16_BAND_OUT)/placed.png: $(R16_BAND_OUT)/placed.def flow/picture.tcl
	$(call r16_picture,$<,$@,2400,flow/picture.tcl,$(T64_SRAM_LEF),false,$(R16_BAND_OUT)/picture.log)

$(R16_BAND_OUT)/final.png: $(R16_BAND_OUT)/final.def flow/final_picture.tcl
	$(call r16_picture,$<,$@,1600,flow/final_picture.tcl,$(T64_SRAM_LEF),false,$(R16_BAND_OUT)/final_picture.log)

$(R16_TOP_OUT)/placed.png: $(R16_TOP_OUT)/placed.def $(R16_BAND_OUT)/drz_band.lef flow/picture.tcl
	$(call r16_picture,$<,$@,2000,flow/picture.tcl,$(R16_BAND_OUT)/drz_band.lef,true,$(R16_TOP_OUT)/picture.log)

$(R16_TOP_OUT)/final.png: $(R16_TOP_OUT)/final.def $(R16_BAND_OUT)/drz_band.lef flow/final_picture.tcl
	$(call r16_picture,$<,$@,1200,flow/final_picture.tcl,$(R16_BAND_OUT)/drz_band.lef,false,$(R16_TOP_OUT)/final_picture.log)

# Routed pictures for the README, each with a note of the target and the
# layout that made it
doc/images/drz_band_t64_1_6.png: $(R16_BAND_OUT)/final.def flow/final_picture.tcl flow/png_note.py
	$(call r16_picture,$<,$@,800,flow/final_picture.tcl,$(T64_SRAM_LEF),false,$(R16_BAND_OUT)/doc_picture.log)
	$(PYTHON) flow/png_note.py $@ --text "Generated by make doc-pictures-1-6 from $<"

doc/images/drz_top_t64_1_6.png: $(R16_TOP_OUT)/final.def $(R16_BAND_OUT)/drz_band.lef flow/final_picture.tcl flow/png_note.py
	$(call r16_picture,$<,$@,600,flow/final_picture.tcl,$(R16_BAND_OUT)/drz_band.lef,false,$(R16_TOP_OUT)/doc_picture.log)
	$(PYTHON) flow/png_note.py $@ --text "Generated by make doc-pictures-1-6 from $<"

.PHONY: doc-pictures-1-6

doc-pictures-1-6: doc/images/drz_band_t64_1_6.png doc/images/drz_top_t64_1_6.png

# Worst setup path of each class at the slow corner, the released classes
# and the self-test's own
#
# At placement with ideal clocks and estimated wires, which is where the
# floorplan is judged, and on the routed level with its own parasitics.
# $(1) level, $(2) database, $(3) parasitics or "placement", $(4) SDC,
# $(5) partition's slow model (top only), $(6) log
define r16_paths
	PATHS_LEVEL=$(1) PATHS_DB=$(2) PATHS_SPEF=$(3) PATHS_SDC=$(4) PATHS_BLOCK=$(5) PATHS_SRAM=$(T64_SRAM) \
	  $(PNR) -exit -no_init -threads $(R16_THREADS) flow/path_classes.tcl > $(6) 2>&1 || { tail -20 $(6); exit 1; }
	PATHS_LEVEL=$(1) PATHS_DB=$(2) PATHS_SPEF=$(3) PATHS_SDC=$(4) PATHS_BLOCK=$(5) PATHS_SRAM=$(T64_SRAM) \
	  $(PNR) -exit -no_init -threads $(R16_THREADS) flow/release_1_6/bist_paths.tcl >> $(6) 2>&1 || { tail -20 $(6); exit 1; }
	@grep '^PATHS' $(6)
endef

.PHONY: place-1-6-paths place-1-6-paths-top paths-1-6-band paths-1-6-top

place-1-6-paths: $(R16_BAND_OUT)/placed.odb
	$(call r16_paths,band,$<,placement,$(R16_BAND_SDC),,$(R16_BAND_OUT)/place_paths.log)

place-1-6-paths-top: $(R16_TOP_OUT)/placed.odb $(R16_BAND_VIEWS)
	$(call r16_paths,top,$<,placement,$(R16_TOP_SDC),$(R16_BAND_OUT)/drz_band_slow.lib,$(R16_TOP_OUT)/place_paths.log)

paths-1-6-band: $(R16_BAND_OUT)/final.odb $(R16_BAND_OUT)/final_slow.spef
	$(call r16_paths,band,$<,$(R16_BAND_OUT)/final_slow.spef,$(R16_BAND_SDC),,$(R16_BAND_OUT)/path_classes.log)

paths-1-6-top: $(R16_TOP_OUT)/final.odb $(R16_TOP_OUT)/final_slow.spef $(R16_BAND_VIEWS)
	$(call r16_paths,top,$<,$(R16_TOP_OUT)/final_slow.spef,$(R16_TOP_SDC),$(R16_BAND_OUT)/drz_band_slow.lib,$(R16_TOP_OUT)/path_classes.log)

# Floorplan and scan targets, the release's settings read under release
# 1.4's and release 1.6's own, with release 1.4's SRAM margins
.PHONY: band-1-6-check top-1-6-check

band-1-6-check: $(R16_BAND_OUT)/placed.def
	$(PYTHON) flow/check_floorplan.py --level partition --def $< \
	  --settings flow/drz_band/settings.tcl $(T64_BAND_SETTINGS) $(R16_BAND_SETTINGS) --lef $(T64_KIT_LEFS) \
	  --sram $(T64_SRAM) --sram-edge-margin 10 20

top-1-6-check: $(R16_TOP_OUT)/placed.def
	$(PYTHON) flow/check_floorplan.py --level top --def $< \
	  --settings flow/drz_top/settings.tcl $(T64_TOP_SETTINGS) $(R16_TOP_SETTINGS) \
	  --lef $(T64_KIT_LEFS) $(R16_BAND_OUT)/drz_band.lef

# Targets
.PHONY: band-1-6-place band-1-6-route top-1-6-place top-1-6-route layout-1-6-band layout-1-6-top layout-1-6
.PHONY: band-1-6-early top-1-6-early

band-1-6-place: $(R16_BAND_OUT)/placed.odb $(R16_BAND_OUT)/placed.png
band-1-6-route: $(R16_BAND_OUT)/global_route.odb
top-1-6-place: $(R16_TOP_OUT)/placed.odb $(R16_TOP_OUT)/placed.png
top-1-6-route: $(R16_TOP_OUT)/global_route.odb

layout-1-6-band: $(R16_BAND_OUT)/final.def $(R16_BAND_OUT)/final.gds $(R16_BAND_OUT)/final.v \
  $(R16_BAND_OUT)/final.png $(R16_BAND_VIEWS)
layout-1-6-top: $(R16_TOP_OUT)/final.def $(R16_TOP_OUT)/final.gds $(R16_TOP_OUT)/final.v \
  $(R16_TOP_OUT)/final.png $(R16_TOP_VIEWS)
layout-1-6: layout-1-6-band layout-1-6-top

band-1-6-early: $(R16_BAND_OUT)/placed.def
	$(SIGNOFF) run signoff/drz_band_t64_1_6.toml --early $< --out $(BUILD)/signoff-early-band-1-6

top-1-6-early: $(R16_TOP_OUT)/placed.def
	$(SIGNOFF) run signoff/drz_top_t64_1_6.toml --early $< --out $(BUILD)/signoff-early-top-1-6

# Sign-off of both levels, and the function checks that CI runs
#
# SIGNOFF_FLAGS=--record writes a whole sign-off's figures to
# runs/signoff.csv, and SIGNOFF_FLAGS=--release compares them with it; the
# sign-off takes the two in runs of their own.
.PHONY: signoff-band-1-6 signoff-top-1-6 function-1-6 function-band-1-6 function-top-1-6

signoff-band-1-6: layout-1-6-band src-1-6 $(R16_BAND_NETLIST)
	$(SIGNOFF) run signoff/drz_band_t64_1_6.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/drz_band_t64_1_6

signoff-top-1-6: layout-1-6-top layout-1-6-band src-1-6 $(R16_TOP_NETLIST) $(R16_FROZEN_DEF)
	$(SIGNOFF) run signoff/drz_top_t64_1_6.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/drz_top_t64_1_6

# The patched copy must exist: CI makes it once, ahead of the runs that
# read it side by side.
function-1-6: function-band-1-6 function-top-1-6

function-band-1-6 function-top-1-6: function-%-1-6:
	@[ -f $(R16_SRC)/patched ] || { echo "no patched copy in $(R16_SRC): make src-1-6 first"; exit 1; }
	$(SIGNOFF) run signoff/drz_$*_t64_1_6.toml --only $(FUNCTION_CHECKS) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff-function-$*-1-6

# Release 1.6's two GDS against their lines in the checksum record
.PHONY: release-gds-1-6

release-gds-1-6: layout-1-6
	grep -E ' build/drz_(band|top)_t64_1_6/final\.gds$$' runs/gds_sha256.txt > $(BUILD)/gds_sha256_1_6.txt
	test $$(wc -l < $(BUILD)/gds_sha256_1_6.txt) -eq 2
	sha256sum --check --strict $(BUILD)/gds_sha256_1_6.txt
