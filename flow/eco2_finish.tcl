# ============================================================================
# eco2_finish.tcl  ECO 2 layout database, checks and netlist
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

read_views
read_def $build_dir/11_eco2.spliced.def
read_modes
set_routing_layers -signal $signal_layers -clock $clock_layers

# ---------------------------------------------------------------- supplies
global_connect
if {[check_supply_pins] > 0} {
    error "supply pins are left off the grid"
}

# ---------------------------------------------------------------- checks
set opens [check_wiring]
set antennas [check_antennas -report_file [stage_report 11_eco2 antenna]]
puts "eco2 wiring: $opens faults, $antennas antenna violations"
if {$opens > 0 || $antennas > 0} {
    error "eco2: the routed change has $opens wiring faults and $antennas antenna violations"
}

save_stage 11_eco2
write_verilog -remove_cells [physical_masters] $build_dir/orris_ce_eco2.v

# ---------------------------------------------------------------- timing on extracted wires
report_extracted_timing 11_eco2
