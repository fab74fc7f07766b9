# ============================================================================
# cts.tcl  Clock trees, setup and hold repair in both modes
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

read_views
read_db $build_dir/6_place_detail.odb
set ::SIGNOFF_MODE func
read_sdc -mode func $::env(SDC_FILE)
unset ::SIGNOFF_MODE
source $platform_dir/setRC.tcl
set_dont_use [read_dont_use]
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $conb_padding -right $conb_padding

# ---------------------------------------------------------------- clock trees
# Built in the functional mode and sized at the slow corner. The builder
# follows core_clk through the scan arm of both clock multiplexers too, so
# the smp and reg trees are balanced against the core tree, which keeps the
# skew between them small in shift mode.
set_max_transition -clock_path $clock_build_slew [all_clocks]
estimate_parasitics -placement
clock_tree_synthesis -library $clock_library -buf_list $clock_buffers \
    -root_buf $clock_root_cell -max_skew $clock_max_skew -max_slew $clock_max_slew \
    -apply_ndr none

# ---------------------------------------------------------------- constraints behind the tree
read_modes
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

report_clock_skew > [stage_report 7_cts skew]
report_clock_latency > [stage_report 7_cts latency]
puts "after the tree:"
report_scene_slacks

# The tree before any repair, for the endpoint record
write_db $build_dir/7_cts_tree.odb

# ---------------------------------------------------------------- setup repair
repair_timing -setup -setup_margin $setup_margin
detailed_placement
estimate_parasitics -placement

# ---------------------------------------------------------------- hold repair
# Hold is padded with plain buffers and the one delay cell left on the
# restricted list, at every scene of both modes, so that shift paths between
# the trees get their buffers too.
set_dont_use $hold_barred
repair_timing -hold -hold_margin $hold_margin
reset_dont_use
set_dont_use [read_dont_use]
detailed_placement

# Hold padding costs setup on shared paths, so setup is repaired again
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement

# ---------------------------------------------------------------- reports
estimate_parasitics -placement
report_design_area
report_scene_slacks
report_stage_paths 7_cts
report_clock_skew > [stage_report 7_cts skew]
if {[report_hold_buffers] >= $hold_area_limit} {
    error "hold buffers exceed their share of standard-cell area"
}

save_stage 7_cts
