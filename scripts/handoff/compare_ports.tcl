#!/usr/bin/env tclsh
# ============================================================================
# compare_ports.tcl  Port slacks of the Liberty view against the layout
# ============================================================================

# Usage: tclsh compare_ports.tcl LABEL TOLERANCE BOUNDED DESELECTED BLOCK MODEL
# LABEL names the corner, or MODE/CORNER. The tables come from
# port_timing.tcl. Prints one line and exits 1 on any mismatch.

# BOUNDED lists the ports whose only bound is a maximum delay that ignores
# clock latency (the resets, and the scan inputs in func). A Liberty view
# holds the clock latency inside its arcs and cannot ignore it, so these
# ports are waived from the tolerance: they must be bounded in both, and
# the view's optimism is reported.

# DESELECTED lists clock inputs that the mode's clock multiplexers leave
# unused (smp_clk and reg_clk in shift). They must have no timed path in
# either table, and are named in the line.

if {[llength $argv] != 6} {
    puts stderr "usage: compare_ports.tcl LABEL TOLERANCE BOUNDED DESELECTED BLOCK MODEL"
    exit 2
}
lassign $argv corner tolerance bounded deselected block_file model_file

proc read_table {path} {
    if {![file readable $path]} {
        puts "FAIL timing/$corner cannot read $path"
        exit 1
    }
    set channel [open $path r]
    set table {}
    while {[gets $channel line] >= 0} {
        if {[llength $line] < 3} {
            puts "FAIL timing/$::corner unparsed line in $path: $line"
            exit 1
        }
        dict set table [lindex $line 0] [lrange $line 1 end]
    }
    close $channel
    if {[dict size $table] == 0} {
        puts "FAIL timing/$::corner empty table $path"
        exit 1
    }
    return $table
}

set bounded [lmap name $bounded {regsub {\[\*\]$} $name ""}]

set block [read_table $block_file]
set model [read_table $model_file]

set faults {}
set worst {setup {0 -} hold {0 -}}
set optimism {0 -}
set compared 0
set unloaded {}
set unused {}
set bounded_count 0
dict for {port entry} $block {
    regsub {\[\d+\]$} $port "" base
    set is_bounded [expr {$port in $bounded || $base in $bounded}]
    if {![dict exists $model $port]} {
        lappend faults "$port missing from the view's table"
        continue
    }
    set reference $entry
    set other [dict get $model $port]
    if {$is_bounded} {
        incr bounded_count
        set main_setup [lindex $reference 1]
        set view_setup [lindex $other 1]
        if {![string is double -strict $main_setup] || ![string is double -strict $view_setup]} {
            lappend faults "$port is not bounded in both: $main_setup in the layout, $view_setup in the view"
            continue
        }
        set gap [expr {$view_setup - $main_setup}]
        if {$gap > [lindex $optimism 0]} {
            set optimism [list $gap $port]
        }
        if {[lindex $reference 2] ne "-" || [lindex $other 2] ne "-"} {
            lappend faults "$port has a hold check: [lindex $reference 2] in the layout, [lindex $other 2] in the view"
        }
        continue
    }
    lassign $reference direction setup hold
    lassign $other other_direction other_setup other_hold
    if {$direction ne $other_direction} {
        lappend faults "$port is $direction in the layout, $other_direction in the view"
        continue
    }
    if {$setup eq "unloaded" && $other_setup eq "none"} {
        lappend unloaded $port
        continue
    }
    if {$port in $deselected} {
        if {$setup ne "none" || $other_setup ne "none"} {
            lappend faults "$port is deselected but has $setup in the layout, $other_setup in the view"
        } else {
            lappend unused $port
        }
        continue
    }
    if {$setup in {none unloaded} || $other_setup in {none unloaded}} {
        lappend faults "$port unconstrained"
        continue
    }
    if {$setup in {clock constant} || $other_setup in {clock constant}} {
        if {$setup ne $other_setup} {
            lappend faults "$port is $setup in the layout, $other_setup in the view"
        }
        continue
    }
    incr compared
    foreach side {setup hold} first [list $setup $hold] second [list $other_setup $other_hold] {
        if {$first eq "-" && $second eq "-"} {
            continue
        }
        if {$first eq "-" || $second eq "-"} {
            lappend faults "$port $side $first in the layout, $second in the view"
            continue
        }
        set difference [expr {$second - $first}]
        if {abs($difference) > [lindex [dict get $worst $side] 0] || [lindex [dict get $worst $side] 1] eq "-"} {
            dict set worst $side [list [expr {abs($difference)}] $port $difference]
        }
        if {abs($difference) > $tolerance} {
            lappend faults [format "%s %s %.4f in the layout, %.4f in the view" $port $side $first $second]
        }
    }
}

lassign [dict get $worst setup] -> setup_port setup_difference
lassign [dict get $worst hold] -> hold_port hold_difference
set summary [format "%d ports timed, worst difference setup %+.4f ns (%s), hold %+.4f ns (%s), tolerance %.3f ns; %d ports drive nothing" \
    $compared $setup_difference $setup_port $hold_difference $hold_port $tolerance [llength $unloaded]]
if {[llength $deselected] > 0} {
    append summary [format "; %d clock inputs deselected, untimed in both (%s)" [llength $unused] [join $unused { }]]
}
if {$bounded_count > 0 || [llength $bounded] > 0} {
    append summary [format "; %d ports waived, bounded by a delay that ignores clock latency, where the view is up to %.3f ns optimistic (%s)" \
        $bounded_count [lindex $optimism 0] [lindex $optimism 1]]
} else {
    append summary "; no port waived"
}
if {$compared == 0} {
    lappend faults "no port was timed"
}
if {[llength $faults] == 0} {
    puts "ok   timing/$corner $summary"
    exit 0
}
puts "FAIL timing/$corner [llength $faults] mismatches: [join [lrange $faults 0 4] {; }]; $summary"
exit 1
