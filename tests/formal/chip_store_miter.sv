// ============================================================================
// chip_store_miter.sv  Chip store against a mutant copy
// ============================================================================
module chip_store_miter (
    input  wire        clk,
    input  wire        rst_pin_n,

    input  wire        gen_start,
    input  wire        mode,
    input  wire [8:0]  seed,
    input  wire [4:0]  vec_group,
    input  wire        vec_step,
    input  wire        vec_first,
    input  wire        lfsr_req,
    input  wire [7:0]  lfsr_delay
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
    wire         gen_done_orig;
    wire         gen_done_mut;
    wire [510:0] chip_reg_orig;
    wire [510:0] chip_reg_mut;
    wire [11:0]  chip_vec_orig;
    wire [11:0]  chip_vec_mut;
    wire [8:0]   lfsr_state_orig;
    wire [8:0]   lfsr_state_mut;

    ce_chip_store #(
        .LANES (12)
    ) u_orig (
        .clk (clk), .rst_n (rst_n), .scan_en (1'b0),
        .gen_start (gen_start), .mode (mode), .seed (seed), .gen_done (gen_done_orig),
        .chip_reg (chip_reg_orig),
        .vec_group (vec_group), .vec_step (vec_step), .vec_first (vec_first),
        .chip_vec (chip_vec_orig),
        .lfsr_req (lfsr_req), .lfsr_delay (lfsr_delay), .lfsr_state (lfsr_state_orig)
    );

    ce_chip_store_mutant #(
        .LANES (12)
    ) u_mut (
        .clk (clk), .rst_n (rst_n), .scan_en (1'b0),
        .gen_start (gen_start), .mode (mode), .seed (seed), .gen_done (gen_done_mut),
        .chip_reg (chip_reg_mut),
        .vec_group (vec_group), .vec_step (vec_step), .vec_first (vec_first),
        .chip_vec (chip_vec_mut),
        .lfsr_req (lfsr_req), .lfsr_delay (lfsr_delay), .lfsr_state (lfsr_state_mut)
    );

    // ------------------------------------------------------------------------
    // Correlator side
    // ------------------------------------------------------------------------
    // The correlator takes chip_vec into its broadcast registers on the
    // edge after each step (sample_valid), so only then is it compared.
    // A step inside a group must follow a step on the previous edge, as
    // in_valid has no gap inside a group. The flag is never cleared, which
    // makes the rule hold in every cycle of a trace that counts.
    reg step_done;
    reg rule_broken;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            step_done <= 1'b0;
        else
            step_done <= vec_step;
    end

    always @(posedge clk) begin
`ifndef NO_RULE
        rule_broken <= rule_broken | (vec_step & ~vec_first & ~step_done);
`else
        rule_broken <= 1'b0;
`endif
    end

    always @(*) begin
        assert (gen_done_orig == gen_done_mut);
        assert (chip_reg_orig == chip_reg_mut);
        assert (lfsr_state_orig == lfsr_state_mut);
        assert (rule_broken | ~step_done | (chip_vec_orig == chip_vec_mut));
    end

endmodule
