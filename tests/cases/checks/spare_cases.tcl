# ============================================================================
# spare_cases.tcl  Writes the small spare-cell layouts for the self-test
# ============================================================================
# Usage: tclsh spare_cases.tcl CELL_LEF [OUT_DIR] [intact]
# With "intact" it writes spares_intact.def as well, on which the check
# must pass. spares_eco.def is written with its lists of used spares.

set cell_lef [lindex $argv 0]
set out_dir  [expr {[llength $argv] > 1 ? [lindex $argv 1] : [file dirname [info script]]}]
set intact   [expr {[lindex $argv 2] eq "intact"}]

# ---------------------------------------------------------------- cell widths
set widths [dict create]
set lef [open $cell_lef]
while {[gets $lef line] >= 0} {
    if {[regexp {^MACRO (\S+)} $line -> macro]} {
        set current $macro
    } elseif {[regexp {^\s+SIZE ([0-9.]+) BY} $line -> width]} {
        dict set widths $current [expr {round($width * 1000)}]
    }
}
close $lef

# ---------------------------------------------------------------- floorplan
# One 1 kbyte SRAM with logic in a band above it and a band below it. Two
# groups sit along the north edge and one along the south edge, and every
# function cell is within 250 um of a group.
set prefix      sky130_fd_sc_hd__
set die         {620000 560000}
set row_x       10120
set row_step    2720
set site        460
set row_sites   1304
set south_rows  {0 13}
set north_rows  {168 197}
set macro       {u_mem sky130_sram_1kbyte_1rw1r_32x256_8 60000 60000}
set group_width 24000
set group_spots {00 {138000 168} 01 {438000 168} 02 {288000 5}}

set roles {
    tie      conb_1
    buf_a    buf_2
    buf_b    buf_2
    buf_c    buf_4
    buf_d    buf_4
    inv_a    inv_2
    inv_b    inv_2
    inv_c    inv_4
    nand2    nand2_2
    nor2     nor2_2
    and2     and2_2
    or2      or2_2
    xor2     xor2_2
    nor2b    nor2b_2
    mux2     mux2_2
    flop     sdfrtp_1
    diode_a  diode_2
    diode_b  diode_2
    sram_buf buf_4
}
set gate_inputs {
    buf_2 {A} buf_4 {A} inv_2 {A} inv_4 {A} nand2_2 {A B} nor2_2 {A B}
    and2_2 {A B} or2_2 {A B} xor2_2 {A B} nor2b_2 {A B_N} mux2_2 {A0 A1 S}
}

# Function cells by index, with the first input and the output of each
set function_masters {
    inv_1   {A Y}
    nand2_1 {A Y}
    nor2_1  {A Y}
    a21oi_1 {A1 Y}
    buf_1   {A X}
}
proc function_pins {index} {
    lindex $::function_masters [expr {2 * ($index % 5) + 1}]
}
proc chain_net {index} {
    format f%04d_%s $index [lindex [function_pins $index] 1]
}

# ---------------------------------------------------------------- change
# A gate of group 00 and its inverse go into the chain ahead of f1000 and
# onto the second input of f2001, and the flip-flop of group 01 leaves the
# spare clock to hold the gate on the core clock. Its leaf buffer is freed.
set eco_change [dict create \
    "spare_g00_and2 A"   [chain_net 999] \
    "spare_g00_and2 B"   [chain_net 500] \
    "spare_g00_and2 X"   eco_gate \
    "f1000 A"            eco_gate \
    "spare_g00_inv_a A"  eco_gate \
    "spare_g00_inv_a Y"  eco_gate_n \
    "f2001 B"            eco_gate_n \
    "spare_g01_flop D"   eco_gate \
    "spare_g01_flop CLK" clock_tree]

proc row_y {row} {
    expr {10880 + $row * $::row_step}
}
proc row_orient {row} {
    expr {$row % 2 ? "FS" : "N"}
}

proc connect {net inst pin} {
    upvar nets nets
    dict lappend nets $net "( $inst $pin )"
}

# ---------------------------------------------------------------- one layout
# faults: "missing" takes out group 02, "mix" spoils groups 01 and 02, and
# "dense" spaces the function cells four times as far, so that the spares
# are over 2% of them. Group 00 takes its clock through a buffer, as after
# the clock tree. "eco" clocks the spare flip-flops behind the spare clock
# gate, chains the function cells so that each drives a load, and makes the
# small change of eco_change from the spares.
proc layout {path title faults} {
    global prefix die row_x row_step site row_sites south_rows north_rows macro
    global group_width group_spots roles gate_inputs widths function_masters eco_change

    set components {}
    set nets [dict create]
    set taken {}

    # Spare groups, packed over three rows as the flow packs them
    set groups {}
    foreach {group spot} $group_spots {
        if {$faults eq "missing" && $group eq "02"} {
            continue
        }
        lappend groups $group
        lassign $spot gx row
        set x $gx
        set used 0
        foreach {role master} $roles {
            if {$faults eq "mix" && $group eq "01"} {
                if {$role eq "diode_b"} {
                    continue
                }
                if {$role eq "xor2"} {
                    set master xor2_1
                }
            }
            set width [dict get $widths $prefix$master]
            if {$x + $width > $gx + $group_width} {
                incr used
                set x $gx
            }
            set cell_row [expr {$row + $used}]
            lappend components [list spare_g${group}_$role $prefix$master $x [row_y $cell_row] [row_orient $cell_row]]
            incr x $width
        }
        if {$used > 2} {
            error "group $group needs more than three rows"
        }
        lappend taken [list $gx [row_y $row] [expr {$gx + $group_width}] [row_y [expr {$row + 3}]]]

        set low spare_g${group}_tie_lo
        connect $low spare_g${group}_tie LO
        foreach {role master} $roles {
            if {$role in {tie flop diode_a diode_b}} {
                continue
            }
            foreach pin [dict get $gate_inputs $master] {
                if {$faults ne "eco" || ![dict exists $eco_change "spare_g${group}_$role $pin"]} {
                    connect $low spare_g${group}_$role $pin
                }
            }
        }
        if {$faults ne "eco" || ![dict exists $eco_change "spare_g${group}_flop D"]} {
            connect $low spare_g${group}_flop D
        }
    }

    # Clock, scan enable, reset and the scan chain
    set infrastructure {
        clock_buffer             clkbuf_4 400000 180
        enable_buffer            buf_2    410000 180
        reset_buffer             buf_4    420000 180
        u_core_rst_sync.u_bypass mux2_4   430000 180
    }
    foreach {name master x row} $infrastructure {
        lappend components [list $name $prefix$master $x [row_y $row] [row_orient $row]]
    }
    lappend taken [list 400000 [row_y 180] 440000 [row_y 181]]

    # Spare clock gate, its hold register and a leaf buffer for each group
    if {$faults eq "eco"} {
        set gate_cells [list spare_clock_gate sdlclkp_1 spare_clock_gate_hold sdfrtp_1 \
            spare_clock_gate_tie conb_1]
        foreach group $groups {
            lappend gate_cells clkbuf_leaf_${group}_spare_clock clkbuf_2
        }
        set x 400000
        foreach {name master} $gate_cells {
            lappend components [list $name $prefix$master $x [row_y 182] [row_orient 182]]
            incr x [dict get $widths $prefix$master]
        }
        lappend taken [list 400000 [row_y 182] 440000 [row_y 183]]
        connect clock_tree spare_clock_gate CLK
        connect scan_enable spare_clock_gate SCE
        connect spare_clock_enable spare_clock_gate GATE
        connect spare_clock spare_clock_gate GCLK
        connect spare_clock_gate_lo spare_clock_gate_tie LO
        connect spare_clock_gate_lo spare_clock_gate_hold D
        connect clock_tree spare_clock_gate_hold CLK
        connect scan_enable spare_clock_gate_hold SCE
        connect core_reset_buffered spare_clock_gate_hold RESET_B
        foreach group $groups {
            connect spare_clock clkbuf_leaf_${group}_spare_clock A
            connect clknet_leaf_${group}_spare_clock clkbuf_leaf_${group}_spare_clock X
        }
    }
    connect core_clk clock_buffer A
    connect clock_tree clock_buffer X
    connect scan_en enable_buffer A
    connect scan_enable enable_buffer X
    connect core_rst_n u_core_rst_sync.u_bypass A0
    connect core_rst_n u_core_rst_sync.u_bypass A1
    connect scan_mode u_core_rst_sync.u_bypass S
    connect core_reset u_core_rst_sync.u_bypass X
    connect core_reset reset_buffer A
    connect core_reset_buffered reset_buffer X
    set chain scan_in
    if {$faults eq "eco"} {
        connect scan_in spare_clock_gate_hold SCD
        connect spare_clock_enable spare_clock_gate_hold Q
        set chain spare_clock_enable
    }
    foreach group $groups {
        set flop spare_g${group}_flop
        set next [expr {$group eq [lindex $groups end] ? "scan_out" : "${flop}_Q"}]
        set clock [expr {$group eq "00" ? "clock_tree" : "core_clk"}]
        if {$faults eq "eco"} {
            set clock clknet_leaf_${group}_spare_clock
            if {[dict exists $eco_change "$flop CLK"]} {
                set clock [dict get $eco_change "$flop CLK"]
            }
        }
        set enable scan_enable
        set reset core_reset_buffered
        if {$faults eq "mix" && $group eq "01"} {
            set enable scan_mode
        }
        if {$faults eq "mix" && $group eq "02"} {
            set clock f0001_Y
            set reset core_rst_n
        }
        connect $clock $flop CLK
        connect $enable $flop SCE
        connect $reset $flop RESET_B
        connect $chain $flop SCD
        connect $next $flop Q
        set chain $next
    }

    # Function cells on a regular pitch, clear of the groups
    set masters [dict keys $function_masters]
    set pitch [expr {$faults eq "dense" ? 29440 : 7360}]
    set count 0
    foreach {band x_min x_max} [list $south_rows 90000 510000 $north_rows 10120 610000] {
        lassign $band first last
        for {set row $first} {$row <= $last} {incr row} {
            set y [row_y $row]
            for {set x $x_min} {$x + 2760 <= $x_max} {incr x $pitch} {
                set clear 1
                foreach box $taken {
                    lassign $box bx0 by0 bx1 by1
                    if {$x < $bx1 && $x + 2760 > $bx0 && $y < $by1 && $y + $row_step > $by0} {
                        set clear 0
                    }
                }
                if {$clear} {
                    set master $prefix[lindex $masters [expr {$count % [llength $masters]}]]
                    lappend components [list [format f%04d $count] $master $x $y [row_orient $row]]
                    incr count
                }
            }
        }
    }

    # Function cells in one chain from data_in to data_out, and the change
    if {$faults eq "eco"} {
        set previous data_in
        set chained  {}
        for {set index 0} {$index < $count} {incr index} {
            set cell [format f%04d $index]
            set input [lindex [function_pins $index] 0]
            if {[dict exists $eco_change "$cell $input"]} {
                connect [dict get $eco_change "$cell $input"] $cell $input
                lappend chained "$cell $input"
            } else {
                connect $previous $cell $input
            }
            set previous [expr {$index == $count - 1 ? "data_out" : [chain_net $index]}]
            connect $previous $cell [lindex [function_pins $index] 1]
        }
        dict for {pin net} $eco_change {
            lassign $pin cell name
            if {$name ne "CLK" && $pin ni $chained} {
                connect $net $cell $name
            }
        }
    }

    # Wrong mix in group 02: a loaded gate output, an untied input and a
    # clock from a logic cell
    if {$faults eq "mix"} {
        connect f0001_Y f0001 Y
        connect spare_g02_or2_X spare_g02_or2 X
        connect spare_g02_or2_X f0000 A
        set low [dict get $nets spare_g02_tie_lo]
        dict set nets spare_g02_tie_lo [lsearch -all -inline -not -exact $low "( spare_g02_nand2 B )"]
        connect scan_mode spare_g02_nand2 B
    }

    # ---------------------------------------------------------------- DEF
    set def [open $path w]
    puts $def "# [string repeat = 76]"
    puts $def "# [file tail $path]  $title"
    puts $def "# [string repeat = 76]"
    puts $def "# Written by tests/cases/checks/spare_cases.tcl, not to be edited by hand."
    puts $def "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"\[\]\" ;"
    puts $def "DESIGN spares_tiny ;\nUNITS DISTANCE MICRONS 1000 ;"
    puts $def "DIEAREA ( 0 0 ) ( [lindex $die 0] [lindex $die 1] ) ;"
    foreach band [list $south_rows $north_rows] {
        lassign $band first last
        for {set row $first} {$row <= $last} {incr row} {
            puts $def "ROW ROW_$row unithd $row_x [row_y $row] [row_orient $row] DO $row_sites BY 1 STEP $site 0 ;"
        }
    }
    puts $def "COMPONENTS [expr {[llength $components] + 1}] ;"
    lassign $macro name master mx my
    puts $def "    - $name $master + FIXED ( $mx $my ) N ;"
    foreach component $components {
        lassign $component name master x y orient
        puts $def "    - $name $master + PLACED ( $x $y ) $orient ;"
    }
    puts $def "END COMPONENTS"
    set ports {core_clk INPUT scan_en INPUT scan_mode INPUT core_rst_n INPUT scan_in INPUT scan_out OUTPUT}
    if {$faults eq "eco"} {
        lappend ports data_in INPUT data_out OUTPUT
    }
    puts $def "PINS [expr {[llength $ports] / 2}] ;"
    foreach {port direction} $ports {
        puts $def "    - $port + NET $port + DIRECTION $direction + USE SIGNAL ;"
    }
    puts $def "END PINS"
    puts $def "NETS [dict size $nets] ;"
    dict for {net pins} $nets {
        set ends [expr {[dict exists $ports $net] ? "( PIN $net ) " : ""}]
        puts $def "    - $net $ends[join $pins { }] + USE SIGNAL ;"
    }
    puts $def "END NETS\nEND DESIGN"
    close $def
    puts "$path: [llength $components] cells, $count function cells on the pitch"
}

layout [file join $out_dir spares_missing.def] "Spare groups with the south group taken out" missing
layout [file join $out_dir spares_mix.def] "Spare groups, two of them with a wrong mix" mix
layout [file join $out_dir spares_dense.def] "Spare groups among too few function cells" dense
if {$intact} {
    layout [file join $out_dir spares_intact.def] "Spare groups as planned" none
}
layout [file join $out_dir spares_eco.def] "Spare groups after a small change" eco

# ---------------------------------------------------------------- lists
# The change's own list, and four lists that are wrong for it
proc spare_list {path title lines} {
    set list [open $path w]
    puts $list "# [string repeat = 76]"
    puts $list "# [file tail $path]  $title"
    puts $list "# [string repeat = 76]"
    puts $list "# Written by tests/cases/checks/spare_cases.tcl, not to be edited by hand."
    puts $list [join $lines \n]
    close $list
    puts "$path: [llength $lines] lines"
}

set and2  "used  spare_g00_and2   g00  gate      A=[chain_net 999] B=[chain_net 500] X=eco_gate"
set inv   "used  spare_g00_inv_a  g00  gate_n    A=eco_gate Y=eco_gate_n"
set flop  "used  spare_g01_flop   g01  hold      CLK=clock_tree D=eco_gate SCD=spare_g00_flop_Q SCE=scan_enable RESET_B=core_reset_buffered Q=spare_g01_flop_Q"
set freed "freed clkbuf_leaf_01_spare_clock  leaf of the spare clock above spare_g01_flop, now on the core clock"

spare_list [file join $out_dir spares_eco_good.txt] "Used spares and freed cells of the change" \
    [list $and2 $inv $flop $freed]
spare_list [file join $out_dir spares_eco_unlisted.txt] "The change without its inverter and freed leaf" \
    [list $and2 $flop]
spare_list [file join $out_dir spares_eco_tied.txt] "The change and a NAND gate left on its tie" \
    [list $and2 $inv $flop $freed \
        "used  spare_g02_nand2  g02  gate_b    A=[chain_net 300] B=[chain_net 301] Y=eco_gate_b"]
spare_list [file join $out_dir spares_eco_wrong.txt] "The change with one input on the wrong net" \
    [list [string map [list B=[chain_net 500] B=[chain_net 505]] $and2] $inv $flop $freed]
spare_list [file join $out_dir spares_eco_stale.txt] "The change with a function cell and a loaded leaf" \
    [list $and2 $inv $flop $freed \
        "used  f0004            g00  repeater  A=[chain_net 3] X=[chain_net 4]" \
        "freed clkbuf_leaf_00_spare_clock  leaf of the spare clock, still driving spare_g00_flop"]
