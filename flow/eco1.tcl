# ============================================================================
# eco1.tcl  Functional ECO on the released routed layout
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

set start_db     $::env(ECO_START)
set changes_file $::env(ECO_CHANGES)
set stage        $::env(ECO_STAGE)

read_views
read_db $start_db
read_modes
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set db    [ord::get_db]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $conb_padding -right $conb_padding

proc find_instance {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        error "instance $name is not in the layout"
    }
    return $inst
}

proc instance_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ---------------------------------------------------------------- changes
set endpoints {}
set cells {}
set leaves [dict create]
set in [open $changes_file r]
while {[gets $in line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
        continue
    }
    switch -- [lindex $line 0] {
        endpoint { lappend endpoints [lrange $line 1 end] }
        cell     { lappend cells [lrange $line 1 end] }
        leaf     { dict set leaves [lindex $line 1] [lrange $line 2 end] }
        default  { error "unreadable line in $changes_file: $line" }
    }
}
close $in
puts "eco1: [llength $endpoints] end points, [llength $cells] cells to place"
if {[llength $endpoints] == 0} {
    error "no changed end point in $changes_file"
}

# Cells as they stand, to count what the ECO changes
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
global_route -start_incremental

# ---------------------------------------------------------------- nets of the patch
# Leaves are register outputs of the layout; every other net of the cones
# is new
set net_map [dict create]
set touched [dict create]
dict for {name leaf} $leaves {
    lassign $leaf kind first second
    switch -- $kind {
        pin {
            set iterm [[find_instance $first] findITerm $second]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                error "leaf $first/$second has no net"
            }
        }
        port {
            set bterm [$block findBTerm $first]
            if {$bterm eq "NULL"} {
                error "port $first is not in the layout"
            }
            set net [$bterm getNet]
        }
        default {
            error "constant leaf $name: not handled"
        }
    }
    dict set net_map $name $net
    dict set touched [$net getName] 1
}

set count 0
proc patch_net {name} {
    global net_map block count
    if {![dict exists $net_map $name]} {
        set net [odb::dbNet_create $block eco1_net_$count]
        incr count
        dict set net_map $name $net
    }
    return [dict get $net_map $name]
}

# ---------------------------------------------------------------- end points
# Each changed register pin leaves its old net for the patch's
set dead_nets {}
set endpoint_places [dict create]
foreach endpoint $endpoints {
    lassign $endpoint inst_name pin net_name
    set inst [find_instance $inst_name]
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    if {$old ne "NULL"} {
        lappend dead_nets [$old getName]
        dict set touched [$old getName] 1
    }
    set net [patch_net $net_name]
    $iterm connect $net
    dict set endpoint_places $net_name [instance_center $inst]
}

# ---------------------------------------------------------------- cells
set added {}
set index 0
foreach cell $cells {
    lassign $cell name master_name pins
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "no master $master_name"
    }
    set inst [odb::dbInst_create $block $master eco1_$index]
    incr index
    foreach {pin net_name} $pins {
        [$inst findITerm $pin] connect [patch_net $net_name]
    }
    lappend added $inst
}
puts "eco1: [llength $added] cells and $count nets added"

# ---------------------------------------------------------------- dead logic
# Drivers whose every output is left without a load are removed, back to
# registers, macros and ports
proc net_loads {net} {
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    return $loads
}

proc sequential {master} {
    foreach mterm [$master getMTerms] {
        if {[$mterm getName] in {CLK CLK_N GATE GATE_N}} {
            return 1
        }
    }
    return 0
}

set removed {}
while {[llength $dead_nets] > 0} {
    set net [$block findNet [lindex $dead_nets 0]]
    set dead_nets [lrange $dead_nets 1 end]
    if {$net eq "NULL" || [net_loads $net] > 0} {
        continue
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        }
    }
    foreach inst $drivers {
        set master [$inst getMaster]
        if {[$master isBlock] || [sequential $master]} {
            continue
        }
        set busy 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [net_loads [$iterm getNet]] > 0} {
                set busy 1
            }
        }
        if {$busy} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set input [$iterm getNet]
            if {$input ne "NULL" && ![$input isSpecial]} {
                dict set touched [$input getName] 1
                if {[$iterm isInputSignal]} {
                    lappend dead_nets [$input getName]
                }
            }
        }
        lappend removed [$inst getName]
        odb::dbInst_destroy $inst
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        dict unset touched [$net getName]
        odb::dbNet_destroy $net
    }
}
puts "eco1: [llength $removed] cells left without loads removed"

# ---------------------------------------------------------------- placement
# A new cell starts at the mean position of its loads, taken from the end
# points backwards, so that it lands in free space near them; all other
# cells stay locked
proc load_position {inst placed} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} {
            continue
        }
        foreach other [$net getITerms] {
            set load [$other getInst]
            if {$load eq $inst || ![$other isInputSignal]} {
                continue
            }
            if {[dict exists $placed $load] || [$load getPlacementStatus] in {PLACED LOCKED FIRM}} {
                lassign [instance_center $load] x y
                lappend xs $x
                lappend ys $y
            } else {
                return {}
            }
        }
    }
    if {[llength $xs] == 0} {
        return {}
    }
    return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                 [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

set placed [dict create]
set waiting $added
while {[llength $waiting] > 0} {
    set next {}
    foreach inst $waiting {
        set position [load_position $inst $placed]
        if {$position eq {}} {
            lappend next $inst
            continue
        }
        $inst setLocation {*}$position
        $inst setPlacementStatus PLACED
        dict set placed $inst 1
    }
    if {[llength $next] == [llength $waiting]} {
        error "new cells without a placed load: [lmap inst $next {$inst getName}]"
    }
    set waiting $next
}

# ---------------------------------------------------------------- repair of the patch
# The patch's cells come unbuffered from synthesis, and a cone that spans
# the register file and the sequencer needs buffers on its long nets. Every
# cell and every other net of the released layout is held as it is.
# Placement wires read shorter than routed ones, so the repair keeps a
# margin.
set patch_nets [dict create]
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            dict set patch_nets [$net getName] 1
        }
    }
}
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
set held_nets {}
foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $patch_nets [$net getName]]} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}
estimate_parasitics -placement
set electrical_margin 50
repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
set_dont_use $hold_barred
repair_timing -hold -hold_margin $eco_hold_slack
reset_dont_use
set_dont_use [read_dont_use]

foreach net $held_nets {
    $net setDoNotTouch 0
}
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} {
        $inst setDoNotTouch 0
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]] && $inst ni $added} {
        lappend added $inst
    }
}
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] 1
        }
    }
}
puts "eco1: [llength $added] cells after repair"

# ---------------------------------------------------------------- routing
set rewired 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rewired
    }
}
puts "eco1: [dict size $touched] nets touched, $rewired wires removed"
global_route -end_incremental

detailed_route -output_drc [stage_report $stage drc] -droute_end_iter 64 -verbose 1
for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
    repair_antennas $antenna_diode -iterations 5 -ratio_margin 30
    detailed_route -output_drc [stage_report $stage drc] -droute_end_iter 64 -verbose 1
}
puts "eco1 route: [detailed_route_num_drvs] violations"
filler_placement $fill_cells
global_connect

# ---------------------------------------------------------------- changes made
# Fill is removed and placed again around the new cells, so it is counted
# apart from the logic
set after [dict create]
set report [open [stage_report $stage changes] w]
set counts [dict create added 0 removed 0 moved 0 resized 0 kept 0 fill_added 0 fill_removed 0 fill_changed 0]
foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set after $name 1
    set fill [string match FILLER_* $name]
    if {![dict exists $before $name]} {
        dict incr counts [expr {$fill ? "fill_added" : "added"}]
        if {!$fill} {
            puts $report "added   $name [[$inst getMaster] getName] [$inst getLocation]"
        }
        continue
    }
    lassign [dict get $before $name] master location
    if {$fill && ($master ne [[$inst getMaster] getName] || $location ne [$inst getLocation])} {
        dict incr counts fill_changed
    } elseif {$master ne [[$inst getMaster] getName]} {
        dict incr counts resized
        puts $report "resized $name $master [[$inst getMaster] getName]"
    } elseif {$location ne [$inst getLocation]} {
        dict incr counts moved
        puts $report "moved   $name $location [$inst getLocation]"
    } else {
        dict incr counts kept
    }
}
dict for {name item} $before {
    if {![dict exists $after $name]} {
        set fill [string match FILLER_* $name]
        dict incr counts [expr {$fill ? "fill_removed" : "removed"}]
        if {!$fill} {
            puts $report "removed $name [lindex $item 0]"
        }
    }
}
puts $report "nets rewired $rewired"
close $report
puts "eco1: [join [lmap {key value} $counts {string cat $value " " $key}] {, }], $rewired nets rewired"

# ---------------------------------------------------------------- checks
check_placement
check_power_grid -net $power_net
check_power_grid -net $ground_net
if {[check_supply_pins] > 0} {
    error "supply pins are left off the grid"
}
set antennas [check_antennas -report_file [stage_report $stage antenna]]
puts "eco1 wiring: [check_wiring] faults, $antennas antenna violations"

save_stage $stage
write_verilog -remove_cells [physical_masters] $build_dir/${design_top}_$stage.v
report_extracted_timing $stage
