# Release 1.4: eqcheck on the mutants of tests/mutants_t64 that the bench
# must not kill
#
# Each design is a copy of the derivative's RTL, with one mutant built in by
# tests/mutants_t64/apply_mutant.py or none. gatesyn synthesizes it and
# writes its reference. eqcheck then proves the mutant's netlist against the
# clean reference and the clean netlist against the mutant's reference, in
# mode replace, which is one way: together the two say that every power-up
# of either design acts as one of the other's at the ports. Each is run at
# test_mode 0 and 1. Only exit 0 passes.
#
# The partition is synthesized with the kit's functional model of the
# 1024 x 32 macro in every bank, built from registers, since mutant 9
# changes the address at the macro's pins. Its candidate's memory words are
# renamed by the address mask of mutant 9, so that each word takes the name
# of the golden's word that holds the same data. The top keeps the
# partitions as boxes and is synthesized with the released script.
R14_MUTANT_EQ = $(R14)/mutants_eq
R14_MUTANT_TREES = $(R14_MUTANT_EQ)/trees
R14_MUTANT_STDCELL = $(IHP_CELLS)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
R14_MUTANT_SRAM = $(IHP_SRAM)/lib/$(R14_MACRO)_slow_1p08V_125C.lib
R14_MEMORY_MODEL = $(IHP_SRAM)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(IHP_SRAM)/verilog/$(R14_MACRO).v
R14_MUTANT_SCRIPTS = tests/mutants_t64/apply_mutant.py tests/mutants_t64/mutate.py
R14_WORD_MASK = 0x200
R14_MUTANT_THREADS ?= 4

# The RTL of one design: clean, mutantN with mutant N built in, or one of
# the two edits of the bad cases below
R14_BAD_EMIT = drain_emit <= cell_drain_emit;|drain_emit <= cell_drain_valid;
R14_BAD_WRITE = .A_ADDR      (write_address),|.A_ADDR      ({~write_address[9], write_address[8:0]}),

define r14_edit
	$(PYTHON) -c 'import sys; path, old, new = sys.argv[1], *sys.argv[2].split("|"); text = open(path).read(); \
	  sys.exit(f"{old} is found {text.count(old)} times in {path}") if text.count(old) != 1 else None; \
	  open(path, "w").write(text.replace(old, new))' $(1) '$(2)'
endef

$(R14_MUTANT_TREES)/%/rtl.done: $(R14_SRC)/patched $(R14_MUTANT_SCRIPTS)
	rm -rf $(R14_MUTANT_TREES)/$*
	mkdir -p $(R14_MUTANT_TREES)/$*
	cp -r $(R14_SRC)/constraints $(R14_MUTANT_TREES)/$*/
	case $* in \
	  mutant[0-9]*) $(PYTHON) tests/mutants_t64/apply_mutant.py --rtl $(R14_SRC)/rtl \
	    --out $(R14_MUTANT_TREES)/$*/rtl --mutant $(patsubst mutant%,%,$*) ;; \
	  clean|drain_emit_from_valid|write_bit_9_inverted) cp -r $(R14_SRC)/rtl $(R14_MUTANT_TREES)/$*/rtl ;; \
	  *) echo "CHECK FAIL: no design named $*"; exit 1 ;; \
	esac
	if [ $* = drain_emit_from_valid ]; then \
	  $(call r14_edit,$(R14_MUTANT_TREES)/$*/rtl/drz_crossbar.sv,$(R14_BAD_EMIT)); \
	fi
	if [ $* = write_bit_9_inverted ]; then \
	  $(call r14_edit,$(R14_MUTANT_TREES)/$*/rtl/ihp/drz_sram_1024x32.sv,$(R14_BAD_WRITE)); \
	fi
	touch $@

# References and netlists of the partition, memories built in
R14_MUTANT_BAND_SOURCES = rtl/drz_pkg.sv $$(ls rtl/*.sv | grep -v drz_pkg) rtl/ihp/*.sv $(R14_MEMORY_MODEL)

$(R14_MUTANT_TREES)/%/band.ref.v: $(R14_MUTANT_TREES)/%/rtl.done $(R14_MEMORY_MODEL)
	cd $(R14_MUTANT_TREES)/$* && $(SYNTH) ref --top drz_band --lib $(R14_MUTANT_STDCELL) -D FUNCTIONAL \
	  -o band.ref.v $(R14_MUTANT_BAND_SOURCES) > band.ref.log 2>&1 || { tail -20 band.ref.log; exit 1; }

$(R14_MUTANT_TREES)/%/band.v: $(R14_MUTANT_TREES)/%/rtl.done $(R14_MEMORY_MODEL)
	rm -rf $(R14_MUTANT_TREES)/$*/band_stages
	cd $(R14_MUTANT_TREES)/$* && $(SYNTH) --top drz_band --lib $(R14_MUTANT_STDCELL) --same-polarity \
	  --registers keep --reset rst_n --mem-max-bits 32768 -D FUNCTIONAL --threads $(R14_MUTANT_THREADS) --stages band_stages \
	  -o band.v $(R14_MUTANT_BAND_SOURCES) > band.log 2>&1 || { tail -20 band.log; exit 1; }
	@grep -h 'FLOW-040' $(R14_MUTANT_TREES)/$*/band.log

# References and netlists of the bank wrapper alone, with the same model
R14_MUTANT_SRAM_SOURCES = rtl/ihp/drz_sram_1024x32.sv $(R14_MEMORY_MODEL)

$(R14_MUTANT_TREES)/%/sram.ref.v: $(R14_MUTANT_TREES)/%/rtl.done $(R14_MEMORY_MODEL)
	cd $(R14_MUTANT_TREES)/$* && $(SYNTH) ref --top drz_sram_1024x32 --lib $(R14_MUTANT_STDCELL) -D FUNCTIONAL \
	  -o sram.ref.v $(R14_MUTANT_SRAM_SOURCES) > sram.ref.log 2>&1 || { tail -20 sram.ref.log; exit 1; }

$(R14_MUTANT_TREES)/%/sram.v: $(R14_MUTANT_TREES)/%/rtl.done $(R14_MEMORY_MODEL)
	rm -rf $(R14_MUTANT_TREES)/$*/sram_stages
	cd $(R14_MUTANT_TREES)/$* && $(SYNTH) --top drz_sram_1024x32 --lib $(R14_MUTANT_STDCELL) --same-polarity \
	  --registers keep --mem-max-bits 32768 -D FUNCTIONAL --threads $(R14_MUTANT_THREADS) --stages sram_stages \
	  -o sram.v $(R14_MUTANT_SRAM_SOURCES) > sram.log 2>&1 || { tail -20 sram.log; exit 1; }
	@grep -h 'FLOW-040' $(R14_MUTANT_TREES)/$*/sram.log

# References and netlists of the top, partitions as boxes
$(R14_MUTANT_TREES)/%/top.ref.v: $(R14_MUTANT_TREES)/%/rtl.done
	cd $(R14_MUTANT_TREES)/$* && $(SYNTH) ref --top drz_top --lib $(R14_MUTANT_STDCELL) --lib $(R14_MUTANT_SRAM) \
	  --blackbox $(R14_MACRO) --blackbox drz_band -o top.ref.v \
	  rtl/drz_pkg.sv $$(ls rtl/*.sv | grep -v drz_pkg) rtl/ihp/*.sv > top.ref.log 2>&1 || { tail -20 top.ref.log; exit 1; }

$(R14_MUTANT_TREES)/%/top.v: $(R14_MUTANT_TREES)/%/rtl.done $(SYNTH_SCRIPT)
	rm -rf $(R14_MUTANT_TREES)/$*/top
	mkdir -p $(R14_MUTANT_TREES)/$*/top
	cd $(R14_MUTANT_TREES)/$* && $(SYNTH) $(abspath $(SYNTH_SCRIPT)) ihp drz_top $(abspath $(R14_MUTANT_TREES))/$*/top.v \
	  $(abspath $(R14_MUTANT_TREES))/$*/top $(R14_MACRO) > top/synth.log 2>&1 || { tail -20 top/synth.log; exit 1; }
	@grep -h 'FLOW-040' $(R14_MUTANT_TREES)/$*/top/synth.log

.PRECIOUS: $(R14_MUTANT_TREES)/%/rtl.done $(R14_MUTANT_TREES)/%/band.ref.v $(R14_MUTANT_TREES)/%/band.v \
  $(R14_MUTANT_TREES)/%/sram.ref.v $(R14_MUTANT_TREES)/%/sram.v \
  $(R14_MUTANT_TREES)/%/top.ref.v $(R14_MUTANT_TREES)/%/top.v

# One proof: $(1) run name, $(2) level (band, top or sram), $(3) golden design,
# $(4) candidate design, $(5) test_mode, $(6) exit that passes. Each run
# has a folder of its own, with its inputs one folder below. The partition
# and the bank wrapper are given their candidate's memory words renamed.
define r14_mutant_eq
	dir=$$(realpath -m $(R14_MUTANT_EQ))/$(1); \
	rm -rf $$dir; \
	mkdir -p $$dir/in; \
	cp $(R14_MUTANT_TREES)/$(3)/$(2).ref.v $$dir/in/golden.ref.v; \
	cp $(R14_MUTANT_TREES)/$(3)/$(2).ref.v.boxes $$dir/in/golden.ref.v.boxes; \
	if [ $(2) = top ]; then \
	  cp -r $(R14_MUTANT_TREES)/$(4)/top/stages $$dir/in/stages; \
	  cp $(R14_MUTANT_TREES)/$(4)/top.v $$dir/in/candidate.v; \
	else \
	  cp -r $(R14_MUTANT_TREES)/$(4)/$(2)_stages $$dir/in/stages; \
	  $(PYTHON) tests/mutants_t64/rename_words.py --netlist $(R14_MUTANT_TREES)/$(4)/$(2).v --out $$dir/in/candidate.v \
	    --array mem_arr --xor $(R14_WORD_MASK) --words 1024 --memories $(if $(filter band,$(2)),4,1) \
	    > $$dir/rename.log || { cat $$dir/rename.log; exit 1; }; \
	fi; \
	sed -e 's|@STDCELL_LIB@|$(R14_MUTANT_STDCELL)|' -e 's|@SRAM_LIB@|$(R14_MUTANT_SRAM)|' -e "s|@TEST_MODE@|$(5)|" -e 's|@THREADS@|$(R14_MUTANT_THREADS)|' \
	  tools/eqcheck/drz_$(2)_mutant.yaml > $$dir/job.yaml; \
	start=$$(date +%s); \
	status=0; \
	(cd $$dir && $(EQ) --config job.yaml > eqcheck.out 2>&1) || status=$$?; \
	echo "$(1): exit $$status in $$(( $$(date +%s) - start )) s, $(4) against $(3), test_mode $(5)"; \
	grep -h 'Verdict' $$dir/eqcheck.out | sed 's/^.*Verdict/  Verdict/' || true; \
	[ $$status -eq $(6) ] || { echo "CHECK FAIL: $(1) ended with exit $$status, $(6) was wanted"; exit 1; };
endef

# Both ways at both test_mode values
define r14_mutant_proof
	@set -e; \
	for mode in 0 1; do \
	  $(call r14_mutant_eq,$(2)_mutant$(1)_against_clean_test_mode$$mode,$(2),clean,mutant$(1),$$mode,0) \
	  $(call r14_mutant_eq,$(2)_clean_against_mutant$(1)_test_mode$$mode,$(2),mutant$(1),clean,$$mode,0) \
	done
endef

R14_MUTANT_BAND_INPUTS = $(addprefix $(R14_MUTANT_TREES)/,clean/band.ref.v clean/band.v mutant9/band.ref.v mutant9/band.v) \
  tools/eqcheck/drz_band_mutant.yaml tests/mutants_t64/rename_words.py
R14_MUTANT_TOP_INPUTS = $(addprefix $(R14_MUTANT_TREES)/,clean/top.ref.v clean/top.v mutant17/top.ref.v mutant17/top.v) \
  tools/eqcheck/drz_top_mutant.yaml

.PHONY: eq-1-4-mutants eq-1-4-mutant-9 eq-1-4-mutant-17 eq-1-4-mutants-bad

.NOTPARALLEL: eq-1-4-mutants eq-1-4-mutants-bad

eq-1-4-mutants: eq-1-4-mutant-9 eq-1-4-mutant-17

# Bank address bit 9 inverted at every access, pixel and drain alike
eq-1-4-mutant-9: $(R14_MUTANT_BAND_INPUTS)
	$(call r14_mutant_proof,9,band)
	@echo "CHECK PASS: mutant 9 and the derivative's partition are equal at the ports, both ways, test_mode 0 and 1"

# The sequencer's height reset to 18, reloaded from the register file on
# the first edge after reset
eq-1-4-mutant-17: $(R14_MUTANT_TOP_INPUTS)
	$(call r14_mutant_proof,17,top)
	@echo "CHECK PASS: mutant 17 and the derivative's top are equal at the ports, both ways, test_mode 0 and 1"

# Bad inputs, each of which must be found different: mutant 16 (FRAME_SIZE
# resets to height 18 in the register file) at the top, the partition with
# every clear op emitted as output, and the bank wrapper with bit 9
# inverted at its write address alone, through the renaming of mutant 9.
# An undecided proof (exit 2) fails a case as a pass would. Mutant 7
# (bank address bit 9 stuck at 0) is not among them: at the partition it
# ended undecided after 1,379 s (R41), since a difference must pass
# through memory words that power up free.
eq-1-4-mutants-bad: $(addprefix $(R14_MUTANT_TREES)/,clean/top.ref.v mutant16/top.v clean/band.ref.v \
  drain_emit_from_valid/band.v clean/sram.ref.v write_bit_9_inverted/sram.v) \
  $(addprefix tools/eqcheck/drz_,top_mutant.yaml band_mutant.yaml sram_mutant.yaml) tests/mutants_t64/rename_words.py
	@set -e; \
	$(call r14_mutant_eq,top_mutant16_against_clean,top,clean,mutant16,0,1) \
	$(call r14_mutant_eq,band_drain_emit_from_valid_against_clean,band,clean,drain_emit_from_valid,0,1) \
	$(call r14_mutant_eq,sram_write_bit_9_inverted_against_clean,sram,clean,write_bit_9_inverted,0,1) \
	echo "CHECK PASS: mutant 16, the emitted clears and the write address alone inverted were found different"
