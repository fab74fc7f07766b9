// ============================================================================
// topk_miter.sv  Top-K list against a mutant copy
// ============================================================================
module topk_miter (
    input  wire        clk,
    input  wire        rst_pin_n,

    input  wire        clear,
    input  wire        insert,
    input  wire [16:0] key,
    input  wire [7:0]  tag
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
    // Selector side
    // ------------------------------------------------------------------------
    // After a core reset the sequencer clears the list with iter_start
    // before any offer or ranking, so inserts are held at 0 until the first
    // clear.
    reg cleared;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            cleared <= 1'b0;
        else if (clear)
            cleared <= 1'b1;
    end

    wire insert_after = insert & cleared;

    // ------------------------------------------------------------------------
    // Original and mutant
    // ------------------------------------------------------------------------
    wire [127:0] tag_orig;
    wire [127:0] tag_mut;
    wire [15:0]  valid_orig;
    wire [15:0]  valid_mut;

    ce_topk #(
        .KEY_WIDTH (17),
        .TAG_WIDTH (8)
    ) u_orig (
        .clk (clk), .rst_n (rst_n), .scan_en (1'b0),
        .clear (clear), .insert (insert_after), .key (key), .tag (tag),
        .list_tag (tag_orig), .list_valid (valid_orig)
    );

    ce_topk_mutant #(
        .KEY_WIDTH (17),
        .TAG_WIDTH (8)
    ) u_mut (
        .clk (clk), .rst_n (rst_n), .scan_en (1'b0),
        .clear (clear), .insert (insert_after), .key (key), .tag (tag),
        .list_tag (tag_mut), .list_valid (valid_mut)
    );

    // The merge and the pruner read an entry only with its flag, and only
    // after the clear.
    wire [15:0] slot_same;

    genvar entry;
    generate
        for (entry = 0; entry < 16; entry = entry + 1) begin : g_entry
            assign slot_same[entry] = ~valid_orig[entry] | (tag_orig[8*entry +: 8] == tag_mut[8*entry +: 8]);
        end
    endgenerate

    always @(*) begin
        assert (~cleared | ((valid_orig == valid_mut) & (&slot_same)));
    end

endmodule
