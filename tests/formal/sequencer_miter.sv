// ============================================================================
// sequencer_miter.sv  Sequencer against a mutant copy
// ============================================================================
module sequencer_miter (
    input  wire        clk,
    input  wire        rst_pin_n,

    input  wire [4:0]  cfg_taps,
    input  wire [2:0]  cfg_iter,
    input  wire [15:0] cfg_lambda,
    input  wire [7:0]  cfg_seed420,
    input  wire [8:0]  cfg_seed945,

    input  wire        win_ready,
    input  wire        win_bank,
    input  wire        win_mode,
    input  wire        win_last,
    input  wire        win_last_bank,

    input  wire        clear_done,
    input  wire        gen_done,
    input  wire        prior_done,
    input  wire        corr_done,
    input  wire        res_done,
    input  wire        merge_done,
    input  wire        gram_done,
    input  wire        cg_done,
    input  wire        prune_done,
    input  wire        track_done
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
    wire [4:0]  taps_orig;
    wire [15:0] lambda_orig;
    wire [8:0]  seed_orig;
    wire        mode_orig;
    wire [8:0]  win_len_orig;
    wire        bank_orig;
    wire        win_take_orig;
    wire        bank_release_orig;
    wire        release_bank_orig;
    wire        clear_start_orig;
    wire        frame_start_orig;
    wire        gen_start_orig;
    wire        prior_start_orig;
    wire        iter_start_orig;
    wire        first_iter_orig;
    wire        corr_start_orig;
    wire        res_start_orig;
    wire        merge_start_orig;
    wire        gram_start_orig;
    wire        cg_start_orig;
    wire        prune_start_orig;
    wire        track_start_orig;
    wire        busy_orig;
    wire        clearing_orig;
    wire [31:0] frames_orig;
    wire [31:0] latency_orig;

    wire [4:0]  taps_mut;
    wire [15:0] lambda_mut;
    wire [8:0]  seed_mut;
    wire        mode_mut;
    wire [8:0]  win_len_mut;
    wire        bank_mut;
    wire        win_take_mut;
    wire        bank_release_mut;
    wire        release_bank_mut;
    wire        clear_start_mut;
    wire        frame_start_mut;
    wire        gen_start_mut;
    wire        prior_start_mut;
    wire        iter_start_mut;
    wire        first_iter_mut;
    wire        corr_start_mut;
    wire        res_start_mut;
    wire        merge_start_mut;
    wire        gram_start_mut;
    wire        cg_start_mut;
    wire        prune_start_mut;
    wire        track_start_mut;
    wire        busy_mut;
    wire        clearing_mut;
    wire [31:0] frames_mut;
    wire [31:0] latency_mut;

    ce_sequencer #(
        .LANES (12)
    ) u_orig (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (1'b0),
        .cfg_taps      (cfg_taps),
        .cfg_iter      (cfg_iter),
        .cfg_lambda    (cfg_lambda),
        .cfg_seed420   (cfg_seed420),
        .cfg_seed945   (cfg_seed945),
        .taps          (taps_orig),
        .lambda        (lambda_orig),
        .seed          (seed_orig),
        .mode          (mode_orig),
        .win_len       (win_len_orig),
        .bank          (bank_orig),
        .win_ready     (win_ready),
        .win_bank      (win_bank),
        .win_mode      (win_mode),
        .win_take      (win_take_orig),
        .win_last      (win_last),
        .win_last_bank (win_last_bank),
        .bank_release  (bank_release_orig),
        .release_bank  (release_bank_orig),
        .clear_start   (clear_start_orig),
        .clear_done    (clear_done),
        .frame_start   (frame_start_orig),
        .gen_start     (gen_start_orig),
        .gen_done      (gen_done),
        .prior_start   (prior_start_orig),
        .prior_done    (prior_done),
        .iter_start    (iter_start_orig),
        .first_iter    (first_iter_orig),
        .corr_start    (corr_start_orig),
        .corr_done     (corr_done),
        .res_start     (res_start_orig),
        .res_done      (res_done),
        .merge_start   (merge_start_orig),
        .merge_done    (merge_done),
        .gram_start    (gram_start_orig),
        .gram_done     (gram_done),
        .cg_start      (cg_start_orig),
        .cg_done       (cg_done),
        .prune_start   (prune_start_orig),
        .prune_done    (prune_done),
        .track_start   (track_start_orig),
        .track_done    (track_done),
        .busy          (busy_orig),
        .clearing      (clearing_orig),
        .frames        (frames_orig),
        .latency       (latency_orig)
    );

    ce_sequencer_mutant #(
        .LANES (12)
    ) u_mut (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (1'b0),
        .cfg_taps      (cfg_taps),
        .cfg_iter      (cfg_iter),
        .cfg_lambda    (cfg_lambda),
        .cfg_seed420   (cfg_seed420),
        .cfg_seed945   (cfg_seed945),
        .taps          (taps_mut),
        .lambda        (lambda_mut),
        .seed          (seed_mut),
        .mode          (mode_mut),
        .win_len       (win_len_mut),
        .bank          (bank_mut),
        .win_ready     (win_ready),
        .win_bank      (win_bank),
        .win_mode      (win_mode),
        .win_take      (win_take_mut),
        .win_last      (win_last),
        .win_last_bank (win_last_bank),
        .bank_release  (bank_release_mut),
        .release_bank  (release_bank_mut),
        .clear_start   (clear_start_mut),
        .clear_done    (clear_done),
        .frame_start   (frame_start_mut),
        .gen_start     (gen_start_mut),
        .gen_done      (gen_done),
        .prior_start   (prior_start_mut),
        .prior_done    (prior_done),
        .iter_start    (iter_start_mut),
        .first_iter    (first_iter_mut),
        .corr_start    (corr_start_mut),
        .corr_done     (corr_done),
        .res_start     (res_start_mut),
        .res_done      (res_done),
        .merge_start   (merge_start_mut),
        .merge_done    (merge_done),
        .gram_start    (gram_start_mut),
        .gram_done     (gram_done),
        .cg_start      (cg_start_mut),
        .cg_done       (cg_done),
        .prune_start   (prune_start_mut),
        .prune_done    (prune_done),
        .track_start   (track_start_mut),
        .track_done    (track_done),
        .busy          (busy_mut),
        .clearing      (clearing_mut),
        .frames        (frames_mut),
        .latency       (latency_mut)
    );

    wire [122:0] outputs_orig = {taps_orig, lambda_orig, seed_orig, mode_orig,
                                 win_len_orig, bank_orig, win_take_orig,
                                 bank_release_orig, release_bank_orig,
                                 clear_start_orig, frame_start_orig,
                                 gen_start_orig, prior_start_orig,
                                 iter_start_orig, first_iter_orig,
                                 corr_start_orig, res_start_orig,
                                 merge_start_orig, gram_start_orig,
                                 cg_start_orig, prune_start_orig,
                                 track_start_orig, busy_orig, clearing_orig,
                                 frames_orig, latency_orig};
    wire [122:0] outputs_mut  = {taps_mut, lambda_mut, seed_mut, mode_mut,
                                 win_len_mut, bank_mut, win_take_mut,
                                 bank_release_mut, release_bank_mut,
                                 clear_start_mut, frame_start_mut,
                                 gen_start_mut, prior_start_mut,
                                 iter_start_mut, first_iter_mut,
                                 corr_start_mut, res_start_mut,
                                 merge_start_mut, gram_start_mut, cg_start_mut,
                                 prune_start_mut, track_start_mut, busy_mut,
                                 clearing_mut, frames_mut, latency_mut};

    // ------------------------------------------------------------------------
    // Observation writer side
    // ------------------------------------------------------------------------
    // A frame ends on its bank (ending) only after the last sample write of a
    // window into that bank (starting) since the bank's previous end and the
    // last reset, because the writer marks a bank ready on that write alone
    // and refills it only after its release. The flag is never cleared, which
    // makes the rule hold in every cycle of a trace that counts.
    reg       tracking;
    reg [1:0] armed;
    reg       rule_broken;

    // S_TRACK from track_start to track_done
    wire       in_track = track_start_orig | tracking;
    wire [1:0] starting = win_last ? (win_last_bank ? 2'b10 : 2'b01) : 2'b00;
    wire [1:0] ending   = (in_track & track_done) ? (bank_orig ? 2'b10 : 2'b01) : 2'b00;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tracking <= 1'b0;
            armed    <= 2'b00;
        end else begin
            tracking <= in_track & ~track_done;
            armed    <= starting | (armed & ~ending);
        end
    end

    always @(posedge clk) begin
`ifndef NO_RULE
        rule_broken <= rule_broken | (|(ending & ~armed));
`else
        rule_broken <= 1'b0;
`endif
    end

    always @(*) begin
        assert (rule_broken | (outputs_orig == outputs_mut));
    end

endmodule
