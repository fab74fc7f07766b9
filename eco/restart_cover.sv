// ============================================================================
// restart_cover.sv  Restart state at core resets, for seed sweeps
// ============================================================================

module restart_cover;

  int pending_resets  = 0;
  int clearing_resets = 0;
  int quiet_resets    = 0;
  int restart_clears  = 0;

  // Sampled as the reset falls, before it clears the flag
  always @(negedge tb_orris_ce.core_rst_n) begin
    if (tb_orris_ce.monitors_on) begin
      if (tb_orris_ce.dut.u_regs.restart_pending === 1'b1) pending_resets++;
      else if (tb_orris_ce.dut.u_sequencer.restart_clearing === 1'b1) clearing_resets++;
      else quiet_resets++;
    end
  end

  always @(posedge tb_orris_ce.core_clk)
    if (tb_orris_ce.dut.u_sequencer.restart_clear === 1'b1) restart_clears++;

  final
    $display("restart cover: %0d restart clears, core resets: %0d with a restart pending, %0d inside a restart's clear, %0d with none",
             restart_clears, pending_resets, clearing_resets, quiet_resets);

endmodule

bind tb_orris_ce restart_cover restart_probe ();
