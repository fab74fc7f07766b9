# ============================================================================
# orris_ce.sdc  Timing constraints of orris_ce, func and shift modes
# ============================================================================

# Mode from the Tcl variable SIGNOFF_MODE, else from the environment
set sdc_mode func
if {[info exists ::SIGNOFF_MODE] && $::SIGNOFF_MODE ne ""} {
    set sdc_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
    set sdc_mode $::env(SIGNOFF_MODE)
}
if {$sdc_mode ni {func shift}} {
    error "orris_ce.sdc: unknown mode $sdc_mode"
}

set max_delay 10.0

# The core clock of the 100 MHz grade. Only the power run of the 80 MHz
# use sets CORE_PERIOD, to 12.5 ns, on the same layout.
set core_period 10.000
if {[info exists ::CORE_PERIOD] && $::CORE_PERIOD ne ""} {
    set core_period $::CORE_PERIOD
} elseif {[info exists ::env(CORE_PERIOD)] && $::env(CORE_PERIOD) ne ""} {
    set core_period $::env(CORE_PERIOD)
}

# ============================================================================
# Clocks
# ============================================================================

if {$sdc_mode eq "func"} {
    create_clock -name core_clk -period $core_period [get_ports core_clk]
    create_clock -name smp_clk  -period 33.069 [get_ports smp_clk]
    create_clock -name reg_clk  -period 40.000 [get_ports reg_clk]

    set_clock_uncertainty -setup [format %.3f [expr {0.03 * $core_period}]] [get_clocks core_clk]
    set_clock_uncertainty -setup 0.992 [get_clocks smp_clk]
    set_clock_uncertainty -setup 1.200 [get_clocks reg_clk]
} else {
    create_clock -name scan_clk -period 50.000 [get_ports core_clk]
    set_clock_uncertainty -setup 1.500 [get_clocks scan_clk]
}
set_clock_uncertainty -hold 0.050 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ============================================================================
# Test mode
# ============================================================================

if {$sdc_mode eq "func"} {
    # Functional mode holds both test inputs low, so the clock and reset
    # multiplexers pass the functional clocks and the synchronized resets.
    set_case_analysis 0 [get_ports scan_mode]
    # The scan enable is low in functional mode, so scan paths are not timed here.
    set_case_analysis 0 [get_ports scan_en]
} else {
    # Shift mode drives the smp and reg trees from core_clk and bypasses the
    # reset synchronizers, so every flip-flop is in one domain. The scan
    # enable stays free, so that shift and capture paths are both timed.
    set_case_analysis 1 [get_ports scan_mode]
}

# ============================================================================
# Ports: drivers and loads
# ============================================================================

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl

# ============================================================================
# Port budgets, func
# ============================================================================

set scan_inputs  [get_ports {scan_en scan_mode scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set resets       [get_ports {core_rst_n smp_rst_n reg_rst_n}]

if {$sdc_mode eq "func"} {
    # Samples, against smp_clk
    set sample_inputs [get_ports {smp_valid smp_i[*] smp_q[*] smp_hdr smp_mode}]
    set sample [at_mean_arrival smp_clk]
    set_input_delay {*}$sample -max 13.0 $sample_inputs
    set_input_delay {*}$sample -min  0.0 $sample_inputs

    # Equalizer stream, against core_clk
    set core [at_mean_arrival core_clk]
    set_input_delay  {*}$core -max 5.6 [get_ports eq_ready]
    set_input_delay  {*}$core -min 0.0 [get_ports eq_ready]
    set_output_delay {*}$core -max 5.6 [get_ports {eq_valid eq_data[*] eq_last}]
    set_output_delay {*}$core -min 0.0 [get_ports {eq_valid eq_data[*] eq_last}]

    # Register port, against reg_clk
    set register_inputs  [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
    set register_outputs [get_ports {reg_ack reg_rdata[*]}]
    set register [at_mean_arrival reg_clk]
    set_input_delay  {*}$register -max 20.0 $register_inputs
    set_input_delay  {*}$register -min  0.0 $register_inputs
    set_output_delay {*}$register -max 20.0 $register_outputs
    set_output_delay {*}$register -min  0.0 $register_outputs

    # Test ports, against core_clk
    set_input_delay  {*}$core -max 5.0 $scan_inputs
    set_input_delay  {*}$core -min 0.0 $scan_inputs
    set_output_delay {*}$core -max 5.0 $scan_outputs
    set_output_delay {*}$core -min 0.0 $scan_outputs
}

# ============================================================================
# Port budgets, shift
# ============================================================================

if {$sdc_mode eq "shift"} {
    set scan [at_mean_arrival scan_clk]
    set_input_delay  {*}$scan -max 10.0 [all_inputs -no_clocks]
    set_input_delay  {*}$scan -min  0.0 [all_inputs -no_clocks]
    set_output_delay {*}$scan -max 10.0 [all_outputs]
    set_output_delay {*}$scan -min  0.0 [all_outputs]
}

# ============================================================================
# Crossings, func
# ============================================================================

# Every crossing element sits behind a wrapper, so its registers are found by
# name: the first stage of each two-flop synchronizer (stage1), the held
# words of each handshake or data crossing (*hold* beside its u_req_sync,
# clock gates aside) and the words of the sample FIFO (g_word*.word). The
# reset synchronizers also call their first flop stage1, and are told apart
# by their bypass mux.
proc owners {pattern suffix} {
    set found {}
    foreach cell [get_cells -quiet $pattern] {
        set name [get_full_name $cell]
        set owner [string range $name 0 [expr {[string last $suffix $name] - 1}]]
        if {$owner ni $found} {
            lappend found $owner
        }
    }
    return $found
}

if {$sdc_mode eq "func"} {
    # Resets are asserted asynchronously and released through synchronizers,
    # so each reset input is bounded to one core period instead of being
    # timed against a clock, and has no hold check.
    set_max_delay $max_delay -ignore_clock_latency -from $resets
    set_false_path -hold -from $resets

    set reset_owners [owners *.u_bypass .u_bypass]
    set sync_inputs {}
    foreach pin [get_pins -quiet {*.stage1*/D}] {
        set name [get_full_name $pin]
        set owner [string range $name 0 [expr {[string last .stage1 $name] - 1}]]
        if {$owner ni $reset_owners} {
            lappend sync_inputs $pin
        }
    }

    set held_words {}
    foreach owner [owners *.u_req_sync.stage1* .u_req_sync] {
        foreach cell [get_cells -quiet $owner.*hold*] {
            if {![string match *_gate.* [get_full_name $cell]]} {
                lappend held_words $cell
            }
        }
    }

    set fifo_words [get_cells -quiet *.g_word*.word*]

    # A renamed wrapper register must stop the run, not drop its bound
    foreach {group found} [list synchronizer $sync_inputs "held word" $held_words "FIFO word" $fifo_words] {
        if {[llength $found] == 0} {
            error "orris_ce.sdc: no $group register found"
        }
    }

    # Synchronizer inputs come from another clock or from a remote reset, so
    # the path into each first stage is bounded to one core period and has no
    # hold check.
    set_max_delay $max_delay -ignore_clock_latency -to $sync_inputs
    set_false_path -hold -to $sync_inputs

    # A held word is loaded before its request level leaves and stays still
    # until the far side has answered, so its paths to the far clock are
    # bounded to one core period and have no hold check.
    set_max_delay $max_delay -ignore_clock_latency -from $held_words
    set_false_path -hold -from $held_words

    # A FIFO word is written before the Gray pointer that exposes it crosses,
    # and stays still until the pointer returns, so its paths to the read
    # clock are bounded to one core period and have no hold check.
    set_max_delay $max_delay -ignore_clock_latency -from $fifo_words
    set_false_path -hold -from $fifo_words

    # The scan chains pass between clock domains at a few links. The scan
    # enable is held low here, but the scan flops' SCD checks do not depend
    # on it, so every link from a register into a scan input is bounded like
    # a crossing, to one core period with no hold check. The scan inputs
    # keep their port budget against core_clk instead, because the bound
    # ignores the capture clock's latency but not the port's arrival after
    # the tree. Shift mode times these links in one domain, hold included.
    set scan_data [get_pins -quiet -hierarchical */SCD]
    if {[llength $scan_data] > 0} {
        set_max_delay $max_delay -ignore_clock_latency -from [all_registers] -to $scan_data
        set_false_path -hold -from [all_registers] -to $scan_data
    }
}


# ============================================================================
# Electrical limits
# ============================================================================

# The memories' address and mask pins allow 0.04 ns in their Liberty, which
# no cell meets at the slow corner. The design limit below holds those pins
# instead, and keeps every other net well inside the cells' 1.5 ns.
set_max_transition 0.5 [current_design]

# Every pin of the clock trees, gates and muxes included, at the slow
# corner. The tree builder aims at 0.19 ns on register clock pins, so this
# limit binds the nets above the leaves.
set_max_transition -clock_path 0.40 [all_clocks]

# ============================================================================
# Derates
# ============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The memories have a typical view only, so they carry a wider derate.
foreach macro {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$macro]
}
