# ============================================================================
# gate_timing.tcl  Slack at clock gates, SRAM pins and read data
# ============================================================================
# Run in openroad for one mode and one corner, with SIGNOFF_MODE and
# SIGNOFF_CORNER set. Fails when a group has no timed pin or a slack is
# negative.

source [file join [file dirname [info script]] read_layout.tcl]

set mode   [setting SIGNOFF_MODE]
set corner [setting SIGNOFF_CORNER]
set block  [read_layout]

# ---------------------------------------------------------------- views
foreach lib [list [setting CORNER_LIB] {*}[setting MACRO_LIBS]] {
    read_liberty [readable $lib]
}
set ::clock_tree_built 1
foreach sdc [setting SDC_FILES] {
    read_sdc [readable $sdc]
}
read_spef [readable [setting CORNER_SPEF]]

# ---------------------------------------------------------------- groups
# Read data is followed through the buffers that the repair puts on a net,
# so that the register behind each one is timed too. Antenna diodes on a
# net have no timing arc, and are counted apart.
set diodes 0

proc read_loads {net} {
    set found {}
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_property [get_cells -of_objects $load] ref_name]
        if {[string match sky130_fd_sc_hd__diode_* $cell]} {
            incr ::diodes
            continue
        }
        lappend found $load
        if {[regexp {__(buf|clkbuf|inv|clkinv)_[0-9]+$} $cell]} {
            foreach out [get_pins -of_objects [get_cells -of_objects $load] -filter "direction == output"] {
                lappend found {*}[read_loads [get_nets -of_objects $out]]
            }
        }
    }
    return $found
}

set gates  {}
set macros {}
set reads  {}
foreach inst [get_cells *] {
    set cell [get_property $inst ref_name]
    if {[string match sky130_fd_sc_hd__sdlclkp_* $cell]} {
        lappend gates {*}[get_pins -of_objects $inst -filter "lib_pin_name == GATE"]
    } elseif {[string match sky130_sram_* $cell]} {
        foreach pin [get_pins -of_objects $inst] {
            set name [get_property $pin lib_pin_name]
            if {[regexp {^(csb|web|addr|din|wmask)} $name]} {
                lappend macros $pin
            } elseif {[regexp {^dout} $name]} {
                set net [get_nets -quiet -of_objects $pin]
                if {$net ne ""} {
                    lappend reads {*}[read_loads $net]
                }
            }
        }
    }
}

# ---------------------------------------------------------------- slacks
# The slow corner is judged for setup, the fast corner for hold
set role [expr {[string match ff_* $corner] ? "min" : "max"}]
set failed 0

proc worst {pins role} {
    set worst ""
    set where ""
    set timed 0
    foreach pin $pins {
        set slack [get_property $pin slack_$role]
        if {![string is double -strict $slack] || abs($slack) > 1e20} {
            continue
        }
        incr timed
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set where [get_full_name $pin]
        }
    }
    return [list $timed $worst $where]
}

foreach group {gates macros reads} label {"clock-gate enables" "SRAM inputs" "SRAM read data"} {
    set pins [set $group]
    lassign [worst $pins $role] timed slack where
    if {$timed == 0} {
        puts "gate-timing FAIL $mode $corner $label: none of [llength $pins] pins timed"
        set failed 1
        continue
    }
    set verdict [expr {$slack < 0 ? "FAIL" : "ok"}]
    if {$slack < 0} {
        set failed 1
    }
    if {$timed < [llength $pins]} {
        set verdict FAIL
        set failed 1
    }
    set note ""
    if {$group eq "reads"} {
        set note ", $diodes antenna diodes without a timing arc"
    }
    puts [format "gate-timing %-4s %s %s %s: %d of %d pins timed%s, worst %s slack %+.3f ns at %s" \
        $verdict $mode $corner $label $timed [llength $pins] $note \
        [expr {$role eq "max" ? "setup" : "hold"}] $slack $where]
}
exit $failed
