# ============================================================================
# eco2_route.tcl  Route ECO 2's nets with every other wire held
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set_thread_count $thread_count

set out_dir $::env(FLOW_BUILD)

# The session starts from the DEF: its nets carry their wires as shapes,
# which the held nets keep as special wiring
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_def $out_dir/11_eco2.patched.def
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]

set routed [dict create]
set in [open $out_dir/11_eco2.nets.txt r]
while {[gets $in line] >= 0} {
    set name [string trim $line]
    if {$name ne "" && ![string match #* $name]} {
        dict set routed $name 1
    }
}
close $in

# ---------------------------------------------------------------- hold every other net
# Each wire shape and via of a held net becomes a special shape of the same
# net, so the router treats it as fixed metal of that net
set held 0
set shapes 0
set shape [odb::dbShape]
set walk [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $routed [$net getName]]} {
        continue
    }
    if {[$net getSigType] in {POWER GROUND}} {
        error "eco2 route: supply net [$net getName] is not special"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set special [odb::dbSWire_create $net ROUTED]
        $walk begin $wire
        while {[$walk next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set box [$via getBBox]
                set x [expr {[$shape xMin] - [$box xMin]}]
                set y [expr {[$shape yMin] - [$box yMin]}]
                odb::dbSBox_create $special $via $x $y NONE
            } else {
                odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                    [$shape xMax] [$shape yMax] NONE
            }
            incr shapes
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
puts "eco2 route: $held nets held with $shapes shapes, [dict size $routed] nets to route"

# ---------------------------------------------------------------- route the change
foreach {layer share} $route_adjustments {
    set_global_routing_layer_adjustment $layer $share
}
global_route -verbose
detailed_route -output_drc $out_dir/11_eco2.route_drc.rpt -droute_end_iter 64 -verbose 1
set violations [detailed_route_num_drvs]
puts "eco2 route: $violations violations"
if {$violations > 0} {
    error "eco2 route: $violations routing violations"
}

# The held nets' shapes served only as obstructions: they leave the
# session, which writes the routed nets alone
foreach net [$block getNets] {
    if {[$net isSpecial] && ![dict exists $routed [$net getName]] && [$net getSigType] ni {POWER GROUND}} {
        foreach special [$net getSWires] {
            odb::dbSWire_destroy $special
        }
        $net clearSpecial
    }
}
write_def $out_dir/11_eco2.routed.def
