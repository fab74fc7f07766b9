# ============================================================================
# checks.mk  The project's own checks beside the sign-off command
# ============================================================================
#
# Included by the top Makefile after tools/tools.mk. Every check prints one
# verdict line and fails when it misses or cannot run.

CHECKS_BUILD   ?= build/checks
CHECKS_FLOW     = $(or $(FLOW_BUILD),build/flow)
CHECKS_DIR     := scripts/checks
CHECK_RUN      := $(SHELL) $(CHECKS_DIR)/run_check.sh
EXPECT_FAIL    := $(SHELL) $(CHECKS_DIR)/expect_fail.sh
EXPECT_PASS    := $(SHELL) $(CHECKS_DIR)/expect_pass.sh
CHECK_CASES    := tests/cases/checks
OPENROAD       ?= openroad
VERILATOR      ?= verilator
CHECK_TIMEOUT  ?= 900
CHECKS_MAKE     = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# ---------------------------------------------------------------- views
CHECK_MACROS   ?= sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
MACRO_LEFS     ?= $(foreach macro,$(CHECK_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
CELL_MODELS    ?= $(CELL_DIR)/verilog
CHECK_VIEWS     = TECH_LEF="$(TECH_LEF)" CELL_LEF="$(CELL_LEF)" MACRO_LEFS="$(MACRO_LEFS)"

# ---------------------------------------------------------------- layouts
# A metal-only change is judged in a folder of its own (CHECKS_FLOW and
# FINAL_DEF) against the placement of the release it changes (PLACED_FLOW),
# with its list of used spares (ECO_SPARES) and its sign-off parasitics
# (CHECKS_SIGNOFF). ECO_SPARES stays empty where no change was made.
PLACED_FLOW    ?= $(CHECKS_FLOW)
PLACED_DEF     ?= $(PLACED_FLOW)/6_place_detail.def
FINAL_DEF      ?= $(CHECKS_FLOW)/10_eco.def
ECO_SPARES     ?=
CHECKS_SIGNOFF ?= build/signoff/orris_ce

# ---------------------------------------------------------------- targets
OWN_CHECKS := utilization hold-buffers withdrawn cell-count spares unloaded scan-enable clock-slew \
              scan-shift four-state

.PHONY: own-checks own-checks-selftest $(addprefix own-checks-,$(OWN_CHECKS))

# Every check runs, and the summary fails if any one failed
own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	    $(CHECKS_MAKE) own-checks-$$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks FAIL:$$failed"; exit 1; fi; \
	echo "own checks PASS"

# ---------------------------------------------------------------- utilization
# Judged from RTL freeze on (UTIL_JUDGED=1), reported before it
UTIL_DEF       ?= $(PLACED_DEF)
UTIL_TARGET    ?= 48.0
UTIL_TOLERANCE ?= 2.0
UTIL_JUDGED    ?= 1

own-checks-utilization:
	@$(CHECK_VIEWS) CHECK_DEF="$(UTIL_DEF)" UTIL_TARGET=$(UTIL_TARGET) \
	UTIL_TOLERANCE=$(UTIL_TOLERANCE) UTIL_JUDGED=$(UTIL_JUDGED) \
	    $(CHECK_RUN) utilization $(CHECKS_BUILD)/utilization.log $(CHECK_TIMEOUT) \
	    $(OPENROAD) -no_splash -exit $(CHECKS_DIR)/utilization.tcl

# ---------------------------------------------------------------- hold buffers
# Hold buffers of the final layout, each new since the layout before the
# first hold repair
HOLD_BEFORE_DEF ?= $(PLACED_DEF)
HOLD_AFTER_DEF  ?= $(FINAL_DEF)
HOLD_LIMIT_PCT  ?= 8.0

own-checks-hold-buffers:
	@$(CHECK_VIEWS) CHECK_DEF="$(HOLD_AFTER_DEF)" HOLD_BEFORE_DEF="$(HOLD_BEFORE_DEF)" \
	HOLD_LIMIT_PCT=$(HOLD_LIMIT_PCT) \
	    $(CHECK_RUN) hold-buffers $(CHECKS_BUILD)/hold_buffers.log $(CHECK_TIMEOUT) \
	    $(OPENROAD) -no_splash -exit $(CHECKS_DIR)/hold_buffers.tcl

# ---------------------------------------------------------------- withdrawn cells
# Synthesis and every stage of the flow, from the floorplan to the ECO,
# and the final layout where it lies beyond them
WITHDRAWN_STAGES    = $(foreach stage,$(STAGES),$(PLACED_FLOW)/$(stage).def)
WITHDRAWN_NETLISTS ?= $(SYNTH_NETLIST) $(WITHDRAWN_STAGES) $(filter-out $(WITHDRAWN_STAGES),$(FINAL_DEF))

own-checks-withdrawn: $(DONT_USE_FILE)
	@COUNT_WITHDRAWN="$(COUNT_WITHDRAWN)" \
	    $(CHECK_RUN) withdrawn $(CHECKS_BUILD)/withdrawn.log $(CHECK_TIMEOUT) \
	    $(SHELL) $(CHECKS_DIR)/withdrawn.sh $(WITHDRAWN_NETLISTS)

# ---------------------------------------------------------------- placed cells
# CELL_PLAN is the planned size of the 10 ns grade, in function cells, from
# the Orris-CE specification, section 2.2. Spare cells are counted apart.
CELL_COUNT_DEF ?= $(PLACED_DEF)
CELL_PLAN      ?= 66250
CELL_ABOVE_PCT ?= 5
CELL_BELOW_PCT ?= 20

own-checks-cell-count:
	@$(CHECK_VIEWS) CHECK_DEF="$(CELL_COUNT_DEF)" CELL_PLAN=$(CELL_PLAN) \
	CELL_ABOVE_PCT=$(CELL_ABOVE_PCT) CELL_BELOW_PCT=$(CELL_BELOW_PCT) \
	    $(CHECK_RUN) cell-count $(CHECKS_BUILD)/cell_count.log $(CHECK_TIMEOUT) \
	    $(OPENROAD) -no_splash -exit $(CHECKS_DIR)/cell_count.tcl

# The same unit rows for the synthesized netlist, without a verdict, and
# with UNIT_CLASSES=1 each unit's cells by class of logic
.PHONY: unit-sizes
unit-sizes:
	@set -o pipefail; $(CHECK_VIEWS) UNIT_SIZES_MAIN=1 UNIT_NETLIST="$(SYNTH_NETLIST)" UNIT_TOP=orris_ce \
	    $(if $(UNIT_CLASSES),UNIT_CLASSES=1) \
	    $(OPENROAD) -no_splash -exit $(CHECKS_DIR)/unit_sizes.tcl | grep -E '^  '

# ---------------------------------------------------------------- spare cells
# Count against the function cells, the mix of every group, a group with an
# SRAM buffer along each long macro edge, and the reach of the groups.
# With ECO_SPARES, the used spares on their listed nets.
SPARES_DEF         ?= $(FINAL_DEF)
SPARE_MIN_PCT      ?= 1
SPARE_MAX_PCT      ?= 2
SPARE_EDGE_DEPTH   ?= 60
SPARE_MACRO_HALO   ?= 10
SPARE_REACH        ?= 250
SPARE_RESET_DRIVER ?= u_core_rst_sync.u_bypass

own-checks-spares:
	@$(CHECK_VIEWS) CHECK_DEF="$(SPARES_DEF)" SPARE_MIN_PCT=$(SPARE_MIN_PCT) \
	SPARE_MAX_PCT=$(SPARE_MAX_PCT) SPARE_EDGE_DEPTH=$(SPARE_EDGE_DEPTH) \
	SPARE_MACRO_HALO=$(SPARE_MACRO_HALO) SPARE_REACH=$(SPARE_REACH) \
	SPARE_CLOCK_PORT=core_clk SCAN_ENABLE_PORT=scan_en SPARE_RESET_DRIVER=$(SPARE_RESET_DRIVER) \
	ECO_SPARES="$(ECO_SPARES)" \
	    $(CHECK_RUN) spares $(CHECKS_BUILD)/spares.log $(CHECK_TIMEOUT) \
	    $(OPENROAD) -no_splash -exit $(CHECKS_DIR)/spare_cells.tcl

# ---------------------------------------------------------------- unloaded cells
# With ECO_SPARES, the cells that the change freed are set aside
UNLOADED_DEF  ?= $(FINAL_DEF)
UNLOADED_LIST ?= 20

own-checks-unloaded:
	@$(CHECK_VIEWS) CHECK_DEF="$(UNLOADED_DEF)" UNLOADED_LIST=$(UNLOADED_LIST) ECO_SPARES="$(ECO_SPARES)" \
	    $(CHECK_RUN) unloaded $(CHECKS_BUILD)/unloaded.log $(CHECK_TIMEOUT) \
	    $(OPENROAD) -no_splash -exit $(CHECKS_DIR)/unloaded.tcl

# ---------------------------------------------------------------- scan enable
SCAN_ENABLE_DEF ?= $(FINAL_DEF)

own-checks-scan-enable:
	@$(CHECK_VIEWS) CHECK_DEF="$(SCAN_ENABLE_DEF)" SCAN_ENABLE_PORT=scan_en \
	    $(CHECK_RUN) scan-enable $(CHECKS_BUILD)/scan_enable.log $(CHECK_TIMEOUT) \
	    $(OPENROAD) -no_splash -exit $(CHECKS_DIR)/scan_enable.tcl

# ---------------------------------------------------------------- clock-pin slew
# CORNER in the parasitics path is replaced by each corner's name
CLOCK_SLEW_DEF  ?= $(FINAL_DEF)
CLOCK_SLEW_SDC  ?= $(SDC_FILE)
CLOCK_SLEW_SPEF ?= $(CHECKS_SIGNOFF)/parasitics/CORNER.spef
CLOCK_MODES     ?= func shift
CORNER_LIBS     ?= ss_100C_1v60=$(SLOW_LIB) tt_025C_1v80=$(TYPICAL_LIB) ff_n40C_1v95=$(FAST_LIB)

own-checks-clock-slew:
	@$(CHECK_VIEWS) CHECK_DEF="$(CLOCK_SLEW_DEF)" SDC_FILES="$(CLOCK_SLEW_SDC)" \
	CLOCK_SLEW_SPEF="$(CLOCK_SLEW_SPEF)" MODES="$(CLOCK_MODES)" CORNER_LIBS="$(CORNER_LIBS)" \
	MACRO_LIBS="$(MACRO_LIBS)" OPENROAD="$(OPENROAD)" SESSION_TIMEOUT=$(CHECK_TIMEOUT) \
	CHECKS_OUT=$(CHECKS_BUILD)/clock_slew \
	    $(CHECK_RUN) clock-slew $(CHECKS_BUILD)/clock_slew.log $(CHECK_TIMEOUT) \
	    $(SHELL) $(CHECKS_DIR)/clock_slew.sh

# ---------------------------------------------------------------- gate timing
# Setup at ss and hold at ff, in func, at the clock-gate enables, the SRAM
# input pins and the registers of the SRAM read data
GATE_TIMING_DEF  ?= $(FINAL_DEF)
GATE_TIMING_SPEF ?= $(CHECKS_SIGNOFF)/parasitics/CORNER.spef

.PHONY: gate-timing
gate-timing:
	@mkdir -p $(CHECKS_BUILD)
	@status=0; \
	for pair in ss_100C_1v60=$(SLOW_LIB) ff_n40C_1v95=$(FAST_LIB); do \
	    corner=$${pair%%=*}; \
	    $(CHECK_VIEWS) CHECK_DEF="$(GATE_TIMING_DEF)" SDC_FILES="$(SDC_FILE)" \
	    CORNER_SPEF="$(subst CORNER,$$corner,$(GATE_TIMING_SPEF))" CORNER_LIB="$${pair#*=}" \
	    MACRO_LIBS="$(MACRO_LIBS)" SIGNOFF_MODE=func SIGNOFF_CORNER=$$corner \
	        timeout $(CHECK_TIMEOUT) $(OPENROAD) -no_splash -exit $(CHECKS_DIR)/gate_timing.tcl \
	        > $(CHECKS_BUILD)/gate_timing_$$corner.log 2>&1 || status=1; \
	    grep '^gate-timing' $(CHECKS_BUILD)/gate_timing_$$corner.log || { tail -n 5 $(CHECKS_BUILD)/gate_timing_$$corner.log; status=1; }; \
	done; \
	if [ $$status -eq 0 ]; then echo "gate-timing PASS"; else echo "gate-timing FAIL"; fi; exit $$status

# The report with the core clock at 4 ns, which must
# fail on the clock-gate enables
.PHONY: gate-timing-selftest
gate-timing-selftest:
	@mkdir -p $(CHECKS_BUILD)/gate_timing_selftest
	@if CORE_PERIOD=4.000 $(CHECKS_MAKE) gate-timing \
	        CHECKS_BUILD=$(CHECKS_BUILD)/gate_timing_selftest > $(CHECKS_BUILD)/gate_timing_selftest.log 2>&1; then \
	    echo "gate-timing selftest FAIL: the report passed at 4 ns"; exit 1; fi
	@grep '^gate-timing FAIL func ss_100C_1v60 clock-gate enables\|^gate-timing FAIL$$' $(CHECKS_BUILD)/gate_timing_selftest.log
	@grep -q '^gate-timing FAIL func ss_100C_1v60 clock-gate enables' $(CHECKS_BUILD)/gate_timing_selftest.log \
	    || { echo "gate-timing selftest FAIL: no failure at the enables"; exit 1; }
	@echo "gate-timing selftest PASS"

# ---------------------------------------------------------------- scan shift
SCAN_DEF        ?= $(FINAL_DEF)
SCAN_OUT        ?= $(CHECKS_BUILD)/scan_shift
SRAM_MODELS     ?= $(foreach macro,$(CHECK_MACROS),rtl/models/$(macro).v)
SCAN_HIGH_PORTS ?= scan_en scan_mode core_rst_n smp_rst_n reg_rst_n
SCAN_SEED       ?= 1
SCAN_TIMEOUT    ?= 2400
BUILD_JOBS      ?= 8

own-checks-scan-shift:
	@$(CHECK_VIEWS) CHECK_DEF="$(SCAN_DEF)" CHECKS_OUT=$(SCAN_OUT) OPENROAD="$(OPENROAD)" \
	VERILATOR="$(VERILATOR)" BUILD_JOBS=$(BUILD_JOBS) CELL_MODELS="$(CELL_MODELS)" \
	SRAM_MODELS="$(SRAM_MODELS)" SCAN_SEED=$(SCAN_SEED) SCAN_CHAINS=8 \
	SCAN_IN_PORT=scan_in SCAN_OUT_PORT=scan_out SCAN_CLOCK=core_clk \
	SCAN_HIGH_PORTS="$(SCAN_HIGH_PORTS)" \
	    $(CHECK_RUN) scan-shift $(SCAN_OUT).log $(SCAN_TIMEOUT) \
	    $(SHELL) $(CHECKS_DIR)/scan_shift.sh

# ---------------------------------------------------------------- four-state run
# The RTL, the synthesized netlist and the netlist of the stitched layout.
# SIM_RUN is the simulator's command for a file list, a top and a seed.
DESIGN_JSON         ?= design.json
FOUR_STATE_DEF      ?= $(FINAL_DEF)
FOUR_STATE_OUT      ?= $(CHECKS_BUILD)/four_state
FOUR_STATE_NETLISTS ?= $(SYNTH_NETLIST) $(FOUR_STATE_OUT)/layout.v
FOUR_STATE_SEED     ?= 1

$(FOUR_STATE_OUT)/layout.v: $(FOUR_STATE_DEF)
	@mkdir -p $(@D)
	@$(CHECK_VIEWS) CHECK_DEF="$<" NETLIST_OUT=$@ \
	    $(OPENROAD) -no_splash -exit $(CHECKS_DIR)/layout_netlist.tcl > $(@D)/layout.log 2>&1 \
	    || { tail -n 10 $(@D)/layout.log; echo "four-state FAIL no netlist from $<"; exit 1; }

own-checks-four-state: $(filter $(FOUR_STATE_OUT)/%,$(FOUR_STATE_NETLISTS))
	@$(if $(value SIM_RUN),true,echo "four-state FAIL SIM_RUN is not defined"; exit 1)
	@status=0; \
	for source in - $(FOUR_STATE_NETLISTS); do \
	    name=$$(basename $$source .v); [ "$$source" = - ] && name=rtl; \
	    out=$(FOUR_STATE_OUT)/$$name; \
	    MODEL_DIR=rtl/models CELL_MODELS="$(CELL_MODELS)" \
	    $(CHECK_RUN) four-state $$out.log $(CHECK_TIMEOUT) \
	        $(TCLSH) $(CHECKS_DIR)/four_state.tcl $$out $(DESIGN_JSON) $$source $(CHECK_TIMEOUT) \
	        $(call SIM_RUN,$$out/files.f,tb,$(FOUR_STATE_SEED)) || status=1; \
	done; \
	exit $$status

# ---------------------------------------------------------------- self-test
# Each check on its bad input must fail with its own verdict line, and the
# spare and unloaded checks must pass on the small change with its list.
# ECO_SPARES is cleared, so that a list given to make reaches no case.
SELFTEST = $(CHECKS_MAKE) CHECKS_BUILD=$(CHECKS_BUILD)/selftest ECO_SPARES=
ECO_CASE = SPARES_DEF=$(CHECK_CASES)/spares_eco.def UNLOADED_DEF=$(CHECK_CASES)/spares_eco.def ECO_SPARES=$(CHECK_CASES)

own-checks-selftest:
	@status=0; \
	$(EXPECT_FAIL) utilization 'utilization FAIL [0-9.]+%' \
	    $(SELFTEST) own-checks-utilization UTIL_DEF=$(CHECK_CASES)/tiny.def UTIL_JUDGED=1 || status=1; \
	$(EXPECT_FAIL) hold-buffers 'hold-buffers FAIL [0-9.]+%' \
	    $(SELFTEST) own-checks-hold-buffers HOLD_BEFORE_DEF=$(CHECK_CASES)/tiny_before.def \
	    HOLD_AFTER_DEF=$(CHECK_CASES)/tiny.def || status=1; \
	$(EXPECT_FAIL) withdrawn 'withdrawn FAIL [1-9][0-9]* withdrawn' \
	    $(SELFTEST) own-checks-withdrawn WITHDRAWN_NETLISTS=$(CHECK_CASES)/withdrawn_bad.v || status=1; \
	$(EXPECT_FAIL) withdrawn-missing 'withdrawn FAIL .* 1 missing' \
	    $(SELFTEST) own-checks-withdrawn WITHDRAWN_NETLISTS=$(CHECK_CASES)/absent.v || status=1; \
	$(EXPECT_FAIL) cell-count 'cell-count FAIL [0-9]+ placed function cells .* below the bounds' \
	    $(SELFTEST) own-checks-cell-count CELL_COUNT_DEF=$(CHECK_CASES)/tiny.def || status=1; \
	$(EXPECT_FAIL) cell-count-above 'cell-count FAIL [0-9]+ placed function cells .* above the bounds' \
	    $(SELFTEST) own-checks-cell-count CELL_COUNT_DEF=$(CHECK_CASES)/tiny.def CELL_PLAN=10 || status=1; \
	$(EXPECT_FAIL) spares 'spares FAIL .* 1 of 2 macro edges without an SRAM buffer group, reach [0-9.]+ um over the limit' \
	    $(SELFTEST) own-checks-spares SPARES_DEF=$(CHECK_CASES)/spares_missing.def || status=1; \
	$(EXPECT_FAIL) spares-mix 'spares FAIL .* 2 of 3 groups with a wrong mix \(7 faults\)' \
	    $(SELFTEST) own-checks-spares SPARES_DEF=$(CHECK_CASES)/spares_mix.def || status=1; \
	$(EXPECT_FAIL) spares-count 'spares FAIL .* of [0-9]+ function cells outside 1% to 2%' \
	    $(SELFTEST) own-checks-spares SPARES_DEF=$(CHECK_CASES)/spares_dense.def || status=1; \
	$(EXPECT_FAIL) unloaded 'unloaded FAIL 2 of 6 function cells drive no load' \
	    $(SELFTEST) own-checks-unloaded UNLOADED_DEF=$(CHECK_CASES)/unloaded_bad.def || status=1; \
	$(EXPECT_PASS) spares-eco 'spares PASS .* 3 used spares checked \(0 on a wrong net, 0 still on a tie, 0 on the spare clock\), 0 unlisted spares in use, 0 listed cells' \
	    $(SELFTEST) own-checks-spares $(ECO_CASE)/spares_eco_good.txt || status=1; \
	$(EXPECT_PASS) unloaded-eco 'unloaded PASS 0 of [0-9]+ function cells and used spares .*, 1 freed cells set aside, 0 freed entries stale' \
	    $(SELFTEST) own-checks-unloaded $(ECO_CASE)/spares_eco_good.txt || status=1; \
	$(EXPECT_FAIL) spares-eco-unlisted 'spares FAIL .* 1 unlisted spares in use' \
	    $(SELFTEST) own-checks-spares $(ECO_CASE)/spares_eco_unlisted.txt || status=1; \
	$(EXPECT_FAIL) spares-eco-tied 'spares FAIL .* 4 used spares checked \([0-9]+ on a wrong net, 1 still on a tie' \
	    $(SELFTEST) own-checks-spares $(ECO_CASE)/spares_eco_tied.txt || status=1; \
	$(EXPECT_FAIL) spares-eco-wrong 'spares FAIL .* 3 used spares checked \(1 on a wrong net, 0 still on a tie' \
	    $(SELFTEST) own-checks-spares $(ECO_CASE)/spares_eco_wrong.txt || status=1; \
	$(EXPECT_FAIL) spares-eco-foreign 'spares FAIL .* 1 listed cells not spares of their group' \
	    $(SELFTEST) own-checks-spares $(ECO_CASE)/spares_eco_stale.txt || status=1; \
	$(EXPECT_FAIL) spares-eco-absent 'spares FAIL cannot read the list of used spares' \
	    $(SELFTEST) own-checks-spares $(ECO_CASE)/absent.txt || status=1; \
	$(EXPECT_FAIL) unloaded-eco-unfreed 'unloaded FAIL 1 of [0-9]+ function cells and used spares drive no load' \
	    $(SELFTEST) own-checks-unloaded $(ECO_CASE)/spares_eco_unlisted.txt || status=1; \
	$(EXPECT_FAIL) unloaded-eco-stale 'unloaded FAIL 0 of [0-9]+ .* 1 freed entries stale' \
	    $(SELFTEST) own-checks-unloaded $(ECO_CASE)/spares_eco_stale.txt || status=1; \
	$(EXPECT_FAIL) scan-enable 'scan-enable FAIL [1-9][0-9]* of [0-9]+ SCE pins' \
	    $(SELFTEST) own-checks-scan-enable SCAN_ENABLE_DEF=$(CHECK_CASES)/scan_enable_bad.def || status=1; \
	$(EXPECT_FAIL) clock-slew 'clock-slew FAIL [1-9][0-9]* of [0-9]+ mode and corner pairs over the limit, 0 not finished' \
	    $(SELFTEST) own-checks-clock-slew CLOCK_SLEW_DEF=$(CHECK_CASES)/tiny.def \
	    CLOCK_SLEW_SDC=$(CHECK_CASES)/clock_limit.sdc CLOCK_SLEW_SPEF=$(CHECK_CASES)/tiny.spef || status=1; \
	$(EXPECT_FAIL) clock-slew-unlimited 'clock-slew FAIL no clock-path transition limit to judge' \
	    $(SELFTEST) own-checks-clock-slew CLOCK_SLEW_DEF=$(CHECK_CASES)/tiny.def \
	    CLOCK_SLEW_SDC=$(CHECK_CASES)/clock_unlimited.sdc CLOCK_SLEW_SPEF=$(CHECK_CASES)/tiny.spef || status=1; \
	$(EXPECT_FAIL) scan-shift 'scan-shift FAIL .* [1-9][0-9]* mismatches' \
	    $(SELFTEST) own-checks-scan-shift SCAN_DEF=$(CHECK_CASES)/scan_bad.def || status=1; \
	$(EXPECT_FAIL) four-state 'four-state FAIL RTL: [1-9][0-9]* unknown' \
	    $(SELFTEST) own-checks-four-state DESIGN_JSON=$(CHECK_CASES)/four_state_bad.json \
	    FOUR_STATE_NETLISTS= || status=1; \
	if [ $$status -ne 0 ]; then echo "own-checks selftest FAIL"; exit 1; fi; \
	echo "own-checks selftest PASS"
