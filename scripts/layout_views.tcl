#!/usr/bin/env tclsh
# ============================================================================
# layout_views.tcl  Run-time cell and SRAM views for the layout flow
# ============================================================================
# Usage: tclsh scripts/layout_views.tcl OUT_DIR LEF_OR_LIB ...

lassign $argv out_dir
set sources [lrange $argv 1 end]
file mkdir $out_dir

# LEF: antenna gate area on every input pin
# The kit's SRAM abstracts carry no antenna values, so nets into them could
# break the antenna rule unseen. A nominal gate area lets the router repair.
proc lef_copy {source target} {
    set in [open $source r]
    set out [open $target w]
    set pin ""
    while {[gets $in line] >= 0} {
        puts $out $line
        if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
            set pin $name
        } elseif {$pin ne "" && [regexp {^\s*DIRECTION\s+INPUT\s*;} $line]} {
            puts $out "      ANTENNAGATEAREA 0.06 ;"
            set pin ""
        }
    }
    close $in
    close $out
}

# Standard-cell LEF: the antenna diode as sign-off sees it
# The kit's cell LEF gives the diode's pin a gate area of 0.4347 um2 besides
# its diffusion area; the flow platform's LEF, by which sign-off judges
# antennas, gives it the diffusion area only. With the gate area, every diode
# that the router's repair adds also lowers the net's ratio, so that repair
# stops short of sign-off's rules. The copy drops that one line; all other
# antenna values of the two LEFs are equal.
proc cell_lef_copy {source target} {
    set in [open $source r]
    set out [open $target w]
    set macro ""
    set dropped 0
    while {[gets $in line] >= 0} {
        if {[regexp {^\s*MACRO\s+(\S+)} $line -> name]} {
            set macro $name
        }
        if {$macro eq "sky130_fd_sc_hd__diode_2" && [regexp {^\s*ANTENNAGATEAREA\s} $line]} {
            incr dropped
            continue
        }
        puts $out $line
    }
    close $in
    close $out
    if {$dropped != 1} {
        error "expected one gate area on the diode in $source, found $dropped"
    }
}

# Liberty: drop the 0.04 ns transition limit on input pins
# No cell of the library can meet it, and repair stops on it. The SDC sets
# its own limit on these pins instead.
proc lib_copy {source target} {
    set in [open $source r]
    set out [open $target w]
    set dropped 0
    while {[gets $in line] >= 0} {
        if {[regexp {^\s*max_transition\s*:\s*0\.04\s*;} $line]} {
            incr dropped
            continue
        }
        puts $out $line
    }
    close $in
    close $out
    if {$dropped == 0} {
        error "no 0.04 ns limit found in $source"
    }
}

foreach source $sources {
    set target [file join $out_dir [file tail $source]]
    switch -glob -- [file tail $source] {
        sky130_fd_sc_hd.lef { cell_lef_copy $source $target }
        *.lef   { lef_copy $source $target }
        *.lib   { lib_copy $source $target }
        default { error "unknown view $source" }
    }
    puts "wrote $target"
}
