// ============================================================================
// selector_miter.sv  Support selector against a mutant top-K list
// ============================================================================
module selector_miter (
    input  wire            clk,
    input  wire            rst_pin_n,

    input  wire            mode,
    input  wire [4:0]      taps,
    input  wire            prior_start,
    input  wire            iter_start,
    input  wire            first_iter,
    input  wire            merge_start,
    input  wire [31:0]     prior_rd_rdata,
    input  wire [16*8-1:0] kept_delay,
    input  wire [15:0]     kept_valid,
    input  wire            offer_valid,
    input  wire [7:0]      offer_delay,
    input  wire [16:0]     offer_mag,
    input  wire            rank_clear,
    input  wire            rank_insert,
    input  wire [16:0]     rank_key,
    input  wire [4:0]      rank_slot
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
    // Sequencer side
    // ------------------------------------------------------------------------
    // After a core reset the sequencer sends iter_start, which clears the
    // list, before any offer, merge or ranking can start. The miter holds
    // those inputs at 0 until the first clear, so that only such traces
    // are compared.
    reg cleared;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            cleared <= 1'b0;
        else if (iter_start | rank_clear)
            cleared <= 1'b1;
    end

    wire offer_after  = offer_valid & cleared;
    wire merge_after  = merge_start & cleared;
    wire insert_after = rank_insert & cleared;

    // ------------------------------------------------------------------------
    // Original and mutant
    // ------------------------------------------------------------------------
    wire [298:0] slots_orig;
    wire [298:0] slots_mut;
    wire [95:0]  rank_orig;
    wire [95:0]  rank_mut;

    ce_selector u_orig (
        .clk (clk), .rst_n (rst_n), .scan_en (1'b0),
        .mode (mode), .taps (taps),
        .prior_start (prior_start), .prior_done (slots_orig[0]),
        .iter_start (iter_start), .first_iter (first_iter),
        .merge_start (merge_after), .merge_done (slots_orig[1]),
        .prior_rd_cs (slots_orig[2]), .prior_rd_addr (slots_orig[10:3]), .prior_rd_rdata (prior_rd_rdata),
        .kept_delay (kept_delay), .kept_valid (kept_valid),
        .offer_valid (offer_after), .offer_delay (offer_delay), .offer_mag (offer_mag),
        .slot_delay (slots_orig[266:11]), .slot_valid (slots_orig[298:267]),
        .rank_clear (rank_clear), .rank_insert (insert_after), .rank_key (rank_key), .rank_slot (rank_slot),
        .rank_slot_list (rank_orig[79:0]), .rank_valid (rank_orig[95:80])
    );

    ce_selector_mutant u_mut (
        .clk (clk), .rst_n (rst_n), .scan_en (1'b0),
        .mode (mode), .taps (taps),
        .prior_start (prior_start), .prior_done (slots_mut[0]),
        .iter_start (iter_start), .first_iter (first_iter),
        .merge_start (merge_after), .merge_done (slots_mut[1]),
        .prior_rd_cs (slots_mut[2]), .prior_rd_addr (slots_mut[10:3]), .prior_rd_rdata (prior_rd_rdata),
        .kept_delay (kept_delay), .kept_valid (kept_valid),
        .offer_valid (offer_after), .offer_delay (offer_delay), .offer_mag (offer_mag),
        .slot_delay (slots_mut[266:11]), .slot_valid (slots_mut[298:267]),
        .rank_clear (rank_clear), .rank_insert (insert_after), .rank_key (rank_key), .rank_slot (rank_slot),
        .rank_slot_list (rank_mut[79:0]), .rank_valid (rank_mut[95:80])
    );

    // The merge outputs are compared in every cycle, the list once it has
    // been cleared. A slot of the list counts only where it is valid,
    // because the merge and the pruner read a slot only with its flag.
    wire [15:0] valid_orig = rank_orig[95:80] & {16{cleared}};
    wire [15:0] valid_mut  = rank_mut[95:80] & {16{cleared}};
    wire [15:0] slot_same;

    genvar entry;
    generate
        for (entry = 0; entry < 16; entry = entry + 1) begin : g_entry
            assign slot_same[entry] = ~valid_orig[entry] | (rank_orig[5*entry +: 5] == rank_mut[5*entry +: 5]);
        end
    endgenerate

    always @(*) begin
        assert (slots_orig == slots_mut);
        assert ((valid_orig == valid_mut) & (&slot_same));
    end

endmodule
