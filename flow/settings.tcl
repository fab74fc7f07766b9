# ============================================================================
# settings.tcl  Layout settings by stage of the flow
# ============================================================================

set design_top      orris_ce
set build_dir       $::env(FLOW_BUILD)
set thread_count    8

# ---------------------------------------------------------------- views
set kit_dir         $::env(PDK_ROOT)/sky130A/libs.ref
set platform_dir    $::env(FLOW_HOME)/platforms/sky130hd
set tech_lef        $kit_dir/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
# Run-time copy of the cell LEF: the diode as sign-off's antenna check reads it
set cell_lef        $build_dir/views/sky130_fd_sc_hd.lef
set slow_lib        $kit_dir/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set fast_lib        $kit_dir/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib

# Run-time copies of the SRAM views (antenna areas added, pin limit dropped)
set sram_masters    {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}
set sram_lefs       {}
set sram_libs       {}
foreach master $sram_masters {
    lappend sram_lefs $build_dir/views/$master.lef
    lappend sram_libs $build_dir/views/${master}_TT_1p8V_25C.lib
}

# ---------------------------------------------------------------- floorplan
# Core 3:2 at RTL freeze, from the placed area of the frozen RTL: cells
# 701,426 um2, taps about 47,600 um2 on this core, macros 2 x 284,538 +
# 5 x 190,712 um2 = 1,522,640 um2. At 48%, 4.73 mm2: 5,791 sites of 0.46 um
# by 653 rows of 2.72 um, 2,663.86 x 1,776.16 um. (The plan's outline before
# freeze was 2,500 x 1,670 um, from about 0.48 mm2 of cells.)
set site_name       unithd
set core_sites      5791
set core_rows       653
set core_space      {10.88 10.88 10.12 10.12}
set core_aspect     1.5
set util_target     48.0
set util_tolerance  2.0

# Macro rows, west to east. A number is a fixed space in um (the north pin
# gap); the other spaces, row ends included, share what is left equally.
set south_row       {u_obs u_resid u_score u_prior}
set north_row       {u_gram 676 u_vec u_gain}
# Port 0 lies on the bottom edge of the SRAMs' LEF, port-1 read data, clock
# and select on the top: mirrored about x, the south row faces port 0 north
set south_orient    MX
set north_orient    R0
set macro_space_min 60.0
set macro_halo      10.0
set macro_channel   40.0

# Top edges 0.8 um above a multiple of 6.9 um routed cleanly on this kit
set macro_edge_step 6.9
set macro_edge_rise 0.8

# Channel mouths between macros take no cells in global placement
set channel_blockage 1

set tap_master      sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance    14

set signal_layers   met1-met4
set clock_layers    met3-met4

# ---------------------------------------------------------------- pins
set pin_hor_layer   met3
set pin_ver_layer   met2
set pin_margin      20.0
set west_pins       {smp_valid smp_i* smp_q* smp_hdr smp_mode}
set east_pins       {eq_valid eq_ready eq_data* eq_last}
set north_pins      {core_clk smp_clk reg_clk core_rst_n smp_rst_n reg_rst_n
                     reg_req reg_ack reg_we reg_addr* reg_wdata* reg_rdata*
                     scan_en scan_mode scan_in* scan_out*}

# ---------------------------------------------------------------- power grid
set power_net       VDD
set ground_net      VSS
set rail_width      0.48
set met4_width      1.6
set met4_pitch      27.2
set met4_offset     13.6
set met5_width      1.6
set met5_pitch      27.2
set met5_offset     13.6
set macro_grid_halo 2.0

# ---------------------------------------------------------------- placement
set place_density   0.50
set conb_padding    1

# ---------------------------------------------------------------- spares
# Groups of spare cells for metal-only changes, placed after global
# placement. A function cell may lie spare_reach um (Manhattan) from the
# nearest group, and the groups are set to 94% of it, because detailed
# placement still moves the groups' cells. Repair adds cells where global
# placement left rows empty, so those rows are reached as well.
set spare_reach        250.0
set spare_build_reach  235.0
set spare_group_width  24.0
set spare_group_rows   3
set spare_edge_depth   60.0
set spare_bin          10.0
set spare_sample_step  40.0
set spare_tie          sky130_fd_sc_hd__conb_1
set spare_reset_driver u_core_rst_sync.u_bypass
set spare_group {
    buf_a   sky130_fd_sc_hd__buf_2
    buf_b   sky130_fd_sc_hd__buf_2
    buf_c   sky130_fd_sc_hd__buf_4
    buf_d   sky130_fd_sc_hd__buf_4
    inv_a   sky130_fd_sc_hd__inv_2
    inv_b   sky130_fd_sc_hd__inv_2
    inv_c   sky130_fd_sc_hd__inv_4
    nand2   sky130_fd_sc_hd__nand2_2
    nor2    sky130_fd_sc_hd__nor2_2
    and2    sky130_fd_sc_hd__and2_2
    or2     sky130_fd_sc_hd__or2_2
    xor2    sky130_fd_sc_hd__xor2_2
    nor2b   sky130_fd_sc_hd__nor2b_2
    mux2    sky130_fd_sc_hd__mux2_2
    flop    sky130_fd_sc_hd__sdfrtp_1
    diode_a sky130_fd_sc_hd__diode_2
    diode_b sky130_fd_sc_hd__diode_2
}
# Groups along a macro's long edges also hold a buffer for an SRAM input
set spare_edge_extra {
    sram_buf sky130_fd_sc_hd__buf_4
}
# A clock gate for the spare flip-flops, held off in func and opened in
# shift; empty clocks them from the tree directly
set spare_clock_gate sky130_fd_sc_hd__sdlclkp_1

# ---------------------------------------------------------------- scan
set scan_chains     8
set scan_enable     scan_en
set scan_in_port    scan_in
set scan_out_port   scan_out
set scan_balance    0.10
set scan_column     100.0

# First stages of the synchronizer wrappers, which must not end a chain
set sync_first_stage {*stage1*}

# ---------------------------------------------------------------- clock tree
set clock_library   sky130_fd_sc_hd__ss_100C_1v60
set clock_buffers   {sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4
                     sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set clock_root_cell sky130_fd_sc_hd__clkbuf_16
# Skew limit of the builder. At 0.20 ns the reserve that it keeps for
# routing (395 to 462 ps) took up the whole limit, and on release 3.3's
# ECO 2 copy it built a deep tree (1,507 buffers, 19 levels) that drew
# 1.8 mW more clock power and read no less skew at sign-off than the one
# built to 0.30
set clock_max_skew  0.30
# Slew at the register clock pins, slow corner. The typical corner, where
# 150 ps is the limit, reads about 0.7 times the slow corner's slew.
set clock_max_slew  0.19
# The tree is built to 90% of the SDC's 0.40 ns clock-path limit, because
# the builder's estimate read up to 3 ps under sign-off's extraction on the
# trunk at a full 0.40 ns, and up to 20% under the routed slew on heavily
# loaded nets at 0.45 ns
set clock_build_slew 0.36
# Branches whose registers all arrive this far before the median on the
# trial global route get one clock buffer at their root
set clock_early_limit  0.15
set clock_delay_buffer sky130_fd_sc_hd__clkbuf_4

# ---------------------------------------------------------------- repair
set setup_margin    0.0
set hold_margin     0.12
set hold_area_limit 8.0
# Electrical repair behind the tree keeps slews this many percent under the
# limit, because sign-off's extraction read up to 3% more than the flow's
# estimate on a divider net (run F28)
set slew_margin     10
# Hold repair may add plain buffers and dlymetal6s2s_1 only
set hold_barred     {sky130_fd_sc_hd__clkbuf_* sky130_fd_sc_hd__bufbuf_* sky130_fd_sc_hd__bufinv_*}

# ---------------------------------------------------------------- routing
# Reserved share of each layer in global routing, read at placement too
set route_adjustments {met1 0.45 met2 0.35 met3 0.10 met4 0.10}
set route_slack_min -0.10
# Setup repair on the global routes aims this far past 0, because the
# estimate there read 0.12 ns better than the extraction on the Gram
# builder's popcount path (run F31: -0.012 against -0.135 ns)
set route_setup_margin 0.10
set antenna_diode   sky130_fd_sc_hd__diode_2
set antenna_pin_buffer sky130_fd_sc_hd__buf_2

# Extraction rules of the kit, maximum and minimum RC
set rc_rules [dict create \
    max $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre \
    min $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre]

# ---------------------------------------------------------------- finish
# Decap cells first, plain fill in the gaps they leave
set fill_cells      {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6
                     sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_8
                     sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}

# ---------------------------------------------------------------- eco
# Slack below which the finished layout gets a repair round
set eco_setup_slack 0.0
set eco_hold_slack  0.0
set eco_delay_cell  sky130_fd_sc_hd__dlymetal6s2s_1
# A register's clock is delayed by this cell only where its hold slack and
# the setup slack of its own paths both exceed the room given
set eco_clock_delay_cell sky130_fd_sc_hd__clkbuf_2
set eco_clock_delay_room 0.30

# ---------------------------------------------------------------- checks in CI
# The legal placement after the scan stitch, so that the grid can be checked
set ci_stage        6_place_detail
