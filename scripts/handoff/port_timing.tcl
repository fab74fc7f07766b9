# ============================================================================
# port_timing.tcl  Worst setup and hold slack at every port
# ============================================================================

# Run in sta, with LIBERTY_FILES, NETLIST, DESIGN, SDC_FILE, PORT_TABLE and
# optionally SPEF_FILE and SIGNOFF_MODE in the environment. One line a port:
# name, direction, setup slack, hold slack; or a word for a port that has
# no data path: clock, constant, unloaded (no pin on its net) or none.

proc fail {message} {
    puts "port_timing: $message"
    exit 1
}

if {[catch {
    foreach liberty $::env(LIBERTY_FILES) {
        read_liberty $liberty
    }
    read_verilog $::env(NETLIST)
    link_design $::env(DESIGN)
    if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
        read_spef $::env(SPEF_FILE)
    }
    # The project's own SDC takes its mode and the state of the tree from
    # these two variables; the standalone files need neither
    if {[info exists ::env(SIGNOFF_MODE)]} {
        set ::clock_tree_built 1
    }
    read_sdc $::env(SDC_FILE)
} message]} {
    fail $message
}

# ---------------------------------------------------------------- ports
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}

proc worst {side args} {
    set paths [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args]
    set slack ""
    foreach path $paths {
        set value [get_property $path slack]
        if {$value eq "" || ![string is double -strict $value]} {
            continue
        }
        if {$slack eq "" || $value < $slack} {
            set slack $value
        }
    }
    return $slack
}

set table [open $::env(PORT_TABLE) w]
set count 0
foreach port [lsort -dictionary [lmap port [get_ports *] {get_full_name $port}]] {
    set object [get_ports $port]
    set direction [get_property $object direction]
    set constant [sta::pin_case_logic_value [sta::get_port_pin $object]]
    if {$port in $clock_ports} {
        puts $table "$port $direction clock"
    } elseif {$constant in {0 1}} {
        puts $table "$port $direction constant"
    } else {
        set point [expr {$direction eq "input" ? "-from" : "-to"}]
        set setup [worst max $point $object]
        set hold  [worst min $point $object]
        if {$setup eq "" && $hold eq ""} {
            set loads [get_pins -quiet -of_objects [get_nets -quiet $port]]
            puts $table "$port $direction [expr {[llength $loads] == 0 ? "unloaded" : "none"}]"
        } else {
            puts $table [format "%s %s %s %s" $port $direction \
                [expr {$setup eq "" ? "-" : [format %.4f $setup]}] \
                [expr {$hold eq "" ? "-" : [format %.4f $hold]}]]
        }
    }
    incr count
}
close $table
puts "port_timing: $count ports"
