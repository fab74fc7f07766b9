// ============================================================================
// tb_smoke.sv  Whole estimator, a few frames through the ports
// ============================================================================
`timescale 1ns/1ps

module tb_smoke;

    parameter LANES = 16;

    // ========================================================================
    // Clocks and resets
    // ========================================================================

    reg core_clk = 1'b0;
    reg smp_clk  = 1'b0;
    reg reg_clk  = 1'b0;
    always #6.25   core_clk = ~core_clk;
    always #16.534 smp_clk  = ~smp_clk;
    always #20.0   reg_clk  = ~reg_clk;

    reg core_rst_n = 1'b0;
    reg smp_rst_n  = 1'b0;
    reg reg_rst_n  = 1'b0;

    integer core_cycle = 0;
    always @(posedge core_clk) core_cycle <= core_cycle + 1;

    // ========================================================================
    // Design
    // ========================================================================

    reg         smp_valid = 1'b0;
    reg  [11:0] smp_i     = 12'd0;
    reg  [11:0] smp_q     = 12'd0;
    reg         smp_hdr   = 1'b0;
    reg         smp_mode  = 1'b0;
    wire        eq_valid;
    wire [31:0] eq_data;
    wire        eq_last;
    reg         eq_ready  = 1'b1;
    reg         reg_req   = 1'b0;
    reg         reg_we    = 1'b0;
    reg  [5:0]  reg_addr  = 6'd0;
    reg  [31:0] reg_wdata = 32'd0;
    wire        reg_ack;
    wire [31:0] reg_rdata;
    wire [7:0]  scan_out;

    orris_ce #(.LANES (LANES)) u_dut (
        .core_clk (core_clk), .smp_clk (smp_clk), .reg_clk (reg_clk),
        .core_rst_n (core_rst_n), .smp_rst_n (smp_rst_n), .reg_rst_n (reg_rst_n),
        .smp_valid (smp_valid), .smp_i (smp_i), .smp_q (smp_q), .smp_hdr (smp_hdr), .smp_mode (smp_mode),
        .eq_valid (eq_valid), .eq_data (eq_data), .eq_last (eq_last), .eq_ready (eq_ready),
        .reg_req (reg_req), .reg_we (reg_we), .reg_addr (reg_addr), .reg_wdata (reg_wdata),
        .reg_ack (reg_ack), .reg_rdata (reg_rdata),
        .scan_en (1'b0), .scan_mode (1'b0), .scan_in (8'd0), .scan_out (scan_out)
    );

    // ========================================================================
    // Register host
    // ========================================================================

    // The testbench drives on falling edges, clear of the rising edges at
    // which the design and its clock gates sample.
    task automatic reg_access(input bit write, input [5:0] addr, input [31:0] data, output [31:0] rdata);
        @(negedge reg_clk);
        reg_we    <= write;
        reg_addr  <= addr;
        reg_wdata <= data;
        reg_req   <= 1'b1;
        wait (reg_ack);
        @(negedge reg_clk);
        rdata = reg_rdata;
        reg_req <= 1'b0;
        wait (!reg_ack);
    endtask

    // ========================================================================
    // Stream check
    // ========================================================================

    localparam MAX_FRAMES = 16;

    reg [31:0] expect_words [0:256*MAX_FRAMES-1];
    reg [23:0] guard_words  [0:945*MAX_FRAMES-1];
    reg [31:0] frame_words  [0:2*MAX_FRAMES];
    integer    mode_cfg, seed_cfg, guard_len, frame_count;
    integer    expect_count;
    bit        committed;
    integer    word_index = 0;
    integer    errors = 0;
    integer    last_sample_cycle = 0;
    integer    worst = 0;

    // Configuration of one frame of a committed case, CTRL last
    task automatic frame_config(input integer f);
        reg [31:0] word_a;
        reg [31:0] word_b;
        reg [31:0] unused;
        word_a = frame_words[1 + 2 * f];
        word_b = frame_words[2 + 2 * f];
        reg_access(1'b1, 6'h01, {27'd0, word_a[8:4]}, unused);
        reg_access(1'b1, 6'h02, {29'd0, word_a[11:9]}, unused);
        reg_access(1'b1, 6'h03, {16'd0, word_a[31:16]}, unused);
        reg_access(1'b1, 6'h04, {24'd0, word_b[7:0]}, unused);
        reg_access(1'b1, 6'h05, {23'd0, word_b[24:16]}, unused);
        reg_access(1'b1, 6'h00, {29'd0, word_a[3:2], word_a[14]}, unused);
    endtask

    always @(posedge core_clk) begin
        if (core_rst_n && eq_valid && eq_ready) begin
            if (eq_data !== expect_words[word_index]) begin
                if (errors < 20)
                    $display("MISMATCH tap %0d of frame %0d: got %08x, model %08x",
                             word_index % 256, word_index / 256, eq_data, expect_words[word_index]);
                errors = errors + 1;
            end
            if (eq_last !== ((word_index % 256) == 255)) begin
                $display("MISMATCH eq_last at tap %0d", word_index % 256);
                errors = errors + 1;
            end
            if ((word_index % 256) == 255) begin
                $display("frame %0d: %0d core cycles from the guard's last sample to the last stream word",
                         word_index / 256, core_cycle - last_sample_cycle);
                if (core_cycle - last_sample_cycle > worst)
                    worst = core_cycle - last_sample_cycle;
            end
            word_index = word_index + 1;
        end
    end

    // ========================================================================
    // Step cycles of the first frame
    // ========================================================================

    integer mark [0:7];
    integer iteration_seen = 0;
    wire    done_last = eq_valid & eq_ready & eq_last;

    task automatic step(input integer index, input bit start, input bit done, input string name);
        if (start)
            mark[index] = core_cycle;
        if (done && word_index + (done_last ? 1 : 0) <= 256)
            $display("  iteration %0d %s %0d cycles", iteration_seen, name, core_cycle - mark[index]);
    endtask

    always @(posedge core_clk) begin
        if (!core_rst_n)
            iteration_seen = 0;
        else if (u_dut.iter_start)
            iteration_seen = iteration_seen + 1;
        if (core_rst_n) begin
            step(0, u_dut.gen_start,   u_dut.gen_done,   "chips");
            step(1, u_dut.res_start,   u_dut.res_done,   "residual");
            step(2, u_dut.corr_start,  u_dut.corr_done,  "correlation");
            step(3, u_dut.merge_start, u_dut.merge_done, "merge");
            step(4, u_dut.gram_start,  u_dut.gram_done,  "gram");
            step(5, u_dut.cg_start,    u_dut.cg_done,    "solver");
            step(6, u_dut.prune_start, u_dut.prune_done, "prune");
            step(7, u_dut.track_start, u_dut.track_done, "tracker");
            if (u_dut.win_take && word_index < 256)
                $display("  take at %0d cycles after the guard's last sample", core_cycle - last_sample_cycle);
            if (u_dut.iter_start && word_index < 256)
                $display("  iteration %0d starts at %0d", iteration_seen, core_cycle - last_sample_cycle);
        end
    end

    // ========================================================================
    // Run
    // ========================================================================

    initial begin : run
        string prefix;
        integer fd;
        integer f;
        integer p;
        integer k;
        integer offset;
        integer body_len;
        bit     pin_mode;
        reg [31:0] value;
        if (!$value$plusargs("case=%s", prefix)) begin
            $display("FAIL no +case prefix");
            $finish;
        end
        // A committed case of tests/cases gives every frame's registers,
        // mode and body length; the top-level testbench's guard writes and
        // dropped windows are not played here.
        committed = $test$plusargs("committed");
        if (committed) begin
            fd = $fopen({prefix, ".frames.hex"}, "r");
            if (fd == 0) begin
                $display("FAIL cannot read %s.frames.hex", prefix);
                $finish;
            end
            $fclose(fd);
            $readmemh({prefix, ".frames.hex"}, frame_words);
            frame_count = frame_words[0];
            if (frame_count < 1 || frame_count > MAX_FRAMES) begin
                $display("FAIL %0d frames, at most %0d can be played", frame_count, MAX_FRAMES);
                $finish;
            end
            expect_count = 0;
            for (f = 0; f < frame_count; f = f + 1) begin
                value = frame_words[1 + 2 * f];
                if (value[13] || value[15]) begin
                    $display("FAIL frame %0d writes CTRL in its guard or is dropped, which only the top-level testbench plays", f);
                    $finish;
                end
                expect_count = expect_count + value[12];
            end
        end else begin
            fd = $fopen({prefix, ".cfg"}, "r");
            if (fd == 0 || $fscanf(fd, "%d %d %d %d", mode_cfg, seed_cfg, guard_len, frame_count) != 4) begin
                $display("FAIL cannot read %s.cfg", prefix);
                $finish;
            end
            $fclose(fd);
            expect_count = frame_count;
        end
        $readmemh({prefix, ".smp.hex"}, guard_words);
        $readmemh({prefix, ".exp.hex"}, expect_words);

        #200;
        core_rst_n = 1'b1;
        smp_rst_n  = 1'b1;
        reg_rst_n  = 1'b1;

        // Configuration
        if (committed) begin
            frame_config(0);
        end else begin
            reg_access(1'b1, 6'h01, 32'd16, value);
            reg_access(1'b1, 6'h02, 32'd6, value);
            reg_access(1'b1, 6'h04, (mode_cfg == 0) ? seed_cfg : 32'h01, value);
            reg_access(1'b1, 6'h05, (mode_cfg == 1) ? seed_cfg : 32'h001, value);
            reg_access(1'b1, 6'h00, 32'h1, value);
        end
        reg_access(1'b0, 6'h0F, 32'd0, value);
        if (value !== 32'h4F434501) begin
            $display("MISMATCH ID %08x", value);
            errors = errors + 1;
        end
        k = 0;
        do begin
            reg_access(1'b0, 6'h08, 32'd0, value);
            k = k + 1;
        end while (value[1] && k < 100);

        // Guards, one symbol every four sample clocks, then a zero body.
        // A committed case's next frame is configured after the body, by
        // which time the frame before has latched its own configuration.
        offset = 0;
        for (f = 0; f < frame_count; f = f + 1) begin
            if (committed) begin
                if (f > 0)
                    frame_config(f);
                value     = frame_words[1 + 2 * f];
                pin_mode  = value[0];
                value     = frame_words[2 + 2 * f];
                body_len  = 20 * value[15:8];
                guard_len = pin_mode ? 945 : 420;
            end else begin
                pin_mode  = mode_cfg[0];
                body_len  = 3780;
            end
            for (p = 0; p < guard_len; p = p + 1) begin
                repeat (3) @(negedge smp_clk);
                smp_valid <= 1'b1;
                smp_hdr   <= (p == 0);
                smp_mode  <= pin_mode;
                smp_i     <= guard_words[offset + p][23:12];
                smp_q     <= guard_words[offset + p][11:0];
                @(negedge smp_clk);
                smp_valid <= 1'b0;
                smp_hdr   <= 1'b0;
                if (p == guard_len - 1)
                    last_sample_cycle = core_cycle;
            end
            offset = offset + guard_len;
            for (p = 0; p < body_len; p = p + 1) begin
                repeat (3) @(negedge smp_clk);
                smp_valid <= 1'b1;
                smp_i     <= 12'd0;
                smp_q     <= 12'd0;
                @(negedge smp_clk);
                smp_valid <= 1'b0;
            end
        end
        wait (word_index == 256 * expect_count);
        repeat (20) @(posedge core_clk);

        reg_access(1'b0, 6'h09, 32'd0, value);
        $display("FRAMES register %0d", value);
        if (value != expect_count) begin
            $display("MISMATCH FRAMES %0d", value);
            errors = errors + 1;
        end
        reg_access(1'b0, 6'h0C, 32'd0, value);
        $display("LATENCY register %0d", value);

        if (errors == 0)
            $display("PASS smoke LANES=%0d, %0d frames, worst %0d cycles", LANES, expect_count, worst);
        else
            $display("FAIL smoke LANES=%0d, %0d mismatches", LANES, errors);
        $finish;
    end

    initial begin : watchdog
        #(12.5 * 200000 * 8);
        $display("FAIL smoke, timeout after %0d stream words", word_index);
        $finish;
    end

endmodule
