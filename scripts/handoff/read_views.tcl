# ============================================================================
# read_views.tcl  Port readers for netlist, LEF, Liberty and DEF
# ============================================================================

# Each reader returns a dict: port name -> {direction width ...}. Directions
# are input, output or inout; a scalar has width 0, a bus its bit count.

proc views_fail {message} {
    error "views: $message"
}

proc views_open {path} {
    if {![file readable $path]} {
        views_fail "cannot read $path"
    }
    return [open $path r]
}

# ---------------------------------------------------------------- netlist
# The declarations follow the module header; the first other statement
# ends them.
proc verilog_ports {path module} {
    set channel [views_open $path]
    set ports {}
    set state header
    while {[gets $channel line] >= 0} {
        set line [string trim $line]
        if {$state eq "header"} {
            if {[regexp "^module\\s+$module\\M" $line]} {
                set state list
            }
            continue
        }
        if {$state eq "list"} {
            if {[string match "*;" $line]} {
                set state declarations
            }
            continue
        }
        if {[regexp {^(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;$} $line -> direction high low name]} {
            set width [expr {$high eq "" ? 0 : abs($high - $low) + 1}]
            dict set ports $name [list $direction $width]
            continue
        }
        if {$line ne ""} {
            break
        }
    }
    close $channel
    if {[dict size $ports] == 0} {
        views_fail "no ports of module $module in $path"
    }
    return $ports
}

# ---------------------------------------------------------------- LEF
# Bits of a bus are pins named NAME[i]; they are folded into one port.
# Also returns the SIZE and each pin's layers and rectangles.
proc lef_read {path macro} {
    set channel [views_open $path]
    set pins {}
    set size {}
    set obstructions {}
    set in_macro 0
    set pin ""
    set layer ""
    set in_obs 0
    while {[gets $channel line] >= 0} {
        set line [string trim $line]
        if {!$in_macro} {
            if {[regexp "^MACRO\\s+$macro\$" $line]} {
                set in_macro 1
            }
            continue
        }
        if {[regexp {^SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $line -> width height]} {
            set size [list $width $height]
        } elseif {[regexp {^PIN\s+(\S+)} $line -> pin]} {
            dict set pins $pin {direction "" use SIGNAL shapes {}}
        } elseif {$pin ne "" && [regexp {^DIRECTION\s+(\w+)} $line -> direction]} {
            dict set pins $pin direction [string tolower $direction]
        } elseif {$pin ne "" && [regexp {^USE\s+(\w+)} $line -> use]} {
            dict set pins $pin use $use
        } elseif {[regexp {^LAYER\s+(\S+)} $line -> layer]} {
        } elseif {[regexp {^RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)} $line -> x1 y1 x2 y2]} {
            if {$in_obs} {
                lappend obstructions [list $layer $x1 $y1 $x2 $y2]
            } elseif {$pin ne ""} {
                dict with pins $pin {
                    lappend shapes [list $layer $x1 $y1 $x2 $y2]
                }
            }
        } elseif {[regexp "^END\\s+(\\S+)" $line -> name]} {
            if {$name eq $pin} {
                set pin ""
            } elseif {$name eq $macro} {
                break
            }
        } elseif {$line eq "OBS"} {
            set in_obs 1
        } elseif {$line eq "END" && $in_obs} {
            set in_obs 0
        }
    }
    close $channel
    if {!$in_macro || [llength $size] != 2} {
        views_fail "no macro $macro with a SIZE in $path"
    }
    return [list size $size pins $pins obstructions $obstructions]
}

proc fold_bits {bits} {
    set ports {}
    dict for {name direction} $bits {
        if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
            if {[dict exists $ports $base]} {
                lassign [dict get $ports $base] known count
                if {$known ne $direction} {
                    views_fail "bus $base has bits of both directions"
                }
                dict set ports $base [list $direction [expr {$count + 1}]]
            } else {
                dict set ports $base [list $direction 1]
            }
        } else {
            dict set ports $name [list $direction 0]
        }
    }
    return $ports
}

proc lef_ports {lef} {
    set bits {}
    dict for {name pin} [dict get $lef pins] {
        if {[dict get $pin use] in {POWER GROUND}} {
            continue
        }
        dict set bits $name [dict get $pin direction]
    }
    return [fold_bits $bits]
}

# ---------------------------------------------------------------- Liberty
# Scalar pins and buses of the cell; a bus's width comes from its type.
proc liberty_ports {path cell} {
    set channel [views_open $path]
    set text [read $channel]
    close $channel
    set types {}
    foreach {-> name from to} [regexp -all -inline {type\s*\(\s*"?(\w+)"?\s*\)\s*\{[^\}]*?bit_from\s*:\s*(\d+)\s*;[^\}]*?bit_to\s*:\s*(\d+)\s*;} $text] {
        dict set types $name [expr {abs($from - $to) + 1}]
    }
    set start [string first "cell ($cell)" $text]
    if {$start < 0} {
        set start [string first "cell (\"$cell\")" $text]
    }
    if {$start < 0} {
        views_fail "no cell $cell in $path"
    }
    set directions {}
    set kinds {}
    set widths {}
    set depth 0
    set group ""
    set group_depth -1
    set bus_type ""
    foreach line [split [string range $text $start end] "\n"] {
        if {[regexp {^\s*(pin|bus)\s*\(\s*"?([^")]+)"?\s*\)} $line -> kind name] && $depth == 1} {
            set group [list $kind $name]
            set group_depth $depth
            set bus_type ""
        }
        if {$group ne "" && $depth == $group_depth + 1} {
            lassign $group kind name
            if {[regexp {^\s*direction\s*:\s*"?(\w+)"?} $line -> direction]} {
                dict set directions $name $direction
                dict set kinds $name $kind
            }
            if {[regexp {^\s*bus_type\s*:\s*"?(\w+)"?} $line -> bus_type]} {
                if {![dict exists $types $bus_type]} {
                    views_fail "bus $name has an unknown type $bus_type"
                }
                dict set widths $name [dict get $types $bus_type]
            }
        }
        regsub -all {"[^"]*"} $line {""} bare
        incr depth [expr {[regexp -all {\{} $bare] - [regexp -all {\}} $bare]}]
        if {$group ne "" && $depth <= $group_depth} {
            set group ""
        }
        if {$depth <= 0} {
            break
        }
    }
    set ports {}
    dict for {name direction} $directions {
        set width 0
        if {[dict get $kinds $name] eq "bus"} {
            if {![dict exists $widths $name]} {
                views_fail "bus $name of $cell has no width"
            }
            set width [dict get $widths $name]
        }
        dict set ports $name [list $direction $width]
    }
    if {[dict size $ports] == 0} {
        views_fail "no pins of cell $cell in $path"
    }
    return $ports
}

# ---------------------------------------------------------------- DEF
proc def_die {path} {
    set channel [views_open $path]
    set units ""
    set die {}
    while {[gets $channel line] >= 0} {
        regexp {^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)} $line -> units
        if {[regexp {^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $line -> x1 y1 x2 y2]} {
            set die [list $x1 $y1 $x2 $y2]
            break
        }
    }
    close $channel
    if {$units eq "" || [llength $die] != 4} {
        views_fail "no UNITS or DIEAREA in $path"
    }
    return [lmap value $die {expr {double($value) / $units}}]
}
