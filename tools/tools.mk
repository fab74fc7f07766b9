# ============================================================================
# tools.mk  Tool commands for synthesis, equivalence and layout
# ============================================================================
#
# Included by the top Makefile. Paths count from the project's root.

TOOLS_DEFAULT_GOAL := $(.DEFAULT_GOAL)

# ---------------------------------------------------------------- tools
SYNTHESIS   ?= gatesyn
EQUIVALENCE ?= eqcheck
ROUTER      ?= laypnr
SIMULATOR   ?= poppy
TCLSH       ?= tclsh

# Repair options of the router's own, read by the layout stages
ROUTER_OPTIONS ?= tools/router_options.tcl
export ROUTER_OPTIONS

# Four-state simulation of a file list: $(call SIM_RUN,LIST,TOP,SEED)
SIM_RUN      = $(SIMULATOR) sim -f $(1) --top $(2) --seed $(3)

# One bench run of a file list on one thread: $(call SIM_BENCH,LIST,TOP,SEED,PLUSARGS).
# The simulator's seed draws for every process but the one that reads
# +seed, so a sweep gives it the same number; an empty SEED keeps its default.
SIM_BENCH    = $(SIMULATOR) sim -f $(1) --top $(2) --threads 1 --build-threads 1 $(if $(3),--seed $(3)) $(4)

# ---------------------------------------------------------------- kit
PDK_ROOT    ?= /opt/pdk
KIT_DIR     := $(PDK_ROOT)/sky130A/libs.ref
CELL_DIR    := $(KIT_DIR)/sky130_fd_sc_hd
SRAM_DIR    := $(KIT_DIR)/sky130_sram_macros

TYPICAL_LIB := $(CELL_DIR)/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
SLOW_LIB    := $(CELL_DIR)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
FAST_LIB    := $(CELL_DIR)/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
MACRO_LIBS  := $(SRAM_DIR)/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
               $(SRAM_DIR)/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
TECH_LEF    := $(CELL_DIR)/techlef/sky130_fd_sc_hd__nom.tlef
CELL_LEF    := $(CELL_DIR)/lef/sky130_fd_sc_hd.lef

# ---------------------------------------------------------------- design
TOP         ?= orris_ce
RTL_FILES   ?= $(sort $(wildcard rtl/*.v))
SDC_FILE    ?= constraints/orris_ce.sdc
SIGNOFF_SDC_DIR ?= /opt/signoff

# ---------------------------------------------------------------- cell list
SYNTH_DIR       ?= build/synth
DONT_USE_FILE   ?= $(SYNTH_DIR)/dont_use.txt
DONT_USE_COUNT  ?= $(SYNTH_DIR)/dont_use.count
COUNT_WITHDRAWN  = $(TCLSH) scripts/count_withdrawn.tcl $(DONT_USE_FILE)

$(DONT_USE_FILE): scripts/cell_list.tcl
	@mkdir -p $(dir $@)
	$(TCLSH) scripts/cell_list.tcl $(TYPICAL_LIB) $(dir $@) > $(dir $@)cell_list.log 2>&1; \
	    status=$$?; cat $(dir $@)cell_list.log; exit $$status

# ---------------------------------------------------------------- synthesis
SYNTH_NETLIST   ?= $(SYNTH_DIR)/orris_ce.synth.v
SYNTH_THREADS   ?= 8
SYNTH_STAGES    := $(SYNTH_DIR)/stages

# The netlist is written under another name and only takes its own once it
# holds no withdrawn cell.
$(SYNTH_NETLIST): $(RTL_FILES) $(SDC_FILE) $(DONT_USE_FILE) tools/synth.tcl tools/tools.mk
	@mkdir -p $(SYNTH_DIR)
	rm -rf $(SYNTH_STAGES) $@.new
	SYNTH_TOP=$(TOP) SYNTH_DIR=$(SYNTH_DIR) SYNTH_NETLIST=$@.new \
	SYNTH_THREADS=$(SYNTH_THREADS) DONT_USE_FILE=$(DONT_USE_FILE) \
	SLOW_LIB=$(SLOW_LIB) MACRO_LIBS="$(MACRO_LIBS)" \
	TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) \
	RTL_FILES="$(RTL_FILES)" SYNTH_SDC=$(SDC_FILE) SIGNOFF_SDC_DIR=$(SIGNOFF_SDC_DIR) \
	SIGNOFF_MODE=func \
	$(SYNTHESIS) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-6]|PROOF-001' $(SYNTH_DIR)/synth.log || true
	@if grep 'SDC-002' $(SYNTH_DIR)/synth.log; then \
	    echo "synthesis: a constraint was not applied"; exit 1; fi
	$(COUNT_WITHDRAWN) $@.new > $(SYNTH_DIR)/synth_withdrawn.txt 2>&1; \
	    status=$$?; cat $(SYNTH_DIR)/synth_withdrawn.txt; exit $$status
	mv $@.new $@

.PHONY: synth withdrawn-count
synth: $(SYNTH_NETLIST)

# Withdrawn instances in any netlist or DEF: make withdrawn-count DESIGN=file
withdrawn-count: $(DONT_USE_FILE)
	$(COUNT_WITHDRAWN) $(DESIGN)

# ---------------------------------------------------------------- equivalence
# make equivalence-synth proves the synthesized netlist against the RTL;
# make equivalence EQ_NETLIST=file EQ_NAME=placed proves a later netlist, with
# the scan enable held low and the scan outputs taken off both sides.
EQ_NETLIST   ?= $(SYNTH_NETLIST)
EQ_NAME      ?= synth
EQ_ROOT      := $(realpath $(dir $(SYNTH_DIR)))/$(notdir $(SYNTH_DIR))/eq
EQ_DIR        = $(EQ_ROOT)/$(EQ_NAME)
EQ_CLOCKS    ?= core_clk smp_clk reg_clk
EQ_BUDGET_S  ?= 3600
EQ_THREADS   ?= 8

.PHONY: equivalence equivalence-synth
equivalence-synth: $(SYNTH_NETLIST)
	$(MAKE) --no-print-directory equivalence EQ_NETLIST=$(SYNTH_NETLIST) EQ_NAME=synth

equivalence:
	@test -f "$(EQ_NETLIST)" || { echo "eqcheck: no netlist $(EQ_NETLIST)"; exit 1; }
	@test -d "$(SYNTH_STAGES)" || { echo "eqcheck: no synthesis stages in $(SYNTH_STAGES)"; exit 1; }
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	$(SYNTHESIS) ref --top $(TOP) $(foreach lib,$(SLOW_LIB) $(MACRO_LIBS),--lib $(lib)) \
	    --remove-port scan_out --findings $(EQ_DIR)/in/ref.findings \
	    -o $(EQ_DIR)/in/ref.v $(RTL_FILES) > $(EQ_DIR)/ref.log 2>&1 \
	    || { tail -n 20 $(EQ_DIR)/ref.log; exit 1; }
	cp -r $(realpath $(SYNTH_STAGES)) $(EQ_DIR)/in/stages
	$(TCLSH) tools/eqcheck_job.tcl -template tools/eqcheck.job.in \
	    -netlist $(EQ_NETLIST) -dir $(EQ_DIR) -top $(TOP) \
	    -remove-port scan_out -clocks "$(EQ_CLOCKS)" \
	    -libs "$(SLOW_LIB) $(MACRO_LIBS)" -budget $(EQ_BUDGET_S) -threads $(EQ_THREADS)
	cd $(EQ_DIR) && $(EQUIVALENCE) --config job.yaml > eqcheck.out 2>&1; \
	    status=$$?; tail -n 15 eqcheck.out; echo "eqcheck exit $$status"; exit $$status

# The including Makefile keeps its own first target as the default goal
.DEFAULT_GOAL := $(TOOLS_DEFAULT_GOAL)
