# ============================================================================
# clock_unlimited.sdc  Clock constraint without a clock-path slew limit
# ============================================================================

create_clock -name core_clk -period 10.0 [get_ports core_clk]
set_max_transition 0.5 [current_design]
