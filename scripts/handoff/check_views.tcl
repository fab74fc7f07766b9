#!/usr/bin/env tclsh
# ============================================================================
# check_views.tcl  Ports of every view, outline and pin placement
# ============================================================================

# Usage: tclsh check_views.tcl LEF NETLIST PG_NETLIST DEF LIBERTY...
# One line per item, "ok" or "FAIL"; exits 1 if any item fails.

source [file join [file dirname [info script]] read_views.tcl]

if {[llength $argv] < 5} {
    puts stderr "usage: check_views.tcl LEF NETLIST PG_NETLIST DEF LIBERTY..."
    exit 2
}
set libraries [lassign $argv lef_file netlist pg_netlist def_file]
set design orris_ce
set faults 0

proc item {status name text} {
    global faults
    if {$status ne "ok"} {
        incr faults
    }
    puts [format "%-4s %-22s %s" $status $name $text]
}

# Differences of a view's ports from the LEF's, at most five shown
proc differences {reference other} {
    set found {}
    dict for {name entry} $reference {
        if {![dict exists $other $name]} {
            lappend found "$name missing"
        } elseif {[dict get $other $name] ne $entry} {
            lappend found "$name \[$entry\] in the LEF, \[[dict get $other $name]\] here"
        }
    }
    dict for {name entry} $other {
        if {![dict exists $reference $name]} {
            lappend found "$name extra"
        }
    }
    return $found
}

proc compare {name reference other} {
    set found [differences $reference $other]
    if {[llength $found] == 0} {
        item ok $name "[dict size $reference] ports agree in name, direction and width"
    } else {
        item FAIL $name "[llength $found] differences: [join [lrange $found 0 4] {; }]"
    }
}

# ---------------------------------------------------------------- ports
if {[catch {
    set lef [lef_read $lef_file $design]
    set lef_ports [lef_ports $lef]
    set netlist_ports [verilog_ports $netlist $design]
    set pg_ports [verilog_ports $pg_netlist $design]
    set die [def_die $def_file]
} message]} {
    item FAIL read $message
    puts "views: $faults faults"
    exit 1
}

compare netlist $lef_ports $netlist_ports

# The netlist with supplies adds exactly the two supply ports
set supplies {VDD {inout 0} VSS {inout 0}}
compare pg-netlist [dict merge $lef_ports $supplies] $pg_ports

# Named orris_ce.CORNER.lib (func) or orris_ce.MODE.CORNER.lib
foreach library $libraries {
    set view [join [lrange [split [file rootname [file tail $library]] .] 1 end] /]
    if {[catch {liberty_ports $library $design} liberty]} {
        item FAIL liberty/$view $liberty
    } else {
        compare liberty/$view $lef_ports $liberty
    }
}

# ---------------------------------------------------------------- outline
lassign [dict get $lef size] width height
lassign $die x1 y1 x2 y2
set die_width  [expr {$x2 - $x1}]
set die_height [expr {$y2 - $y1}]
if {abs($width - $die_width) < 0.001 && abs($height - $die_height) < 0.001 && $x1 == 0 && $y1 == 0} {
    item ok outline "LEF size $width x $height um equals the DEF's die"
} else {
    item FAIL outline "LEF size $width x $height um, DEF die $x1 $y1 $x2 $y2"
}

# ---------------------------------------------------------------- pins by edge and layer
# The specification's pin plan: samples west, stream east, the rest north.
# Pins on the east and west edges use the horizontal pin layer, met3, and
# pins on the north edge the vertical one, met2. The supplies are the met5
# straps.
set plan {
    west  met3 27 {smp_valid smp_i smp_q smp_hdr smp_mode}
    east  met3 35 {eq_valid eq_ready eq_data eq_last}
    north met2 97 {*}
}

proc edge_of {shape width height} {
    lassign $shape layer x1 y1 x2 y2
    set touched {}
    if {$x1 <= 0.0005} { lappend touched west }
    if {$x2 >= $width - 0.0005} { lappend touched east }
    if {$y1 <= 0.0005} { lappend touched south }
    if {$y2 >= $height - 0.0005} { lappend touched north }
    return $touched
}

set placed {west 0 east 0 north 0}
set misplaced {}
set supply_faults {}
dict for {name pin} [dict get $lef pins] {
    set shapes [dict get $pin shapes]
    if {[dict get $pin use] in {POWER GROUND}} {
        if {[llength $shapes] == 0} {
            lappend supply_faults "$name has no shape"
        }
        foreach shape $shapes {
            if {[lindex $shape 0] ne "met5"} {
                lappend supply_faults "$name on [lindex $shape 0]"
            }
        }
        continue
    }
    regsub {\[\d+\]$} $name "" base
    foreach {edge layer count ports} $plan {
        if {$ports eq "*" || $base in $ports} {
            break
        }
    }
    if {[llength $shapes] != 1} {
        lappend misplaced "$name has [llength $shapes] shapes"
        continue
    }
    set shape [lindex $shapes 0]
    set touched [edge_of $shape $width $height]
    if {$touched ne $edge || [lindex $shape 0] ne $layer} {
        lappend misplaced "$name on [lindex $shape 0] at [join $touched /] edge, planned $layer $edge"
        continue
    }
    dict incr placed $edge
}
foreach {edge layer count ports} $plan {
    if {[dict get $placed $edge] != $count} {
        lappend misplaced "[dict get $placed $edge] pins on the $edge edge, planned $count"
    }
}
if {[llength $misplaced] == 0} {
    item ok pins "west 27, east 35 and north 97 pins on their planned edge and layer"
} else {
    item FAIL pins "[llength $misplaced] faults: [join [lrange $misplaced 0 4] {; }]"
}
if {[llength $supply_faults] == 0 && [dict exists $lef pins VDD] && [dict exists $lef pins VSS]} {
    item ok supplies "VDD and VSS pins on met5 only"
} else {
    item FAIL supplies "[join [lrange $supply_faults 0 4] {; }]"
}

# Obstructions on every signal layer, none on met5, where the top routes
set blocked [lsort -unique [lmap shape [dict get $lef obstructions] {lindex $shape 0}]]
set missing {}
foreach layer {met1 met2 met3 met4} {
    if {$layer ni $blocked} {
        lappend missing $layer
    }
}
if {[llength $missing] == 0 && "met5" ni $blocked} {
    item ok obstructions "met1 to met4 obstructed, met5 open between the supply pins"
} else {
    item FAIL obstructions "obstructed layers: $blocked"
}

puts "views: $faults faults"
exit [expr {$faults > 0}]
