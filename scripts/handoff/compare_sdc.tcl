#!/usr/bin/env tclsh
# ============================================================================
# compare_sdc.tcl  Standalone SDC against the project's own, port by port
# ============================================================================

# Usage: tclsh compare_sdc.tcl MODE/CORNER TOLERANCE ORIGINAL STANDALONE
# Both tables come from port_timing.tcl on the routed netlist. Inputs must
# agree within the tolerance. An output launched from a register may lose
# the reconvergence credit that the reference pin of the project's SDC
# earns on the clock path it shares, so the standalone file may be
# pessimistic there, never optimistic; the largest loss is reported.

if {[llength $argv] != 4} {
    puts stderr "usage: compare_sdc.tcl MODE/CORNER TOLERANCE ORIGINAL STANDALONE"
    exit 2
}
lassign $argv corner tolerance original_file standalone_file

proc read_table {path} {
    if {![file readable $path]} {
        puts "FAIL sdc/$::corner cannot read $path"
        exit 1
    }
    set channel [open $path r]
    set table {}
    while {[gets $channel line] >= 0} {
        dict set table [lindex $line 0] [lrange $line 1 end]
    }
    close $channel
    if {[dict size $table] == 0} {
        puts "FAIL sdc/$::corner empty table $path"
        exit 1
    }
    return $table
}

set original [read_table $original_file]
set standalone [read_table $standalone_file]

set faults {}
set input_worst {0 -}
set output_loss {0 -}
set compared 0
dict for {port entry} $original {
    if {![dict exists $standalone $port]} {
        lappend faults "$port missing"
        continue
    }
    lassign $entry direction setup hold
    lassign [dict get $standalone $port] other_direction other_setup other_hold
    if {![string is double -strict $setup] || ![string is double -strict $other_setup]} {
        if {$setup ne $other_setup} {
            lappend faults "$port is $setup under the project's SDC, $other_setup under the standalone"
        }
        continue
    }
    incr compared
    foreach side {setup hold} first [list $setup $hold] second [list $other_setup $other_hold] {
        if {$first eq "-" && $second eq "-"} {
            continue
        }
        if {$first eq "-" || $second eq "-"} {
            lappend faults "$port $side $first under the project's SDC, $second under the standalone"
            continue
        }
        set difference [expr {$second - $first}]
        if {$direction eq "input"} {
            if {abs($difference) > [lindex $input_worst 0]} {
                set input_worst [list [expr {abs($difference)}] "$port $side"]
            }
            if {abs($difference) > $tolerance} {
                lappend faults [format "%s %s %+.4f ns" $port $side $difference]
            }
        } else {
            if {-$difference > [lindex $output_loss 0]} {
                set output_loss [list [expr {-$difference}] "$port $side"]
            }
            if {$difference > $tolerance} {
                lappend faults [format "%s %s %+.4f ns optimistic" $port $side $difference]
            }
        }
    }
}

set summary [format "%d ports timed, inputs within %.4f ns (%s), outputs up to %.4f ns pessimistic (%s), tolerance %.3f ns" \
    $compared {*}$input_worst {*}$output_loss $tolerance]
if {$compared == 0} {
    lappend faults "no port was timed"
}
if {[llength $faults] == 0} {
    puts "ok   sdc/$corner $summary"
    exit 0
}
puts "FAIL sdc/$corner [llength $faults] mismatches: [join [lrange $faults 0 4] {; }]; $summary"
exit 1
