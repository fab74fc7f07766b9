# ============================================================================
# eco.tcl  Timing ECO on the finished layout
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

load_routed_stage 9_finish

set block [ord::get_db_block]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $conb_padding -right $conb_padding

# Clock nets with a pin over the given slew at the slow scenes, as a dict of
# net name to its worst pin's slew and that pin. A pin's net is the one that
# it drives or is driven by, so the net's driver is the cell to size.
proc clock_slew_nets {limit} {
    set nets [dict create]
    foreach pin [get_pins -hierarchical *] {
        if {![sta::is_clock $pin]} {
            continue
        }
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        if {$slew <= $limit} {
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            continue
        }
        set name [get_full_name $net]
        if {![dict exists $nets $name] || $slew > [lindex [dict get $nets $name] 0]} {
            dict set nets $name [list $slew [get_full_name $pin]]
        }
    }
    return $nets
}

# A repeater for every load of a clock net, placed halfway in Manhattan
# distance from the driver's output to the loads' centre, so that either
# new net has about half the wire. Returns the repeater's name.
proc insert_clock_repeater {name master} {
    set block [ord::get_db_block]
    set driver_pin ""
    set loads {}
    foreach pin [get_pins -of_objects [get_nets $name]] {
        if {[get_property $pin direction] eq "output"} {
            set driver_pin $pin
        } else {
            lappend loads $pin
        }
    }
    set centre {0 0}
    foreach pin $loads {
        lassign [pin_centre $block $pin] x y
        set centre [list [expr {[lindex $centre 0] + $x}] [expr {[lindex $centre 1] + $y}]]
    }
    set count [llength $loads]
    lassign [pin_centre $block $driver_pin] dx dy
    set x [expr {round(($dx + [lindex $centre 0] / double($count)) / 2)}]
    set y [expr {round(($dy + [lindex $centre 1] / double($count)) / 2)}]
    insert_buffer -buffer_cell $master -load_pins $loads -buffer_name clkrep_eco -net_name clknet_rep_eco
    set repeater [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [lindex $loads 0]] \
        -filter "direction == output"]]
    set inst [$block findInst [get_full_name $repeater]]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [[$inst findITerm X] getNet] setSigType CLOCK
    return [get_full_name $repeater]
}

# Centre of a pin's shape in database units
proc pin_centre {block pin} {
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    set box [[$inst findITerm [get_property $pin lib_pin_name]] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The cell that drives a net, or an empty string for a port or no driver
proc net_driver {name} {
    foreach pin [get_pins -quiet -of_objects [get_nets $name]] {
        if {[get_property $pin direction] eq "output"} {
            return [get_cells -of_objects $pin]
        }
    }
    return ""
}

# ---------------------------------------------------------------- timing on extracted wires
report_extracted_timing 10_eco_before

set misses {}
foreach scene [get_scenes] {
    set name [get_name $scene]
    if {[worst_slack -max -scene $name] < $eco_setup_slack} {
        lappend misses "$name setup"
    }
    if {[worst_slack -min -scene $name] < $eco_hold_slack} {
        lappend misses "$name hold"
    }
}

# ---------------------------------------------------------------- clock-tree slew
# The tree is built to $clock_build_slew, 90% of the SDC's clock-path
# limit, but the router's antenna repair hangs load cells on clock nets after
# it, and a trunk net of the builder can be long for one stage. A clock net
# with a pin over the build slew on these extracted wires gets a larger
# driver, or a repeater where its driver is the largest clock buffer. Run
# F45 sized the driver alone: a spare-clock trunk net carrying antload7
# read 0.370 ns here and 0.424 ns on sign-off's extraction, and 0.241 ns
# there with a clkbuf_8, but clknet_1_0_0_core_clk, 1.3 mm from a clkbuf_16,
# read 0.385 ns here and just over 0.40 ns there. With its repeater (run
# F46) the worst clock pin read 0.359 ns on sign-off's extraction. That
# extraction reads clock pins of 0.30 ns and more up to 17% slower than
# these wires, so a pin under the build slew here can still be near the
# limit there; the own clock-slew check judges on sign-off's parasitics.
set slow_clock_nets [clock_slew_nets $clock_build_slew]
dict for {name item} $slow_clock_nets {
    puts [format "eco: clock net %s %.3f ns at %s, over %.2f ns" $name {*}$item $clock_build_slew]
}
if {[dict size $slow_clock_nets] > 0} {
    lappend misses "[dict size $slow_clock_nets] clock nets over slew"
}

# ---------------------------------------------------------------- antenna pins
# Gate pins that break the platform's antenna rules on the finished layout
set antenna_pins {}
set in [open $build_dir/9_finish.antenna_pins.txt r]
while {[gets $in line] >= 0} {
    if {[llength $line] == 3} {
        lappend antenna_pins $line
    } elseif {[string trim $line] ne ""} {
        error "unreadable antenna pin line: $line"
    }
}
close $in
if {[llength $antenna_pins] > 0} {
    lappend misses "[llength $antenna_pins] antenna pins"
}

set repaired [expr {[llength $misses] > 0}]
if {!$repaired} {
    puts "eco: nothing to repair, the layout passes unchanged"
} else {
    puts "eco: repairing [join $misses {, }]"

    # Cells as they stand, to find what the repair changes
    set before [dict create]
    foreach inst [$block getInsts] {
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                lappend nets [$net getName]
            }
        }
        dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $nets]
    }

    # ------------------------------------------------------------ repair
    remove_fillers
    global_route -start_incremental

    # Each clock net over the build slew gets the next larger clock buffer as
    # its driver, until the net is within it; a larger input loads the net
    # above, so the nets are found again after each round. The wires keep
    # their extracted parasitics until the touched nets are routed again.
    # A net whose driver is already the largest clock buffer has too long a
    # wire for one stage: its loads get a repeater of that size halfway
    # along, and its new nets are judged once routed.
    set sized {}
    set repeated [dict create]
    set unsizable [dict create]
    set largest [lindex $clock_buffers end]
    for {set round 0} {$round < 4 && [dict size $slow_clock_nets] > 0} {incr round} {
        set changed 0
        dict for {name item} $slow_clock_nets {
            if {[dict exists $repeated $name]} {
                continue
            }
            set driver [net_driver $name]
            if {$driver eq ""} {
                dict set unsizable $name "no driving cell"
                continue
            }
            set master [get_property $driver ref_name]
            set index [lsearch -exact $clock_buffers $master]
            if {$index < 0} {
                dict set unsizable $name "driver [get_full_name $driver] is $master"
                continue
            }
            if {$master ne $largest} {
                set larger [lindex $clock_buffers [expr {$index + 1}]]
                replace_cell $driver $larger
                lappend sized "[get_full_name $driver] $master to $larger"
                incr changed
                continue
            }
            set repeater [insert_clock_repeater $name $largest]
            set load_net [get_full_name [get_nets -of_objects [get_pins $repeater/X]]]
            dict set repeated $name [list $repeater $load_net]
            dict set repeated $load_net {}
            incr changed
        }
        if {!$changed} {
            break
        }
        set slow_clock_nets [dict filter [clock_slew_nets $clock_build_slew] script {name item} {
            expr {![dict exists $repeated $name]}
        }]
    }
    foreach item $sized {
        puts "eco: clock driver $item"
    }
    set split 0
    dict for {name item} $repeated {
        if {[llength $item] == 2} {
            puts "eco: clock net $name split by repeater [lindex $item 0] ($largest), which drives its loads on [lindex $item 1]"
            incr split
        }
    }
    dict for {name item} $slow_clock_nets {
        set reason [expr {[dict exists $unsizable $name] ? [dict get $unsizable $name] : "sizing rounds spent"}]
        puts [format "eco: clock net %s left at %.3f ns at %s: %s" $name {*}$item $reason]
    }
    puts "eco: [llength $sized] clock drivers sized, $split clock nets split,\
        [dict size $slow_clock_nets] clock nets left over $clock_build_slew ns"

    repair_timing -setup -setup_margin $eco_setup_slack {*}$repair_setup_narrow

    # An end that setup repair leaves short behind a late launch clock gets
    # its register's clock delayed by one clock buffer, where the register's
    # hold and its own paths can give that time (run F33: the Gram builder's
    # distance[6], launched 0.53 ns after it is captured)
    set delayed 0
    foreach end [find_timing_paths -path_delay max -scenes {slow shift_slow} -slack_max $eco_setup_slack \
            -group_path_count 100 -endpoint_path_count 1] {
        set pin [get_property $end endpoint]
        set inst [get_cells -quiet -of_objects $pin]
        if {$inst eq "" || ![regexp {__s?dfr?[a-z]*_\d+$} [get_property $inst ref_name]]} {
            continue
        }
        set clock_pin [get_pins -quiet [get_full_name $inst]/CLK]
        set output [get_pins -quiet [get_full_name $inst]/Q]
        if {$clock_pin eq "" || $output eq ""} {
            continue
        }
        set hold_slack  [get_property $pin slack_min]
        set setup_after [get_property $output slack_max]
        if {$hold_slack < $eco_clock_delay_room || $setup_after < $eco_clock_delay_room} {
            puts [format "eco: %s short, but hold %.3f and onward setup %.3f ns leave no room" \
                [get_full_name $pin] $hold_slack $setup_after]
            continue
        }
        insert_buffer -buffer_cell $eco_clock_delay_cell -load_pins $clock_pin \
            -buffer_name clkdelay_eco -net_name clknet_delay_eco
        incr delayed
    }
    puts "eco: $delayed registers with a clock delayed by $eco_clock_delay_cell"
    set_dont_use $hold_barred
    repair_timing -hold -hold_margin $eco_hold_slack
    reset_dont_use
    set_dont_use [read_dont_use]

    # Hold repair can leave a few ends short; each gets the delay cell in front
    set short [dict create]
    foreach scene {fast shift_fast} {
        foreach end [find_timing_paths -path_delay min -scenes $scene -slack_max $eco_hold_slack \
                -group_path_count 1000 -endpoint_path_count 1] {
            dict set short [get_full_name [get_property $end endpoint]] 1
        }
    }
    foreach pin [dict keys $short] {
        insert_buffer -buffer_cell $eco_delay_cell -load_pins [get_pins $pin] \
            -buffer_name hold_eco -net_name hold_eco_net
    }
    puts "eco: [dict size $short] ends padded with $eco_delay_cell"

    # A diode beside each listed gate pin, on its net. An SRAM pin's LEF gate
    # area is small and its wire comes far on met4: three diodes still left
    # one such pin 22% over its side-area ratio in an ECO trial, so a macro
    # pin gets a buffer at the pin, which leaves it a short net, and the
    # diode goes on the buffer's input.
    set diode_master [[ord::get_db] findMaster $antenna_diode]
    set diodes 0
    set pin_buffers 0
    foreach item $antenna_pins {
        lassign $item net_name inst_name pin_name
        set sink [$block findInst $inst_name]
        if {$sink eq "NULL"} {
            set sink [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
        }
        set net [$block findNet $net_name]
        if {$sink eq "NULL" || $net eq "NULL"} {
            error "antenna pin $inst_name/$pin_name on $net_name is not in the layout"
        }
        set iterm [$sink findITerm $pin_name]
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {[[$sink getMaster] isBlock]} {
            insert_buffer -buffer_cell $antenna_pin_buffer -load_pins [get_pins [$sink getName]/$pin_name] \
                -buffer_name antenna_buf -net_name antenna_net
            foreach driver [[$iterm getNet] getITerms] {
                if {[$driver isOutputSignal]} {
                    [$driver getInst] setLocation $x $y
                    [$driver getInst] setPlacementStatus PLACED
                }
            }
            incr pin_buffers
        }
        set diode [odb::dbInst_create $block $diode_master antenna_eco_$diodes]
        [$diode findITerm DIODE] connect $net
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        incr diodes
    }
    puts "eco: $pin_buffers macro pins buffered"
    puts "eco: $diodes antenna diodes placed"

    # Only new and resized cells may move in legalization
    set fixed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
                && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend fixed $inst
        }
    }
    detailed_placement
    foreach inst $fixed {
        $inst setPlacementStatus PLACED
    }

    # ------------------------------------------------------------ touched nets
    # Nets of new, resized, moved or removed cells lose their wires and are
    # routed again from the incremental global route
    set touched [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name]} {
            lassign [dict get $before $name] master location
            dict unset before $name
            if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} {
                continue
            }
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] 1
            }
        }
    }
    dict for {name item} $before {
        foreach net [lindex $item 2] {
            dict set touched $net 1
        }
    }
    set rewired 0
    foreach name [dict keys $touched] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr rewired
        }
    }
    puts "eco: [dict size $touched] nets touched, $rewired wires removed"
    global_route -end_incremental

    # ------------------------------------------------------------ route and fill
    # Long nets routed again can break the antenna rule anew
    detailed_route -output_drc [stage_report 10_eco drc] -droute_end_iter 64 -verbose 1
    for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
        repair_antennas $antenna_diode -iterations 5 -ratio_margin 30
        detailed_route -output_drc [stage_report 10_eco drc] -droute_end_iter 64 -verbose 1
    }
    puts "eco route: [detailed_route_num_drvs] violations"
    filler_placement $fill_cells
    global_connect
}

# ---------------------------------------------------------------- checks
check_placement
check_power_grid -net $power_net
check_power_grid -net $ground_net
if {[check_supply_pins] > 0} {
    error "supply pins are left off the grid"
}
set antennas [check_antennas -report_file [stage_report 10_eco antenna]]
puts "eco wiring: [check_wiring] faults, $antennas antenna violations"
if {[report_hold_buffers] >= $hold_area_limit} {
    error "hold buffers exceed their share of standard-cell area"
}

save_stage 10_eco
write_verilog -remove_cells [physical_masters] $build_dir/${design_top}_eco.v

if {$repaired} {
    report_extracted_timing 10_eco
    set slow_clock_nets [clock_slew_nets $clock_build_slew]
    dict for {name item} $slow_clock_nets {
        puts [format "eco after: clock net %s %.3f ns at %s, over %.2f ns" $name {*}$item $clock_build_slew]
    }
    puts "eco after: [dict size $slow_clock_nets] clock nets over $clock_build_slew ns on the extracted wires"
}
