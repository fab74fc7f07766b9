# ============================================================================
# clock_slew.tcl  Clock-tree pin slews against the SDC's clock-path limit
# ============================================================================
# Run in openroad for one mode and one corner, with SIGNOFF_MODE and
# SIGNOFF_CORNER set. Prints one line for that pair.

source [file join [file dirname [info script]] read_layout.tcl]

set mode   [setting SIGNOFF_MODE]
set corner [setting SIGNOFF_CORNER]
set block  [read_layout]

# ---------------------------------------------------------------- timing views
foreach lib [list [setting CORNER_LIB] {*}[setting MACRO_LIBS]] {
    read_liberty [readable $lib]
}

# ---------------------------------------------------------------- clock-path limits
# Every set_max_transition passes through this wrapper, which keeps the
# -clock_path limits by clock and transition before the timer gets them.
set limits [dict create]
rename ::set_max_transition ::sdc_set_max_transition
proc ::set_max_transition {args} {
    if {"-clock_path" in $args} {
        set value ""
        set edges {rise fall}
        set objects {}
        foreach arg $args {
            switch -- $arg {
                -clock_path - -data_path { }
                -rise { set edges rise }
                -fall { set edges fall }
                default {
                    if {$value eq "" && [string is double -strict $arg]} {
                        set value $arg
                    } else {
                        lappend objects {*}$arg
                    }
                }
            }
        }
        if {$value eq "" || [llength $objects] == 0} {
            error "set_max_transition $args: no limit or no clock"
        }
        foreach clock $objects {
            set name [get_name [get_clocks $clock]]
            foreach edge $edges {
                set key [list $name $edge]
                if {![dict exists $::limits $key] || $value < [dict get $::limits $key]} {
                    dict set ::limits $key $value
                }
            }
        }
    }
    uplevel 1 [list ::sdc_set_max_transition {*}$args]
}

set ::clock_tree_built 1
foreach sdc [setting SDC_FILES] {
    read_sdc [readable $sdc]
}
if {[dict size $limits] == 0} {
    puts "  $mode $corner: FAIL no clock-path limit in this mode"
    exit 1
}

# ---------------------------------------------------------------- parasitics
read_spef [readable [setting CORNER_SPEF]]

# ---------------------------------------------------------------- slews
# A pin is on a clock tree when the timer propagates a clock to it: buffer,
# gate and mux pins, and the clock pins of flops, latches and macros.
set checked 0
set over 0
set worst ""
foreach pin [get_pins -hierarchical *] {
    if {![sta::is_clock $pin]} {
        continue
    }
    set pin_margin ""
    foreach clock [get_property $pin clocks] {
        set name [get_name $clock]
        foreach edge {rise fall} {
            if {![dict exists $limits [list $name $edge]]} {
                continue
            }
            set limit  [dict get $limits [list $name $edge]]
            set slew   [get_property $pin slew_max_$edge]
            set margin [expr {$limit - $slew}]
            if {$pin_margin eq "" || $margin < $pin_margin} {
                set pin_margin $margin
                set pin_text [format "%.0f ps at %s (%s %s, limit %.0f ps)" \
                    [expr {1000 * $slew}] [get_full_name $pin] $name $edge [expr {1000 * $limit}]]
            }
        }
    }
    if {$pin_margin eq ""} {
        continue
    }
    incr checked
    if {$pin_margin < 0} {
        incr over
        if {$over <= 10} {
            puts "    over $pin_text"
        }
    }
    if {$worst eq "" || $pin_margin < [lindex $worst 0]} {
        set worst [list $pin_margin $pin_text]
    }
}
if {$checked == 0} {
    puts "  $mode $corner: FAIL no clock-tree pin under a clock-path limit"
    exit 1
}
puts "  $mode $corner: [expr {$over ? {FAIL} : {ok}}] $over of $checked clock-tree pins over, worst [lindex $worst 1]"
exit [expr {$over > 0}]
