# ============================================================================
# eco1.mk  LAMBDA clamp ECO: patched copy and ghost-tap runs
# ============================================================================

ECO1_DIR      := build/eco1
ECO1_SRC      := $(ECO1_DIR)/src
ECO1_PATCH    := eco/eco1.patch
ECO1_TREES    := rtl tb tests model doc design.json
ECO1_PYTHON   ?= python3
ECO1_CHANGED  ?= clamp ghost r9
ECO1_CHAIN    := r9_carry255,ghost

.PHONY: eco1-src eco1-ghost eco1-ghost-released eco1-function

# ---------------------------------------------------------------- patched copy
# The copy is taken from the committed trees and rebuilt on every call. The
# regenerated cases must differ from the committed ones in the cases of
# ECO1_CHANGED alone.
eco1-src: $(ECO1_PATCH) eco/design_paths.py
	rm -rf $(ECO1_DIR)/src $(ECO1_DIR)/cases.released $(ECO1_DIR)/design.json
	mkdir -p $(ECO1_SRC)
	git archive HEAD $(ECO1_TREES) | tar -x -C $(ECO1_SRC)
	cp -R $(ECO1_SRC)/tests/cases $(ECO1_DIR)/cases.released
	patch -p1 --fuzz=0 --batch --no-backup-if-mismatch -d $(ECO1_SRC) -i $(abspath $(ECO1_PATCH)) \
	    > $(ECO1_DIR)/patch.log 2>&1 || { cat $(ECO1_DIR)/patch.log; exit 1; }
	@if grep -E 'offset|fuzz|FAILED|reject' $(ECO1_DIR)/patch.log; then \
	    echo "eco1: the patch does not apply cleanly"; exit 1; fi
	cd $(ECO1_SRC) && $(ECO1_PYTHON) tests/gen_cases.py > ../gen_cases.log 2>&1 \
	    || { cat ../gen_cases.log; exit 1; }
	@changed=$$(for file in $(ECO1_SRC)/tests/cases/*.hex; do \
	        cmp -s $$file $(ECO1_DIR)/cases.released/$$(basename $$file) || basename $$file .hex; \
	    done | sed 's/\.[a-z]*$$//' | sort -u | xargs); \
	echo "eco1: cases changed by the patch: $$changed"; \
	test "$$changed" = "$(ECO1_CHANGED)" || { echo "eco1: expected changes in $(ECO1_CHANGED) alone"; exit 1; }
	$(ECO1_PYTHON) eco/design_paths.py $(ECO1_SRC)/design.json $(ECO1_DIR)/design.json \
	    --root $(ECO1_SRC) --chain $(ECO1_CHAIN)

# ---------------------------------------------------------------- ghost-tap runs
# The patched testbench and cases against the released RTL and against the
# patched RTL, built as sign-off builds the bench
ECO1_KIT_VERILOG := $(CELL_DIR)/verilog
ECO1_VERILATOR   ?= verilator
ECO1_GHOST_ARGS  := +test=ghost +seed=13 +case_dir=$(ECO1_SRC)/tests/cases/ +verilator+error+limit+100

# $(call ECO1_GHOST_BUILD,RTL_ROOT,OUT)
ECO1_GHOST_BUILD = mkdir -p $(2) && \
	$(ECO1_VERILATOR) --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	    -Wno-MODDUP -Wno-TIMESCALEMOD --timescale 1ns/1ps --x-initial unique --x-assign unique \
	    -DFUNCTIONAL -DUNIT_DELAY= --top-module tb_orris_ce --Mdir $(2)/obj -o bench \
	    -I$(ECO1_SRC)/tb -v $(ECO1_KIT_VERILOG)/primitives.v -v $(ECO1_KIT_VERILOG)/sky130_fd_sc_hd.v \
	    $(1)/rtl/models/*.v $(1)/rtl/*.v $(ECO1_SRC)/tb/tb_orris_ce.sv > $(2)/build.log 2>&1 \
	    || { tail -n 20 $(2)/build.log; exit 1; }

eco1-ghost: eco1-src
	$(call ECO1_GHOST_BUILD,$(ECO1_SRC),$(ECO1_DIR)/ghost_patched)
	$(ECO1_DIR)/ghost_patched/obj/bench $(ECO1_GHOST_ARGS) > $(ECO1_DIR)/ghost_patched/run.log 2>&1; \
	    grep -E '^(case ghost frame|ghost|BENCH)|Verilator: cpu' $(ECO1_DIR)/ghost_patched/run.log; \
	if grep -q '^BENCH PASS' $(ECO1_DIR)/ghost_patched/run.log \
	        && ! grep -qE '^BENCH FAIL|%Error' $(ECO1_DIR)/ghost_patched/run.log; then \
	    echo "eco1: the ghost test passes on the patched RTL"; \
	else echo "eco1: the ghost test failed on the patched RTL"; exit 1; fi

# Passes only when the ghost run fails on the released RTL with the ghost tap
eco1-ghost-released: eco1-src
	$(call ECO1_GHOST_BUILD,.,$(ECO1_DIR)/ghost_released)
	$(ECO1_DIR)/ghost_released/obj/bench $(ECO1_GHOST_ARGS) > $(ECO1_DIR)/ghost_released/run.log 2>&1; \
	    grep -E 'ghost tap|steady tap|BENCH' $(ECO1_DIR)/ghost_released/run.log; \
	if grep -q '^BENCH FAIL' $(ECO1_DIR)/ghost_released/run.log \
	        && grep -q 'ghost tap: frame [0-9]* tap 40 streams' $(ECO1_DIR)/ghost_released/run.log; then \
	    echo "eco1: the ghost test fails on the released RTL, as it must"; \
	else echo "eco1: the ghost test did not fail on the released RTL with the ghost tap"; exit 1; fi

# ---------------------------------------------------------------- function checks
eco1-function: eco1-src
	signoff run signoff/orris_ce_eco1.toml --only lock,design,bench -j 4 --out build/signoff/eco1_function
