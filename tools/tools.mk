# Tools and synthesis targets, included by the top-level Makefile

# The including Makefile keeps its own default goal.
tools_default_goal := $(.DEFAULT_GOAL)

SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy
EQ ?= eqcheck

PDK_ROOT ?= /opt/pdk
BUILD ?= build
SYNTH_DIR ?= $(BUILD)/synth

# Kit views read by synthesis and equivalence
IHP_CELLS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
IHP_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
IHP_MACRO = RM_IHPSG13_2P_512x32_c2_bm_bist
IHP_SLOW_LIBS = $(IHP_CELLS)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(IHP_SRAM)/lib/$(IHP_MACRO)_slow_1p08V_125C.lib
IHP_LEFS = $(IHP_CELLS)/lef/sg13g2_tech.lef $(IHP_CELLS)/lef/sg13g2_stdcell.lef $(IHP_SRAM)/lef/$(IHP_MACRO).lef

SKY130_CELLS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
SKY130_SRAM = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SKY130_MACRO = sky130_sram_2kbyte_1rw1r_32x512_8
SKY130_SLOW_LIBS = $(SKY130_CELLS)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(SKY130_SRAM)/lib/$(SKY130_MACRO)_TT_1p8V_25C.lib
SKY130_LEFS = $(SKY130_CELLS)/techlef/sky130_fd_sc_hd__nom.tlef $(SKY130_CELLS)/lef/sky130_fd_sc_hd.lef $(SKY130_SRAM)/lef/$(SKY130_MACRO).lef

# Sources, package first
RTL_UNITS = rtl/drz_pkg.sv $(filter-out rtl/drz_pkg.sv,$(sort $(wildcard rtl/*.sv)))
RTL_IHP = $(RTL_UNITS) $(sort $(wildcard rtl/ihp/*.sv))
RTL_SKY130 = $(RTL_UNITS) $(sort $(wildcard rtl/sky130/*.sv))

SYNTH_SCRIPT = tools/synth.tcl
SIGNOFF_SDC = /opt/signoff/sdc.tcl

# Content stamps
# A stamp holds the sha256 of its inputs and the tool's version, and is
# rewritten only when that changes, so a stage reruns when the content of
# an input changes and not when a checkout or copy only touches its date.
FORCE:

define content_stamp
	@mkdir -p $(dir $@)
	@{ $(SYNTH) --version; sha256sum $(filter-out FORCE,$^); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(SYNTH_DIR)/drz_band.sha: $(RTL_IHP) constraints/drz_band_func.sdc constraints/drz_band_common.sdc $(SYNTH_SCRIPT) $(SIGNOFF_SDC) $(IHP_SLOW_LIBS) $(IHP_LEFS) FORCE
	$(content_stamp)

$(SYNTH_DIR)/drz_top.sha: $(RTL_IHP) constraints/drz_top_func.sdc constraints/drz_top_common.sdc $(SYNTH_SCRIPT) $(SIGNOFF_SDC) $(IHP_SLOW_LIBS) $(IHP_LEFS) FORCE
	$(content_stamp)

$(SYNTH_DIR)/sky130/drz_band.sha: $(RTL_SKY130) constraints/sky130/drz_band.sdc $(SYNTH_SCRIPT) $(SIGNOFF_SDC) $(SKY130_SLOW_LIBS) $(SKY130_LEFS) FORCE
	$(content_stamp)

$(SYNTH_DIR)/sky130/drz_top.sha: $(RTL_SKY130) constraints/sky130/drz_top.sdc $(SYNTH_SCRIPT) $(SIGNOFF_SDC) $(SKY130_SLOW_LIBS) $(SKY130_LEFS) FORCE
	$(content_stamp)

# Synthesis
# Each run writes the netlist beside its stamp and the reports, stages and
# log into a folder of the same name.
define run_synthesis
	@mkdir -p $(basename $@)
	$(SYNTH) --run-record $(basename $@)/run.json $(SYNTH_SCRIPT) $(1) $(notdir $(basename $@)) $@ $(basename $@) \
	  > $(basename $@)/synth.log 2>&1 || { tail -20 $(basename $@)/synth.log; exit 1; }
	@grep -h 'FLOW-040' $(basename $@)/synth.log
	@cat $(basename $@)/summary.txt
endef

$(SYNTH_DIR)/drz_band.v: $(SYNTH_DIR)/drz_band.sha
	$(call run_synthesis,ihp)

$(SYNTH_DIR)/drz_top.v: $(SYNTH_DIR)/drz_top.sha
	$(call run_synthesis,ihp)

$(SYNTH_DIR)/sky130/drz_band.v: $(SYNTH_DIR)/sky130/drz_band.sha
	$(call run_synthesis,sky130)

$(SYNTH_DIR)/sky130/drz_top.v: $(SYNTH_DIR)/sky130/drz_top.sha
	$(call run_synthesis,sky130)

# The reference netlist of the whole design: the top, whose partitions are
# left as instances, followed by the partition's own module.
$(SYNTH_DIR)/sky130/drz_top_full.v: $(SYNTH_DIR)/sky130/drz_top.v $(SYNTH_DIR)/sky130/drz_band.v
	cat $^ > $@

.PHONY: synth-band synth-top synth-sky130 eq-band

synth-band: $(SYNTH_DIR)/drz_band.v

synth-top: $(SYNTH_DIR)/drz_top.v

synth-sky130: $(SYNTH_DIR)/sky130/drz_band.v $(SYNTH_DIR)/sky130/drz_top.v $(SYNTH_DIR)/sky130/drz_top_full.v

# Equivalence of the partition netlist with its RTL
# The checker refuses inputs behind a symbolic link or in its working folder,
# so it runs in the build's real folder with copies of its inputs one level
# below. Each job's verdict line is printed, and only exit 0 passes.
eq-band: $(SYNTH_DIR)/drz_band.v tools/eqcheck/drz_band.yaml
	@set -e; \
	dir=$$(realpath -e $(SYNTH_DIR))/eq/drz_band; \
	rm -rf $$dir; \
	mkdir -p $$dir/in; \
	cp $(SYNTH_DIR)/drz_band.v $(SYNTH_DIR)/drz_band/drz_band.ref.v $(SYNTH_DIR)/drz_band/drz_band.ref.v.boxes $$dir/in/; \
	cp -r $(SYNTH_DIR)/drz_band/stages $$dir/in/stages; \
	for mode in 0 1; do \
	  sed -e 's|@STDCELL_LIB@|$(word 1,$(IHP_SLOW_LIBS))|' -e 's|@SRAM_LIB@|$(word 2,$(IHP_SLOW_LIBS))|' \
	    -e "s|@TEST_MODE@|$$mode|g" tools/eqcheck/drz_band.yaml > $$dir/job_test_mode$$mode.yaml; \
	  status=0; \
	  (cd $$dir && $(EQ) --config job_test_mode$$mode.yaml > eqcheck_test_mode$$mode.out 2>&1) || status=$$?; \
	  grep -h 'Verdict' $$dir/eqcheck_test_mode$$mode.out || true; \
	  [ $$status -eq 0 ] || exit $$status; \
	done

.DEFAULT_GOAL := $(tools_default_goal)

# Equivalence of the placed partition, scan stitched, with its RTL
# The reference is written without the scan outputs, which the RTL ties
# low, and the netlist's copy has them as plain wires.
.PHONY: eq-band-placed

eq-band-placed: $(BUILD)/drz_band/placed.v $(SYNTH_DIR)/drz_band.v tools/eqcheck/drz_band_placed.yaml
	@set -e; \
	dir=$$(realpath -e $(SYNTH_DIR))/eq/drz_band_placed; \
	rm -rf $$dir; \
	mkdir -p $$dir/in; \
	$(SYNTH) ref --top drz_band $(addprefix --lib ,$(IHP_SLOW_LIBS)) --blackbox $(IHP_MACRO) --remove-port scan_out \
	  -o $$dir/in/drz_band.ref.v $(RTL_IHP) > $$dir/ref.log 2>&1 || { tail -20 $$dir/ref.log; exit 1; }; \
	python3 flow/strip_port.py --top drz_band --port scan_out $(BUILD)/drz_band/placed.v $$dir/in/drz_band.v; \
	cp -r $(SYNTH_DIR)/drz_band/stages $$dir/in/stages; \
	for mode in 0 1; do \
	  sed -e 's|@STDCELL_LIB@|$(word 1,$(IHP_SLOW_LIBS))|' -e 's|@SRAM_LIB@|$(word 2,$(IHP_SLOW_LIBS))|' \
	    -e "s|@TEST_MODE@|$$mode|g" tools/eqcheck/drz_band_placed.yaml > $$dir/job_test_mode$$mode.yaml; \
	  status=0; \
	  (cd $$dir && $(EQ) --config job_test_mode$$mode.yaml > eqcheck_test_mode$$mode.out 2>&1) || status=$$?; \
	  grep -h 'Verdict' $$dir/eqcheck_test_mode$$mode.out || true; \
	  [ $$status -eq 0 ] || exit $$status; \
	done
