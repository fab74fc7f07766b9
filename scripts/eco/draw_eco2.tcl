# ============================================================================
# draw_eco2.tcl  ECO 2 layout picture with the change marked
# ============================================================================

set kit_dir $::env(PDK_ROOT)/sky130A/libs.ref
read_lef $kit_dir/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit_dir/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
foreach lef [lsort [glob $::env(SRAM_LEF_DIR)/sky130_sram_*.lef]] {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# ---------------------------------------------------------------- cells and nets of the change
set block [ord::get_db_block]
set used {}
set freed {}
set in [open $::env(SPARE_LIST) r]
while {[gets $in line] >= 0} {
    switch -- [lindex $line 0] {
        used  { lappend used [lindex $line 1] }
        freed { lappend freed [lindex $line 1] }
    }
}
close $in
if {[llength $used] == 0} {
    error "no used spare in $::env(SPARE_LIST)"
}

set nets {}
foreach name $used {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "used spare $name is not in $::env(LAYOUT_DEF)"
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $nets [$net getName]] < 0} {
            lappend nets [$net getName]
        }
    }
}
set others {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^spare_g\d+_} $name] && [lsearch -exact $used $name] < 0} {
        lappend others $name
    }
}
puts "marked: [llength $used] used spares, [llength $nets] of their nets, [llength $freed] freed cells"

# ---------------------------------------------------------------- picture
# Highlights need the window, so the drawing runs inside an unshown GUI.
# Group 0 holds the used spares and freed cells, 1 their nets, 2 the spares
# left. LAYOUT_AREA (x0 y0 x1 y1 in um) draws a window of the layout alone.
set width 1600
if {[info exists ::env(LAYOUT_WIDTH)]} {
    set width $::env(LAYOUT_WIDTH)
}

proc draw_picture {} {
    global used nets others freed width
    foreach name $others {
        gui::highlight_inst $name 2
    }
    foreach name [concat $used $freed] {
        gui::highlight_inst $name 0
    }
    foreach name $nets {
        gui::highlight_net $name 1
    }
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Shape Types/Pins" visible false
    gui::set_display_controls "Misc/Instances/Blockages" visible false
    gui::set_display_controls "Blockages/*" visible false
    gui::set_display_controls "Misc/Background" color "#707070"
    gui::fit
    if {[info exists ::env(LAYOUT_AREA)] && $::env(LAYOUT_AREA) ne ""} {
        save_image -area $::env(LAYOUT_AREA) -width $width [file normalize $::env(LAYOUT_PNG)]
    } else {
        save_image -width $width [file normalize $::env(LAYOUT_PNG)]
    }
}

file delete -force $::env(LAYOUT_PNG)
gui::show draw_picture false
if {![file exists $::env(LAYOUT_PNG)]} {
    error "no picture written to $::env(LAYOUT_PNG)"
}
