# ============================================================================
# eco2.mk  Tracking restart: patched copy and its runs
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
# The patched testbench and cases against the RTL without the patch and against the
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

# Passes only when the restart run fails on the RTL without the patch, which ignores
# CTRL bit 3 and so shows no clear after the first restart write
eco2-restart-released: eco2-src
	$(call ECO2_RESTART_BUILD,.,$(ECO2_DIR)/restart_released)
	$(ECO2_DIR)/restart_released/obj/bench $(ECO2_RESTART_ARGS) > $(ECO2_DIR)/restart_released/run.log 2>&1; \
	    grep -E 'restart|BENCH' $(ECO2_DIR)/restart_released/run.log; \
	if grep -q '^BENCH FAIL' $(ECO2_DIR)/restart_released/run.log \
	        && grep -q 'restart at idle: STATUS after the write: register 08 reads 00000000, expected 00000002' \
	            $(ECO2_DIR)/restart_released/run.log; then \
	    echo "eco2: the restart run fails on the RTL without the patch, as it must"; \
	else echo "eco2: the restart run did not fail on the RTL without the patch with the missing clear"; exit 1; fi

# ---------------------------------------------------------------- function checks
eco2-function: eco2-src
	signoff run signoff/orris_ce_eco2.toml --only lock,design,bench -j 4 --out build/signoff/eco2_function

# ---------------------------------------------------------------- seed sweeps
# The registers test and reset_all, the test that uses the random host, over
# ECO2_SWEEP_SEEDS at both core periods, in Verilator and in the simulator.
# The simulator gets each seed as its own seed too, since its draws follow
# that seed and +seed sets only the clock phases there. Each sweep runs on a
# copy of its own sources. The restart cover, bound into
# the testbench for these runs only, counts the core resets that fall while a
# restart is pending or inside its clear.
ECO2_SWEEP_DIR     ?= $(ECO2_DIR)/sweep
ECO2_SWEEP_SEEDS   ?= 1-200
ECO2_SWEEP_TESTS   ?= registers reset_all
ECO2_SWEEP_PERIODS ?= 10 12.5
ECO2_SWEEP_JOBS    ?= 6
ECO2_COVER         := eco/restart_cover.sv

# $(call ECO2_BENCH_BUILD,ROOT,OUT,EXTRA): Verilator bench of ROOT's RTL and testbench
ECO2_BENCH_BUILD = mkdir -p $(2) && \
	$(ECO2_VERILATOR) --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	    -Wno-MODDUP -Wno-TIMESCALEMOD --timescale 1ns/1ps --x-initial unique --x-assign unique \
	    -DFUNCTIONAL -DUNIT_DELAY= --top-module tb_orris_ce --Mdir $(2)/obj -o bench \
	    -I$(1)/tb -v $(ECO2_KIT_VERILOG)/primitives.v -v $(ECO2_KIT_VERILOG)/sky130_fd_sc_hd.v \
	    $(1)/rtl/models/*.v $(1)/rtl/*.v $(1)/tb/tb_orris_ce.sv $(3) > $(2)/build.log 2>&1 \
	    || { tail -n 20 $(2)/build.log; exit 1; }

# $(call ECO2_FILE_LIST,ROOT,LIST,EXTRA): the same sources as a file list for the simulator
ECO2_FILE_LIST = { echo "--timescale 1ns/1ps"; echo "-DFUNCTIONAL"; echo "-DUNIT_DELAY="; \
	    echo "-I$(abspath $(1))/tb"; \
	    echo "-v $(ECO2_KIT_VERILOG)/primitives.v"; echo "-v $(ECO2_KIT_VERILOG)/sky130_fd_sc_hd.v"; \
	    ls $(abspath $(1))/rtl/models/*.v $(abspath $(1))/rtl/*.v; \
	    echo $(abspath $(1))/tb/tb_orris_ce.sv; for file in $(3); do echo $(abspath .)/$$file; done; } > $(2)

# $(call ECO2_SWEEP_COPY,OUT): the patched RTL, testbench and cases under OUT/src
ECO2_SWEEP_COPY = rm -rf $(1) && mkdir -p $(1)/src/tests && cp -R $(ECO2_SRC)/rtl $(ECO2_SRC)/tb $(1)/src/ && \
	cp -R $(ECO2_SRC)/tests/cases $(1)/src/tests/

ECO2_SWEEP = $(ECO2_PYTHON) scripts/eco/bench_sweep.py --seeds $(ECO2_SWEEP_SEEDS) \
	--tests "$(ECO2_SWEEP_TESTS)" --periods "$(ECO2_SWEEP_PERIODS)" --jobs $(ECO2_SWEEP_JOBS) --cover

.PHONY: eco2-sweep eco2-sweep-verilator eco2-sweep-simulator eco2-broken

eco2-sweep: eco2-sweep-verilator eco2-sweep-simulator

eco2-sweep-verilator: eco2-src
	$(call ECO2_SWEEP_COPY,$(ECO2_SWEEP_DIR)/verilator)
	$(call ECO2_BENCH_BUILD,$(ECO2_SWEEP_DIR)/verilator/src,$(ECO2_SWEEP_DIR)/verilator,$(ECO2_COVER))
	$(ECO2_SWEEP) --label verilator --out $(ECO2_SWEEP_DIR)/verilator \
	    --case-dir $(abspath $(ECO2_SWEEP_DIR))/verilator/src/tests/cases \
	    --command '$(abspath $(ECO2_SWEEP_DIR))/verilator/obj/bench {plusargs}'

eco2-sweep-simulator: eco2-src
	$(call ECO2_SWEEP_COPY,$(ECO2_SWEEP_DIR)/simulator)
	$(call ECO2_FILE_LIST,$(ECO2_SWEEP_DIR)/simulator/src,$(ECO2_SWEEP_DIR)/simulator/files.f,$(ECO2_COVER))
	$(ECO2_SWEEP) --label simulator --out $(ECO2_SWEEP_DIR)/simulator \
	    --case-dir $(abspath $(ECO2_SWEEP_DIR))/simulator/src/tests/cases \
	    --command '$(call SIM_BENCH,$(abspath $(ECO2_SWEEP_DIR))/simulator/files.f,tb_orris_ce,{seed},{plusargs})'

# ---------------------------------------------------------------- broken copies
# Two copies of the patched RTL with one line changed each: STATUS bit 4 tied
# to 0, and a restart that clears nothing because the control never reads
# S_RESET for it. The registers test must fail the first, and the registers
# or the restart test the second. Runs in the simulator at the committed seeds.
ECO2_BROKEN_DIR := $(ECO2_DIR)/broken
ECO2_BROKEN_PENDING = rtl/ce_regs.v|{27'd0, restart_pending, stat_bank_used|{27'd0, 1'b0, stat_bank_used
ECO2_BROKEN_CLEAR   = rtl/ce_sequencer.v|state_seen = restart_clear ? S_RESET : state;|state_seen = state;

# $(call ECO2_BROKEN_RUN,NAME,EDIT,TESTS THAT MAY FAIL,TESTS THAT MUST FAIL)
define ECO2_BROKEN_RUN
	@out=$(ECO2_BROKEN_DIR)/$(1); mkdir -p $$out/src; cp -R $(ECO2_SRC)/rtl $(ECO2_SRC)/tb $$out/src/; \
	IFS='|' read -r file old new <<< "$(2)"; \
	$(ECO2_PYTHON) -c 'import sys; p, a, b = sys.argv[1:]; s = open(p).read(); \
	    assert s.count(a) == 1, "eco2-broken: the edit does not match once in " + p; \
	    open(p, "w").write(s.replace(a, b))' $$out/src/$$file "$$old" "$$new" || exit 1; \
	diff $(ECO2_SRC)/$$file $$out/src/$$file | grep '^[<>]'; \
	$(call ECO2_FILE_LIST,$$out/src,$$out/files.f,); \
	caught=0; \
	for run in registers:4 restart:13; do \
	    test=$${run%:*}; seed=$${run#*:}; \
	    $(call SIM_BENCH,$(abspath $(ECO2_BROKEN_DIR))/$(1)/files.f,tb_orris_ce,$$seed,+test=$$test +seed=$$seed +period_ns=10 \
	        +case_dir=$(abspath $(ECO2_SRC))/tests/cases/) > $$out/$$test.log 2>&1; \
	    if grep -q '^BENCH PASS' $$out/$$test.log; then verdict=passes; else verdict=fails; fi; \
	    echo "eco2-broken $(1): $$test $$verdict: $$(grep -m1 -E 'ERROR|%Error' $$out/$$test.log || grep -m1 '^BENCH' $$out/$$test.log)"; \
	    case " $(4) " in *" $$test "*) [ $$verdict = fails ] || { echo "eco2-broken $(1): $$test must fail"; exit 1; };; esac; \
	    case " $(3) " in *" $$test "*) [ $$verdict = fails ] && caught=1;; esac; \
	done; \
	[ $$caught = 1 ] || { echo "eco2-broken $(1): no test caught it"; exit 1; }
endef

eco2-broken: eco2-src
	rm -rf $(ECO2_BROKEN_DIR)
	$(call ECO2_BROKEN_RUN,pending,$(ECO2_BROKEN_PENDING),registers,registers)
	$(call ECO2_BROKEN_RUN,clear,$(ECO2_BROKEN_CLEAR),registers restart,)
	@echo "eco2-broken: both broken copies fail as required"
