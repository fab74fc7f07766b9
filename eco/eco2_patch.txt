# ============================================================================
# eco2_patch.txt  Tracking restart as a difference of release 3.1's netlist
# ============================================================================
#
# tap NAME NET              an existing net of release 3.1 and what it carries
# gate NAME KIND INPUTS     a new gate on spare cells; KIND is the spare used
# drive INSTANCE/PIN NAME   the pin leaves its net and takes the new signal
# flop NAME D=NAME          a register of the change on a spare flip-flop
#
# Kinds: and2, or2, nor2, nand2 and inv as named; nor2b A B_N gives A'.B;
# mux2 S A0 A1, where LO and HI are the group's tie nets; inv4 is the
# group's inv_4. Inputs are listed in pin order, and @gNN places a gate in
# group NN. Repeaters are added by the mapping.

# ---------------------------------------------------------------- taps
tap strobe      net82690                      # CTRL write strobe, inv_8 repeater
tap wdata3      net70701                      # write data bit 3, buf_6 repeater
tap state1      u_sequencer.state[1]          # drive-4 register output
tap idle_n      _017188_                      # u_sequencer in S_IDLE, inverted, nand2_2
tap used0       net78541                      # u_obs_writer.used[0], inv_8 copy
tap used1       net78543                      # u_obs_writer.used[1], inv_4 copy
tap enable      net67408                      # u_regs.cfg_enable, buf_4 repeater
tap status_n    _024609_                      # access address is not STATUS, or3b_4
tap write       u_regs.u_crossing.request_hold[22]
tap id_read     _017516_                      # read of ID, inv_4
tap read0       net71936                      # read data bit 0
tap read1       net71937                      # read data bit 1
tap read4       net84840                      # read data bit 4

# ---------------------------------------------------------------- restart flag
gate restart_write   and2   strobe wdata3                 @g20
gate flag_or         or2    pending restart_write         @g20
gate pending_next    nor2b  restart_clear flag_or         @g20
flop pending         D=pending_next                       @g20

# ---------------------------------------------------------------- idle with no window
gate banks_free      nor2   used0 used1                   @g20
gate restart_ready   mux2   banks_free LO pending         @g20
gate restart_clear   nor2b  idle_n restart_ready          @g27
gate restart_clear_n inv    restart_clear                 @g27

# ---------------------------------------------------------------- sequencer sees S_RESET
# In the cycle of the clear, every load of u_sequencer.state[1] and of the
# idle decode that steers the control reads S_RESET. The TRACK decode of
# the frame counters keeps the register itself, since it reads the same in
# S_IDLE and S_RESET, and so keeps the counters' long carry path as it was.
gate state1_held_n   nand2  state1 restart_clear_n        @g27
gate state1_seen     inv4   state1_held_n                 @g27
gate idle_seen_n     or2    idle_n restart_clear          @g27
gate state1_held_far buf4   state1_held_n                 @g27
gate idle_seen_far   buf2   idle_seen_n                   @g27

# ---------------------------------------------------------------- window writer enable
# The clearing decode lies beyond the reach of its and2_2 from every group,
# so a second spare flip-flop holds acceptance off through the clear
gate clearing_next   mux2   idle_n restart_clear restart_clearing  @g27
flop restart_clearing D=clearing_next                     @g27
gate accept_open     nor2   pending restart_clearing      @g27
gate window_enable   and2   enable accept_open            @g27

# ---------------------------------------------------------------- read multiplexer
gate status_read     nor2   status_n write                @g38
gate read4_next      mux2   status_read read4 pending     @g38
gate id_read_n       inv    id_read                       @g38
gate read0_next      and2   read0 id_read_n               @g38
gate read1_next      or2    read1 id_read                 @g38

# ---------------------------------------------------------------- loads moved
drive _054143_/A                                        window_enable
drive u_regs.u_crossing.response_hold[0]$_DFF_P_/D      read0_next
drive u_regs.u_crossing.response_hold[1]$_DFF_P_/D      read1_next
drive u_regs.u_crossing.response_hold[4]$_DFF_P_/D      read4_next
drive _050305_/A                                        state1_seen
drive _066722_/B                                        state1_seen
drive _066724_/A                                        state1_seen
drive _068046_/B                                        state1_seen
drive _068561_/A2                                       state1_seen
drive _084671_/B                                        state1_seen
drive _066431_/B                                        state1_held_far
drive _068562_/A                                        state1_held_far
drive _069067_/B                                        state1_held_far
drive _073680_/C_N                                      idle_seen_far
drive _074950_/A                                        idle_seen_far
drive _075055_/B                                        idle_seen_far
