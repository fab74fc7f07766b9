# ============================================================================
# Makefile  Orris-CE build: synthesis and layout stages
# ============================================================================

include tools/tools.mk

SHELL       := /bin/bash
FLOW_BUILD  := build/flow
FLOW_HOME   ?= /opt/orfs/flow
OPENROAD    ?= openroad
LAYOUT_RUN  ?= $(ROUTER) -exit

export PDK_ROOT FLOW_HOME

.PHONY: all layout views floorplan pdn scan_swap place_global spares scan_stitch place_detail \
        place cts route finish eco gds eco-gds layout-picture final-picture check-floorplan \
        ci-flow early clean-layout FORCE
all: layout handoff eco2-layout eco2-handoff

# ---------------------------------------------------------------- run-time views
# The standard-cell LEF with the antenna diode as sign-off reads it, and the
# SRAMs' LEF and Liberty for the flow (scripts/layout_views.tcl says why)
SRAM_MASTERS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_SOURCES := $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lef/$(m).lef $(SRAM_DIR)/lib/$(m)_TT_1p8V_25C.lib)
VIEW_SOURCES := $(CELL_LEF) $(SRAM_SOURCES)
VIEW_FILES   := $(foreach f,$(VIEW_SOURCES),$(FLOW_BUILD)/views/$(notdir $(f)))

views: $(FLOW_BUILD)/views.sum

$(FLOW_BUILD)/views.sum: scripts/layout_views.tcl $(VIEW_SOURCES)
	$(TCLSH) scripts/layout_views.tcl $(FLOW_BUILD)/views $(VIEW_SOURCES)
	sha256sum $(VIEW_FILES) > $@

# ---------------------------------------------------------------- layout stages
# Each stage runs when the checksum of its inputs changes, not their dates:
# a stage's .sum file is rewritten only when the sums differ. A stage that
# fails loses its database, even one written before the failure.
STAGES         := 1_floorplan 2_pdn 3_scan_swap 4_place_global 4_1_spares 5_scan_stitch 6_place_detail \
                  7_cts 8_route 9_finish 10_eco
STAGE_COMMON   := flow/common.tcl flow/settings.tcl $(ROUTER_OPTIONS) $(SDC_FILE) $(DONT_USE_FILE) $(FLOW_BUILD)/views.sum

script_1_floorplan    := flow/floorplan.tcl
script_2_pdn          := flow/pdn.tcl
script_3_scan_swap    := flow/scan_swap.tcl
script_4_place_global := flow/place_global.tcl
script_4_1_spares     := flow/spares.tcl
script_5_scan_stitch  := flow/scan_stitch.tcl
script_6_place_detail := flow/place_detail.tcl
script_7_cts          := flow/cts.tcl
script_8_route        := flow/route.tcl
script_9_finish       := flow/finish.tcl
script_10_eco         := flow/eco.tcl

inputs_1_floorplan    := $(SYNTH_NETLIST)
inputs_2_pdn          := $(FLOW_BUILD)/1_floorplan.odb
inputs_3_scan_swap    := $(FLOW_BUILD)/2_pdn.odb
inputs_4_place_global := $(FLOW_BUILD)/3_scan_swap.odb
inputs_4_1_spares     := $(FLOW_BUILD)/4_place_global.odb
inputs_5_scan_stitch  := $(FLOW_BUILD)/4_1_spares.odb
inputs_6_place_detail := $(FLOW_BUILD)/5_scan_stitch.odb
inputs_7_cts          := $(FLOW_BUILD)/6_place_detail.odb
inputs_8_route        := $(FLOW_BUILD)/7_cts.odb
inputs_9_finish       := $(FLOW_BUILD)/8_route.odb
inputs_10_eco         := $(FLOW_BUILD)/9_finish.odb $(FLOW_BUILD)/9_finish.antenna_pins.txt

.SECONDEXPANSION:
.SECONDARY: $(foreach s,$(STAGES),$(FLOW_BUILD)/$(s).sum $(FLOW_BUILD)/$(s).odb)

$(FLOW_BUILD)/%.sum: FORCE $$(script_$$*) $$(inputs_$$*) $(STAGE_COMMON)
	@mkdir -p $(@D)
	@sha256sum $(script_$*) $(inputs_$*) $(STAGE_COMMON) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FLOW_BUILD)/%.odb: $(FLOW_BUILD)/%.sum
	@mkdir -p $(FLOW_BUILD)/logs
	@echo "layout stage $*"
	@start=$$(date +%s); \
	FLOW_BUILD=$(FLOW_BUILD) NETLIST=$(SYNTH_NETLIST) SDC_FILE=$(SDC_FILE) \
	DONT_USE_FILE=$(DONT_USE_FILE) \
	    $(LAYOUT_RUN) $(script_$*) > $(FLOW_BUILD)/logs/$*.log 2>&1 \
	    || { tail -n 30 $(FLOW_BUILD)/logs/$*.log; rm -f $@; exit 1; }; \
	test -f $@ || { echo "stage $* wrote no $@"; exit 1; }; \
	touch $@; \
	echo "$* $$(( $$(date +%s) - start )) s" | tee -a $(FLOW_BUILD)/logs/times.txt

floorplan:    $(FLOW_BUILD)/1_floorplan.odb
pdn:          $(FLOW_BUILD)/2_pdn.odb
scan_swap:    $(FLOW_BUILD)/3_scan_swap.odb
place_global: $(FLOW_BUILD)/4_place_global.odb
spares:       $(FLOW_BUILD)/4_1_spares.odb
scan_stitch:  $(FLOW_BUILD)/5_scan_stitch.odb
place_detail: $(FLOW_BUILD)/6_place_detail.odb
place:        place_detail
cts:          $(FLOW_BUILD)/7_cts.odb
route:        $(FLOW_BUILD)/8_route.odb
finish:       $(FLOW_BUILD)/9_finish.odb
eco:          $(FLOW_BUILD)/10_eco.odb
layout:       gds eco-gds final-picture antenna-audit

# ---------------------------------------------------------------- GDS
# The DEF is streamed from its own folder with the kit's cell layouts and the
# SRAMs' GDS. The LEF files are passed in full, as the stages read them.
KLAYOUT      ?= klayout
STREAM_TECH  := $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt
STREAM_LEFS  := $(TECH_LEF) $(abspath $(FLOW_BUILD))/views/$(notdir $(CELL_LEF)) $(foreach m,$(SRAM_MASTERS),$(abspath $(FLOW_BUILD))/views/$(m).lef)
STREAM_CELLS := $(CELL_DIR)/gds/sky130_fd_sc_hd.gds $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/gds/$(m).gds)

gds:     $(FLOW_BUILD)/9_finish.gds
eco-gds: $(FLOW_BUILD)/10_eco.gds

$(FLOW_BUILD)/%.gds: $(FLOW_BUILD)/%.odb flow/stream_gds.py
	@echo "GDS of $*"
	@start=$$(date +%s); \
	cd $(FLOW_BUILD) && $(KLAYOUT) -zz -r $(CURDIR)/flow/stream_gds.py \
	    -rd def_file=$*.def -rd gds_file=$*.new.gds -rd tech_file=$(STREAM_TECH) \
	    -rd lef_files="$(STREAM_LEFS)" -rd layout_files="$(STREAM_CELLS)" \
	    > logs/$*.gds.log 2>&1 || { tail -n 20 logs/$*.gds.log; exit 1; }; \
	test -s $*.new.gds || { echo "no GDS written for $*"; exit 1; }; \
	mv $*.new.gds $*.gds; \
	tail -n 1 logs/$*.gds.log; \
	echo "$*.gds $$(( $$(date +%s) - start )) s" | tee -a logs/times.txt

# ---------------------------------------------------------------- checks and pictures
LAYOUT_STAGE ?= 6_place_detail

layout-picture: $(FLOW_BUILD)/$(LAYOUT_STAGE).png
final-picture:  $(FLOW_BUILD)/9_finish.png

$(FLOW_BUILD)/%.png: $(FLOW_BUILD)/%.odb scripts/draw_layout.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(FLOW_BUILD)/$*.def \
	LAYOUT_PNG=$@ SRAM_LEF_DIR=$(FLOW_BUILD)/views \
	    $(OPENROAD) -exit scripts/draw_layout.tcl > $(FLOW_BUILD)/logs/$*.picture.log 2>&1 \
	    || { tail -n 20 $(FLOW_BUILD)/logs/$*.picture.log; exit 1; }
	@echo "picture $@"

# Clock tree of a stage: structure, levels, gates and latency at ss, and a
# picture of its nets. The parasitics are sign-off's where they exist.
TREE_STAGE ?= 10_eco
TREE_SPEF  ?= $(wildcard build/signoff/orris_ce/parasitics/ss_100C_1v60.spef)

.PHONY: tree-report tree-picture endpoint-record
tree-report: $(FLOW_BUILD)/$(TREE_STAGE).odb
	FLOW_BUILD=$(FLOW_BUILD) SDC_FILE=$(SDC_FILE) DONT_USE_FILE=$(DONT_USE_FILE) \
	TREE_STAGE=$(TREE_STAGE) TREE_SPEF_MAX=$(TREE_SPEF) \
	    $(LAYOUT_RUN) scripts/clock/tree_report.tcl > $(FLOW_BUILD)/logs/$(TREE_STAGE).tree.log 2>&1 \
	    || { tail -n 20 $(FLOW_BUILD)/logs/$(TREE_STAGE).tree.log; exit 1; }
	@grep '^tree ' $(FLOW_BUILD)/logs/$(TREE_STAGE).tree.log

tree-picture: $(FLOW_BUILD)/$(TREE_STAGE).odb scripts/clock/draw_tree.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(FLOW_BUILD)/$(TREE_STAGE).def \
	LAYOUT_PNG=$(FLOW_BUILD)/$(TREE_STAGE).tree.png SRAM_LEF_DIR=$(FLOW_BUILD)/views \
	    $(OPENROAD) -exit scripts/clock/draw_tree.tcl > $(FLOW_BUILD)/logs/$(TREE_STAGE).tree_picture.log 2>&1 \
	    || { tail -n 20 $(FLOW_BUILD)/logs/$(TREE_STAGE).tree_picture.log; exit 1; }
	@echo "picture $(FLOW_BUILD)/$(TREE_STAGE).tree.png"

# The final layout with the spare-cell groups in yellow
.PHONY: spare-picture
spare-picture: $(FLOW_BUILD)/10_eco.odb scripts/spares/draw_spares.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(FLOW_BUILD)/10_eco.def \
	LAYOUT_PNG=$(FLOW_BUILD)/10_eco.spares.png SRAM_LEF_DIR=$(FLOW_BUILD)/views \
	    $(OPENROAD) -exit scripts/spares/draw_spares.tcl > $(FLOW_BUILD)/logs/10_eco.spares_picture.log 2>&1 \
	    || { tail -n 20 $(FLOW_BUILD)/logs/10_eco.spares_picture.log; exit 1; }
	@echo "picture $(FLOW_BUILD)/10_eco.spares.png"

# Cells that each layout stage added, removed or resized, by kind, in the
# stage databases of one build folder
BREAKDOWN_FLOW   ?= $(FLOW_BUILD)
BREAKDOWN_REPORT ?= $(BREAKDOWN_FLOW)/reports/repair_breakdown.rpt

.PHONY: repair-breakdown
repair-breakdown: $(BREAKDOWN_FLOW)/10_eco.odb
	@mkdir -p $(dir $(BREAKDOWN_REPORT))
	FLOW_BUILD=$(BREAKDOWN_FLOW) BREAKDOWN_REPORT=$(BREAKDOWN_REPORT) \
	    timeout 900 $(LAYOUT_RUN) scripts/timing/repair_breakdown.tcl > $(BREAKDOWN_REPORT:.rpt=.log) 2>&1 \
	    || { tail -n 20 $(BREAKDOWN_REPORT:.rpt=.log); exit 1; }
	@sed -n '/^cells in each stage/,/^$$/p' $(BREAKDOWN_REPORT)

# Longest wire of each spare kind at the slow corner, and ECO 1's change
# against the spare groups within reach of its cones
SPARE_BUILD ?= build/spares
SPARE_DEF   ?= $(PLACED_DEF)

.PHONY: spare-reach spare-eco1
spare-reach:
	@FLOW_BUILD=$(FLOW_BUILD) SDC_FILE=$(SDC_FILE) SPARE_REACH_DIR=$(SPARE_BUILD) \
	    $(CHECK_RUN) spare-reach $(SPARE_BUILD)/reach.log $(CHECK_TIMEOUT) \
	    $(STA) -no_splash -exit scripts/spares/reach.tcl

spare-eco1: spare-reach
	@$(CHECK_VIEWS) CHECK_DEF="$(SPARE_DEF)" FLOW_BUILD=$(FLOW_BUILD) \
	SPARE_REACH_RPT=$(SPARE_BUILD)/reach.rpt \
	    $(CHECK_RUN) eco1-reach $(SPARE_BUILD)/eco1_reach.log $(CHECK_TIMEOUT) \
	    $(OPENROAD) -no_splash -exit scripts/spares/eco1_reach.tcl

# Setup endpoints of a stage by path group and unit, at ss in both modes
RECORD_STAGE ?= 7_cts_tree

endpoint-record: $(FLOW_BUILD)/7_cts.odb
	FLOW_BUILD=$(FLOW_BUILD) SDC_FILE=$(SDC_FILE) DONT_USE_FILE=$(DONT_USE_FILE) \
	RECORD_STAGE=$(RECORD_STAGE) \
	    $(LAYOUT_RUN) scripts/timing/endpoint_record.tcl > $(FLOW_BUILD)/logs/$(RECORD_STAGE).endpoints.log 2>&1 \
	    || { tail -n 20 $(FLOW_BUILD)/logs/$(RECORD_STAGE).endpoints.log; exit 1; }
	@sed -n '/^record /,$$p' $(FLOW_BUILD)/logs/$(RECORD_STAGE).endpoints.log | grep -v '^\[\|^read \|^wrote '

# Power of the same layout at the 80 MHz use's 12.5 ns, for the integration
# notes; its own folder, since a run empties the one it writes
.PHONY: power-80mhz
power-80mhz: $(FLOW_BUILD)/10_eco.gds
	signoff run signoff/orris_ce_80mhz.toml --only power --out build/signoff/orris_ce_80mhz

check-floorplan: $(FLOW_BUILD)/$(LAYOUT_STAGE).odb
	FLOW_BUILD=$(FLOW_BUILD) LAYOUT_DEF=$(FLOW_BUILD)/$(LAYOUT_STAGE).def \
	    $(OPENROAD) -exit scripts/check_floorplan.tcl

# ---------------------------------------------------------------- CI
# Synthesis through placement, then the checks of constraints, endpoints,
# macros and supplies; any failure stops CI.
ci-flow: $(FLOW_BUILD)/6_place_detail.odb
	@mkdir -p $(FLOW_BUILD)/logs
	FLOW_BUILD=$(FLOW_BUILD) SDC_FILE=$(SDC_FILE) DONT_USE_FILE=$(DONT_USE_FILE) \
	    $(LAYOUT_RUN) flow/ci_checks.tcl > $(FLOW_BUILD)/logs/ci_checks.log 2>&1; \
	    status=$$?; grep -E '^(ok|FAIL) |^     |^ci checks' $(FLOW_BUILD)/logs/ci_checks.log; \
	    if [ $$status -ne 0 ]; then tail -n 5 $(FLOW_BUILD)/logs/ci_checks.log; fi; exit $$status

# Antenna audit by the platform's technology LEF, which is stricter than the
# kit's LEF that the stages read: the ECO stage protects the pins that the
# audit of the finished layout lists, and the audit of the ECO's layout must
# list none
$(FLOW_BUILD)/%.antenna_pins.txt: $(FLOW_BUILD)/%.odb flow/antenna_pins.tcl
	FLOW_BUILD=$(FLOW_BUILD) FLOW_HOME=$(FLOW_HOME) ANTENNA_STAGE=$* $(OPENROAD) -exit flow/antenna_pins.tcl \
	    > $(FLOW_BUILD)/logs/$*.antenna_openroad.log 2>&1 \
	    || { tail -n 20 $(FLOW_BUILD)/logs/$*.antenna_openroad.log; exit 1; }

.PHONY: antenna-audit
antenna-audit: $(FLOW_BUILD)/10_eco.antenna_pins.txt
	@count=$$(grep -c . $< || true); echo "antenna audit of 10_eco: $$count pins over the platform's rules"; \
	    test $$count -eq 0

# Netlist of a stage for the equivalence proof, taps and fill left out
$(FLOW_BUILD)/%.v: $(FLOW_BUILD)/%.odb flow/write_netlist.tcl
	FLOW_BUILD=$(FLOW_BUILD) SDC_FILE=$(SDC_FILE) DONT_USE_FILE=$(DONT_USE_FILE) NETLIST_STAGE=$* \
	    $(LAYOUT_RUN) flow/write_netlist.tcl > $(FLOW_BUILD)/logs/$*.netlist.log 2>&1 \
	    || { tail -n 20 $(FLOW_BUILD)/logs/$*.netlist.log; exit 1; }

EARLY_CONFIG ?= signoff/orris_ce.toml

early: $(FLOW_BUILD)/$(LAYOUT_STAGE).odb
	signoff run $(EARLY_CONFIG) --early $(FLOW_BUILD)/$(LAYOUT_STAGE).def --out $(FLOW_BUILD)/early

clean-layout:
	rm -rf $(FLOW_BUILD)

-include scripts/checks.mk

# ---------------------------------------------------------------- hand-off views
# GDS, LEF, netlist, and Liberty, SPEF and SDC of each corner and mode, all
# from one layout database (the ECO stage's unless HANDOFF_FLOW and
# HANDOFF_STAGE name another), each corner's timing view written in a
# session of its own
HANDOFF_FLOW      ?= $(FLOW_BUILD)
HANDOFF_STAGE     ?= 10_eco
HANDOFF_DB        := $(HANDOFF_FLOW)/$(HANDOFF_STAGE)
HANDOFF_DIR       ?= build/handoff
HANDOFF_CORNERS   := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_MODES     := func shift
HANDOFF_SCRIPTS   := flow/handoff.tcl scripts/handoff/standalone_sdc.tcl
HANDOFF_REPORT    ?= build/signoff/orris_ce/report.json
HANDOFF_LIMITS    := signoff/orris_ce.limits.toml
# Slack difference allowed at a port between the Liberty view and the routed
# netlist. The view's tables are sampled at a few slews and loads, and the
# interpolation at the ports' 10 fF reached 10 ps at the slow corner.
HANDOFF_TOLERANCE ?= 0.020
HANDOFF_SRAM_LIBS := $(foreach m,$(SRAM_MASTERS),$(HANDOFF_FLOW)/views/$(m)_TT_1p8V_25C.lib)
HANDOFF_CHECK_DIR ?= $(HANDOFF_DIR)/check
PYTHON_EXE        ?= python3
STA               ?= sta

HANDOFF_VIEWS := $(HANDOFF_DIR)/orris_ce.gds $(HANDOFF_DIR)/orris_ce.lef \
                 $(HANDOFF_DIR)/orris_ce.v $(HANDOFF_DIR)/orris_ce.pg.v \
                 $(foreach c,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/orris_ce.$(c).lib \
                     $(HANDOFF_DIR)/orris_ce.shift.$(c).lib \
                     $(foreach m,$(HANDOFF_MODES),$(HANDOFF_DIR)/orris_ce.$(m).$(c).sdc)) \
                 $(HANDOFF_DIR)/dont_use.txt $(HANDOFF_DIR)/dont_use.count \
                 $(HANDOFF_DIR)/cell_list.log $(HANDOFF_DIR)/cell_list.tcl \
                 $(HANDOFF_DIR)/orris_ce.power.txt $(HANDOFF_DIR)/orris_ce.spares.txt

.PHONY: handoff handoff-views handoff-check handoff-selftest
handoff: handoff-views
	@$(MAKE) --no-print-directory handoff-check

handoff-views: $(HANDOFF_VIEWS)

# The func session of a corner writes its Liberty view, SPEF and func SDC,
# and the shift session reads that SPEF again for the shift view and SDC.
# The typical session also writes the netlists and the abstract. Make takes
# the rule with the shorter stem, so orris_ce.shift.CORNER.lib falls to the
# shift rule.
HANDOFF_SESSION = FLOW_BUILD=$(HANDOFF_FLOW) HANDOFF_STAGE=$(HANDOFF_STAGE) SDC_FILE=$(SDC_FILE) \
                  HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_CORNER=$(1) HANDOFF_MODE=$(2) \
                  $(LAYOUT_RUN) flow/handoff.tcl > $(HANDOFF_DIR)/$(1).$(2).log 2>&1

$(HANDOFF_DIR)/orris_ce.%.lib: $(HANDOFF_DB).odb $(HANDOFF_SCRIPTS) $(SDC_FILE)
	@mkdir -p $(HANDOFF_DIR)
	$(call HANDOFF_SESSION,$*,func) || { tail -n 20 $(HANDOFF_DIR)/$*.func.log; rm -f $@; exit 1; }

$(HANDOFF_DIR)/orris_ce.func.%.sdc: $(HANDOFF_DIR)/orris_ce.%.lib
	@test -s $@ || { echo "the func session of $* wrote no $@"; exit 1; }

$(HANDOFF_DIR)/orris_ce.shift.%.lib: $(HANDOFF_DIR)/orris_ce.%.lib
	$(call HANDOFF_SESSION,$*,shift) || { tail -n 20 $(HANDOFF_DIR)/$*.shift.log; rm -f $@; exit 1; }

$(HANDOFF_DIR)/orris_ce.shift.%.sdc: $(HANDOFF_DIR)/orris_ce.shift.%.lib
	@test -s $@ || { echo "the shift session of $* wrote no $@"; exit 1; }

$(HANDOFF_DIR)/orris_ce.v $(HANDOFF_DIR)/orris_ce.pg.v $(HANDOFF_DIR)/orris_ce.abstract.lef: \
        $(HANDOFF_DIR)/orris_ce.tt_025C_1v80.lib
	@test -s $@ || { echo "the typical session wrote no $@"; exit 1; }

$(HANDOFF_DIR)/orris_ce.lef: $(HANDOFF_DIR)/orris_ce.abstract.lef scripts/handoff/finish_lef.tcl
	$(TCLSH) scripts/handoff/finish_lef.tcl $< $@

$(HANDOFF_DIR)/orris_ce.gds: $(HANDOFF_DB).gds
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

# The restricted cell list as the build made it, and the script that makes it
$(HANDOFF_DIR)/dont_use.txt $(HANDOFF_DIR)/dont_use.count: $(HANDOFF_DIR)/%: $(SYNTH_DIR)/%
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_DIR)/cell_list.log: $(DONT_USE_FILE)
	@mkdir -p $(HANDOFF_DIR)
	cp $(SYNTH_DIR)/cell_list.log $@

$(HANDOFF_DIR)/cell_list.tcl: scripts/cell_list.tcl
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

# Spare cells by instance, kind and location, for a metal-only change
# A change's own list of used spares, where it gives one, marks those cells
HANDOFF_SPARES_USED ?=

$(HANDOFF_DIR)/orris_ce.spares.txt: $(HANDOFF_DB).def scripts/handoff/spare_list.py $(HANDOFF_SPARES_USED)
	@mkdir -p $(HANDOFF_DIR)
	$(PYTHON_EXE) scripts/handoff/spare_list.py $< $@ $(HANDOFF_SPARES_USED)

# The SRAM power assumption beside the last sign-off run's figures; without
# a run the note says so. FORCE, since the report may appear or change.
# Where the run left its workload activity, the power of each corner is
# computed from it as well.
HANDOFF_ACTIVITY ?= $(dir $(HANDOFF_REPORT))activity/activity.tcl
HANDOFF_POWER    := $(if $(wildcard $(HANDOFF_ACTIVITY)),$(foreach c,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/orris_ce.$(c).power.log))

$(HANDOFF_DIR)/orris_ce.power.txt: scripts/handoff/power_note.py $(HANDOFF_LIMITS) $(HANDOFF_DB).def \
        $(HANDOFF_POWER) FORCE
	@mkdir -p $(HANDOFF_DIR)
	$(PYTHON_EXE) scripts/handoff/power_note.py $(HANDOFF_LIMITS) $(HANDOFF_DB).def $(HANDOFF_REPORT) $@ \
	    $(HANDOFF_POWER)

$(HANDOFF_DIR)/orris_ce.%.power.log: $(HANDOFF_DIR)/orris_ce.%.lib $(HANDOFF_DIR)/orris_ce.func.%.sdc \
        $(HANDOFF_DIR)/orris_ce.v $(HANDOFF_ACTIVITY) scripts/handoff/corner_power.tcl
	LIBERTY_FILES="$(CELL_DIR)/lib/sky130_fd_sc_hd__$*.lib $(HANDOFF_SRAM_LIBS)" \
	NETLIST=$(HANDOFF_DIR)/orris_ce.v SPEF_FILE=$(HANDOFF_DIR)/orris_ce.$*.spef \
	SDC_FILE=$(HANDOFF_DIR)/orris_ce.func.$*.sdc ACTIVITY_FILE=$(HANDOFF_ACTIVITY) \
	    timeout 1800 $(STA) -no_splash -exit scripts/handoff/corner_power.tcl > $@.new 2>&1 \
	    || { tail -n 5 $@.new; exit 1; }
	mv $@.new $@

# ---------------------------------------------------------------- hand-off check
HANDOFF_LEF ?= $(HANDOFF_DIR)/orris_ce.lef
HANDOFF_CHECK_CORNERS ?= $(HANDOFF_CORNERS)
HANDOFF_SESSION_TIMEOUT ?= 1200

handoff-check:
	@HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_LEF=$(HANDOFF_LEF) DEF_FILE=$(HANDOFF_DB).def PROJECT_SDC=$(SDC_FILE) \
	CORNERS="$(HANDOFF_CHECK_CORNERS)" CELL_LIB_DIR=$(CELL_DIR)/lib SRAM_LIBS="$(HANDOFF_SRAM_LIBS)" \
	STA=$(STA) PYTHON_EXE=$(PYTHON_EXE) TOLERANCE=$(HANDOFF_TOLERANCE) \
	CHECK_OUT=$(HANDOFF_CHECK_DIR) SESSION_TIMEOUT=$(HANDOFF_SESSION_TIMEOUT) \
	    $(SHELL) scripts/handoff/check_handoff.sh 2>&1 | tee $(HANDOFF_CHECK_DIR).log; \
	    exit $${PIPESTATUS[0]}

# The check must fail on three faulty hand-offs as stated, and on nothing
# else: the LEF with the faults of tests/cases/handoff/bad_pins.sed, the func
# view in the place of the typical shift view, and no typical shift view
HANDOFF_CASES    := tests/cases/handoff
HANDOFF_SELFTEST := $(HANDOFF_DIR)/selftest
SELFTEST_CHECK    = $(MAKE) --no-print-directory handoff-check HANDOFF_CHECK_CORNERS=tt_025C_1v80 \
                    HANDOFF_DIR=$(1) HANDOFF_LEF=$(2) HANDOFF_CHECK_DIR=$(HANDOFF_SELFTEST)/$(3).check \
                    > $(HANDOFF_SELFTEST)/$(3).out 2>&1; status=$$?; cat $(HANDOFF_SELFTEST)/$(3).out; \
                    test $$status -ne 0
SELFTEST_VIEW    := orris_ce.shift.tt_025C_1v80.lib

handoff-selftest: handoff-views
	@rm -rf $(HANDOFF_SELFTEST)
	@mkdir -p $(HANDOFF_SELFTEST)/swapped $(HANDOFF_SELFTEST)/missing
	sed -f $(HANDOFF_CASES)/bad_pins.sed $(HANDOFF_DIR)/orris_ce.lef > $(HANDOFF_SELFTEST)/bad_pins.lef
	@if $(call SELFTEST_CHECK,$(HANDOFF_DIR),$(HANDOFF_SELFTEST)/bad_pins.lef,bad_pins) \
	        && grep -q '^handoff FAIL 2 of 6 items: views gds$$' $(HANDOFF_SELFTEST)/bad_pins.out \
	        && grep -q '^FAIL pins .*smp_valid on met2 at north edge' $(HANDOFF_SELFTEST)/bad_pins.out \
	        && grep -q '^FAIL netlist .*eq_data' $(HANDOFF_SELFTEST)/bad_pins.out \
	        && grep -q '^FAIL gds/pins .*smp_valid' $(HANDOFF_SELFTEST)/bad_pins.out; then \
	    echo "handoff selftest: the check fails on the faults of $(HANDOFF_CASES)/bad_pins.sed"; \
	else echo "handoff selftest FAIL: the check did not fail as expected on bad_pins.sed"; exit 1; fi
	ln -s $(abspath $(HANDOFF_DIR))/orris_ce.* $(HANDOFF_SELFTEST)/swapped/
	ln -sf $(abspath $(HANDOFF_DIR))/orris_ce.tt_025C_1v80.lib $(HANDOFF_SELFTEST)/swapped/$(SELFTEST_VIEW)
	@if $(call SELFTEST_CHECK,$(HANDOFF_SELFTEST)/swapped,$(HANDOFF_DIR)/orris_ce.lef,swapped) \
	        && grep -q '^handoff FAIL 1 of 6 items: timing_shift_tt_025C_1v80$$' $(HANDOFF_SELFTEST)/swapped.out \
	        && grep -q '^FAIL timing/shift/tt_025C_1v80 ' $(HANDOFF_SELFTEST)/swapped.out; then \
	    echo "handoff selftest: the check fails on the func view given as the shift view"; \
	else echo "handoff selftest FAIL: the check did not fail as expected on the swapped view"; exit 1; fi
	ln -s $(abspath $(HANDOFF_DIR))/orris_ce.* $(HANDOFF_SELFTEST)/missing/
	rm $(HANDOFF_SELFTEST)/missing/$(SELFTEST_VIEW)
	@if $(call SELFTEST_CHECK,$(HANDOFF_SELFTEST)/missing,$(HANDOFF_DIR)/orris_ce.lef,missing) \
	        && grep -q '^handoff FAIL missing views: .*/$(SELFTEST_VIEW)$$' $(HANDOFF_SELFTEST)/missing.out; then \
	    echo "handoff selftest: the check fails without the shift view"; \
	else echo "handoff selftest FAIL: the check did not fail as expected without the shift view"; exit 1; fi
	@echo "handoff selftest PASS: the check fails on each faulty hand-off as expected"

# ---------------------------------------------------------------- ECO 2 copy
# The released design: the sources with eco/eco2.patch, which adds the
# tracking restart, in a copy of its own. It is synthesized and laid out
# by the same stages as the design above, into build/eco2/flow.
ECO2_DIR      := build/eco2
ECO2_SRC      := $(ECO2_DIR)/src
ECO2_SYNTH    := $(ECO2_DIR)/synth
ECO2_NETLIST  := $(ECO2_SYNTH)/orris_ce.synth.v
ECO2_FLOW     := $(ECO2_DIR)/flow
ECO2_STAGE    := 10_eco
ECO2_DB       := $(ECO2_FLOW)/$(ECO2_STAGE)
ECO2_RTL       = $$(ls $(ECO2_SRC)/rtl/*.v | sort | tr '\n' ' ')

-include eco/eco2.mk

.PHONY: eco2 eco2-synth eco2-layout eco2-equivalence eco2-handoff eco2-checks
eco2: eco2-layout eco2-equivalence

# Synthesis of the patched copy with the design's cell list, redone when the
# copy's RTL changes in content. The copy is taken again on every call, so
# a netlist that is up to date is touched to stay newer than its sources.
eco2-synth: eco2-src
	@mkdir -p $(ECO2_SYNTH)
	@sha256sum $(ECO2_SRC)/rtl/*.v $(SDC_FILE) tools/synth.tcl > $(ECO2_SYNTH)/rtl.sum.new
	@if cmp -s $(ECO2_SYNTH)/rtl.sum.new $(ECO2_SYNTH)/rtl.sum && test -s $(ECO2_NETLIST); then \
	    rm $(ECO2_SYNTH)/rtl.sum.new; touch $(ECO2_NETLIST); \
	    echo "eco2: synthesis of the patched copy is up to date"; \
	else \
	    rm -f $(ECO2_NETLIST); \
	    $(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO2_SYNTH) DONT_USE_FILE=$(DONT_USE_FILE) \
	        RTL_FILES="$(ECO2_RTL)" || exit 1; \
	    mv $(ECO2_SYNTH)/rtl.sum.new $(ECO2_SYNTH)/rtl.sum; \
	fi

# Every layout stage to GDS, its picture and antenna audit, on the patched
# netlist
eco2-layout: eco2-synth
	@$(MAKE) --no-print-directory layout $(ECO2_DB).v FLOW_BUILD=$(ECO2_FLOW) \
	    SYNTH_DIR=$(ECO2_SYNTH) SYNTH_NETLIST=$(ECO2_NETLIST) DONT_USE_FILE=$(DONT_USE_FILE) \
	    RTL_FILES="$(ECO2_RTL)"

# The final layout netlist proved equal to the patched RTL
eco2-equivalence: eco2-layout
	$(MAKE) --no-print-directory equivalence SYNTH_DIR=$(ECO2_SYNTH) DONT_USE_FILE=$(DONT_USE_FILE) \
	    RTL_FILES="$(ECO2_RTL)" EQ_NETLIST=$(ECO2_DB).v EQ_NAME=$(ECO2_STAGE)

# Hand-off views of the layout, from its own sign-off run
eco2-handoff: eco2-layout
	@$(MAKE) --no-print-directory handoff HANDOFF_FLOW=$(ECO2_FLOW) HANDOFF_STAGE=$(ECO2_STAGE) \
	    HANDOFF_DIR=$(ECO2_DIR)/handoff HANDOFF_REPORT=build/signoff/orris_ce_eco2/report.json

# The project's own checks on the layout. The patched synthesis is named in
# the netlist lists, because SYNTH_NETLIST is also the layout stages' input.
eco2-checks: eco2-synth
	@$(MAKE) --no-print-directory own-checks CHECKS_BUILD=$(ECO2_DIR)/checks \
	    CHECKS_FLOW=$(ECO2_FLOW) CHECKS_SIGNOFF=build/signoff/orris_ce_eco2 \
	    WITHDRAWN_NETLISTS="$(ECO2_NETLIST) $(foreach stage,$(STAGES),$(ECO2_FLOW)/$(stage).def)" \
	    FOUR_STATE_NETLISTS="$(ECO2_NETLIST) $(ECO2_DIR)/checks/four_state/layout.v" \
	    DESIGN_JSON=$(ECO2_DIR)/design.json

# ---------------------------------------------------------------- sign-off
# Every result from a clean checkout to GDS, the ECO 2 copy included, then
# the sign-off command on both layouts and the project's own checks on both.
# The two runs go side by side, which took up to 45 GB of the machine's
# 47 GB in release 3.2's runs S16 and N2. SIGNOFF_FLAGS=--record renews
# runs/signoff.csv from both runs, after a change that moves their figures.
SIGNOFF_FLAGS ?=
SIGNOFF_LOGS  := build/signoff/logs

.PHONY: signoff
signoff: layout handoff eco2 eco2-handoff
	@mkdir -p $(SIGNOFF_LOGS); status=0; \
	signoff run signoff/orris_ce.toml --out build/signoff/orris_ce $(SIGNOFF_FLAGS) \
	    > $(SIGNOFF_LOGS)/orris_ce.log 2>&1 & plain=$$!; \
	signoff run signoff/orris_ce_eco2.toml --out build/signoff/orris_ce_eco2 $(SIGNOFF_FLAGS) \
	    > $(SIGNOFF_LOGS)/orris_ce_eco2.log 2>&1 & patched=$$!; \
	wait $$plain || status=1; cat $(SIGNOFF_LOGS)/orris_ce.log; \
	wait $$patched || status=1; cat $(SIGNOFF_LOGS)/orris_ce_eco2.log; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory eco2-checks || status=1; \
	exit $$status

# ---------------------------------------------------------------- landing checks
# The README's test command. Function checks of the sign-off command on the
# design and on its ECO 2 copy, the unit tests, the flow
# through placement with its checks, the equivalence proof of the placed
# netlist, early sign-off on the placed DEF, the floorplan check and the own
# checks' failures on their bad inputs.
CI_BUILD ?= build/ci
CI_STEPS := ci-model ci-function ci-eco2-function ci-unit ci-flow ci-equivalence ci-early ci-floorplan \
            ci-selftest

.PHONY: ci $(CI_STEPS)
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "ci: $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-model:
	cd model && python3 selftest.py

# The register unit's and the SRAM wrappers' unit tests, the gated-wrapper
# test on broken gates, and the standard guards' case on the whole estimator
ci-unit:
	$(SHELL) tb/unit/run_unit.sh regs sram sram_gated
	$(SHELL) tb/unit/sram_gate_selftest.sh
	OUT_DIR=$(CI_BUILD)/smoke $(SHELL) tests/unit/run_smoke.sh case standard

ci-function:
	signoff run signoff/orris_ce.toml --only lock,design,bench,coverage,mutants -j 8 --out $(CI_BUILD)/function

# Design and bench of ECO 2's patched copy, the restart run among them, then
# the broken copies and ten seeds of the sweep in the simulator
ci-eco2-function:
	$(MAKE) --no-print-directory eco2-src
	signoff run signoff/orris_ce_eco2.toml --only lock,design,bench -j 8 --out $(CI_BUILD)/eco2_function
	$(MAKE) --no-print-directory eco2-broken
	$(MAKE) --no-print-directory eco2-sweep-simulator ECO2_SWEEP_SEEDS=1-10 ECO2_SWEEP_DIR=$(CI_BUILD)/eco2_sweep

ci-equivalence: $(FLOW_BUILD)/6_place_detail.v
	$(MAKE) --no-print-directory equivalence EQ_NETLIST=$(FLOW_BUILD)/6_place_detail.v EQ_NAME=placed

ci-early: $(FLOW_BUILD)/6_place_detail.odb
	signoff run signoff/orris_ce.toml --early $(FLOW_BUILD)/6_place_detail.def --out $(CI_BUILD)/early

ci-floorplan: $(FLOW_BUILD)/6_place_detail.odb
	$(MAKE) --no-print-directory check-floorplan LAYOUT_STAGE=6_place_detail

# The unit proofs of the mutant survivors, about 9 minutes on 4 cores
.PHONY: formal
formal:
	$(SHELL) tests/formal/run_formal.sh

ci-selftest: $(DONT_USE_FILE)
	$(MAKE) --no-print-directory own-checks-selftest
