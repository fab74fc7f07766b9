# ============================================================================
# spare_cells.tcl  Spare-cell count, mix, macro edges and reach
# ============================================================================

source [file join [file dirname [info script]] read_layout.tcl]
source [file join [file dirname [info script]] spare_list.tcl]

set min_pct      [setting SPARE_MIN_PCT]
set max_pct      [setting SPARE_MAX_PCT]
set edge_depth   [setting SPARE_EDGE_DEPTH]
set macro_halo   [setting SPARE_MACRO_HALO]
set reach_limit  [setting SPARE_REACH]
set clock_port   [setting SPARE_CLOCK_PORT]
set enable_port  [setting SCAN_ENABLE_PORT]
set reset_driver [setting SPARE_RESET_DRIVER]
set list_path    [spare_list_path]
set changed      [expr {$list_path ne ""}]
set used         [dict create]
if {$changed} {
    set used [dict get [load_spare_list spares $list_path] used]
}
set block        [read_layout]
set dbu          [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------- planned mix
# Role and master of every spare cell. The flip-flop may be resized by
# repair, so any drive strength of its kind is taken.
set group_roles {
    tie      sky130_fd_sc_hd__conb_1
    buf_a    sky130_fd_sc_hd__buf_2
    buf_b    sky130_fd_sc_hd__buf_2
    buf_c    sky130_fd_sc_hd__buf_4
    buf_d    sky130_fd_sc_hd__buf_4
    inv_a    sky130_fd_sc_hd__inv_2
    inv_b    sky130_fd_sc_hd__inv_2
    inv_c    sky130_fd_sc_hd__inv_4
    nand2    sky130_fd_sc_hd__nand2_2
    nor2     sky130_fd_sc_hd__nor2_2
    and2     sky130_fd_sc_hd__and2_2
    or2      sky130_fd_sc_hd__or2_2
    xor2     sky130_fd_sc_hd__xor2_2
    nor2b    sky130_fd_sc_hd__nor2b_2
    mux2     sky130_fd_sc_hd__mux2_2
    flop     sky130_fd_sc_hd__sdfrtp_*
    diode_a  sky130_fd_sc_hd__diode_2
    diode_b  sky130_fd_sc_hd__diode_2
}
set edge_roles {
    sram_buf sky130_fd_sc_hd__buf_4
}
set all_roles [dict merge $group_roles $edge_roles]

proc clean_name {name} {
    string map {\\ {}} $name
}

# ---------------------------------------------------------------- cells
# A listed cell is used only where it is a spare of its listed group
set used_cells   [dict create]
set found        [dict create]
set not_spares   {}
set function_x   {}
set function_y   {}
set function_insts {}
set groups       [dict create]
set kinds        [dict create]
set spare_cells  0
set unplaced     0
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set spare [spare_name [$inst getName]]
    set name  [clean_name [$inst getName]]
    if {[dict exists $used $name]} {
        dict set found $name 1
        set listed_group [lindex [dict get $used $name] 0]
        if {$spare eq ""} {
            lappend not_spares "  list $name: [[$inst getMaster] getName] is not a spare cell"
        } elseif {[lindex $spare 0] ne $listed_group} {
            lappend not_spares "  list $name: a spare of group g[lindex $spare 0], listed in g$listed_group"
        } else {
            dict set used_cells $name $inst
        }
    }
    if {$spare ne ""} {
        lassign $spare group role
        incr spare_cells
        if {![$inst isPlaced]} {
            incr unplaced
        }
        dict lappend groups $group [list $role $inst $x $y]
        dict incr kinds [regsub {^sky130_fd_sc_hd__} [[$inst getMaster] getName] {}]
    } elseif {[is_function_cell $inst]} {
        lappend function_x $x
        lappend function_y $y
        lappend function_insts $inst
    }
}
foreach name [dict keys $used] {
    if {![dict exists $found $name]} {
        lappend not_spares "  list $name: no such instance"
    }
}
set function_cells [llength $function_insts]
if {$function_cells == 0 || $spare_cells == 0} {
    puts "spares FAIL $function_cells function cells and $spare_cells spare cells in [setting CHECK_DEF]"
    exit 1
}
if {$unplaced > 0} {
    puts "spares FAIL $unplaced of $spare_cells spare cells are not placed"
    exit 1
}

# ---------------------------------------------------------------- sources
# Walks back from a net through buffers and inverters to a port or to the
# first other cell, and returns {port NAME inverted}, {cell NAME inverted}
# or {fault TEXT}
set traced [dict create]
proc source_of {net} {
    global traced
    if {$net eq "NULL"} {
        return [list fault "unconnected"]
    }
    set key [$net getId]
    if {[dict exists $traced $key]} {
        return [dict get $traced $key]
    }
    set inverted 0
    set seen [dict create]
    while {1} {
        if {[dict exists $seen [$net getId]]} {
            set found [list fault "a loop at net [$net getName]"]
            break
        }
        dict set seen [$net getId] 1
        set drivers {}
        foreach iterm [$net getITerms] {
            if {[pin_direction $iterm] eq "OUTPUT"} {
                lappend drivers $iterm
            }
        }
        set ports {}
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                lappend ports [$bterm getName]
            }
        }
        if {[llength $drivers] + [llength $ports] != 1} {
            set found [list fault "[llength $drivers] cell drivers and [llength $ports] ports on net [$net getName]"]
            break
        }
        if {[llength $ports] == 1} {
            set found [list port [lindex $ports 0] $inverted]
            break
        }
        set inst   [[lindex $drivers 0] getInst]
        set master [[$inst getMaster] getName]
        set input A
        if {[regexp {__(inv|clkinv|bufinv)_\d+$} $master]} {
            set inverted [expr {!$inverted}]
        } elseif {[clean_name [$inst getName]] eq "spare_clock_gate" && [regexp {__sdlclkp_\d+$} $master]} {
            set input CLK
        } elseif {![regexp {__(buf|clkbuf|bufbuf|dlygate\w+|dlymetal\w+|clkdlybuf\w+)_\d+$} $master]} {
            set found [list cell [clean_name [$inst getName]] $inverted]
            break
        }
        set net [[$inst findITerm $input] getNet]
        if {$net eq "NULL"} {
            set found [list fault "[clean_name [$inst getName]] ($master) has no input net"]
            break
        }
    }
    dict set traced $key $found
    return $found
}

proc describe {found} {
    lassign $found kind name inverted
    if {$kind eq "fault"} {
        return $name
    }
    return "$kind $name[expr {$inverted ? { inverted} : {}}]"
}

# A net that reaches nothing beyond the pin itself
proc is_open {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return 1
    }
    expr {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0}
}

# Walks back from a clock net through buffers and inverters, and tells
# whether the spare clock gate drives it
proc behind_spare_gate {net} {
    for {set hops 0} {$net ne "NULL" && $hops < 100} {incr hops} {
        set drivers {}
        foreach iterm [$net getITerms] {
            if {[pin_direction $iterm] eq "OUTPUT"} {
                lappend drivers [$iterm getInst]
            }
        }
        if {[llength $drivers] != 1} {
            return 0
        }
        set inst [lindex $drivers 0]
        if {[clean_name [$inst getName]] eq "spare_clock_gate"} {
            return 1
        }
        if {![regexp {__(buf|clkbuf|bufbuf|inv|clkinv|bufinv)_\d+$} [[$inst getMaster] getName]]} {
            return 0
        }
        set net [[$inst findITerm A] getNet]
    }
    return 0
}

# ---------------------------------------------------------------- mix
# With a list, an unused spare that is connected as if used is also
# counted as in use but not listed
set faults     {}
set bad_groups [dict create]
set unlisted   [dict create]
set tie_nets   [dict create]
set gated      [expr {$changed && [$block findInst spare_clock_gate] ne "NULL"}]
proc fault {group text} {
    global faults bad_groups
    lappend faults "  mix spare_g$group: $text"
    dict set bad_groups $group 1
}
proc in_use {group role before} {
    global faults changed unlisted
    if {$changed && [llength $faults] > $before} {
        dict set unlisted spare_g${group}_$role 1
    }
}

set centres [dict create]
dict for {group members} $groups {
    set roles [dict create]
    set sum_x 0.0
    set sum_y 0.0
    foreach member $members {
        lassign $member role inst x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        dict set roles $role $inst
    }
    dict set centres $group [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}] \
        [dict exists $roles sram_buf]]

    # Roles and masters
    dict for {role inst} $roles {
        if {![dict exists $all_roles $role]} {
            fault $group "unknown role $role ([[$inst getMaster] getName])"
        } elseif {![string match [dict get $all_roles $role] [[$inst getMaster] getName]]} {
            fault $group "$role is [[$inst getMaster] getName], not [dict get $all_roles $role]"
        }
    }
    foreach role [dict keys $group_roles] {
        if {![dict exists $roles $role]} {
            fault $group "no $role"
        }
    }
    if {![dict exists $roles tie]} {
        continue
    }
    set low [[dict get $roles tie] findITerm LO]
    set low [expr {$low eq "NULL" ? "NULL" : [$low getNet]}]
    if {$low eq "NULL"} {
        fault $group "the tie cell has no LO net"
        continue
    }
    set high [[dict get $roles tie] findITerm HI]
    set high [expr {$high eq "NULL" ? "NULL" : [$high getNet]}]
    dict set tie_nets $group [list $low $high]

    # Tied inputs and open outputs
    dict for {role inst} $roles {
        if {$role in {tie flop} || [dict exists $used_cells spare_g${group}_$role]} {
            continue
        }
        set before [llength $faults]
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            switch -- [pin_direction $iterm] {
                INPUT {
                    if {[string match diode_* $role]} {
                        if {![is_open $iterm]} {
                            fault $group "$role $pin is connected (net [[$iterm getNet] getName])"
                        }
                    } elseif {[$iterm getNet] ne $low && ([$iterm getNet] ne $high || $high eq "NULL")} {
                        fault $group "$role $pin is not on the tie's LO or HI net"
                    }
                }
                OUTPUT {
                    if {![is_open $iterm]} {
                        fault $group "$role $pin drives net [[$iterm getNet] getName]"
                    }
                }
            }
        }
        in_use $group $role $before
    }

    # Flip-flop on the core's clock, scan enable and reset, D tied
    if {[dict exists $roles flop] && ![dict exists $used_cells spare_g${group}_flop]} {
        set flop [dict get $roles flop]
        set before [llength $faults]
        set expected [list \
            CLK     [list port $clock_port 0] \
            SCE     [list port $enable_port 0] \
            RESET_B [list cell $reset_driver 0]]
        dict for {pin wanted} $expected {
            set iterm [$flop findITerm $pin]
            set found [expr {$iterm eq "NULL" ? {fault {no such pin}} : [source_of [$iterm getNet]]}]
            if {$found ne $wanted} {
                fault $group "flop $pin comes from [describe $found], not [describe $wanted]"
            }
        }
        set data [$flop findITerm D]
        if {$data eq "NULL" || [$data getNet] ne $low} {
            fault $group "flop D is not on the tie's LO net"
        }
        set scan_in [$flop findITerm SCD]
        set output  [$flop findITerm Q]
        if {$scan_in eq "NULL" || [lindex [source_of [$scan_in getNet]] 0] eq "fault" \
                || $output eq "NULL" || [is_open $output]} {
            fault $group "flop is not on a scan chain (SCD or Q open)"
        }
        set clock [$flop findITerm CLK]
        if {$gated && ($clock eq "NULL" || ![behind_spare_gate [$clock getNet]])} {
            fault $group "flop CLK is not behind spare_clock_gate"
        }
        in_use $group flop $before
    }
}

# ---------------------------------------------------------------- used spares
# Every signal pin of a used spare on exactly its listed net. An input
# left on its group's tie and a flip-flop left on the spare clock are
# counted apart.
set used_faults [dict create wrong {} tied {} clocked {}]
set used_lines  {}
proc used_fault {kind name text} {
    global used_faults used_lines
    dict lappend used_faults $kind $name
    lappend used_lines "  used $name: $text"
}
dict for {name inst} $used_cells {
    lassign [dict get $used $name] group -> pins
    lassign [spare_name $name] -> role
    lassign [expr {[dict exists $tie_nets $group] ? [dict get $tie_nets $group] : {NULL NULL}}] low high
    set master [$inst getMaster]
    foreach iterm [$inst getITerms] {
        if {[pin_direction $iterm] eq "supply"} {
            continue
        }
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        set actual [expr {$net eq "NULL" ? "" : [clean_name [$net getName]]}]
        if {![dict exists $pins $pin]} {
            used_fault wrong $name "$pin is not in the list"
            continue
        }
        set listed [dict get $pins $pin]
        if {$actual eq $listed} {
            if {$role eq "flop" && $pin eq "CLK" && [behind_spare_gate $net]} {
                used_fault clocked $name "CLK is on the spare clock ($actual)"
            }
        } elseif {$net ne "NULL" && ($net eq $low || $net eq $high) && [pin_direction $iterm] eq "INPUT"} {
            used_fault tied $name "$pin is still on the tie net $actual, listed on $listed"
        } else {
            used_fault wrong $name "$pin is on [expr {$actual eq {} ? {no net} : "net $actual"}], listed on $listed"
        }
    }
    foreach pin [dict keys $pins] {
        if {[$master findMTerm $pin] eq "NULL"} {
            used_fault wrong $name "$pin is listed, but [$master getName] has no such pin"
        }
    }
}

# ---------------------------------------------------------------- spare clock gate
# Where the spare flip-flops sit behind their own gate, it must be held off
# in func by its hold register, which a tie keeps at 0, and opened in shift
# by the scan enable
set gate [$block findInst spare_clock_gate]
if {$gate ne "NULL"} {
    set hold [$block findInst spare_clock_gate_hold]
    set held 0
    if {$hold ne "NULL" && [source_of [[$gate findITerm GATE] getNet]] eq [list cell spare_clock_gate_hold 0]} {
        foreach iterm [[[$hold findITerm D] getNet] getITerms] {
            if {[[$iterm getMTerm] getName] eq "LO" && [regexp {__conb_\d+$} [[[$iterm getInst] getMaster] getName]]} {
                set held 1
            }
        }
    }
    if {!$held} {
        lappend faults "  spare clock gate: GATE is not held low by spare_clock_gate_hold with D on a tie"
        dict set bad_groups clock_gate 1
    }
    foreach {pin wanted} [list SCE [list port $enable_port 0] CLK [list port $clock_port 0]] {
        set found [source_of [[$gate findITerm $pin] getNet]]
        if {$found ne $wanted} {
            lappend faults "  spare clock gate: $pin comes from [describe $found], not [describe $wanted]"
            dict set bad_groups clock_gate 1
        }
    }
}

# ---------------------------------------------------------------- macro edges
# Each long edge of a macro needs a group with an SRAM buffer whose centre
# lies within the macro's span and edge_depth beyond its halo
set halo  [expr {$macro_halo * $dbu}]
set depth [expr {$edge_depth * $dbu}]
set edges 0
set missed_edges {}
foreach inst [$block getInsts] {
    if {[cell_kind [$inst getMaster]] ne "macro"} {
        continue
    }
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    if {$x1 - $x0 >= $y1 - $y0} {
        set strips [list \
            north [list $x0 [expr {$y1 + $halo}] $x1 [expr {$y1 + $halo + $depth}]] \
            south [list $x0 [expr {$y0 - $halo - $depth}] $x1 [expr {$y0 - $halo}]]]
    } else {
        set strips [list \
            east [list [expr {$x1 + $halo}] $y0 [expr {$x1 + $halo + $depth}] $y1] \
            west [list [expr {$x0 - $halo - $depth}] $y0 [expr {$x0 - $halo}] $y1]]
    }
    foreach {side strip} $strips {
        incr edges
        lassign $strip sx0 sy0 sx1 sy1
        set covered 0
        dict for {group centre} $centres {
            lassign $centre cx cy buffered
            if {$buffered && $cx >= $sx0 && $cx <= $sx1 && $cy >= $sy0 && $cy <= $sy1} {
                set covered 1
                break
            }
        }
        if {!$covered} {
            lappend missed_edges "  edge [clean_name [$inst getName]] $side: no group with an SRAM buffer within $edge_depth um of the halo"
        }
    }
}
if {$edges == 0} {
    puts "spares FAIL no macro in [setting CHECK_DEF], so no edge to judge"
    exit 1
}

# ---------------------------------------------------------------- reach
# Manhattan distance from each function cell to the nearest group centre
set group_x {}
set group_y {}
set group_names {}
dict for {group centre} $centres {
    lappend group_x [lindex $centre 0]
    lappend group_y [lindex $centre 1]
    lappend group_names spare_g$group
}
set worst -1.0
set worst_index 0
set worst_group ""
set beyond 0
set limit [expr {$reach_limit * $dbu}]
set index 0
foreach px $function_x py $function_y {
    set nearest Inf
    set nearest_group 0
    set at 0
    foreach gx $group_x gy $group_y {
        set distance [expr {abs($px - $gx) + abs($py - $gy)}]
        if {$distance < $nearest} {
            set nearest $distance
            set nearest_group $at
        }
        incr at
    }
    if {$nearest > $limit} {
        incr beyond
    }
    if {$nearest > $worst} {
        set worst $nearest
        set worst_index $index
        set worst_group [lindex $group_names $nearest_group]
    }
    incr index
}
set worst_um [expr {$worst / $dbu}]
set worst_inst [lindex $function_insts $worst_index]

# ---------------------------------------------------------------- report
puts [format "  %-14s %6s" "spare kind" cells]
foreach kind [lsort [dict keys $kinds]] {
    puts [format "  %-14s %6d" $kind [dict get $kinds $kind]]
}
foreach line [lrange $faults 0 9] {
    puts $line
}
if {[llength $faults] > 10} {
    puts "  mix: [expr {[llength $faults] - 10}] more faults"
}
foreach line [lrange $missed_edges 0 9] {
    puts $line
}
foreach line [lrange [concat $used_lines $not_spares] 0 9] {
    puts $line
}
if {[llength $used_lines] + [llength $not_spares] > 10} {
    puts "  used: [expr {[llength $used_lines] + [llength $not_spares] - 10}] more faults"
}
foreach name [lrange [dict keys $unlisted] 0 9] {
    puts "  unlisted $name is in use, but not in the list"
}
puts [format "  reach %.1f um from %s (%s) at (%.1f, %.1f) um to %s, %d function cells beyond %s um" \
    $worst_um [clean_name [$worst_inst getName]] [[$worst_inst getMaster] getName] \
    [expr {[lindex $function_x $worst_index] / $dbu}] [expr {[lindex $function_y $worst_index] / $dbu}] \
    $worst_group $beyond $reach_limit]

# ---------------------------------------------------------------- verdict
set share [expr {100.0 * $spare_cells / $function_cells}]
set count_met [expr {$share >= $min_pct && $share <= $max_pct}]
set reach_met [expr {$worst_um <= $reach_limit}]
set met [expr {$count_met && [dict size $bad_groups] == 0 && [llength $missed_edges] == 0 && $reach_met}]
set change ""
if {$changed} {
    set met [expr {$met && [llength $used_lines] == 0 && [llength $not_spares] == 0}]
    set counts [lmap kind {wrong tied clocked} {llength [lsort -unique [dict get $used_faults $kind]]}]
    set change [format ", %d used spares checked (%d on a wrong net, %d still on a tie, %d on the spare clock), %d unlisted spares in use, %d listed cells not spares of their group" \
        [dict size $used_cells] {*}$counts [dict size $unlisted] [llength $not_spares]]
}
puts [format "spares %s %d spare cells in %d groups, %.2f%% of %d function cells %s %s%% to %s%%, %d of %d groups with a wrong mix (%d faults), %d of %d macro edges without an SRAM buffer group, reach %.1f um %s the limit of %s um" \
    [expr {$met ? "PASS" : "FAIL"}] $spare_cells [dict size $groups] $share $function_cells \
    [expr {$count_met ? "within" : "outside"}] $min_pct $max_pct \
    [dict size $bad_groups] [dict size $groups] [llength $faults] [llength $missed_edges] $edges \
    $worst_um [expr {$reach_met ? "within" : "over"}] $reach_limit]$change
exit [expr {!$met}]
