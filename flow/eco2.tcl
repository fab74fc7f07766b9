# ============================================================================
# eco2.tcl  ECO 2 netlist change on release 3.1's routed layout
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] eco2_settings.tcl]

set start_db    $::env(ECO_START)
set edits_file  $::env(ECO_EDITS)
set spares_file $::env(ECO_SPARES)
set out_dir     $::env(FLOW_BUILD)

read_views
read_db $start_db
read_modes
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------- cell census
# Every cell's master, place and orientation before the change
set census [dict create]
foreach inst [$block getInsts] {
    dict set census [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# ---------------------------------------------------------------- connections
set changed [dict create]

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco2: instance $name is not in the layout"
    }
    return $inst
}

proc net_named {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        if {![string match eco2_* $name]} {
            error "eco2: net $name is not in the layout"
        }
        set net [odb::dbNet_create $block $name]
    }
    return $net
}

# Spare cells are dont_touch; each keeps that once it is rewired
proc reconnect {inst_name pin net_name} {
    set inst [find_inst $inst_name]
    set touch [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco2: $inst_name has no pin $pin"
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set ::changed [$old getName] 1
        set old_touch [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $old_touch
    }
    set net [net_named $net_name]
    set net_touch [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $net_touch
    $inst setDoNotTouch $touch
    dict set ::changed [$net getName] 1
}

set flag_insts {}
proc flag {inst_name} {
    lappend ::flag_insts $inst_name
}

source $edits_file
if {[llength $flag_insts] == 0} {
    error "eco2: the edits name no register of the change"
}

# ---------------------------------------------------------------- clock leaves of the registers
# Only leaves of the free-running core clock qualify: every cell from the
# leaf up to the clock port is a clock buffer or inverter.
proc free_running {net} {
    for {set level 0} {$level < 40} {incr level} {
        if {[$net getBTerms] ne ""} {
            return [expr {[[lindex [$net getBTerms] 0] getName] eq "core_clk"}]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return 0
        }
        set master [[[$driver getInst] getMaster] getName]
        if {![regexp {__clk(buf|inv)_\d+$} $master]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 0
}

set freed {}
set flag_leaf [dict create]
estimate_parasitics -placement
foreach flag_inst $flag_insts {
    set flag [find_inst $flag_inst]
    set flag_clock [$flag findITerm CLK]
    set spare_leaf [$flag_clock getNet]
    set flag_box [$flag getBBox]
    set flag_x [expr {([$flag_box xMin] + [$flag_box xMax]) / 2}]
    set flag_y [expr {([$flag_box yMin] + [$flag_box yMax]) / 2}]

    set candidates {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" && ![string match clknet_* [$net getName]]} {
            continue
        }
        set sinks 0
        set registers 0
        set nearest 1e12
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            incr sinks
            if {[[$iterm getMTerm] getName] eq "CLK" && [string match *df* [[[$iterm getInst] getMaster] getName]]} {
                incr registers
            }
            set box [[$iterm getInst] getBBox]
            set d [expr {abs(([$box xMin] + [$box xMax]) / 2 - $flag_x) + abs(([$box yMin] + [$box yMax]) / 2 - $flag_y)}]
            set nearest [expr {min($nearest, $d)}]
        }
        if {$registers == 0 || $registers != $sinks || $sinks >= $leaf_max_sinks} {
            continue
        }
        if {$nearest > $leaf_max_distance * $dbu || ![free_running $net]} {
            continue
        }
        lappend candidates [list [$net getName] $sinks [expr {$nearest / double($dbu)}]]
    }
    set candidates [lrange [lsort -real -index 2 $candidates] 0 [expr {$leaf_candidates - 1}]]
    if {[llength $candidates] == 0} {
        error "eco2: no free-running core clock leaf within $leaf_max_distance um of $flag_inst"
    }

    # Each candidate is timed on estimated wires: the flag's own paths, its scan
    # links included, setup at the slow scenes and hold at the fast ones
    estimate_parasitics -placement
    set flag_pins [list [get_pins $flag_inst/D] [get_pins $flag_inst/SCD]]
    set best ""
    foreach candidate $candidates {
        lassign $candidate leaf sinks distance
        $flag_clock disconnect
        $flag_clock connect [$block findNet $leaf]
        estimate_parasitics -placement
        set worst {}
        foreach {side scenes} {max {slow shift_slow} min {fast shift_fast}} {
            foreach scene $scenes {
                set into [find_timing_paths -to $flag_pins -path_delay $side -scenes $scene]
                set from [find_timing_paths -from [get_cells $flag_inst] -path_delay $side -scenes $scene]
                foreach path [concat $into $from] {
                    lappend worst [get_property $path slack]
                    if {[info exists ::env(ECO2_DEBUG)]} {
                        puts "  $scene $side [get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]] [get_property $path slack]"
                    }
                }
            }
        }
        set score [tcl::mathfunc::min {*}$worst]
        puts [format "eco2 leaf %-28s sinks %2d distance %5.1f um worst flag slack %7.3f ns" $leaf $sinks $distance $score]
        if {$best eq "" || $score > [lindex $best 1]} {
            set best [list $leaf $score $sinks $distance]
        }
    }
    lassign $best leaf score sinks distance
    $flag_clock disconnect
    $flag_clock connect [$block findNet $leaf]
    dict set changed $leaf 1
    dict set changed [$spare_leaf getName] 1
    dict set flag_leaf $flag_inst $leaf
    puts [format "eco2 clock of %s: %s (%d sinks, %.1f um), worst slack %.3f ns" $flag_inst $leaf $sinks $distance $score]

    # The spare branch buffer above the register is freed when it drives no other sink
    set loads 0
    foreach iterm [$spare_leaf getITerms] {
        if {![$iterm isOutputSignal]} {
            incr loads
        } else {
            set branch [[$iterm getInst] getName]
        }
    }
    if {$loads == 0} {
        lappend freed [list $branch $flag_inst $leaf]
    }
}

# ---------------------------------------------------------------- nothing else changed
set faults 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $census $name]} {
        puts "eco2: added cell $name"
        incr faults
    } elseif {[dict get $census $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        puts "eco2: moved or resized cell $name"
        incr faults
    }
}
if {[dict size $census] != [llength [$block getInsts]] || $faults > 0} {
    error "eco2: cells were added, removed, moved or resized"
}

# ---------------------------------------------------------------- unroute the changed nets
set rerouted [lsort [dict keys $changed]]
foreach name $rerouted {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

set out [open $out_dir/11_eco2.nets.txt w]
puts $out "# Nets of the change, routed again by flow/eco2_route.tcl"
puts $out [join $rerouted "\n"]
close $out

# The used spares with the flag's clock, and the cell that the change freed
set in [open $spares_file r]
set lines [split [string trimright [read $in]] "\n"]
close $in
set out [open $out_dir/11_eco2.spares.txt w]
foreach line $lines {
    if {[lindex $line 0] eq "used" && [dict exists $flag_leaf [lindex $line 1]]} {
        append line " CLK=[dict get $flag_leaf [lindex $line 1]]"
    }
    puts $out $line
}
foreach item $freed {
    lassign $item cell register leaf
    puts $out "freed $cell spare clock branch buffer of $register, which now takes its clock from $leaf"
}
close $out

if {[info exists ::env(ECO2_DEBUG)]} {
    write_db $out_dir/tmp.odb
}
write_def $out_dir/11_eco2.patched.def
write_verilog $out_dir/11_eco2.patched.v
puts "eco2: [llength $rerouted] nets to route, [llength $freed] cells freed"
