# ============================================================================
# unit_sizes.tcl  Cells, registers and area of each unit
# ============================================================================

# Registers and SRAM wrappers keep their instance path (u_cg_solver.x), but
# synthesis names its logic cells _NNNN_. Such a cell is given the unit of
# the nearest named cell or net that it drives, found by a search backward
# from every named cell and net at once. Cells with any other name were
# added by placement or repair, and the search passes through them.
proc clean_name {name} {
    string map {\\ {}} $name
}

proc unit_of_name {name} {
    if {[regexp {^(u_[a-z0-9_]+)\.} $name -> unit]} {
        return $unit
    }
    return ""
}

proc is_register {master} {
    regexp {__(s?e?df[a-z]*|s?dfbb[a-z]*)_\d+$} [$master getName]
}

proc unit_sizes {block} {
    set kind   [dict create]
    set owner  [dict create]
    set queue  {}

    # ---------------------------------------------------------------- seeds
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set class  [cell_kind $master]
        if {$class in {tap spacer}} {
            continue
        }
        set name [clean_name [$inst getName]]
        set unit [unit_of_name $name]
        if {$unit ne ""} {
            dict set kind $inst named
            dict set owner $inst $unit
            lappend queue $inst
        } elseif {[regexp {^_\d+_$} $name]} {
            dict set kind $inst logic
        } else {
            dict set kind $inst added
        }
    }
    foreach net [$block getNets] {
        set unit [unit_of_name [clean_name [$net getName]]]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![dict exists $kind $driver] || [dict exists $owner $driver]} {
            continue
        }
        if {$unit eq "" && [llength [$net getBTerms]] > 0} {
            set unit top
        }
        if {$unit ne ""} {
            dict set owner $driver $unit
            lappend queue $driver
        }
    }

    # ---------------------------------------------------------------- backward search
    for {set at 0} {$at < [llength $queue]} {incr at} {
        set inst [lindex $queue $at]
        set unit [dict get $owner $inst]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                continue
            }
            foreach source [$net getITerms] {
                if {![$source isOutputSignal]} {
                    continue
                }
                set driver [$source getInst]
                if {[dict exists $kind $driver] && ![dict exists $owner $driver]} {
                    dict set owner $driver $unit
                    lappend queue $driver
                }
            }
        }
    }

    # ---------------------------------------------------------------- totals
    set rows [dict create]
    dict for {inst class} $kind {
        set master [$inst getMaster]
        if {[cell_kind $master] eq "macro"} {
            continue
        }
        if {$class eq "added"} {
            set row added
        } elseif {[dict exists $owner $inst]} {
            set row [dict get $owner $inst]
        } else {
            set row top
        }
        if {![dict exists $rows $row]} {
            dict set rows $row {0 0 0.0}
        }
        lassign [dict get $rows $row] cells registers area
        dict set rows $row [list [incr cells] [expr {$registers + [is_register $master]}] \
            [expr {$area + [area_um2 $master]}]]
    }
    return $rows
}

proc print_unit_sizes {rows} {
    set total {0 0 0.0}
    foreach row [lsort [dict keys $rows]] {
        lassign [dict get $rows $row] cells registers area
        puts [format "  %-18s %7d cells %6d registers %10.0f um2" $row $cells $registers $area]
        lassign $total all_cells all_registers all_area
        set total [list [expr {$all_cells + $cells}] [expr {$all_registers + $registers}] [expr {$all_area + $area}]]
    }
    puts [format "  %-18s %7d cells %6d registers %10.0f um2" total {*}$total]
}

# ---------------------------------------------------------------- alone
# Run by itself on a netlist (UNIT_NETLIST) or a DEF (CHECK_DEF)
if {[info exists ::env(UNIT_SIZES_MAIN)]} {
    source [file join [file dirname [info script]] read_layout.tcl]
    if {[info exists ::env(UNIT_NETLIST)]} {
        foreach lef [list [setting TECH_LEF] [setting CELL_LEF] {*}[setting MACRO_LEFS]] {
            read_lef [readable $lef]
        }
        read_verilog [readable [setting UNIT_NETLIST]]
        link_design [setting UNIT_TOP]
        set block [ord::get_db_block]
    } else {
        set block [read_layout]
    }
    print_unit_sizes [unit_sizes $block]
}
