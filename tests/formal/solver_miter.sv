// ============================================================================
// solver_miter.sv  Gain solver against a mutant copy
// ============================================================================
module solver_miter (
    input  wire             clk,
    input  wire             rst_pin_n,

    input  wire             start,
    input  wire [32*8-1:0]  slot_delay,
    input  wire [31:0]      slot_valid,
    input  wire [16*32-1:0] carried_gain,
    input  wire [31:0]      score_rd_rdata,
    input  wire [31:0]      gram_rdata,
    input  wire [31:0]      gram_rd_rdata,
    input  wire [31:0]      vec_rdata,
    input  wire [31:0]      vec_rd_rdata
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
    // Original and mutant
    // ------------------------------------------------------------------------
    wire [122:0] ports_orig;
    wire [122:0] ports_mut;

    ce_cg_solver u_orig (
        .clk (clk), .rst_n (rst_n), .scan_en (1'b0),
        .start (start), .done (ports_orig[0]),
        .slot_delay (slot_delay), .slot_valid (slot_valid), .carried_gain (carried_gain),
        .score_rd_cs (ports_orig[1]), .score_rd_addr (ports_orig[9:2]), .score_rd_rdata (score_rd_rdata),
        .gram_cs (ports_orig[10]), .gram_addr (ports_orig[19:11]), .gram_rdata (gram_rdata),
        .gram_rd_cs (ports_orig[20]), .gram_rd_addr (ports_orig[29:21]), .gram_rd_rdata (gram_rd_rdata),
        .vec_cs (ports_orig[30]), .vec_we (ports_orig[31]), .vec_addr (ports_orig[39:32]),
        .vec_wdata (ports_orig[71:40]), .vec_wmask (ports_orig[75:72]), .vec_rdata (vec_rdata),
        .vec_rd_cs (ports_orig[76]), .vec_rd_addr (ports_orig[84:77]), .vec_rd_rdata (vec_rd_rdata),
        .x_valid (ports_orig[85]), .x_slot (ports_orig[90:86]), .x_gain (ports_orig[122:91])
    );

    ce_cg_solver_mutant u_mut (
        .clk (clk), .rst_n (rst_n), .scan_en (1'b0),
        .start (start), .done (ports_mut[0]),
        .slot_delay (slot_delay), .slot_valid (slot_valid), .carried_gain (carried_gain),
        .score_rd_cs (ports_mut[1]), .score_rd_addr (ports_mut[9:2]), .score_rd_rdata (score_rd_rdata),
        .gram_cs (ports_mut[10]), .gram_addr (ports_mut[19:11]), .gram_rdata (gram_rdata),
        .gram_rd_cs (ports_mut[20]), .gram_rd_addr (ports_mut[29:21]), .gram_rd_rdata (gram_rd_rdata),
        .vec_cs (ports_mut[30]), .vec_we (ports_mut[31]), .vec_addr (ports_mut[39:32]),
        .vec_wdata (ports_mut[71:40]), .vec_wmask (ports_mut[75:72]), .vec_rdata (vec_rdata),
        .vec_rd_cs (ports_mut[76]), .vec_rd_addr (ports_mut[84:77]), .vec_rd_rdata (vec_rd_rdata),
        .x_valid (ports_mut[85]), .x_slot (ports_mut[90:86]), .x_gain (ports_mut[122:91])
    );

    // Every output port is compared in every cycle
    always @(*) begin
        assert (ports_orig == ports_mut);
    end

endmodule
