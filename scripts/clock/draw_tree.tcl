# ============================================================================
# draw_tree.tcl  Layout picture with the core_clk tree highlighted
# ============================================================================

set kit_dir $::env(PDK_ROOT)/sky130A/libs.ref
read_lef $kit_dir/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit_dir/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
foreach lef [lsort [glob $::env(SRAM_LEF_DIR)/sky130_sram_*.lef]] {
    read_lef $lef
}
read_liberty $kit_dir/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_def $::env(LAYOUT_DEF)

set block [ord::get_db_block]
set port [$block findBTerm core_clk]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "no core_clk port with a net in $::env(LAYOUT_DEF)"
}

# ---------------------------------------------------------------- cell kinds
# The Liberty decides what a buffer or an inverter is; the SRAMs have no
# cell there and count as sinks.
set kinds [dict create]
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        dict set kinds [$master getName] sink
    }
}
foreach master_name [dict keys $kinds] {
    set cell [get_lib_cells -quiet */$master_name]
    if {[string match sky130_fd_sc_hd__sdlclkp_* $master_name]} {
        dict set kinds $master_name gate
    } elseif {[string match sky130_fd_sc_hd__mux2_* $master_name]} {
        dict set kinds $master_name mux
    } elseif {[llength $cell] == 1 && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
        dict set kinds $master_name buffer
    }
}

# ---------------------------------------------------------------- walk the tree
# Buffers and gates pass the clock on. A multiplexer is drawn but not
# followed, because its output carries the sample or register clock in the
# functional mode.
set tree_nets [dict create]
set tree_cells [dict create]
set queue [list [$port getNet]]
while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[dict exists $tree_nets [$net getName]]} {
        continue
    }
    dict set tree_nets [$net getName] 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set kind [dict get $kinds [[$inst getMaster] getName]]
        if {$kind eq "sink"} {
            continue
        }
        dict set tree_cells [$inst getName] $kind
        if {$kind eq "mux"} {
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend queue [$output getNet]
            }
        }
    }
}

set counts [dict create buffer 0 gate 0 mux 0]
dict for {name kind} $tree_cells {
    dict incr counts $kind
}
if {[dict get $counts buffer] + [dict get $counts gate] == 0} {
    error "no clock buffer or gate on core_clk in $::env(LAYOUT_DEF)"
}
puts [format "core_clk tree: %d nets, %d buffers and inverters, %d clock gates, %d multiplexers" \
    [dict size $tree_nets] [dict get $counts buffer] [dict get $counts gate] [dict get $counts mux]]

# ---------------------------------------------------------------- picture
# Highlights need the window, so the drawing runs inside an unshown GUI
# that closes when the script ends.
set width 1600
if {[info exists ::env(LAYOUT_WIDTH)]} {
    set width $::env(LAYOUT_WIDTH)
}

proc draw_picture {} {
    global tree_nets tree_cells width

    # Groups: 0 the tree's nets (green), 1 buffers (yellow), 2 clock gates
    # (cyan), 3 multiplexers (magenta)
    foreach name [dict keys $tree_nets] {
        gui::highlight_net $name 0
    }
    set groups {buffer 1 gate 2 mux 3}
    dict for {name kind} $tree_cells {
        gui::highlight_inst $name [dict get $groups $kind]
    }

    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Shape Types/Pins" visible false
    gui::set_display_controls "Misc/Instances/Blockages" visible false
    gui::set_display_controls "Blockages/*" visible false

    # Cell outlines are drawn in a fixed light grey, so a grey background
    # is what dims them.
    gui::set_display_controls "Misc/Background" color "#707070"
    gui::fit
    save_image -width $width [file normalize $::env(LAYOUT_PNG)]
}

file delete -force $::env(LAYOUT_PNG)
gui::show draw_picture false
if {![file exists $::env(LAYOUT_PNG)]} {
    error "no picture written to $::env(LAYOUT_PNG)"
}
