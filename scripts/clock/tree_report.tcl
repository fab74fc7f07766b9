# ============================================================================
# tree_report.tcl  Structure and latency of the core_clk tree
# ============================================================================

source [file join [file dirname [info script]] .. .. flow common.tcl]
set_thread_count 4

if {![info exists ::env(TREE_STAGE)] || $::env(TREE_STAGE) eq ""} {
    error "TREE_STAGE names no stage"
}
set stage $::env(TREE_STAGE)
if {![file exists $build_dir/$stage.odb]} {
    error "no stage file $build_dir/$stage.odb"
}
load_routed_stage $stage
set_scene slow

# ---------------------------------------------------------------- parasitics
if {[info exists ::env(TREE_SPEF_MAX)] && $::env(TREE_SPEF_MAX) ne ""} {
    set spef_file $::env(TREE_SPEF_MAX)
    if {![file exists $spef_file]} {
        error "no SPEF file $spef_file"
    }
    read_spef -corner slow $spef_file
    set parasitics "max-RC SPEF $spef_file"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

set clock_name core_clk
set clock [get_clocks -quiet $clock_name]
set root [get_ports -quiet $clock_name]
if {[llength $clock] == 0 || [llength $root] == 0} {
    error "no clock $clock_name on a port of the same name"
}
set scene [sta::find_scene slow]

proc output_net {inst} {
    set out [get_pins -of_objects $inst -filter "direction == output"]
    if {[llength $out] != 1} {
        return ""
    }
    set net [get_nets -quiet -of_objects $out]
    if {$net eq "NULL"} {
        return ""
    }
    return $net
}

proc carries_clock {pin} {
    expr {$::clock_name in [lmap c [get_property $pin clocks] {get_name $c}]}
}

proc load_pins {net} {
    if {$net eq ""} {
        return {}
    }
    get_pins -quiet -of_objects $net -filter "direction == input"
}

# Late arrival of the source's rising edge, taken at the pin's rise or
# fall as the inverters on the way decide.
proc late_arrival {pin inverters} {
    with_output_to_variable text [list report_arrival -scene slow -digits 5 $pin]
    set pattern "\\($::clock_name \\^\\) r (\\S+):(\\S+) f (\\S+):(\\S+)"
    if {![regexp $pattern $text -> rise_early rise_late fall_early fall_late]} {
        return ""
    }
    set late [expr {$inverters % 2 ? $fall_late : $rise_late}]
    if {![string is double -strict $late]} {
        return ""
    }
    return $late
}

proc spread {values} {
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    list $low $high $mean [expr {$high - $low}]
}

# ---------------------------------------------------------------- walk from the port
# Buffers and inverters add a level. Clock gates pass the clock on without
# one. A multiplexer is followed only where the clock reaches its output in
# this mode, which the case analysis on scan_mode decides.
set buffers [dict create]
set buffer_masters [dict create]
set dummies [dict create]
set sinks [dict create]
set gates [dict create]
set muxes [dict create]
set strays {}
set seen [dict create]
set queue [list [list [get_nets -of_objects $root] 0 0 ""]]
while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item net level inverters gate
    set net_name [get_full_name $net]
    if {[dict exists $seen $net_name]} {
        continue
    }
    dict set seen $net_name $level
    foreach pin [load_pins $net] {
        set inst [get_cells -of_objects $pin]
        set name [get_full_name $inst]
        set master [get_property $inst ref_name]
        if {[get_property $inst is_clock_gate]} {
            dict set gates $name [list $pin $level $inverters $master]
            dict set sinks [get_full_name $pin] [list gate $pin $level $inverters $gate]
            set next [output_net $inst]
            if {$next ne ""} {
                lappend queue [list $next $level $inverters $name]
            }
        } elseif {[get_property $inst is_buffer] || [get_property $inst is_inverter]} {
            dict incr buffer_masters $master
            set odd [expr {[get_property $inst is_inverter] ? 1 : 0}]
            dict set buffers $name [list $master [expr {$level + 1}] $pin]
            set next [output_net $inst]
            if {$next ne ""} {
                lappend queue [list $next [expr {$level + 1}] [expr {$inverters + $odd}] $gate]
            } else {
                dict set dummies $name $master
            }
        } elseif {[get_property $pin is_register_clock]} {
            set kind [expr {[get_property $inst is_memory] ? "sram" : "flop"}]
            dict set sinks [get_full_name $pin] [list $kind $pin $level $inverters $gate]
        } elseif {[string match sky130_fd_sc_hd__mux2_* $master]} {
            set out [get_pins -of_objects $inst -filter "direction == output"]
            set passes [carries_clock $out]
            set out_clocks [lmap c [get_property $out clocks] {get_name $c}]
            dict set muxes $name [list $pin $level $inverters $passes $out_clocks]
            if {$passes} {
                lappend queue [list [get_nets -of_objects $out] $level $inverters $gate]
            }
        } else {
            lappend strays "[get_full_name $pin] ($master)"
        }
    }
}

set registers [dict filter $sinks script {pin entry} {expr {[lindex $entry 0] ne "gate"}}]
if {[dict size $registers] == 0} {
    error "no $clock_name sink found behind port $clock_name in stage $stage"
}

# ---------------------------------------------------------------- arrivals
set arrivals [dict create]
dict for {pin_name entry} $sinks {
    lassign $entry kind pin level inverters gate
    set late [late_arrival $pin $inverters]
    if {$late ne ""} {
        dict set arrivals $pin_name $late
    }
}
set unreached [expr {[dict size $sinks] - [dict size $arrivals]}]

puts ""
puts "tree $clock_name, stage $stage, mode func, scene slow"
puts "parasitics: $parasitics"
if {[info exists spef_file]} {
    with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
    set unannotated [dict create]
    foreach line [lrange [split $annotation "\n"] 1 end] {
        set line [string trim $line]
        if {$line ne ""} {
            dict set unannotated $line 1
        }
    }
    set bare {}
    foreach net_name [dict keys $seen] {
        foreach driver [get_pins -quiet -of_objects [get_nets $net_name] -filter "direction == output"] {
            if {[dict exists $unannotated [get_full_name $driver]]} {
                lappend bare $net_name
            }
        }
    }
    puts "tree nets without parasitics: [llength $bare] of [dict size $seen]"
    foreach net_name [lrange [lsort $bare] 0 9] {
        puts "  $net_name ([llength [load_pins [get_nets $net_name]]] loads)"
    }
}

# ---------------------------------------------------------------- cells on the tree
puts ""
puts "== cells on the tree"
set buffer_count [dict size $buffers]
foreach master [lsort [dict keys $buffer_masters]] {
    puts [format "  %-32s %6d" $master [dict get $buffer_masters $master]]
}
puts [format "  %-32s %6d" "buffers and inverters" $buffer_count]
puts [format "  %-32s %6d" "  of which loads with open output" [dict size $dummies]]
dict for {name master} $dummies {
    puts "  open output: $name ($master)"
}
puts [format "  %-32s %6d" "clock gates" [dict size $gates]]
puts [format "  %-32s %6d" "clock multiplexers" [dict size $muxes]]
dict for {name entry} $muxes {
    lassign $entry pin level inverters passes out_clocks
    set arrival [late_arrival $pin $inverters]
    set state [expr {$passes ? "followed" : "not followed, output carries [join $out_clocks ,]"}]
    puts [format "  mux %s at %s, level %d, arrival %.3f ns, %s" \
        $name [get_name $pin] $level $arrival $state]
}
foreach stray $strays {
    puts "  other load on the tree: $stray"
}

# ---------------------------------------------------------------- levels
set histogram [dict create]
set kinds [dict create]
dict for {pin_name entry} $sinks {
    lassign $entry kind pin level
    dict incr histogram $level
    dict incr kinds $kind
}
set largest_level [tcl::mathfunc::max {*}[dict keys $histogram]]

puts ""
puts "== sinks by level"
puts [format "  flip-flop clock pins %d, SRAM clock pins %d, clock-gate clock pins %d" \
    [expr {[dict exists $kinds flop] ? [dict get $kinds flop] : 0}] \
    [expr {[dict exists $kinds sram] ? [dict get $kinds sram] : 0}] \
    [expr {[dict exists $kinds gate] ? [dict get $kinds gate] : 0}]]
foreach level [lsort -integer [dict keys $histogram]] {
    puts [format "  level %2d %7d" $level [dict get $histogram $level]]
}
puts "  largest level $largest_level"

# One line a sink, for comparing two layouts
if {[info exists ::env(TREE_SINK_FILE)] && $::env(TREE_SINK_FILE) ne ""} {
    set out [open $::env(TREE_SINK_FILE) w]
    puts $out [format "%-64s %-5s %5s %9s  %s" pin kind level arrival gate]
    foreach pin_name [lsort [dict keys $sinks]] {
        lassign [dict get $sinks $pin_name] kind pin level inverters gate
        set arrival "-"
        if {[dict exists $arrivals $pin_name]} {
            set arrival [format %.3f [dict get $arrivals $pin_name]]
        }
        puts $out [format "%-64s %-5s %5d %9s  %s" $pin_name $kind $level $arrival \
            [expr {$gate eq "" ? "-" : $gate}]]
    }
    close $out
    puts "  sinks listed in $::env(TREE_SINK_FILE)"
}

# ---------------------------------------------------------------- trunk
# The trunk ends at the first net with a sink, a gate, a multiplexer or
# more than two buffers on it.
puts ""
puts "== trunk"
puts [format "  %-5s %-40s %-28s %6s %9s" level cell master fanout "load fF"]
set thin_count 0
set trunk_count 0
set trunk_depth 0
set frontier [list [get_nets -of_objects $root]]
while {[llength $frontier] > 0} {
    set frontier [lassign $frontier net]
    set loads [load_pins $net]
    set cells [lmap pin $loads {get_full_name [get_cells -of_objects $pin]}]
    if {[llength $loads] < 1 || [llength $loads] > 2} {
        continue
    }
    set buffered 1
    foreach name $cells {
        if {![dict exists $buffers $name]} {
            set buffered 0
        }
    }
    if {!$buffered} {
        continue
    }
    foreach name $cells {
        lassign [dict get $buffers $name] master level
        set next [output_net [get_cells $name]]
        set fanout [llength [load_pins $next]]
        set load 0.0
        if {$next ne ""} {
            set load [expr {[$next capacitance $scene max] * 1e15}]
        }
        set flag ""
        if {$load < 10.0} {
            set flag "  under 10 fF"
            incr thin_count
        }
        puts [format "  %-5d %-40s %-28s %6d %9.2f%s" $level $name $master $fanout $load $flag]
        incr trunk_count
        set trunk_depth [expr {max($trunk_depth, $level)}]
        if {$next ne ""} {
            lappend frontier $next
        }
    }
}
puts "  trunk cells $trunk_count, deepest at level $trunk_depth, under 10 fF $thin_count"

# ---------------------------------------------------------------- clock gates
puts ""
puts "== clock gates"
puts [format "  %-52s %6s %5s %6s %7s %9s %9s" gate flops srams "level" below "at gate" "at sinks"]
dict for {name entry} [lsort -stride 2 -index 0 $gates] {
    lassign $entry gate_pin gate_level
    set flops 0
    set srams 0
    set below {}
    set behind {}
    dict for {pin_name sink} $sinks {
        lassign $sink kind pin level inverters owner
        if {$owner ne $name} {
            continue
        }
        if {$kind eq "flop"} {
            incr flops
        } elseif {$kind eq "sram"} {
            incr srams
        }
        lappend below [expr {$level - $gate_level}]
        if {[dict exists $arrivals $pin_name]} {
            lappend behind [dict get $arrivals $pin_name]
        }
    }
    set gate_arrival "-"
    if {[dict exists $arrivals [get_full_name $gate_pin]]} {
        set gate_arrival [format %.3f [dict get $arrivals [get_full_name $gate_pin]]]
    }
    set sink_arrival "-"
    set below_range "no load"
    if {[llength $behind] > 0} {
        set sink_arrival [format %.3f [lindex [spread $behind] 2]]
    }
    if {[llength $below] > 0} {
        set low [tcl::mathfunc::min {*}$below]
        set high [tcl::mathfunc::max {*}$below]
        set below_range [expr {$low == $high ? $low : "$low-$high"}]
    }
    puts [format "  %-52s %6d %5d %6d %7s %9s %9s" $name $flops $srams $gate_level $below_range \
        $gate_arrival $sink_arrival]
}

# ---------------------------------------------------------------- latency
set register_arrivals [dict values [dict filter $arrivals script {pin_name late} {
    expr {[lindex [dict get $sinks $pin_name] 0] ne "gate"}}]]
if {[llength $register_arrivals] == 0} {
    error "no arrival of $clock_name at any register clock pin"
}
lassign [spread $register_arrivals] latency_min latency_max latency_mean skew

puts ""
puts "== latency at the register clock pins, late arrival, ns"
puts [format "  registers %d (sinks without an arrival: %d)" [llength $register_arrivals] $unreached]
puts [format "  min %.3f  max %.3f  mean %.3f  skew %.3f" $latency_min $latency_max $latency_mean $skew]

# ---------------------------------------------------------------- port registers
# Registers that capture eq_ready and those that launch the stream outputs
set captures [dict create]
foreach pin [get_fanout -from [get_ports eq_ready] -endpoints_only] {
    foreach clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $pin]] {
        set pin_name [get_full_name $clock_pin]
        if {[dict exists $registers $pin_name]} {
            dict set captures $pin_name 1
        }
    }
}
set launches [dict create]
foreach pin [get_fanin -to [get_ports {eq_valid eq_data[*] eq_last}] -startpoints_only] {
    set pin_name [get_full_name $pin]
    if {[dict exists $registers $pin_name]} {
        dict set launches $pin_name 1
    }
}
set port_pins [dict merge $captures $launches]
set port_arrivals {}
foreach pin_name [dict keys $port_pins] {
    if {[dict exists $arrivals $pin_name]} {
        lappend port_arrivals [dict get $arrivals $pin_name]
    }
}
if {[llength $port_arrivals] == 0} {
    error "no $clock_name register found on the eq_* port paths"
}
lassign [spread $port_arrivals] port_min port_max port_mean port_skew
set off_mean [tcl::mathfunc::max [expr {$latency_mean - $port_min}] [expr {$port_max - $latency_mean}]]

puts ""
puts "== port registers of eq_valid, eq_ready, eq_data, eq_last, late arrival, ns"
puts [format "  registers %d (capture eq_ready %d, launch outputs %d)" [dict size $port_pins] \
    [dict size $captures] [dict size $launches]]
puts [format "  min %.3f  max %.3f  mean %.3f  spread %.3f  farthest from the tree mean %.3f" \
    $port_min $port_max $port_mean $port_skew $off_mean]

# ---------------------------------------------------------------- timer's own view
puts ""
puts "== report_clock_latency and report_clock_skew, slow"
report_clock_latency -clocks $clock_name -scenes slow -digits 3
report_clock_skew -setup -clocks $clock_name -scenes slow -digits 3
report_clock_skew -hold -clocks $clock_name -scenes slow -digits 3

# ---------------------------------------------------------------- summary
puts ""
puts [format "tree %s buffers %d levels %d latency_max %.3f skew %.3f port_skew %.3f" \
    $clock_name $buffer_count $largest_level $latency_max $skew $port_skew]
