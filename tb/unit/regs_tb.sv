// ============================================================================
// regs_tb.sv  Unit testbench of the register port and file
// ============================================================================
`timescale 1ns/1ps

module regs_tb;

    localparam real REG_HALF  = 20.0;
    localparam real CORE_HALF = 6.25;

    reg reg_clk  = 1'b0;
    reg core_clk = 1'b0;
    reg reg_pin_n  = 1'b0;
    reg core_pin_n = 1'b0;

    always #(REG_HALF)  reg_clk  = ~reg_clk;
    always #(CORE_HALF) core_clk = ~core_clk;

    wire reg_rst_n;
    wire core_rst_n;

    ce_reset_sync u_reg_reset (
        .clk        (reg_clk),
        .rst_n      (reg_pin_n),
        .scan_mode  (1'b0),
        .rst_sync_n (reg_rst_n)
    );

    ce_reset_sync u_core_reset (
        .clk        (core_clk),
        .rst_n      (core_pin_n),
        .scan_mode  (1'b0),
        .rst_sync_n (core_rst_n)
    );

    reg         reg_req   = 1'b0;
    reg         reg_we    = 1'b0;
    reg  [5:0]  reg_addr  = 6'd0;
    reg  [31:0] reg_wdata = 32'd0;
    wire        reg_ack;
    wire [31:0] reg_rdata;
    wire        reg_ack_12;
    wire [31:0] reg_rdata_12;

    reg         stat_busy      = 1'b0;
    reg         stat_clearing  = 1'b0;
    reg  [1:0]  stat_bank_used = 2'd0;
    reg  [31:0] stat_frames    = 32'd0;
    reg  [31:0] stat_latency   = 32'd0;
    reg         drop_inc       = 1'b0;
    reg         abandon_inc    = 1'b0;

    wire        cfg_enable;
    wire [1:0]  cfg_mode_src;
    wire [4:0]  cfg_taps;
    wire [2:0]  cfg_iter;
    wire [15:0] cfg_lambda;
    wire [7:0]  cfg_seed420;
    wire [8:0]  cfg_seed945;
    wire        mode_send;
    wire [2:0]  cfg_iter_12;

    ce_regs dut (
        .scan_en        (1'b0),
        .reg_clk        (reg_clk),
        .reg_rst_n      (reg_rst_n),
        .reg_req        (reg_req),
        .reg_we         (reg_we),
        .reg_addr       (reg_addr),
        .reg_wdata      (reg_wdata),
        .reg_ack        (reg_ack),
        .reg_rdata      (reg_rdata),
        .clk            (core_clk),
        .rst_n          (core_rst_n),
        .cfg_enable     (cfg_enable),
        .cfg_mode_src   (cfg_mode_src),
        .cfg_taps       (cfg_taps),
        .cfg_iter       (cfg_iter),
        .cfg_lambda     (cfg_lambda),
        .cfg_seed420    (cfg_seed420),
        .cfg_seed945    (cfg_seed945),
        .mode_send      (mode_send),
        .stat_busy      (stat_busy),
        .stat_clearing  (stat_clearing),
        .stat_bank_used (stat_bank_used),
        .stat_frames    (stat_frames),
        .stat_latency   (stat_latency),
        .drop_inc       (drop_inc),
        .abandon_inc    (abandon_inc)
    );

    // Twelve lanes: iteration cap of five
    ce_regs #(
        .LANES (12)
    ) dut_12 (
        .scan_en        (1'b0),
        .reg_clk        (reg_clk),
        .reg_rst_n      (reg_rst_n),
        .reg_req        (reg_req),
        .reg_we         (reg_we),
        .reg_addr       (reg_addr),
        .reg_wdata      (reg_wdata),
        .reg_ack        (reg_ack_12),
        .reg_rdata      (reg_rdata_12),
        .clk            (core_clk),
        .rst_n          (core_rst_n),
        .cfg_enable     (),
        .cfg_mode_src   (),
        .cfg_taps       (),
        .cfg_iter       (cfg_iter_12),
        .cfg_lambda     (),
        .cfg_seed420    (),
        .cfg_seed945    (),
        .mode_send      (),
        .stat_busy      (stat_busy),
        .stat_clearing  (stat_clearing),
        .stat_bank_used (stat_bank_used),
        .stat_frames    (stat_frames),
        .stat_latency   (stat_latency),
        .drop_inc       (drop_inc),
        .abandon_inc    (abandon_inc)
    );

    integer errors = 0;

    task automatic fail(input string text);
        begin
            $display("FAIL %0t: %s", $time, text);
            errors = errors + 1;
        end
    endtask

    function automatic string lane_note(input integer unit);
        if (unit)
            return " at twelve lanes";
        return "";
    endfunction

    // ------------------------------------------------------------------------
    // Core reset window
    // ------------------------------------------------------------------------

    // Rising reg_clk edges are counted from the fall of core_rst_n, and an
    // edge at the same instant is not counted because it samples a
    // metastable value. The window closes at the second edge after the
    // release, before which the register side cannot have seen it.
    reg        core_window    = 1'b0;
    real       reset_start    = 0.0;
    real       release_time   = 0.0;
    integer    reset_edges    = 0;
    integer    release_edges  = 0;
    reg        req_at_release = 1'b0;
    reg  [1:0] sync_late      = 2'b00;
    reg  [1:0] window_failed  = 2'b00;
    real       ack_rise_time [0:1];
    wire [1:0] acks = {reg_ack_12, reg_ack};
    integer    unit;

    always @(negedge core_rst_n) begin
        core_window   = 1'b1;
        reset_start   = $realtime;
        reset_edges   = 0;
        release_edges = 0;
        window_failed = 2'b00;
    end

    always @(posedge core_rst_n) begin
        release_time = $realtime;
    end

    always @(posedge reg_clk) begin
        if (core_window & ~core_rst_n & ($realtime > reset_start))
            reset_edges = reset_edges + 1;
        if (core_window & core_rst_n & ($realtime > release_time))
            release_edges = release_edges + 1;
    end

    always @(posedge reg_ack) begin
        ack_rise_time[0] = $realtime;
    end

    always @(posedge reg_ack_12) begin
        ack_rise_time[1] = $realtime;
    end

    // reg_ack may answer an access executed before the reset up to the
    // second edge, and must be low from the third. The synchronizer model
    // can keep its first stage for one edge after a change, so one more
    // edge is allowed where its first stage had not taken the reset at the
    // first edge. That is the model's only extra delay.
    always @(negedge reg_clk) begin
        if (core_window) begin
            if (reset_edges == 1 && release_edges == 0) begin
                sync_late[0] = dut.u_core_reset_sync.stage1;
                sync_late[1] = dut_12.u_core_reset_sync.stage1;
            end
            for (unit = 0; unit < 2; unit = unit + 1) begin
                if (acks[unit] && reset_edges >= 3 + sync_late[unit] && !window_failed[unit]) begin
                    fail($sformatf("reg_ack%s high after reg_clk edge %0d of a core reset (%0d after its release)",
                                   lane_note(unit), reset_edges, release_edges));
                    window_failed[unit] = 1'b1;
                end
            end
            if (release_edges >= 2) begin
                req_at_release = reg_req;
                core_window    = 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Protocol monitor
    // ------------------------------------------------------------------------

    // Sampled at the rising edge, so an edge of reg_ack is judged against
    // the request that the block saw when it moved reg_ack
    reg        ack_last = 1'b0;
    reg        req_last = 1'b0;
    reg        pin_last = 1'b0;
    reg [31:0] rdata_held;
    integer    ack_cycles = 0;
    integer    access_cycles;
    integer    access_max = 0;
    integer    access_min = 1000;

    always @(posedge reg_clk) begin
        if (reg_ack & ~ack_last & ~req_last)
            fail("reg_ack rose without a request");
        if (ack_last & ~reg_ack & req_last & reg_pin_n & pin_last & ~core_window)
            fail("reg_ack fell while reg_req was high");
        if (reg_ack & ack_last & (reg_rdata != rdata_held))
            fail("reg_rdata changed while reg_ack was high");
        rdata_held <= reg_rdata;
        ack_last   <= reg_ack;
        req_last   <= reg_req;
        pin_last   <= reg_pin_n;
    end

    // mode_send pulses
    integer sends = 0;

    always @(posedge core_clk) begin
        if (mode_send)
            sends = sends + 1;
    end

    // ------------------------------------------------------------------------
    // Host
    // ------------------------------------------------------------------------

    reg [31:0] read_value;
    reg [31:0] read_value_12;
    reg        host_abort = 1'b0;

    task automatic access(input bit write, input [5:0] addr, input [31:0] data);
        integer wait_cycles;
        begin
            @(negedge reg_clk);
            reg_req   <= 1'b1;
            reg_we    <= write;
            reg_addr  <= addr;
            reg_wdata <= data;
            wait_cycles = 0;
            access_cycles = 0;
            do begin
                @(negedge reg_clk);
                wait_cycles = wait_cycles + 1;
            end while (!(reg_ack & reg_ack_12) && wait_cycles < 200 && !host_abort);
            if (!host_abort) begin
                if (wait_cycles >= 200)
                    fail($sformatf("no reg_ack for address %h", addr));
                if (wait_cycles > access_max)
                    access_max = wait_cycles;
                if (wait_cycles < access_min)
                    access_min = wait_cycles;
                read_value    = reg_rdata;
                read_value_12 = reg_rdata_12;
                reg_req   <= 1'b0;
                reg_we    <= $urandom;
                reg_addr  <= $urandom;
                reg_wdata <= $urandom;
                wait_cycles = 0;
                do begin
                    @(negedge reg_clk);
                    wait_cycles = wait_cycles + 1;
                end while ((reg_ack | reg_ack_12) && wait_cycles < 200);
                if (wait_cycles >= 200)
                    fail("reg_ack stuck high");
            end
        end
    endtask

    task automatic write_reg(input [5:0] addr, input [31:0] data);
        access(1'b1, addr, data);
    endtask

    task automatic expect_reg(input [5:0] addr, input [31:0] value);
        begin
            access(1'b0, addr, 32'd0);
            if (read_value !== value)
                fail($sformatf("address %h read %h, expected %h", addr, read_value, value));
        end
    endtask

    task automatic expect_write(input [5:0] addr, input [31:0] data, input [31:0] value);
        begin
            write_reg(addr, data);
            expect_reg(addr, value);
        end
    endtask

    task automatic expect_defaults;
        integer a;
        begin
            expect_reg(6'h00, 32'd0);
            expect_reg(6'h01, 32'd16);
            expect_reg(6'h02, 32'd6);
            expect_reg(6'h03, 32'h0000F000);
            expect_reg(6'h04, 32'h01);
            expect_reg(6'h05, 32'h001);
            expect_reg(6'h0A, 32'd0);
            expect_reg(6'h0B, 32'd0);
            expect_reg(6'h0D, 32'd16);
            expect_reg(6'h0F, 32'h4F434501);
            if (cfg_iter_12 !== 3'd5)
                fail("iteration cap at twelve lanes is not 5 after reset");
            for (a = 6; a < 64; a = a + 1) begin
                if (a == 6 || a == 7 || a == 14 || a >= 16)
                    expect_reg(a[5:0], 32'd0);
            end
        end
    endtask

    // Holds reg_req for hold cycles after the first reg_ack, then lowers it
    // at the next reg_ack, which a core reset in between may have delayed
    task automatic held_access(input bit write, input [5:0] addr, input [31:0] data,
                               input integer hold);
        integer wait_cycles;
        begin
            @(negedge reg_clk);
            reg_req   <= 1'b1;
            reg_we    <= write;
            reg_addr  <= addr;
            reg_wdata <= data;

            wait_cycles = 0;
            do begin
                @(negedge reg_clk);
                wait_cycles = wait_cycles + 1;
            end while (!(reg_ack & reg_ack_12) && wait_cycles < 200);
            repeat (hold) @(negedge reg_clk);
            while (!(reg_ack & reg_ack_12) && wait_cycles < 400) begin
                @(negedge reg_clk);
                wait_cycles = wait_cycles + 1;
            end
            if (!(reg_ack & reg_ack_12))
                fail($sformatf("no reg_ack for held address %h", addr));

            read_value    = reg_rdata;
            read_value_12 = reg_rdata_12;
            reg_req   <= 1'b0;
            reg_we    <= $urandom;
            reg_addr  <= $urandom;
            reg_wdata <= $urandom;
            wait_cycles = 0;
            do begin
                @(negedge reg_clk);
                wait_cycles = wait_cycles + 1;
            end while ((reg_ack | reg_ack_12) && wait_cycles < 200);
            if (wait_cycles >= 200)
                fail("reg_ack stuck high");
        end
    endtask

    // A core reset of the given length falls delay ns after reg_req rises.
    // An access still requested when the window closes is issued again on
    // the reset register file. One that the host ended before, on an answer
    // from before the reset, leaves the state that the reset made, and a
    // read returns the value before it. Kinds: write TAPS, write LAMBDA,
    // read LAMBDA.
    task automatic reset_across_access(input integer kind, input integer hold,
                                       input real delay, input real length);
        reg        write;
        reg [5:0]  addr;
        reg [31:0] data;
        reg [31:0] value_before;
        reg [31:0] value_after;
        reg [31:0] seen [0:1];
        reg [31:0] expected;
        reg  [1:0] answered_after;
        string     name;
        integer    i;
        begin
            case (kind)
                0: begin
                    write = 1'b1; addr = 6'h01; data = 32'd5;
                    value_before = 32'd16; value_after = 32'd5;
                end
                1: begin
                    write = 1'b1; addr = 6'h03; data = 32'h00001234;
                    value_before = 32'h0000F000; value_after = 32'h00001234;
                end
                default: begin
                    write = 1'b0; addr = 6'h03; data = 32'd0;
                    value_before = 32'h00000777; value_after = 32'h0000F000;
                end
            endcase
            write_reg(6'h03, 32'h00000777);

            fork
                begin
                    @(posedge reg_req);
                    #(delay);
                    core_pin_n = 1'b0;
                    #(length);
                    core_pin_n = 1'b1;
                end
                held_access(write, addr, data, hold);
            join
            wait (core_rst_n && !core_window);
            for (i = 0; i < 2; i = i + 1)
                answered_after[i] = ack_rise_time[i] > release_time;

            if (write)
                access(1'b0, addr, 32'd0);
            seen[0] = read_value;
            seen[1] = read_value_12;

            for (i = 0; i < 2; i = i + 1) begin
                if (write)
                    name = "write to";
                else
                    name = "read of";
                name = $sformatf("%s %h%s, core reset of %0.0f ns at %0.0f ns, hold %0d",
                                 name, addr, lane_note(i), length, delay, hold);
                expected = req_at_release ? value_after : value_before;
                if (req_at_release && !answered_after[i])
                    fail($sformatf("%s: not acknowledged again after the reset", name));
                if (seen[i] !== expected)
                    fail($sformatf("%s: read %h, expected %h", name, seen[i], expected));
            end
        end
    endtask

    task automatic pulse_counters(input integer drops, input integer abandons);
        integer n;
        begin
            for (n = 0; n < drops || n < abandons; n = n + 1) begin
                @(negedge core_clk);
                drop_inc    = (n < drops);
                abandon_inc = (n < abandons);
                @(negedge core_clk);
                drop_inc    = 1'b0;
                abandon_inc = 1'b0;
                repeat ($urandom % 3) @(negedge core_clk);
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    integer seed;
    integer k;
    integer kind;
    integer hold;
    real    delay;
    real    reset_length;
    integer sends_before;
    reg [31:0] lambda_now;
    real    start_ns;
    real    length;

    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        void'($urandom(seed));

        #100;
        reg_pin_n  = 1'b1;
        core_pin_n = 1'b1;
        #300;

        // Reset values and unmapped addresses
        expect_defaults();

        // Clamps
        expect_write(6'h00, 32'h00000007, 32'h00000005);
        expect_write(6'h00, 32'hFFFFFFF3, 32'h00000003);
        expect_write(6'h00, 32'h00000004, 32'h00000004);
        expect_write(6'h01, 32'd0,        32'd1);
        expect_write(6'h01, 32'd17,       32'd16);
        expect_write(6'h01, 32'd31,       32'd16);
        expect_write(6'h01, 32'h00000025, 32'd5);
        expect_write(6'h01, 32'd16,       32'd16);
        expect_write(6'h02, 32'd0,        32'd1);
        expect_write(6'h02, 32'd7,        32'd6);
        expect_write(6'h02, 32'd6,        32'd6);
        if (cfg_iter_12 !== 3'd5)
            fail("iteration cap at twelve lanes not clamped to 5");
        expect_write(6'h02, 32'd3,        32'd3);
        expect_write(6'h03, 32'h0000FFFF, 32'h0000FEFF);
        expect_write(6'h03, 32'h0000FF00, 32'h0000FEFF);
        expect_write(6'h03, 32'h0001FEFF, 32'h0000FEFF);
        expect_write(6'h03, 32'h0000FEFE, 32'h0000FEFE);
        expect_write(6'h03, 32'h00011234, 32'h00001234);
        expect_write(6'h04, 32'h00000000, 32'h01);
        expect_write(6'h04, 32'h000001A5, 32'hA5);
        expect_write(6'h05, 32'h00000200, 32'h001);
        expect_write(6'h05, 32'h0000FFFF, 32'h1FF);
        if (cfg_enable !== 1'b0 || cfg_mode_src !== 2'd2 || cfg_taps !== 5'd16 ||
            cfg_iter !== 3'd3 || cfg_lambda !== 16'h1234 || cfg_seed420 !== 8'hA5 ||
            cfg_seed945 !== 9'h1FF)
            fail("configuration outputs differ from the registers");

        // Read-only and unmapped writes are ignored
        write_reg(6'h0F, 32'h12345678);
        write_reg(6'h0D, 32'hFF);
        write_reg(6'h08, 32'hF);
        write_reg(6'h0A, 32'h55);
        write_reg(6'h06, 32'h1);
        write_reg(6'h3F, 32'hFFFFFFFF);
        expect_reg(6'h0F, 32'h4F434501);
        expect_reg(6'h0D, 32'd16);
        expect_reg(6'h0A, 32'd0);
        expect_reg(6'h06, 32'd0);
        expect_reg(6'h3F, 32'd0);
        expect_reg(6'h01, 32'd16);

        // mode_send on every CTRL write and on no other
        sends_before = sends;
        write_reg(6'h00, 32'h1);
        write_reg(6'h00, 32'h1);
        write_reg(6'h01, 32'h4);
        write_reg(6'h00, 32'h3);
        #200;
        if (sends - sends_before != 3)
            fail($sformatf("%0d mode sends for three CTRL writes", sends - sends_before));

        // Status and counters
        stat_busy      = 1'b1;
        stat_bank_used = 2'b10;
        stat_frames    = 32'hCAFE0001;
        stat_latency   = 32'd37100;
        expect_reg(6'h08, 32'h9);
        stat_busy      = 1'b0;
        stat_clearing  = 1'b1;
        stat_bank_used = 2'b01;
        expect_reg(6'h08, 32'h6);
        expect_reg(6'h09, 32'hCAFE0001);
        expect_reg(6'h0C, 32'd37100);
        pulse_counters(5, 3);
        expect_reg(6'h0A, 32'd5);
        expect_reg(6'h0B, 32'd3);

        // Core reset alone in mid-access
        for (k = 0; k < 24; k = k + 1) begin
            write_reg(6'h01, 32'd9);
            fork
                begin
                    #($urandom % 400);
                    core_pin_n = 1'b0;
                    #(120.0 + ($urandom % 3) * 40.0);
                    core_pin_n = 1'b1;
                end
                begin
                    access(k % 2, 6'h01, 32'd4);
                end
            join
            // Either outcome is allowed, but the access completes
            access(1'b0, 6'h01, 32'd0);
            if (read_value != 32'd16 && read_value != 32'd4 && read_value != 32'd9)
                fail($sformatf("TAPS %0d after a core reset", read_value));
        end

        // Access in the first cycle after a core reset ends
        write_reg(6'h02, 32'd2);
        core_pin_n = 1'b0;
        #120;
        core_pin_n = 1'b1;
        expect_reg(6'h02, 32'd6);
        sends_before = sends;
        expect_write(6'h00, 32'h5, 32'h5);
        if (sends - sends_before != 1)
            fail("no mode send for a CTRL write after core reset");

        // Core reset across a held access
        // The host lowers reg_req at the first reg_ack, or 40 cycles later.
        // Steps of 5 ns move the reset against both clocks and never meet
        // a rising reg_clk edge.
        for (hold = 0; hold <= 40; hold = hold + 40) begin
            for (reset_length = 120.0; reset_length < 500.0; reset_length = reset_length + 280.0) begin
                for (kind = 0; kind < 3; kind = kind + 1) begin
                    for (delay = 1.0; delay < (hold ? 2000.0 : 500.0); delay = delay + 5.0)
                        reset_across_access(kind, hold, delay, reset_length);
                end
            end
        end

        // Register reset alone in mid-access
        access(1'b0, 6'h03, 32'd0);
        lambda_now = read_value;
        for (k = 0; k < 24; k = k + 1) begin
            fork
                begin
                    #($urandom % 300);
                    reg_pin_n  = 1'b0;
                    host_abort = 1'b1;
                    reg_req   <= 1'b0;
                    #(120.0 + ($urandom % 3) * 40.0);
                    reg_pin_n  = 1'b1;
                end
                begin
                    access(1'b1, 6'h03, 32'h00000100 + k);
                end
            join
            host_abort = 1'b0;
            access(1'b0, 6'h03, 32'd0);
            if (read_value == 32'h00000100 + k)
                lambda_now = read_value;
            else if (read_value != lambda_now)
                fail($sformatf("LAMBDA %h is neither %h nor the aborted write", read_value, lambda_now));
        end

        // Both resets together from mid-access
        for (k = 0; k < 12; k = k + 1) begin
            fork
                begin
                    #($urandom % 300);
                    reg_pin_n  = 1'b0;
                    core_pin_n = 1'b0;
                    host_abort = 1'b1;
                    reg_req   <= 1'b0;
                    #120;
                    reg_pin_n  = 1'b1;
                    core_pin_n = 1'b1;
                end
                begin
                    access(1'b1, 6'h04, 32'h77);
                end
            join
            host_abort = 1'b0;
            expect_defaults();
        end

        $display("regs_tb: request to reg_ack %0d to %0d register cycles, %0d errors",
                 access_min, access_max, errors);
        if (errors == 0)
            $display("UNIT PASS");
        else
            $display("UNIT FAIL");
        $finish;
    end

    initial begin
        #20000000;
        $display("UNIT FAIL watchdog");
        $finish;
    end

endmodule
