# ============================================================================
# eco1.patch  LAMBDA clamp at 0xFEFF and the ghost-tap test
# ============================================================================

diff --git a/doc/interface.rst b/doc/interface.rst
index ed82c8a..fe45632 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -182,7 +182,7 @@ Field               Bits used    Clamp
 CTRL.mode_src       [2:1]        3 is stored as 2
 TAPS.K              [4:0]        0 is stored as 1, 17 to 31 as 16
 ITER                [2:0]        0 is stored as 1, 7 as 6 (6 and 7 as 5 if LANES < 16)
-LAMBDA              [15:0]       values above 0xFF00 are stored as 0xFF00
+LAMBDA              [15:0]       values above 0xFEFF are stored as 0xFEFF
 SEED420             [7:0]        0 is stored as 0x01
 SEED945             [8:0]        0 is stored as 0x001
 ==================  ===========  ==========================================
@@ -192,8 +192,10 @@ CTRL.enable allows new windows. CTRL.mode_src selects the header mode
 sends mode_src to the capture unit, even if the value is unchanged.
 
 LAMBDA is the forgetting factor as an unsigned fraction with 16 fractional
-bits. The largest value, 0xFF00, is 1 - 2^-8. A seed is the LFSR state
-that gives chip index 0 (the Orris-CE specification, section 4).
+bits. The largest value, 0xFEFF, is 1 - 257 · 2^-16. Above it a tap that
+settles from above can stay one LSB high, and a vanished path can leave a
+tap of value 1 (the Orris-CE specification, section 3.10). A seed is the
+LFSR state that gives chip index 0 (the Orris-CE specification, section 4).
 
 STATUS.busy is high from a frame's start to its completion. STATUS.clearing
 is high after a core reset while ``u_gain`` and ``u_prior`` are being
diff --git a/doc/plan.rst b/doc/plan.rst
index 65b5da0..9b02938 100644
--- a/doc/plan.rst
+++ b/doc/plan.rst
@@ -338,14 +338,30 @@ in bits 15:0, for d = 0..255 in order, with ``eq_last`` on tap 255. In a
 PN420 frame H(255) is still updated (with x(255) = 0), its flag is stored as
 0 and tap 255 is streamed as 0.
 
-With λ at most 0xFF00 the error e = H − 256·x of a steady input settles
-within ±128, which is half an output LSB. Because rnd rounds half up, a tap
-that settles from below streams exactly x. A tap that settles from above
-can stop at e = +128 when λ = 0xFF00 and then streams x + 1. For example,
-a path that has vanished leaves tap value 1 at λ = 0xFF00. For every λ up
-to 0xFEFF the streamed tap settles to exactly x from either side. The
-LAMBDA clamp stays at 0xFF00, and the behaviour at that value is as stated
-here.
+Away from saturation the update is H' = 256·x + rnd(λ · e, 16), where
+e = H − 256·x is the error of a steady input x. The stream word is then
+x + floor((e' + 128) / 256), so the tap equals x while e' lies in the
+range −128 to +127. With d = 65536 − λ, rnd(λ · e, 16) = e holds for e > 0
+when e · d ≤ 32768 and for e < 0 when abs(e) · d < 32768. Every other e moves
+toward 0, so the error stops at the first of these values that it meets.
+The outermost stopping points at the top of the LAMBDA range are listed
+below.
+
+==========  =====  ===========  ===========  ===========================
+λ           d      Largest e    Smallest e   Stream at the largest e
+==========  =====  ===========  ===========  ===========================
+0xFF00      256    +128         −127         x + 1
+0xFEFF      257    +127         −127         x
+==========  =====  ===========  ===========  ===========================
+
+At λ = 0xFF00 a tap that settles from above can stop at e = +128 and
+stream x + 1, so a vanished path would leave a tap of value 1 at its delay.
+A smaller λ has a larger d and stopping points that lie closer to 0. LAMBDA
+is therefore clamped at 0xFEFF, both when it is written and when a frame
+latches it. For every value that LAMBDA can hold, a steady tap settles to
+exactly x from either side and a vanished path settles to 0. From e = +129
+at λ = 0xFEFF the error falls to +128 and then to +127, so the tap is exact
+from the second frame on.
 
 3.11 Bounds and degenerate cases
 --------------------------------
diff --git a/model/orris_model.py b/model/orris_model.py
index c231ef9..66411d0 100644
--- a/model/orris_model.py
+++ b/model/orris_model.py
@@ -25,7 +25,7 @@ CARRIED_SLOTS = 16
 TOP_LEN = 16
 CG_STEPS = 4
 
-LAMBDA_MAX = 0xFF00
+LAMBDA_MAX = 0xFEFF
 QUOTIENT_MAX = (1 << 20) - 1
 
 REG_RESET = {
diff --git a/model/selftest.py b/model/selftest.py
index 72c2d2e..c1da000 100644
--- a/model/selftest.py
+++ b/model/selftest.py
@@ -180,13 +180,28 @@ def carried_list_limited_to_sixteen():
 
 @check
 def tracker_steady_state():
-    for lam, tolerance in ((0xF000, 0), (0xFE00, 0), (0xFF00, 1)):
+    for lam in (0xF000, 0xFE00, om.LAMBDA_MAX):
         for x in (-700, -1, 0, 1, 555):
             for start in (0, 256 * x + 50000, 256 * x - 50000):
                 h = [(start, start)]
                 for _ in range(6000):
                     h, taps = om.tracker(h, [(x, x)], lam, om.PN945)
-                assert abs(taps[0][0] - x) <= tolerance and abs(h[0][0] - 256 * x) <= 128
+                assert taps[0][0] == x and abs(h[0][0] - 256 * x) <= 128
+
+
+# One step above the clamp a tap held at e = +128 streams x + 1 for good
+@check
+def lambda_clamp_is_largest_exact():
+    assert om.clamp_lambda(0xFFFF) == om.LAMBDA_MAX and om.clamp_lambda(om.LAMBDA_MAX) == om.LAMBDA_MAX
+    for x in (-700, 0, 555):
+        h = [(256 * x + 129, 256 * x + 129)]
+        for _ in range(3):
+            h, taps = om.tracker(h, [(x, x)], om.LAMBDA_MAX, om.PN945)
+        assert taps[0] == (x, x)
+        h = [(256 * x + 129, 256 * x + 129)]
+        for _ in range(3):
+            h, taps = om.tracker(h, [(x, x)], om.LAMBDA_MAX + 1, om.PN945)
+        assert taps[0] == (x + 1, x + 1) and h[0][0] - 256 * x == 128
 
 
 @check
diff --git a/rtl/ce_regs.v b/rtl/ce_regs.v
index 01adec1..880b782 100644
--- a/rtl/ce_regs.v
+++ b/rtl/ce_regs.v
@@ -41,7 +41,7 @@ module ce_regs #(
 );
 
     localparam [2:0]  ITER_MAX     = (LANES < 16) ? 3'd5 : 3'd6;
-    localparam [15:0] LAMBDA_MAX   = 16'hFF00;
+    localparam [15:0] LAMBDA_MAX   = 16'hFEFF;
     localparam [15:0] LAMBDA_RESET = 16'hF000;
     localparam [31:0] BLOCK_ID     = 32'h4F434501;
     localparam [7:0]  LANES_FIELD  = LANES;
diff --git a/rtl/ce_sequencer.v b/rtl/ce_sequencer.v
index adb9bad..343b2f2 100644
--- a/rtl/ce_sequencer.v
+++ b/rtl/ce_sequencer.v
@@ -108,7 +108,7 @@ module ce_sequencer #(
     always @(posedge config_clk) begin
         frame_taps   <= taps_clamped;
         frame_iter   <= iter_clamped;
-        frame_lambda <= (cfg_lambda > 16'hFF00) ? 16'hFF00 : cfg_lambda;
+        frame_lambda <= (cfg_lambda > 16'hFEFF) ? 16'hFEFF : cfg_lambda;
         frame_seed   <= seed_clamped;
         frame_mode   <= win_mode;
         frame_bank   <= win_bank;
diff --git a/tb/tb_orris_ce_cases.svh b/tb/tb_orris_ce_cases.svh
index a69a26b..3edea8e 100644
--- a/tb/tb_orris_ce_cases.svh
+++ b/tb/tb_orris_ce_cases.svh
@@ -8,6 +8,7 @@
   // Case files
   // ==========================================================================
   string       case_name      = "";
+  string       case_dir       = "tests/cases/";
   int          frame_total    = 0;
   int          case_abandoned = 0;
   logic [31:0] frame_a     [$];
@@ -69,6 +70,7 @@
     int         expected;
     bit         derived;
     case_name = name;
+    if (!$value$plusargs("case_dir=%s", case_dir)) case_dir = "tests/cases/";
     frame_a.delete();
     frame_b.delete();
     guard_base.delete();
@@ -76,7 +78,7 @@
     expect_base.delete();
 
     // Frames
-    words = read_hex({"tests/cases/", name, ".frames.hex"});
+    words = read_hex({case_dir, name, ".frames.hex"});
     if (words.size() < 1) begin
       fail($sformatf("case %s has no frame list", name));
       stop_now = 1'b1;
@@ -94,7 +96,7 @@
     end
 
     // Guard samples, as transmitted
-    guard_word = read_hex({"tests/cases/", name, ".smp.hex"});
+    guard_word = read_hex({case_dir, name, ".smp.hex"});
     position = 0;
     for (int f = 0; f < frame_total; f++) begin
       guard_base.push_back(position);
@@ -108,7 +110,7 @@
     end
 
     // Expected streams
-    expect_word = read_hex({"tests/cases/", name, ".exp.hex"});
+    expect_word = read_hex({case_dir, name, ".exp.hex"});
     expected = 0;
     for (int f = 0; f < frame_total; f++) begin
       expect_base.push_back(expected_of(f) ? expected * TAPS_PER_FRAME : -1);
diff --git a/tb/tb_orris_ce_host.svh b/tb/tb_orris_ce_host.svh
index 8c3bf0c..3448d22 100644
--- a/tb/tb_orris_ce_host.svh
+++ b/tb/tb_orris_ce_host.svh
@@ -39,7 +39,7 @@
       CTRL:    return {29'd0, data[2:1] == 2'd3 ? 2'd2 : data[2:1], data[0]};
       TAPS:    return data[4:0] == 5'd0 ? 32'd1 : data[4:0] > 5'd16 ? 32'd16 : {27'd0, data[4:0]};
       ITER:    return data[2:0] == 3'd0 ? 32'd1 : data[2:0] > 3'(iter_max) ? 32'(iter_max) : {29'd0, data[2:0]};
-      LAMBDA:  return data[15:0] > 16'hFF00 ? 32'hFF00 : {16'd0, data[15:0]};
+      LAMBDA:  return data[15:0] > 16'hFEFF ? 32'hFEFF : {16'd0, data[15:0]};
       SEED420: return data[7:0] == 8'd0 ? 32'h01 : {24'd0, data[7:0]};
       SEED945: return data[8:0] == 9'd0 ? 32'h001 : {23'd0, data[8:0]};
       default: return 32'd0;
diff --git a/tb/tb_orris_ce_tests.svh b/tb/tb_orris_ce_tests.svh
index 5eeb307..1f1020c 100644
--- a/tb/tb_orris_ce_tests.svh
+++ b/tb/tb_orris_ce_tests.svh
@@ -99,9 +99,14 @@
     $display("LANES %0d, iteration cap %0d", lanes, iter_max);
   endtask
 
-  // All resets from time zero, released in a random order
+  // All resets from time zero, released in a random order. A test that follows another in
+  // the same run starts from all resets together instead.
   task automatic start_up();
     int order;
+    if (monitors_on) begin
+      case_reset();
+      return;
+    end
     #(20.0);
     monitors_on = 1'b1;
     #(200.0 + real'($urandom_range(40)));
@@ -424,7 +429,7 @@
   logic [31:0] values_ctrl    [] = '{32'h1, 32'h3, 32'h5, 32'h7, 32'h6, 32'h0, 32'hFFFF_FFF8, 32'hFFFF_FFFF, 32'h2, 32'h0};
   logic [31:0] values_taps    [] = '{32'd0, 32'd1, 32'd16, 32'd17, 32'd31, 32'd5, 32'hFFFF_FFF0, 32'hFFFF_FFFF, 32'd16};
   logic [31:0] values_iter    [] = '{32'd0, 32'd1, 32'd5, 32'd6, 32'd7, 32'hFFFF_FFF8, 32'hFFFF_FFFA, 32'd6};
-  logic [31:0] values_lambda  [] = '{32'h0, 32'hFF00, 32'hFF01, 32'hFFFF, 32'h8000, 32'hFFFF_0001, 32'hF000};
+  logic [31:0] values_lambda  [] = '{32'h0, 32'hFEFF, 32'hFF00, 32'hFF01, 32'hFFFF, 32'h8000, 32'hFFFF_0001, 32'hF000};
   logic [31:0] values_seed420 [] = '{32'h0, 32'h1, 32'hFF, 32'hFFFF_FF00, 32'hFFFF_FFFF, 32'h5A, 32'h1};
   logic [31:0] values_seed945 [] = '{32'h0, 32'h1, 32'h1FF, 32'h100, 32'hFFFF_FE00, 32'hFFFF_FFFF, 32'h1};
 
@@ -931,10 +936,97 @@
     check_counters("after the frames that follow");
   endtask
 
+  // ==========================================================================
+  // ghost: a tap left above 256x at the largest LAMBDA
+  // ==========================================================================
+  // The ghost case holds a path at delay 40 that vanishes and then a steady tap at delay 77.
+  // Each is settled at LAMBDA 0, so that H = 256x exactly, and then left at e = H - 256x =
+  // +129 by one frame at a moderate LAMBDA. The frames that follow are written with LAMBDA
+  // 0xFF00. From the second of them on, the vanished path must stream exactly 0 and the
+  // steady tap exactly the x of its LAMBDA 0 frame.
+  localparam int GHOST_FRAMES    = 11;
+  localparam int GHOST_DELAY     = 40;
+  localparam int GHOST_STEADY    = 77;
+  localparam int GHOST_VANISHED  = 1;
+  localparam int GHOST_REFERENCE = 5;
+  localparam int GHOST_ABOVE     = 7;
+  localparam int GHOST_SETTLE    = 2;
+  localparam int GHOST_HELD      = 2;
+
+  bit          ghost_on        = 1'b0;
+  int          ghost_words     = 0;
+  logic [31:0] ghost_reference = 32'd0;
+
+  function automatic bit ghost_settled(input int f, input int first);
+    return f >= first + GHOST_SETTLE && f < first + GHOST_SETTLE + GHOST_HELD;
+  endfunction
+
+  task automatic ghost_monitor();
+    int f;
+    int tap;
+    ghost_words = 0;
+    while (ghost_on) begin
+      @(posedge core_clk);
+      if (core_rst_n && eq_valid === 1'b1 && eq_ready === 1'b1) begin
+        f   = ghost_words / TAPS_PER_FRAME;
+        tap = ghost_words % TAPS_PER_FRAME;
+        ghost_words++;
+        if (tap == GHOST_STEADY && f == GHOST_REFERENCE) ghost_reference = eq_data;
+        if (tap == GHOST_STEADY && ghost_settled(f, GHOST_ABOVE) && eq_data !== ghost_reference)
+          fail($sformatf("steady tap: frame %0d tap %0d streams %s at LAMBDA 0xFF00, the LAMBDA 0 frame gave %s",
+                         f, tap, tap_text(eq_data), tap_text(ghost_reference)));
+        if (tap == GHOST_DELAY && ghost_settled(f, GHOST_VANISHED) && eq_data !== 32'd0)
+          fail($sformatf("ghost tap: frame %0d tap %0d streams %s with the path gone since frame %0d, expected 0",
+                         f, tap, tap_text(eq_data), GHOST_VANISHED));
+      end
+    end
+  endtask
+
+  task automatic test_ghost();
+    ready_default = READY_RANDOM;
+    ready_mode    = READY_RANDOM;
+    full_bodies   = 1'b0;
+    spread        = 1'b0;
+    meddle_frame  = -1;
+    disable_frame = -1;
+    start_up();
+
+    // The case must hold the frames that the checks count on
+    load_case("ghost");
+    if (frame_total != GHOST_FRAMES || lambda_of(GHOST_REFERENCE) != 16'h0 || lambda_of(GHOST_VANISHED - 1) != 16'h0)
+      fail("the ghost case does not settle its taps at LAMBDA 0");
+    for (int f = 1; f <= GHOST_SETTLE + GHOST_HELD - 1; f++)
+      if (lambda_of(GHOST_ABOVE + f) != 16'hFF00 || lambda_of(GHOST_VANISHED + f) != 16'hFF00)
+        fail($sformatf("the ghost case is not written with LAMBDA 0xFF00 %0d frames after frames %0d and %0d",
+                       f, GHOST_ABOVE, GHOST_VANISHED));
+
+    ghost_on = 1'b1;
+    fork
+      ghost_monitor();
+    join_none
+    play_case("ghost");
+    ghost_on = 1'b0;
+    @(posedge core_clk);
+    if (ghost_words != GHOST_FRAMES * TAPS_PER_FRAME)
+      fail($sformatf("ghost: %0d stream words seen, expected %0d", ghost_words, GHOST_FRAMES * TAPS_PER_FRAME));
+    else $display("ghost: steady tap %s, vanished tap 0 at LAMBDA 0xFF00", tap_text(ghost_reference));
+  endtask
+
   // ==========================================================================
   // Dispatch
   // ==========================================================================
-  task automatic run_test(input string name);
+  // A list of tests, such as r9_carry255,ghost, runs them in turn in one run
+  task automatic run_test(input string names);
+    int first;
+    first = 0;
+    for (int c = 0; c <= names.len(); c++)
+      if (c == names.len() || names[c] == ",") begin
+        run_one(names.substr(first, c - 1));
+        first = c + 1;
+      end
+  endtask
+
+  task automatic run_one(input string name);
     case (name)
       "workload":    test_workload();
       "pn420":       test_pn420();
@@ -948,6 +1040,7 @@
       "reset_all":   test_reset_all();
       "r1_r2":       test_review("r1", "r2");
       "r9_carry255": test_review("r9", "carry255");
+      "ghost":       test_ghost();
       default:       fail($sformatf("no test named %s", name));
     endcase
   endtask
diff --git a/tb/unit/regs_tb.sv b/tb/unit/regs_tb.sv
index 31ffb9c..a297d36 100644
--- a/tb/unit/regs_tb.sv
+++ b/tb/unit/regs_tb.sv
@@ -317,9 +317,10 @@ module regs_tb;
         if (cfg_iter_12 !== 3'd5)
             fail("iteration cap at twelve lanes not clamped to 5");
         expect_write(6'h02, 32'd3,        32'd3);
-        expect_write(6'h03, 32'h0000FFFF, 32'h0000FF00);
-        expect_write(6'h03, 32'h0000FF01, 32'h0000FF00);
-        expect_write(6'h03, 32'h0001FF00, 32'h0000FF00);
+        expect_write(6'h03, 32'h0000FFFF, 32'h0000FEFF);
+        expect_write(6'h03, 32'h0000FF00, 32'h0000FEFF);
+        expect_write(6'h03, 32'h0001FEFF, 32'h0000FEFF);
+        expect_write(6'h03, 32'h0000FEFE, 32'h0000FEFE);
         expect_write(6'h03, 32'h00011234, 32'h00001234);
         expect_write(6'h04, 32'h00000000, 32'h01);
         expect_write(6'h04, 32'h000001A5, 32'hA5);
diff --git a/tests/cases/README.rst b/tests/cases/README.rst
index be606fa..cbba3ed 100644
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -31,7 +31,7 @@ Bits       Field
 [13]       1 if frame i+1's CTRL is written inside this frame's guard
 [14]       CTRL.enable for this frame
 [15]       1 if the testbench makes this window find both banks in use
-[31:16]    LAMBDA value written (clamped to at most 0xFF00)
+[31:16]    LAMBDA value written (clamped to at most 0xFEFF)
 =========  ==============================================================
 
 The fields of word B are listed below.
@@ -112,6 +112,7 @@ skip          4       2         0        1          1.981 ms   frame 1 with enab
 clamp         2       2         0        0          1.181 ms   TAPS 0 and 31, ITER 7 and 0, LAMBDA 0xFFFF and 0, seeds 0
 fullscale     2       2         0        0          1.250 ms   PN945, a path near full scale, samples clipped to 12 bits
 silent        1       1         0        0          0.556 ms   PN420, five paths of about one LSB, noise of 0.3 LSB, LAMBDA 0
+ghost         11      11        0        0          6.111 ms   PN420, K 1, one iteration, no noise, taps left above 256x at LAMBDA 0xFF00
 ============  ======  ========  =======  =========  =========  =================================================================
 
 The modes case processes its frames as PN945, PN420, PN945, PN420, PN945,
@@ -133,6 +134,17 @@ dividend bits that the divider shifts in, and the generator asserts that a
 divider which repeats bits 3:2 of the numerator in their place changes the
 stream. With LAMBDA 0 each streamed tap is the solved gain itself.
 
+The ghost case tests the tracker at the largest LAMBDA. Frame 0 carries a
+path at delay 40 at LAMBDA 0. Frame 1 is silent at the LAMBDA that leaves
+H - 256x of that tap at +129 in both components, and frames 2 to 4 are
+silent with LAMBDA written as 0xFF00. Frame 5 carries a path at delay 77 at
+LAMBDA 0, frame 6 the same path at 1.6 times its gain, and frame 7 the first
+gain again at the LAMBDA that leaves tap 77 at +129. Frames 8 to 10 repeat
+frame 7 with LAMBDA written as 0xFF00. From the second frame written as
+0xFF00 on, tap 40 must be 0 and tap 77 must equal its value in frame 5.
+With LAMBDA stored as 0xFF00 both taps would stay one LSB high, and the
+generator asserts that.
+
 4 LANES
 -------
 
diff --git a/tests/gen_cases.py b/tests/gen_cases.py
index 7ece071..e9260f3 100644
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -200,6 +200,42 @@ def case_fullscale():
     return [frame(om.PN945, paths, rng, noise=1.0) for _ in range(2)]
 
 
+# Ghost case: a vanished path and a steady tap, each brought to e = +129
+# above 256x by one frame at a moderate LAMBDA and then run at 0xFF00
+GHOST_STEADY = 77
+GHOST_DELAY = 40
+GHOST_TOP = 0xFF00
+
+
+def tracker_lambda(high, low, error=129):
+    """Smallest LAMBDA that takes H = 256 * high to 256 * low + error."""
+    for lam in range(1, om.LAMBDA_MAX + 1):
+        if all(om.rnd(lam * 256 * (a - b), 16) == error for a, b in zip(high, low)):
+            return lam
+    raise AssertionError("no LAMBDA gives e = %d" % error)
+
+
+def case_ghost():
+    rng = np.random.default_rng(129)
+    steady = {GHOST_STEADY: 20.0 + 20.0j}
+    strong = {GHOST_STEADY: 32.0 + 32.0j}
+    path = {GHOST_DELAY: 12.0 + 12.0j}
+
+    def ghost_frame(paths, lam):
+        return frame(om.PN420, paths, rng, noise=0.0, taps=1, iterations=1, lam=lam)
+
+    frames = [ghost_frame(path, 0), ghost_frame({}, 0)]
+    frames += [ghost_frame({}, GHOST_TOP) for _ in range(3)]
+    frames += [ghost_frame(steady, 0), ghost_frame(strong, 0), ghost_frame(steady, 0)]
+    frames += [ghost_frame(steady, GHOST_TOP) for _ in range(3)]
+
+    traces = [r["trace"] for r in om.run_frames(frames[:7], 12)]
+    frames[1]["lambda"] = tracker_lambda(traces[0]["x"][GHOST_DELAY], (0, 0))
+    low = traces[5]["x"][GHOST_STEADY]
+    frames[7]["lambda"] = tracker_lambda(traces[6]["x"][GHOST_STEADY], low)
+    return frames
+
+
 CASES = {
     "workload": case_workload,
     "backpressure": case_backpressure,
@@ -214,6 +250,7 @@ CASES = {
     "silent": case_silent,
     "clamp": case_clamp,
     "fullscale": case_fullscale,
+    "ghost": case_ghost,
 }
 
 
@@ -273,11 +310,11 @@ def check_case(name, frames, records, lanes):
         assert [r["status"] for r in records] == ["window", "disabled", "abandoned", "window"]
         assert traces[3]["carried_priors"] == sorted(d for d, _ in traces[0]["kept"])
     if name == "clamp":
-        assert (traces[0]["taps"], traces[0]["iterations"], traces[0]["lambda"]) == (1, cap, 0xFF00)
+        assert (traces[0]["taps"], traces[0]["iterations"], traces[0]["lambda"]) == (1, cap, om.LAMBDA_MAX)
         assert (traces[1]["taps"], traces[1]["iterations"], traces[1]["lambda"]) == (16, 1, 0)
         assert traces[0]["seed"] == 1 and traces[1]["seed"] == 1
     if name == "r9":
-        assert all(tr["lambda"] == 0xFF00 for tr in traces)
+        assert all(fr["lambda"] == 0xFF00 and tr["lambda"] == om.LAMBDA_MAX for fr, tr in zip(frames, traces))
         assert 140 not in [d for d, _ in traces[2]["kept"]]
         assert all(140 in [d for d, _ in tr["kept"]] for tr in traces[3:])
     if name == "backpressure":
@@ -291,6 +328,25 @@ def check_case(name, frames, records, lanes):
         assert stream_with_divider(frames, lanes, quotient_without_low_bits) != words
     if name == "resets":
         assert all(tr["mode"] == om.PN420 and tr["iterations"] == 2 for tr in traces)
+    if name == "ghost":
+        steady = [tr["taps_out"][GHOST_STEADY] for tr in traces]
+        vanished = [tr["taps_out"][GHOST_DELAY] for tr in traces]
+        x = traces[5]["x"][GHOST_STEADY]
+        assert steady[5] == x and all(tr["x"][GHOST_STEADY] == x for tr in traces[7:])
+        assert all(tr["x"][GHOST_DELAY] == (0, 0) for tr in traces[1:5])
+        for first in (1, 7):
+            delay = GHOST_DELAY if first == 1 else GHOST_STEADY
+            target = (0, 0) if first == 1 else x
+            h = traces[first]["h"][delay]
+            assert all(h[c] - 256 * target[c] == 129 for c in range(2))
+            assert all(tr["lambda"] == om.LAMBDA_MAX for tr in traces[first + 1:first + 4])
+
+            # The released clamp keeps e at +128 and streams x + 1
+            for _ in range(3):
+                (h,), (tap,) = om.tracker([h], [target], GHOST_TOP, om.PN945)
+            assert tap == (target[0] + 1, target[1] + 1)
+        assert vanished[3:5] == [(0, 0), (0, 0)] and steady[9:11] == [x, x]
+        assert vanished[2] != (0, 0) and steady[8] != x
     if name == "workload":
         assert all(tr is not None and tr["iterations"] == cap for tr in traces)
         assert len(frames[0]["paths"]) == 16 and 0 in frames[0]["paths"] and 255 in frames[0]["paths"]
