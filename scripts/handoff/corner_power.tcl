# ============================================================================
# corner_power.tcl  Workload power of the routed netlist at one corner
# ============================================================================

# Run in sta, with LIBERTY_FILES, NETLIST, SPEF_FILE, SDC_FILE and
# ACTIVITY_FILE in the environment. The activity is the sign-off run's
# record of the workload run, which sets each pin's activity itself.

proc fail {message} {
    puts "corner_power: $message"
    exit 1
}

if {[catch {
    foreach liberty $::env(LIBERTY_FILES) {
        read_liberty $liberty
    }
    read_verilog $::env(NETLIST)
    link_design orris_ce
    read_spef $::env(SPEF_FILE)
    read_sdc $::env(SDC_FILE)
    namespace eval ::so {}
    source $::env(ACTIVITY_FILE)
} message]} {
    fail $message
}

report_power -digits 5

# Totals by group, in mW, for the hand-off note
set groups {}
foreach inst [get_cells *] {
    set cell [get_property $inst ref_name]
    lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage total
    set group [expr {[string match sky130_sram_* $cell] ? "macro" : "cells"}]
    dict incr groups $group,count
    foreach name {internal switching leakage total} {
        if {![dict exists $groups $group,$name]} {
            dict set groups $group,$name 0.0
        }
        dict set groups $group,$name [expr {[dict get $groups $group,$name] + 1e3 * [set $name]}]
    }
}
foreach group {cells macro} {
    puts [format "power %-5s %6d instances  internal %8.3f  switching %8.3f  leakage %8.4f  total %8.3f mW" \
        $group [dict get $groups $group,count] [dict get $groups $group,internal] \
        [dict get $groups $group,switching] [dict get $groups $group,leakage] [dict get $groups $group,total]]
}
