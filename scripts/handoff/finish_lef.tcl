#!/usr/bin/env tclsh
# ============================================================================
# finish_lef.tcl  Abstract LEF with met5 left open to the top
# ============================================================================

# Usage: tclsh finish_lef.tcl ABSTRACT_LEF OUT_LEF. The abstract blocks
# every layer in use over the whole die; the top routes over the block on
# met5, between the supply straps, so the met5 obstruction is taken out.

if {[llength $argv] != 2} {
    puts stderr "usage: finish_lef.tcl ABSTRACT_LEF OUT_LEF"
    exit 2
}
lassign $argv in_file out_file

set channel [open $in_file r]
set lines [split [read $channel] "\n"]
close $channel

set out [open $out_file.new w]
puts $out "# orris_ce.lef: abstract of the final layout, written by flow/handoff.tcl"
puts $out "# and scripts/handoff/finish_lef.tcl; not edited by hand"
set in_obs 0
set skip 0
set removed 0
foreach line $lines {
    set word [string trim $line]
    if {$word eq "OBS"} {
        set in_obs 1
    } elseif {$in_obs && $word eq "END"} {
        set in_obs 0
        set skip 0
    } elseif {$in_obs && [regexp {^LAYER\s+(\S+)} $word -> layer]} {
        set skip [expr {$layer eq "met5"}]
        incr removed $skip
    }
    if {!$skip} {
        puts $out $line
    }
}
close $out
if {$removed != 1} {
    file delete $out_file.new
    puts stderr "finish_lef: expected one met5 obstruction in $in_file, found $removed"
    exit 1
}
file rename -force $out_file.new $out_file
puts "finish_lef: $out_file"
