# ============================================================================
# endpoint_record.tcl  Endpoints by path group and unit
# ============================================================================
# Run by the router on a stage database: FLOW_BUILD, SDC_FILE, DONT_USE_FILE
# and RECORD_STAGE in the environment, RECORD_SPEF and RECORD_SPEF_MIN
# optional (maximum and minimum RC SPEF of that stage).

source [file join [file dirname [info script]] .. .. flow common.tcl]
set_thread_count 4

set stage $::env(RECORD_STAGE)
if {![file exists $build_dir/$stage.odb]} {
    error "endpoint_record.tcl: no database $build_dir/$stage.odb"
}
load_routed_stage $stage

# ---------------------------------------------------------------- parasitics
if {[info exists ::env(RECORD_SPEF)] && $::env(RECORD_SPEF) ne ""} {
    foreach scene {slow shift_slow} {
        read_spef -corner $scene $::env(RECORD_SPEF)
    }
    foreach scene {fast shift_fast} {
        read_spef -corner $scene $::env(RECORD_SPEF_MIN)
    }
    set parasitics "extracted, $::env(RECORD_SPEF) and $::env(RECORD_SPEF_MIN)"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}
puts "record $stage, parasitics $parasitics"

# ---------------------------------------------------------------- classification
proc pin_kind {pin} {
    if {[sta::Pin_is_top_level_port $pin]} {
        return port
    }
    set master [get_property [get_cells -of_objects $pin] ref_name]
    set name   [get_property $pin lib_pin_name]
    if {[string match sky130_sram_* $master]} {
        return macro
    }
    if {[string match *sdlclkp* $master] && $name eq "GATE"} {
        return gate
    }
    if {$name in {RESET_B SET_B}} {
        return async
    }
    if {$name in {SCD SCE}} {
        return scan
    }
    return register
}

proc path_group {path start end} {
    set group [$path path_group_name]
    set from [pin_kind $start]
    set to   [pin_kind $end]
    if {$group eq "path delay"} {
        return crossing
    }
    if {$to eq "async" || $group eq "asynchronous"} {
        return reset
    }
    if {$from eq "port" || $to eq "port"} {
        return port
    }
    if {$from eq "macro"} {
        return sram_read
    }
    if {$to eq "macro"} {
        return sram_input
    }
    if {$to eq "gate"} {
        return gate_enable
    }
    return register
}

proc unit_of {pin} {
    if {[sta::Pin_is_top_level_port $pin]} {
        return port
    }
    set name [get_full_name $pin]
    set first [lindex [split $name ./] 0]
    if {[string match u_* $first]} {
        return $first
    }
    return top
}

# Cells on the data path, and how many of them only buffer or invert
proc logic_depth {path} {
    set cells 0
    set buffers 0
    foreach point [lrange [get_property $path points] 1 end] {
        set pin [get_property $point pin]
        if {[sta::Pin_is_top_level_port $pin] || [get_property $pin direction] ne "output"} {
            continue
        }
        incr cells
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {[regexp {__(buf|clkbuf|inv|clkinv)_} $master]} {
            incr buffers
        }
    }
    return [list $cells $buffers]
}

# ---------------------------------------------------------------- endpoints
set bins {0.0 0.1 0.2 0.3 0.5 1.0 2.0}
foreach {scene mode side} {slow func max shift_slow shift max fast func min shift_fast shift min} {
    set paths [find_timing_paths -path_delay $side -scenes $scene -slack_max 1e9 \
        -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
    set histogram [dict create]
    set groups [dict create]
    set units [dict create]
    foreach path $paths {
        set slack [get_property $path slack]
        set start [get_property $path startpoint]
        set end   [get_property $path endpoint]
        set bin "2.0"
        set low "<0"
        foreach edge $bins {
            if {$slack < $edge} {
                set bin "$low"
                break
            }
            set low $edge
        }
        dict incr histogram $bin
        set group [path_group $path $start $end]
        set unit  [unit_of $end]
        foreach {table key} [list groups $group units $unit] {
            if {![dict exists [set $table] $key]} {
                lassign [logic_depth $path] cells buffers
                dict set $table $key [list 0 0 $slack [get_full_name $start] [get_full_name $end] $cells $buffers 0]
            }
            set entry [dict get [set $table] $key]
            lset entry 7 [expr {[lindex $entry 7] + 1}]
            if {$slack < 0.3} {
                lset entry 1 [expr {[lindex $entry 1] + 1}]
            }
            if {$slack < 0} {
                lset entry 0 [expr {[lindex $entry 0] + 1}]
            }
            dict set $table $key $entry
        }
    }

    puts ""
    set check [expr {$side eq "max" ? "setup and recovery" : "hold and removal"}]
    puts "$check endpoints, $mode mode, $scene scene: [llength $paths]"
    puts [format "  %-12s %8s" "slack ns" endpoints]
    foreach bin [list <0 {*}$bins] high [list {*}$bins ""] {
        set count [expr {[dict exists $histogram $bin] ? [dict get $histogram $bin] : 0}]
        if {$bin eq "<0"} {
            set label "below 0"
        } elseif {$high eq ""} {
            set label "$bin and up"
        } else {
            set label "$bin to $high"
        }
        puts [format "  %-12s %8d" $label $count]
    }
    foreach {title table} {"path group" groups unit units} {
        puts ""
        puts [format "  %-14s %6s %6s %6s %8s  %s" $title all "<0" "<+0.3" worst "worst path (cells, of them buffers)"]
        foreach key [lsort [dict keys [set $table]]] {
            lassign [dict get [set $table] $key] failing near worst start end cells buffers all
            puts [format "  %-14s %6d %6d %6d %8.3f  %s -> %s (%d, %d)" $key $all $failing $near $worst $start $end $cells $buffers]
        }
    }
}
