// ============================================================================
// residual_miter.sv  Residual unit and its seed reader against a mutant
// ============================================================================
module residual_miter (
    input  wire             clk,
    input  wire             rst_pin_n,

    input  wire             start,
    input  wire             mode,
    input  wire [8:0]       win_len,
    input  wire             bank,
    input  wire [16*8-1:0]  kept_delay,
    input  wire [16*32-1:0] kept_gain,
    input  wire [15:0]      kept_valid,
    input  wire [31:0]      obs_rd_rdata,

    input  wire             gen_start,
    input  wire [8:0]       seed,
    input  wire [4:0]       vec_group,
    input  wire             vec_step,
    input  wire             vec_first
);

    // Functional mode: no scan shift, reset through the synchronizer
    wire rst_n;

    ce_reset_sync u_rst_sync (
        .clk        (clk),
        .rst_n      (rst_pin_n),
        .scan_mode  (1'b0),
        .rst_sync_n (rst_n)
    );

    // ------------------------------------------------------------------------
    // Original and mutant, each with its own chip store
    // ------------------------------------------------------------------------
    wire       done_orig;
    wire       done_mut;
    wire [8:0] state_orig;
    wire [8:0] state_mut;

    genvar copy;
    generate
        for (copy = 0; copy < 2; copy = copy + 1) begin : g_copy
            wire        done;
            wire        lfsr_req;
            wire [7:0]  lfsr_delay;
            wire [8:0]  lfsr_state;
            wire        obs_rd_cs;
            wire [8:0]  obs_rd_addr;
            wire        resid_cs;
            wire        resid_we;
            wire [7:0]  resid_addr;
            wire [31:0] resid_wdata;
            wire [3:0]  resid_wmask;
            wire        res_valid;
            wire [31:0] res_data;
            wire        gen_done;
            wire [510:0] chip_reg;
            wire [11:0] chip_vec;

            if (copy == 0) begin : g_orig
                ce_residual u_residual (
                    .clk (clk), .rst_n (rst_n), .scan_en (1'b0),
                    .start (start), .mode (mode), .win_len (win_len), .bank (bank), .done (done),
                    .kept_delay (kept_delay), .kept_gain (kept_gain), .kept_valid (kept_valid),
                    .lfsr_req (lfsr_req), .lfsr_delay (lfsr_delay), .lfsr_state (lfsr_state),
                    .obs_rd_cs (obs_rd_cs), .obs_rd_addr (obs_rd_addr), .obs_rd_rdata (obs_rd_rdata),
                    .resid_cs (resid_cs), .resid_we (resid_we), .resid_addr (resid_addr),
                    .resid_wdata (resid_wdata), .resid_wmask (resid_wmask),
                    .res_valid (res_valid), .res_data (res_data)
                );
            end else begin : g_mut
                ce_residual_mutant u_residual (
                    .clk (clk), .rst_n (rst_n), .scan_en (1'b0),
                    .start (start), .mode (mode), .win_len (win_len), .bank (bank), .done (done),
                    .kept_delay (kept_delay), .kept_gain (kept_gain), .kept_valid (kept_valid),
                    .lfsr_req (lfsr_req), .lfsr_delay (lfsr_delay), .lfsr_state (lfsr_state),
                    .obs_rd_cs (obs_rd_cs), .obs_rd_addr (obs_rd_addr), .obs_rd_rdata (obs_rd_rdata),
                    .resid_cs (resid_cs), .resid_we (resid_we), .resid_addr (resid_addr),
                    .resid_wdata (resid_wdata), .resid_wmask (resid_wmask),
                    .res_valid (res_valid), .res_data (res_data)
                );
            end

            ce_chip_store #(
                .LANES (12)
            ) u_chip_store (
                .clk (clk), .rst_n (rst_n), .scan_en (1'b0),
                .gen_start (gen_start), .mode (mode), .seed (seed), .gen_done (gen_done),
                .chip_reg (chip_reg),
                .vec_group (vec_group), .vec_step (vec_step), .vec_first (vec_first),
                .chip_vec (chip_vec),
                .lfsr_req (lfsr_req), .lfsr_delay (lfsr_delay), .lfsr_state (lfsr_state)
            );

            if (copy == 0) begin : g_seen_orig
                assign done_orig  = done;
                assign state_orig = lfsr_state;
            end else begin : g_seen_mut
                assign done_mut  = done;
                assign state_mut = lfsr_state;
            end
        end
    endgenerate

    // Only the outputs that the mutated register reaches are compared. Every
    // other output of both copies is the same logic of the same inputs.
    always @(*) begin
`ifdef LAST3
        assert (done_orig == done_mut);
`else
        assert (state_orig == state_mut);
`endif
    end

endmodule
