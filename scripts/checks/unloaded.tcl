# ============================================================================
# unloaded.tcl  Function cells whose outputs drive no load
# ============================================================================

source [file join [file dirname [info script]] read_layout.tcl]
source [file join [file dirname [info script]] spare_list.tcl]

set listed    [setting UNLOADED_LIST]
set list_path [spare_list_path]
set changed   [expr {$list_path ne ""}]
set used      [dict create]
set freed     [dict create]
if {$changed} {
    set change [load_spare_list unloaded $list_path]
    set used   [dict get $change used]
    set freed  [dict get $change freed]
}
set block     [read_layout]

proc clean_name {name} {
    string map {\\ {}} $name
}

# The hierarchical path of a name, or "" at the top
proc path_of {name} {
    set name [clean_name $name]
    set cut [string last . $name]
    if {$cut < 0} {
        return ""
    }
    string range $name 0 [expr {$cut - 1}]
}

# An output net loads when it reaches a port or another instance's input
proc drives_load {inst} {
    foreach iterm [$inst getITerms] {
        if {[pin_direction $iterm] ni {OUTPUT INOUT}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        if {[llength [$net getBTerms]] > 0} {
            return 1
        }
        foreach load [$net getITerms] {
            if {[$load getInst] ne $inst && [pin_direction $load] in {INPUT INOUT}} {
                return 1
            }
        }
    }
    return 0
}

# Synthesis names its cells _NNNN_, so such a cell takes the path of its
# output net, else of the first named cell or net found behind its inputs
proc unit_path {inst} {
    set path [path_of [$inst getName]]
    if {$path ne ""} {
        return $path
    }
    foreach iterm [$inst getITerms] {
        if {[pin_direction $iterm] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
            set path [path_of [[$iterm getNet] getName]]
            if {$path ne ""} {
                return $path
            }
        }
    }
    set queue [list $inst]
    set seen [dict create $inst 1]
    for {set at 0} {$at < [llength $queue] && $at < 200} {incr at} {
        foreach iterm [[lindex $queue $at] getITerms] {
            if {[pin_direction $iterm] ne "INPUT" || [$iterm getNet] eq "NULL"} {
                continue
            }
            set net [$iterm getNet]
            set path [path_of [$net getName]]
            if {$path ne ""} {
                return $path
            }
            foreach source [$net getITerms] {
                set driver [$source getInst]
                if {[pin_direction $source] ne "OUTPUT" || [dict exists $seen $driver]} {
                    continue
                }
                set path [path_of [$driver getName]]
                if {$path ne ""} {
                    return $path
                }
                dict set seen $driver 1
                lappend queue $driver
            }
        }
    }
    return top
}

# ---------------------------------------------------------------- offenders
# Ties and antenna diodes have no load by design, and neither have the
# buffers and inverters that the router's antenna repair puts on a long net
# in place of diodes (antload<N>), which are counted apart. A change's list adds the
# cells that it freed, set aside where they drive no load, and its used
# spares, which are judged as function cells.
set checked 0
set offenders {}
set antenna_loads 0
set freed_cells {}
set stale {}
set found [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name   [clean_name [$inst getName]]
    if {[dict exists $freed $name]} {
        dict set found $name 1
        if {[drives_load $inst]} {
            lappend stale "  stale $name ($master) is listed as freed, but drives a load"
        } else {
            lappend freed_cells $inst
        }
        continue
    }
    set used_spare [expr {[dict exists $used $name] && [is_spare $inst]}]
    if {!([is_function_cell $inst] || $used_spare) || [regexp {__(conb|diode)_\d+$} $master]} {
        continue
    }
    if {[regexp {^antload\d+$} [clean_name [$inst getName]]] && [regexp {__(clk)?(buf|inv)_\d+$} $master]
            && ![drives_load $inst]} {
        incr antenna_loads
        continue
    }
    incr checked
    if {![drives_load $inst]} {
        lappend offenders $inst
    }
}
foreach name [dict keys $freed] {
    if {![dict exists $found $name]} {
        lappend stale "  stale $name is listed as freed, but is not in the layout"
    }
}
if {$checked == 0} {
    puts "unloaded FAIL no function cell in [setting CHECK_DEF]"
    exit 1
}

# ---------------------------------------------------------------- report
foreach inst [lrange $offenders 0 [expr {$listed - 1}]] {
    puts [format "  %-48s %-28s %s" [clean_name [$inst getName]] [[$inst getMaster] getName] [unit_path $inst]]
}
if {[llength $offenders] > $listed} {
    puts "  [expr {[llength $offenders] - $listed}] more not listed"
}

if {$changed} {
    foreach inst [lrange $freed_cells 0 [expr {$listed - 1}]] {
        set name [clean_name [$inst getName]]
        puts [format "  freed %-42s %-28s %s" $name [[$inst getMaster] getName] [dict get $freed $name]]
    }
    foreach line [lrange $stale 0 [expr {$listed - 1}]] {
        puts $line
    }
}

# ---------------------------------------------------------------- verdict
set met [expr {[llength $offenders] == 0 && [llength $stale] == 0}]
puts "  antenna loads of the router, set aside: $antenna_loads"
if {$changed} {
    puts "  cells freed by the change, set aside: [llength $freed_cells]"
    puts [format "unloaded %s %d of %d function cells and used spares drive no load (ties, antenna diodes and loads, unused spares, fill, tap and decap aside), %d freed cells set aside, %d freed entries stale" \
        [expr {$met ? "PASS" : "FAIL"}] [llength $offenders] $checked [llength $freed_cells] [llength $stale]]
    exit [expr {!$met}]
}
puts [format "unloaded %s %d of %d function cells drive no load (ties, antenna diodes and loads, spares, fill, tap and decap aside)" \
    [expr {$met ? "PASS" : "FAIL"}] [llength $offenders] $checked]
exit [expr {!$met}]
