# ============================================================================
# exception_endpoints.tcl  Endpoints covered by each timing exception
# ============================================================================

source [file join [file dirname [info script]] read_layout.tcl]

set mode [setting SIGNOFF_MODE]
read_layout
foreach lib [list [setting CORNER_LIB] {*}[setting MACRO_LIBS]] {
    read_liberty [readable $lib]
}
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc [readable [setting SDC_FILE]]

# ---------------------------------------------------------------- endpoint counts
# One path per endpoint, the worst that the exception's filter lets through.
# The exceptions are set_max_delay bounds, so their paths are max paths.
proc covered {label args} {
    set ends [sta::find_timing_paths -path_delay max -group_path_count 10000000 \
        -endpoint_path_count 1 {*}$args]
    set endpoints [dict create]
    set inside 0
    set scan_links 0
    foreach end $ends {
        set pin [sta::get_full_name [get_property $end endpoint]]
        if {[dict exists $endpoints $pin]} {
            continue
        }
        set launch  [get_property $end startpoint_clock]
        set capture [$end target_clk]
        set same [expr {$launch ne "NULL" && $capture ne "NULL" && [get_name $launch] eq [get_name $capture]}]
        dict set endpoints $pin $same
        incr inside $same
        if {$same && [string match */SCD $pin]} {
            incr scan_links
        }
    }
    puts [format "  %-24s %6d endpoints, %6d by a path inside one clock, %6d of those at an SCD pin" \
        $label [dict size $endpoints] $inside $scan_links]
    return [dict keys $endpoints]
}

proc pin_count {label pins} {
    puts [format "  %-24s %6d pins in the -to list" $label [llength $pins]]
}

# ---------------------------------------------------------------- timed endpoints
set timed 0
set constant 0
foreach pin [sta::endpoints] {
    incr timed
    if {[sta::pin_sim_logic_value $pin] in {0 1}} {
        incr constant
    }
}
puts "  $mode: $timed endpoints in the graph, $constant of them held constant by case analysis"

# ---------------------------------------------------------------- scan links in shift
# Shift mode has no path exception, so it times every SCD link for setup
# and hold. With parasitics read, the worst of them is reported.
if {$mode ne "func"} {
    if {[info exists ::env(CORNER_SPEF)]} {
        read_spef [readable [setting CORNER_SPEF]]
        set scan_data [get_pins -hierarchical */SCD]
        foreach side {max min} {
            set worst [lindex [sta::find_timing_paths -path_delay $side -to $scan_data \
                -group_path_count 1 -endpoint_path_count 1] 0]
            puts [format "  %s %s slack at %d SCD pins, %s: %.3f ns at %s" $mode \
                [dict get {max setup min hold} $side] [llength $scan_data] \
                [regsub {^.*__} [file rootname [file tail [setting CORNER_LIB]]] {}] \
                [get_property $worst slack] [sta::get_full_name [get_property $worst endpoint]]]
        }
    }
    exit 0
}

# ---------------------------------------------------------------- path exceptions
set union [dict create]
foreach {label option objects} [list \
        "resets"             -from $resets \
        "synchronizer inputs" -to  $sync_inputs \
        "held words"         -from $held_words \
        "FIFO words"         -from $fifo_words \
        "scan data"          -to   $scan_data] {
    if {$option eq "-to"} {
        pin_count $label $objects
    }
    foreach pin [covered $label $option $objects] {
        dict incr union $pin
    }
}
set shared 0
dict for {pin count} $union {
    if {$count > 1} {
        incr shared
    }
}
puts "  union: [dict size $union] endpoints, $shared of them under more than one exception"
