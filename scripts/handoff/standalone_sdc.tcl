# ============================================================================
# standalone_sdc.tcl  Standalone SDC of one mode and corner
# ============================================================================

# The constraints as the timer holds them (write_sdc) are rewritten with
# every port delay as a number, exceptions grouped under their reasons and
# the block's own objects behind a guard, so that the file serves both the
# routed netlist and the Liberty view.

namespace eval standalone {}

# ---------------------------------------------------------------- reasons
# Each exception object falls in exactly one group; an object of no group
# stops the generator, so a new exception cannot leave without a reason.
set standalone::groups {
    reset {ports {core_rst_n smp_rst_n reg_rst_n}}
    held  {cells {*.u_mode_crossing.hold* *.u_crossing.request_hold* *.u_crossing.response_hold*}}
    fifo  {cells {*.g_word*.word*}}
    sync  {pins {*.stage1*/D}}
    scan  {pins {*/SCD}}
}

# A bound on the block's own pins that the ports alone can state as well.
# None is left: the scan-data bound starts at registers, and the scan
# inputs keep their port budget.
set standalone::port_forms {}

# Groups whose bound runs from every register to the group's pins, which
# write_sdc spells out register by register
set standalone::from_registers {scan}

set standalone::reasons {
    reset "Resets are asserted asynchronously and released through the synchronizer of their own domain, so each reset input is bounded to one core period and has no hold check."
    held  "A held word of the register or mode crossing is loaded before its request level leaves and stays still until the far side has answered, so its paths to the far clock are bounded to one core period and have no hold check."
    fifo  "A word of the sample FIFO is written before the Gray pointer that exposes it crosses, and stays still until the pointer returns, so its paths to the read clock are bounded to one core period and have no hold check."
    sync  "The first stage of each two-flop synchronizer takes a signal from another clock or a remote reset, so the path into it is bounded to one core period and has no hold check."
    scan  "The scan chains pass between clock domains at a few links and the scan data pins are checked whatever the scan enable, so every link from a register into a scan data pin is bounded like a crossing. Shift mode times these links in one domain, hold included. The scan inputs keep their port budget against core_clk, so the bound starts at registers and the Liberty view needs none."
    case_scan_mode "Functional mode holds scan_mode low, so the clock and reset multiplexers pass the functional clocks and the synchronized resets."
    case_scan_en   "Functional mode holds scan_en low, so scan paths are not timed here."
    case_shift     "Shift mode drives the smp and reg trees from core_clk and bypasses the reset synchronizers, so every flip-flop is in one domain. The scan enable stays free, so that shift and capture paths are both timed."
    sram_derate    "The SRAMs have a typical view only, so they carry a wider derate."
    max_transition "The SRAMs' address and mask pins allow 0.04 ns in their Liberty, which no cell meets at the slow corner, so this design limit holds those pins instead."
}

proc standalone::fail {message} {
    error "standalone_sdc: $message"
}

# ---------------------------------------------------------------- reading write_sdc
# Continued lines are joined, so that each command is one list
proc standalone::commands {file} {
    set channel [open $file r]
    set text [read $channel]
    close $channel
    set commands {}
    set current ""
    foreach line [split $text "\n"] {
        if {[string match "#*" [string trim $line]] && $current eq ""} {
            continue
        }
        if {[string index $line end] eq "\\"} {
            append current [string range $line 0 end-1] " "
            continue
        }
        append current $line
        if {[string trim $current] ne ""} {
            lappend commands [string trim $current]
        }
        set current ""
    }
    return $commands
}

# Names in an object list such as [list [get_ports {a}] [get_cells {b}]]
proc standalone::objects {text} {
    set found {}
    foreach {-> kind name} [regexp -all -inline {\[get_(ports|pins|cells|clocks)\s+\{([^\}]*)\}\]} $text] {
        foreach single $name {
            lappend found [list $kind $single]
        }
    }
    return $found
}

proc standalone::group_of {kind name} {
    foreach {group rule} $standalone::groups {
        lassign $rule rule_kind patterns
        if {$rule_kind ne $kind} {
            continue
        }
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                return $group
            }
        }
    }
    fail "no reason is known for the exception on $kind $name"
}

# ---------------------------------------------------------------- clock latency
# Early and late arrival of the rising clock edge at a reference pin
proc standalone::latency {pin_name clock} {
    set pin [get_pins $pin_name]
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        fail "no rising $clock arrival at $pin_name"
    }
    set rise [sta::time_sta_ui [lindex [[sta::find_clock $clock] waveform] 0]]
    return [list [expr {$early - $rise}] [expr {$late - $rise}]]
}

# ---------------------------------------------------------------- writer
# A reason as comment lines of at most 78 characters
proc standalone::comment {out text} {
    set line "#"
    foreach word [split $text] {
        if {[string length "$line $word"] > 78} {
            puts $out $line
            set line "#"
        }
        append line " $word"
    }
    puts $out $line
}

proc standalone::quote {names} {
    return "{[join $names { }]}"
}

proc write_standalone_sdc {mode corner out_file} {
    set raw [file rootname $out_file].raw
    write_sdc $raw
    set commands [standalone::commands $raw]
    file delete $raw

    set clocks {}
    set case {}
    set drivers {}
    set loads {}
    set delays {}
    set exceptions {}
    set limits {}
    set latencies {}
    foreach command $commands {
        set name [lindex [split $command] 0]
        switch -- $name {
            current_design {}
            create_clock - set_clock_uncertainty - set_propagated_clock {
                lappend clocks $command
            }
            set_case_analysis {
                lappend case $command
            }
            set_driving_cell {
                if {![regexp {^set_driving_cell (.*) \[get_ports \{([^\}]*)\}\]$} $command -> options port]} {
                    standalone::fail "unparsed line: $command"
                }
                regsub { -input_transition_rise 0\.0000 -input_transition_fall 0\.0000} $options "" options
                dict lappend drivers $options $port
            }
            set_load {
                if {![regexp {^set_load (.*) \[get_ports \{([^\}]*)\}\]$} $command -> options port]} {
                    standalone::fail "unparsed line: $command"
                }
                regsub -- {-pin_load } $options "" options
                dict lappend loads $options $port
            }
            set_input_delay - set_output_delay {
                if {![regexp {^(set_\w+_delay) ([-0-9.]+) -clock \[get_clocks \{(\w+)\}\] -(min|max) -add_delay(?: -reference_pin \[get_pins \{([^\}]*)\}\])? \[get_ports \{([^\}]*)\}\]$} \
                        $command -> kind value clock side reference port]} {
                    standalone::fail "unparsed line: $command"
                }
                set shift 0.0
                if {$reference ne ""} {
                    if {![dict exists $latencies $clock]} {
                        dict set latencies $clock [list $reference {*}[standalone::latency $reference $clock]]
                    }
                    lassign [dict get $latencies $clock] chosen early late
                    if {$chosen ne $reference} {
                        standalone::fail "$clock has two reference pins, $chosen and $reference"
                    }
                    # Inputs launch at the reference pin's own edge, outputs
                    # are captured at it: late for setup launch and hold
                    # capture, early for the other two.
                    set key $kind,$side
                    set shift [dict get [list set_input_delay,max $late set_input_delay,min $early \
                        set_output_delay,max [expr {-$early}] set_output_delay,min [expr {-$late}]] $key]
                }
                set number [format %.4f [expr {$value + $shift}]]
                dict lappend delays [list $kind $clock $side $number $value] $port
            }
            set_max_delay - set_false_path - set_min_delay - set_multicycle_path {
                lappend exceptions $command
            }
            set_max_transition - set_timing_derate - set_max_capacitance - set_max_fanout {
                lappend limits $command
            }
            default {
                standalone::fail "unknown command in the timer's constraints: $name"
            }
        }
    }
    if {[llength $clocks] == 0} {
        standalone::fail "no clock in mode $mode"
    }

    set out [open $out_file w]
    set rule [string repeat = 76]
    puts $out "# $rule"
    puts $out "# [file tail $out_file]  Standalone constraints of orris_ce, $mode, $corner"
    puts $out "# $rule"
    puts $out "# Generated by scripts/handoff/standalone_sdc.tcl from constraints/orris_ce.sdc"
    puts $out "# on the final layout, in the hand-off session of this corner. Not edited by"
    puts $out "# hand. Port delays count from the clock ports, with the clock latency of the"
    puts $out "# layout at this corner added to the budgets, so the file needs no helper."

    puts $out "\n# ---------------------------------------------------------------- clocks"
    foreach command $clocks {
        puts $out $command
    }

    if {[llength $case] > 0} {
        puts $out "\n# ---------------------------------------------------------------- test mode"
        foreach command $case {
            if {$mode eq "func" && [string match "*scan_mode*" $command]} {
                standalone::comment $out [dict get $standalone::reasons case_scan_mode]
            } elseif {$mode eq "func" && [string match "*scan_en*" $command]} {
                standalone::comment $out [dict get $standalone::reasons case_scan_en]
            } elseif {$mode eq "shift"} {
                standalone::comment $out [dict get $standalone::reasons case_shift]
            } else {
                standalone::fail "no reason is known for $command"
            }
            puts $out $command
        }
    }

    puts $out "\n# ---------------------------------------------------------------- drivers and loads"
    dict for {options ports} $drivers {
        puts $out "set_driving_cell $options \[get_ports [standalone::quote [lsort -dictionary $ports]]\]"
    }
    dict for {options ports} $loads {
        puts $out "set_load $options \[get_ports [standalone::quote [lsort -dictionary $ports]]\]"
    }

    puts $out "\n# ---------------------------------------------------------------- port budgets"
    dict for {clock entry} $latencies {
        lassign $entry pin early late
        puts $out [format "# %s: budget plus the latency at %s, %.4f ns early, %.4f ns late" $clock $pin $early $late]
    }
    foreach key [lsort -index 1 [lsort -index 0 -decreasing [dict keys $delays]]] {
        lassign $key kind clock side number budget
        set ports [lsort -dictionary [dict get $delays $key]]
        puts $out "$kind $number -clock $clock -$side \[get_ports [standalone::quote $ports]\]"
    }

    set blocks {}
    foreach command $exceptions {
        set head [lindex [split $command "\["] 0]
        regsub -all {\s+} [string trim $head] " " head
        regsub { -(from|to|through)$} $head "" head
        set value ""
        set last [lindex [split $command] end]
        if {[string is double -strict $last]} {
            set value $last
            set command [string trimright [string range $command 0 end-[string length $last]]]
        }

        # A bound from every register to a group's pins keeps its -from as
        # all_registers; any other form with two point lists stops here
        if {[regexp -all { -(from|to|through) } $command] != 1} {
            if {![regexp {^(.*) -from (.*) -to (.*)$} $command -> head from_text to_text]
                    || [regexp { -through } $command]} {
                standalone::fail "an exception with more than one point list: [string range $command 0 120]"
            }
            regsub -all {\s+} [string trim $head] " " head
            set to_objects [standalone::objects $to_text]
            set groups [lsort -unique [lmap object $to_objects {standalone::group_of {*}$object}]]
            set from_kinds [lsort -unique [lmap object [standalone::objects $from_text] {lindex $object 0}]]
            set register_count [llength [all_registers]]
            set from_count [llength [standalone::objects $from_text]]
            if {[llength $groups] != 1 || [lindex $groups 0] ni $standalone::from_registers
                    || $from_kinds ne "cells" || $from_count != $register_count} {
                standalone::fail "an exception from $from_count of $register_count registers to $groups: [string range $command 0 120]"
            }
            set names [lsort -dictionary [lmap object $to_objects {lindex $object 1}]]
            dict lappend blocks [lindex $groups 0] [list $head registers_to $value [lindex [lindex $to_objects 0] 0] $names]
            continue
        }
        if {![regexp { -(from|to|through) (.*)$} $command -> side list_text]} {
            standalone::fail "unparsed exception: [string range $command 0 120]"
        }
        set by_group {}
        foreach object [standalone::objects $list_text] {
            lassign $object kind name
            dict lappend by_group [standalone::group_of $kind $name] $object
        }
        if {[dict size $by_group] == 0} {
            standalone::fail "an exception on no object: [string range $command 0 120]"
        }
        dict for {group objects} $by_group {
            set kinds [lsort -unique [lmap object $objects {lindex $object 0}]]
            if {[llength $kinds] != 1} {
                standalone::fail "group $group mixes $kinds"
            }
            set names [lsort -dictionary [lmap object $objects {lindex $object 1}]]
            dict lappend blocks $group [list $head $side $value [lindex $kinds 0] $names]
        }
    }

    if {[dict size $blocks] > 0} {
        puts $out "\n# ---------------------------------------------------------------- exceptions"
    }
    set guard_count 0
    dict for {group entries} $blocks {
        puts $out ""
        standalone::comment $out [dict get $standalone::reasons $group]
        set lists {}
        foreach entry $entries {
            lassign $entry head side value kind names
            set tail ""
            if {$value ne ""} {
                set tail " $value"
            }
            if {$kind eq "ports"} {
                puts $out "$head -$side \[get_ports [standalone::quote $names]\]$tail"
                continue
            }
            if {[dict exists $standalone::port_forms $group]} {
                set ports [dict get $standalone::port_forms $group]
                puts $out "$head -from \[get_ports [standalone::quote $ports]\]$tail"
            }
            if {![dict exists $lists [list $kind $names]]} {
                incr guard_count
                dict set lists [list $kind $names] inside_$guard_count
                # The block's own objects match nothing where it is read as
                # a Liberty cell, whose model holds these paths already
                puts $out "set inside_$guard_count \[get_$kind -quiet \{"
                foreach name $names {
                    puts $out "    $name"
                }
                puts $out "\}\]"
            }
            set variable [dict get $lists [list $kind $names]]
            puts $out "if {\[llength \$$variable\] > 0} {"
            if {$side eq "registers_to"} {
                puts $out "    $head -from \[all_registers\] -to \$$variable$tail"
            } else {
                puts $out "    $head -$side \$$variable$tail"
            }
            puts $out "}"
        }
    }

    puts $out "\n# ---------------------------------------------------------------- limits and derates"
    set sram_said 0
    foreach command $limits {
        if {[string match "set_timing_derate*sky130_sram*" $command]} {
            regsub {\{[^\}/]*/(sky130_sram_\w+)\}} $command {*/\1} command
            regsub {\[get_lib_cells } $command {[get_lib_cells -quiet } command
            if {!$sram_said} {
                standalone::comment $out [dict get $standalone::reasons sram_derate]
                set sram_said 1
            }
        } elseif {[string match "set_max_transition*" $command]} {
            standalone::comment $out [dict get $standalone::reasons max_transition]
        }
        puts $out $command
    }
    close $out
    puts "standalone sdc: $out_file, [dict size $delays] port delay groups, [llength $exceptions] exceptions"
}
