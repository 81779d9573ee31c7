# Release 1.4: lint and unit benches of the 64-row derivative, run on its
# patched copy. The released unit runs stay as they are.
.PHONY: unit-1-4

unit-1-4: $(R14_SRC)/patched
	RTL_DIR=$(R14_SRC)/rtl UNIT_BUILD=$(abspath $(R14))/unit bash tests/unit_t64/run.sh
