# ============================================================================
# handoff.tcl  Hand-off views of one corner of the final layout
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

# Four threads at most, since the corners' sessions may run side by side
set_thread_count [expr {min($thread_count, 4)}]

# One corner a session: with several loaded, a view gets the slow corner's
# clock-to-output and hides hold misses at the next level
set corner   $::env(HANDOFF_CORNER)
set mode     $::env(HANDOFF_MODE)
set out_dir  $::env(HANDOFF_DIR)
set stage    10_eco
if {[info exists ::env(HANDOFF_STAGE)] && $::env(HANDOFF_STAGE) ne ""} {
    set stage $::env(HANDOFF_STAGE)
}
set kit_lib  $kit_dir/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__${corner}.lib
set rc_side  [dict get {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min} $corner]
set rc_file  $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.${rc_side}.calibre
set spef     $out_dir/orris_ce.$corner.spef

source [file join [file dirname [info script]] .. scripts handoff standalone_sdc.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_liberty $kit_lib
foreach lib $sram_libs {
    read_liberty $lib
}
if {![file exists $build_dir/$stage.odb]} {
    error "handoff: no database $build_dir/$stage.odb"
}
read_db $build_dir/$stage.odb

# ---------------------------------------------------------------- parasitics
# Extracted in the func session, read again by the shift session. The SDC
# comes after the SPEF, because its port budgets are measured on the tree.
if {$mode eq "func"} {
    extract_parasitics -ext_model_file $rc_file
    write_spef $spef
}
read_spef $spef

set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# ---------------------------------------------------------------- standalone constraints
write_standalone_sdc $mode $corner $out_dir/orris_ce.$mode.$corner.sdc

# ---------------------------------------------------------------- timing view
# The project's SDC sets a driving cell on every input, core_clk included.
# The router's timing model leaves port drivers out of its arcs (views
# written without them agreed within 0.7 ps), and the hand-off check's
# wrapper session adds the driver at the view's pins, where a double count
# would show.
if {$mode eq "func"} {
    write_timing_model -library_name orris_ce_$corner $out_dir/orris_ce.$corner.lib
} else {
    write_timing_model -library_name orris_ce_${mode}_$corner $out_dir/orris_ce.$mode.$corner.lib
    exit
}

# ---------------------------------------------------------------- views common to all corners
# Taps and fill have no timing view, so the timing netlist leaves them out;
# the netlist with supplies keeps every instance for LVS at the next level.
if {$corner eq "tt_025C_1v80"} {
    set physical {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP} && [$master getName] ni $physical} {
            lappend physical [$master getName]
        }
    }
    write_verilog -remove_cells $physical $out_dir/orris_ce.v
    write_verilog -include_pwr_gnd $out_dir/orris_ce.pg.v
    write_abstract_lef -bloat_occupied_layers $out_dir/orris_ce.abstract.lef
}
