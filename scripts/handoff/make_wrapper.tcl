#!/usr/bin/env tclsh
# ============================================================================
# make_wrapper.tcl  Wrapper that instantiates the block by its ports
# ============================================================================

# Usage: tclsh make_wrapper.tcl NETLIST MODULE OUT

source [file join [file dirname [info script]] read_views.tcl]

if {[llength $argv] != 3} {
    puts stderr "usage: make_wrapper.tcl NETLIST MODULE OUT"
    exit 2
}
lassign $argv netlist module out_file

if {[catch {verilog_ports $netlist $module} ports]} {
    puts stderr $ports
    exit 1
}

set out [open $out_file w]
puts $out "// Wrapper of $module for timing its Liberty view, written by make_wrapper.tcl"
puts $out "module ${module}_wrapper ([join [dict keys $ports] {, }]);"
dict for {name entry} $ports {
    lassign $entry direction width
    set range [expr {$width == 0 ? "" : "\[[expr {$width - 1}]:0\] "}]
    puts $out "  $direction $range$name;"
}
puts $out "  $module u_block ([join [lmap name [dict keys $ports] {string cat ".$name" "($name)"}] {, }]);"
puts $out "endmodule"
close $out
puts "make_wrapper: $out_file, [dict size $ports] ports"
