# ============================================================================
# scan_enable.tcl  Every SCE pin driven by scan_en alone
# ============================================================================

source [file join [file dirname [info script]] read_layout.tcl]

set port_name [setting SCAN_ENABLE_PORT]
set block     [read_layout]

# ---------------------------------------------------------------- drivers
# Walks back from a net to its source. Buffers and delay cells pass the
# value, inverters flip it, and anything else ends the walk as a fault.
proc source_of {net} {
    set inverted 0
    set depth 0
    set seen [dict create]
    while {1} {
        if {$net eq "NULL"} {
            return [list fault "unconnected" $depth]
        }
        if {[dict exists $seen [$net getId]]} {
            return [list fault "a loop at net [$net getName]" $depth]
        }
        dict set seen [$net getId] 1

        set drivers {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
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
            return [list fault "[llength $drivers] cell drivers and [llength $ports] ports on net [$net getName]" $depth]
        }
        if {[llength $ports] == 1} {
            return [list port [lindex $ports 0] $depth $inverted]
        }

        set inst   [[lindex $drivers 0] getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {__(buf|clkbuf|bufbuf|dlygate\w+|dlymetal\w+|clkdlybuf\w+)_\d+$} $master]} {
            set input A
        } elseif {[regexp {__(inv|clkinv|bufinv)_\d+$} $master]} {
            set input A
            set inverted [expr {!$inverted}]
        } else {
            return [list fault "[string map {\\ {}} [$inst getName]] ($master) on net [$net getName]" $depth]
        }
        set pin [$inst findITerm $input]
        if {$pin eq "NULL"} {
            return [list fault "$master has no pin $input" $depth]
        }
        set net [$pin getNet]
        incr depth
    }
}

# ---------------------------------------------------------------- SCE pins
set flops     0
set gates     0
set faults    0
set deepest   0
set plain     0
set nets      [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set enable [$inst findITerm SCE]
    if {$enable eq "NULL"} {
        if {[regexp {__(s?e?df|dfbb)[a-z]*_\d+$} [$master getName]]} {
            incr plain
        }
        continue
    }
    if {[regexp {__sdlclkp_\d+$} [$master getName]]} {
        incr gates
    } else {
        incr flops
    }

    set net [$enable getNet]
    set key [expr {$net eq "NULL" ? "NULL" : [$net getId]}]
    if {![dict exists $nets $key]} {
        dict set nets $key [source_of $net]
    }
    set found [dict get $nets $key]
    set problem ""
    switch -- [lindex $found 0] {
        fault {
            set problem [lindex $found 1]
        }
        port {
            if {[lindex $found 1] ne $port_name} {
                set problem "port [lindex $found 1]"
            } elseif {[lindex $found 3]} {
                set problem "$port_name through an odd number of inverters"
            }
        }
    }
    set deepest [expr {max($deepest, [lindex $found 2])}]
    if {$problem ne ""} {
        incr faults
        if {$faults <= 10} {
            puts "  [string map {\\ {}} [$inst getName]]/SCE: $problem"
        }
    }
}

# ---------------------------------------------------------------- verdict
set checked [expr {$flops + $gates}]
if {$checked == 0} {
    puts "scan-enable FAIL no SCE pin in [setting CHECK_DEF]"
    exit 1
}
puts "  $plain flip-flops without a scan input"
set met [expr {$faults == 0}]
puts [format "scan-enable %s %d of %d SCE pins (%d scan flip-flops, %d clock gates) not driven by %s alone, up to %d buffer stages" \
    [expr {$met ? "PASS" : "FAIL"}] $faults $checked $flops $gates $port_name $deepest]
exit [expr {!$met}]
