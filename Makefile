# Drizzle stacker: build, checks and sign-off
#
#   make test       what CI runs: function sign-off of both levels, own checks,
#                   the partition through placement, equivalence, early sign-off
#   make place      both levels through placement, with pictures
#   make signoff    every level through the whole sign-off

.DEFAULT_GOAL := help

BUILD ?= build
PYTHON ?= python3
SIGNOFF ?= signoff

include tools/tools.mk
include flow/flow.mk
include tools/checks.mk
include tools/layout_checks.mk
include flow/grid_checks.mk
include flow/handoff.mk
include tools/compare.mk
include flow/eco.mk
include flow/grade130.mk
include flow/handoff_130.mk
include flow/release_1_3.mk
include flow/handoff_1_3.mk
include flow/release_1_4.mk
include tools/eco.mk
include tools/regress.mk
include tools/release_1_4.mk
include flow/release_1_4_tests.mk
include tools/regress_1_4.mk
include flow/release_1_4_checks.mk
include tools/release_1_4_checks.mk
include flow/handoff_1_4.mk
include flow/release_1_4_bench.mk
include tools/release_1_4_mutants.mk
include flow/release_1_4_mutants.mk
include flow/release_1_4_limits.mk
include flow/release_1_5_src.mk
include tools/release_1_5.mk
include flow/release_1_5.mk
include flow/release_1_5_tests.mk
include flow/release_1_5_checks.mk
include tools/release_1_5_checks.mk
include tools/regress_1_5.mk
include flow/handoff_1_5.mk
include flow/release_1_6_src.mk
include tools/release_1_6.mk
include flow/release_1_6.mk
include flow/release_1_6_tests.mk
include flow/release_1_6_checks.mk
include tools/release_1_6_checks.mk
include tools/regress_1_6.mk
include flow/handoff_1_6.mk

.PHONY: help test place pictures unit function-band function-top early signoff signoff-1-4 signoff-1-5 signoff-1-6 signoff-band signoff-top own-checks

help:
	@echo "targets: test place pictures signoff synth-band synth-top synth-sky130 checks unit"

test:
	bash tests/run_all.sh

place: band-place band-check top-place top-check pictures

pictures: band-picture top-picture

unit:
	bash tests/unit/run.sh
	bash tests/unit/top/run.sh

# Function sign-off (lock, design, bench and, once the bench passes, mutants)
FUNCTION_CHECKS ?= lock,design,bench
SIGNOFF_JOBS ?= 8

function-band:
	$(SIGNOFF) run signoff/drz_band.toml --only $(FUNCTION_CHECKS) --out $(BUILD)/signoff-function-band

function-top:
	$(SIGNOFF) run signoff/drz_top.toml --only $(FUNCTION_CHECKS) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff-function-top

early: band-early $(SYNTH_DIR)/drz_top.v
	$(SIGNOFF) run signoff/drz_top.toml --early $(SYNTH_DIR)/drz_top.v --out $(BUILD)/signoff-early-top-synth

# Whole sign-off of every level, partition first, then the project's own
# checks; signoff_all.sh goes on after a failure and ends with the count.
signoff:
	bash tests/signoff_all.sh

signoff-1-4:
	bash tests/signoff_all.sh "release 1.4"

signoff-1-5:
	bash tests/signoff_all.sh "release 1.5"

signoff-1-6:
	bash tests/signoff_all.sh "release 1.6"

SIGNOFF_FLAGS ?=

signoff-band: band-final band-views
	$(SIGNOFF) run signoff/drz_band.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/drz_band

signoff-top: top-final
	$(SIGNOFF) run signoff/drz_top.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/drz_top

# The kit's extra DRC rules on the routed partition, once, outside CI: a
# variant of its configuration, generated into the build folder with
# extra_rules = true and nothing else changed, run for drc alone. Time and
# peak memory go to drc_extra.time beside the report. The top has under
# 10,000 cells of its own, so its whole runs include the extra rules.
.PHONY: drc-extra-band

drc-extra-band: band-final
	$(call drc_extra,drz_band,$(BUILD)/signoff-extra-band)

define drc_extra
	@mkdir -p $(BUILD)/signoff-config
	sed -e 's/^extra_rules = false$$/extra_rules = true/' signoff/$(1).toml \
	  > $(BUILD)/signoff-config/$(1)_extra.toml
	grep -qx 'extra_rules = true' $(BUILD)/signoff-config/$(1)_extra.toml
	/usr/bin/time -v -o $(BUILD)/signoff-config/$(1)_drc_extra.time \
	  $(SIGNOFF) run $(BUILD)/signoff-config/$(1)_extra.toml --only drc --out $(2)
	cp $(BUILD)/signoff-config/$(1)_drc_extra.time $(2)/drc_extra.time
endef

# Placed cells of both levels by unit, for the plan's size tables, checked
# against each level's sign-off report. The bad case renames one register
# of the top to a unit that does not exist, which must stop the count.
CELL_COUNT_LEFS = $(KIT_LEFS) $(BAND_OUT)/drz_band.lef
.PHONY: cell-counts cell-counts-bad

cell-counts: band-final top-final
	$(PYTHON) flow/cell_counts.py --def $(BAND_OUT)/final.def --lef $(KIT_LEFS) \
	  --report $(BUILD)/signoff/drz_band/report.json > $(BUILD)/cell_counts_band.rst
	$(PYTHON) flow/cell_counts.py --def $(TOP_OUT)/final.def --lef $(CELL_COUNT_LEFS) \
	  --report $(BUILD)/signoff/drz_top/report.json > $(BUILD)/cell_counts_top.rst

cell-counts-bad: top-final
	sed 's/u_regs\.tile_count\\\[4\\\]/u_spare.tile_count\\[4\\]/g' $(TOP_OUT)/final.def > $(BUILD)/cell_counts_bad.def
	! cmp -s $(TOP_OUT)/final.def $(BUILD)/cell_counts_bad.def
	! $(PYTHON) flow/cell_counts.py --def $(BUILD)/cell_counts_bad.def --lef $(CELL_COUNT_LEFS) > /dev/null
	@echo "CHECK PASS: the count stopped on an instance of no unit"

# Small layout pictures for the README, made from the final layouts
.PHONY: doc-pictures

doc-pictures: $(BAND_OUT)/final.def $(TOP_OUT)/final.def
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BAND_OUT)/final.def PICTURE_FILE=doc/images/drz_band.png \
	  PICTURE_WIDTH=800 PICTURE_POWER=false \
	  openroad -exit -no_init flow/final_picture.tcl > $(BAND_OUT)/doc_picture.log 2>&1
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TOP_OUT)/final.def PICTURE_FILE=doc/images/drz_top.png \
	  PICTURE_WIDTH=600 PICTURE_POWER=false PICTURE_BLOCK_LEF=$(BAND_OUT)/drz_band.lef \
	  openroad -exit -no_init flow/final_picture.tcl > $(TOP_OUT)/doc_picture.log 2>&1


# GDS of every release against its recorded checksum
#
# runs/gds_sha256.txt holds the sha256 of each released level's GDS as
# signed off, release 1.3's base and change and the two levels of releases
# 1.4, 1.5 and 1.6 included. release-gds-build makes every GDS that it lists, and
# release-gds-bad checks a copy of the record with one figure changed,
# which must fail.
.PHONY: release-gds release-gds-build release-gds-bad

release-gds:
	sha256sum --check --strict runs/gds_sha256.txt

release-gds-build:
	$(MAKE) --no-print-directory $(shell awk '{print $$2}' runs/gds_sha256.txt)

release-gds-bad:
	@mkdir -p $(BUILD)/release_gds_bad
	sed '1s/^./0/; 1s/^00/01/' runs/gds_sha256.txt > $(BUILD)/release_gds_bad/gds_sha256.txt
	! cmp -s runs/gds_sha256.txt $(BUILD)/release_gds_bad/gds_sha256.txt
	! sha256sum --check --strict --quiet $(BUILD)/release_gds_bad/gds_sha256.txt
	@echo "CHECK PASS: a changed checksum was found"

# The sequencer's bench and proof for the mutants that the sign-off's draw
# left alive in release 1.1
.PHONY: mutant-survivors

mutant-survivors:
	bash tests/mutants/run.sh
