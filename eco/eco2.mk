# ============================================================================
# eco2.mk  Tracking restart ECO: patched copy and restart runs
# ============================================================================

ECO2_DIR      := build/eco2
ECO2_SRC      := $(ECO2_DIR)/src
ECO2_PATCH    := eco/eco2.patch
ECO2_TREES    := rtl tb tests model doc design.json
ECO2_PYTHON   ?= python3
ECO2_CHANGED  ?= restart
ECO2_CHAIN    := reset_reg,restart

.PHONY: eco2-src eco2-restart eco2-restart-released eco2-function

# ---------------------------------------------------------------- patched copy
# The copy is taken from the committed trees and rebuilt on every call. The
# regenerated cases must equal those that the patch carries, and differ from
# the committed ones in the cases of ECO2_CHANGED alone.
eco2-src: $(ECO2_PATCH) eco/design_paths.py
	rm -rf $(ECO2_DIR)/src $(ECO2_DIR)/cases.released $(ECO2_DIR)/cases.patched $(ECO2_DIR)/design.json
	mkdir -p $(ECO2_SRC)
	git archive HEAD $(ECO2_TREES) | tar -x -C $(ECO2_SRC)
	cp -R $(ECO2_SRC)/tests/cases $(ECO2_DIR)/cases.released
	patch -p1 --fuzz=0 --batch --no-backup-if-mismatch -d $(ECO2_SRC) -i $(abspath $(ECO2_PATCH)) \
	    > $(ECO2_DIR)/patch.log 2>&1 || { cat $(ECO2_DIR)/patch.log; exit 1; }
	@if grep -E 'offset|fuzz|FAILED|reject' $(ECO2_DIR)/patch.log; then \
	    echo "eco2: the patch does not apply cleanly"; exit 1; fi
	cp -R $(ECO2_SRC)/tests/cases $(ECO2_DIR)/cases.patched
	cd $(ECO2_SRC) && $(ECO2_PYTHON) tests/gen_cases.py > ../gen_cases.log 2>&1 \
	    || { cat ../gen_cases.log; exit 1; }
	@diff -rq $(ECO2_DIR)/cases.patched $(ECO2_SRC)/tests/cases \
	    || { echo "eco2: the regenerated cases differ from those of the patch"; exit 1; }
	@changed=$$(for file in $(ECO2_SRC)/tests/cases/*.hex; do \
	        cmp -s $$file $(ECO2_DIR)/cases.released/$$(basename $$file) || basename $$file .hex; \
	    done | sed 's/\.[a-z]*$$//' | sort -u | xargs); \
	echo "eco2: cases changed by the patch: $$changed"; \
	test "$$changed" = "$(ECO2_CHANGED)" || { echo "eco2: expected changes in $(ECO2_CHANGED) alone"; exit 1; }
	$(ECO2_PYTHON) eco/design_paths.py $(ECO2_SRC)/design.json $(ECO2_DIR)/design.json \
	    --root $(ECO2_SRC) --chain $(ECO2_CHAIN)

# ---------------------------------------------------------------- restart runs
# The patched testbench and cases against the released RTL and against the
# patched RTL, built as sign-off builds the bench
ECO2_KIT_VERILOG := $(CELL_DIR)/verilog
ECO2_VERILATOR   ?= verilator
ECO2_RESTART_ARGS := +test=restart +seed=13 +period_ns=10 +case_dir=$(ECO2_SRC)/tests/cases/ \
                     +verilator+error+limit+100

# $(call ECO2_RESTART_BUILD,RTL_ROOT,OUT)
ECO2_RESTART_BUILD = mkdir -p $(2) && \
	$(ECO2_VERILATOR) --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	    -Wno-MODDUP -Wno-TIMESCALEMOD --timescale 1ns/1ps --x-initial unique --x-assign unique \
	    -DFUNCTIONAL -DUNIT_DELAY= --top-module tb_orris_ce --Mdir $(2)/obj -o bench \
	    -I$(ECO2_SRC)/tb -v $(ECO2_KIT_VERILOG)/primitives.v -v $(ECO2_KIT_VERILOG)/sky130_fd_sc_hd.v \
	    $(1)/rtl/models/*.v $(1)/rtl/*.v $(ECO2_SRC)/tb/tb_orris_ce.sv > $(2)/build.log 2>&1 \
	    || { tail -n 20 $(2)/build.log; exit 1; }

eco2-restart: eco2-src
	$(call ECO2_RESTART_BUILD,$(ECO2_SRC),$(ECO2_DIR)/restart_patched)
	$(ECO2_DIR)/restart_patched/obj/bench $(ECO2_RESTART_ARGS) > $(ECO2_DIR)/restart_patched/run.log 2>&1; \
	    grep -E '^(restart|BENCH)|Error|Verilator: cpu' $(ECO2_DIR)/restart_patched/run.log; \
	if grep -q '^BENCH PASS' $(ECO2_DIR)/restart_patched/run.log \
	        && ! grep -qE '^BENCH FAIL|%Error' $(ECO2_DIR)/restart_patched/run.log; then \
	    echo "eco2: the restart run passes on the patched RTL"; \
	else echo "eco2: the restart run failed on the patched RTL"; exit 1; fi

# Passes only when the restart run fails on the released RTL, which ignores
# CTRL bit 3 and so shows no clear after the first restart write
eco2-restart-released: eco2-src
	$(call ECO2_RESTART_BUILD,.,$(ECO2_DIR)/restart_released)
	$(ECO2_DIR)/restart_released/obj/bench $(ECO2_RESTART_ARGS) > $(ECO2_DIR)/restart_released/run.log 2>&1; \
	    grep -E 'restart|BENCH' $(ECO2_DIR)/restart_released/run.log; \
	if grep -q '^BENCH FAIL' $(ECO2_DIR)/restart_released/run.log \
	        && grep -q 'restart at idle: STATUS after the write: register 08 reads 00000000, expected 00000002' \
	            $(ECO2_DIR)/restart_released/run.log; then \
	    echo "eco2: the restart run fails on the released RTL, as it must"; \
	else echo "eco2: the restart run did not fail on the released RTL with the missing clear"; exit 1; fi

# ---------------------------------------------------------------- function checks
eco2-function: eco2-src
	signoff run signoff/orris_ce_eco2.toml --only lock,design,bench -j 4 --out build/signoff/eco2_function
