--- a/tb/hopeite_tb.sv
+++ b/tb/hopeite_tb.sv
@@ -4,7 +4,9 @@
 // files in tests/cases/, and checks every result frame byte against the model's
 // frames.hex or against a frame that the bench works out itself. Sweeps are
 // triggered only once the chip should be armed, timed from the switch outputs
-// (or from the crossing count when only one fiber runs).
+// (or from the crossing count when only one fiber runs). Release 1.1 frames end
+// in a check byte; the case files keep release 1.0's 132 bytes a frame, and
+// the bench adds the check flag and works out the check byte itself.
 `timescale 1ns/1ps
 
 module hopeite_tb;
@@ -13,7 +15,10 @@
   localparam int CROSSINGS = 2048;
   localparam int MAX_SWEEPS = 16;
   localparam int MAX_FRAMES = 16;
-  localparam int FRAME_BYTES = 132;
+  localparam int FRAME_BYTES = 133;
+  localparam int BODY_BYTES = 132;
+  localparam int CHECK_INDEX = 132;
+  localparam logic [7:0] CHECK_FLAG = 8'h10;
   localparam int FIBER_BUDGET = 10240;
 
   // register map
@@ -193,7 +198,7 @@
   // Case data
 
   logic [31:0] adc_mem [MAX_SWEEPS * SWEEP_SAMPLES];
-  logic [8:0] frame_mem [MAX_FRAMES * FRAME_BYTES];
+  logic [8:0] frame_mem [MAX_FRAMES * BODY_BYTES];
   logic [31:0] params [16];
   logic [31:0] sweep_info [MAX_SWEEPS];
   logic [31:0] twiddle [256];
@@ -267,13 +272,16 @@
     $readmemh({folder, "sweeps.hex"}, sweep_info, 0, case_sweeps - 1);
     $readmemh({folder, "adc.hex"}, adc_mem, 0, case_sweeps * SWEEP_SAMPLES - 1);
     if (case_frames > 0)
-      $readmemh({folder, "frames.hex"}, frame_mem, 0, case_frames * FRAME_BYTES - 1);
+      $readmemh({folder, "frames.hex"}, frame_mem, 0, case_frames * BODY_BYTES - 1);
     if (sweep_info[case_sweeps - 1] == 32'hFFFF_FFFF)
       fail({folder, "sweeps.hex missing or short"});
     if (adc_mem[case_sweeps * SWEEP_SAMPLES - 1] == 32'hFFFF_FFFF)
       fail({folder, "adc.hex missing or short"});
-    if (case_frames > 0 && frame_mem[case_frames * FRAME_BYTES - 1] == 9'h1FF)
+    if (case_frames > 0 && frame_mem[case_frames * BODY_BYTES - 1] == 9'h1FF)
       fail({folder, "frames.hex missing or short"});
+    for (int f = 0; f < case_frames; f++)
+      if (frame_byte(f, 1) & 8'hF0)
+        fail($sformatf("%s: frame %0d byte 1 is 0x%02h, not a release 1.0 frame", name, f, frame_byte(f, 1)));
 
     frame = 0;
     for (int s = 0; s < case_sweeps; s++) begin
@@ -297,9 +305,29 @@
   endtask
 
   function automatic logic [7:0] frame_byte(input int frame, input int index);
-    return frame_mem[frame * FRAME_BYTES + index][7:0];
+    return frame_mem[frame * BODY_BYTES + index][7:0];
   endfunction
 
+  // CRC-8, x^8 + x^2 + x + 1, most significant bit first, one byte
+  function automatic logic [7:0] crc8(input logic [7:0] state, input logic [7:0] data);
+    logic [7:0] value;
+    value = state ^ data;
+    for (int b = 0; b < 8; b++)
+      value = value[7] ? ((value << 1) ^ 8'h07) : (value << 1);
+    return value;
+  endfunction
+
+  // the bench's own CRC against the standard check value
+  task automatic crc_self_test();
+    string text;
+    logic [7:0] state;
+    text = "123456789";
+    state = 8'd0;
+    for (int i = 0; i < text.len(); i++)
+      state = crc8(state, text[i]);
+    check(state == 8'hF4, $sformatf("bench CRC of \"123456789\" is 0x%02h (check value 0xF4)", state));
+  endtask
+
   // ADC driver
   //
   // Each sample changes 1.5 to 8 ns after its adc_clk edge. Between sweeps
@@ -576,7 +604,7 @@
   localparam int OWN_REFERENCE = -1;
   localparam int OWN_ZERO = -2;
 
-  function automatic logic [7:0] own_byte(input int kind, input int index);
+  function automatic logic [7:0] own_byte(input int kind, input int index, input int base);
     int field;
     if (index == 0)
       return 8'hA5;
@@ -588,28 +616,53 @@
     if (field == 2)
       return 8'hF8;
     if (field == 3)
-      return (index - 4) / 4 == case_base_seg ? 8'h19 : 8'h11;
+      return (index - 4) / 4 == base ? 8'h19 : 8'h11;
     return 8'h00;
   endfunction
 
-  // expected byte: the model's, with the bench's sequence number and the
-  // fiber that the sweep was actually run on
-  function automatic logic [7:0] expected_byte(input expected_t entry, input int index);
+  // expected byte 0 to 131: the model's, with the check flag, the sequence
+  // number and the fiber that the sweep was actually run on
+  function automatic logic [7:0] body_byte(input expected_t entry, input int index, input int sequence_number,
+                                           input int base);
     logic [7:0] value;
     if (entry.frame < 0)
-      value = own_byte(entry.frame, index);
+      value = own_byte(entry.frame, index, base);
     else
       value = frame_byte(entry.frame, index);
-    if (index == 1)
+    if (index == 1) begin
+      value = value | CHECK_FLAG;
       value[2:0] = 3'(entry.fiber);
+    end
     if (index == 2)
-      value = 8'(next_sequence);
+      value = 8'(sequence_number);
     return value;
   endfunction
 
+  function automatic logic [7:0] expected_byte(input expected_t entry, input int index);
+    return body_byte(entry, index, next_sequence, case_base_seg);
+  endfunction
+
+  function automatic logic [7:0] expected_check(input expected_t entry, input int sequence_number, input int base);
+    logic [7:0] state;
+    state = 8'd0;
+    for (int i = 0; i < BODY_BYTES; i++)
+      state = crc8(state, body_byte(entry, i, sequence_number, base));
+    return state;
+  endfunction
+
+  function automatic logic [7:0] received_check();
+    logic [7:0] state;
+    state = 8'd0;
+    for (int i = 0; i < BODY_BYTES; i++)
+      state = crc8(state, rx_bytes[i]);
+    return state;
+  endfunction
+
   task automatic frame_done();
     expected_t entry;
     logic [7:0] expected;
+    logic [7:0] check_expected;
+    logic [7:0] check_received;
     if (rx_length != FRAME_BYTES) begin
       if (!cut_allowed)
         fail($sformatf("frame %0d has %0d bytes", frames_seen, rx_length));
@@ -631,21 +684,33 @@
     if (expected_frames.size() == 0)
       fail($sformatf("unexpected frame, header %02h %02h %02h", rx_bytes[0], rx_bytes[1], rx_bytes[2]));
     entry = expected_frames.pop_front();
-    for (int i = 0; i < FRAME_BYTES; i++) begin
+
+    // check flag and check byte, then every byte against the expected frame
+    if (rx_bytes[1][4] !== 1'b1)
+      fail($sformatf("frame %0d: byte 1 is 0x%02h, check flag (bit 4) clear", frames_seen, rx_bytes[1]));
+    check_received = received_check();
+    if (rx_bytes[CHECK_INDEX] !== check_received)
+      fail($sformatf("frame %0d: check byte 0x%02h, but the CRC of the 132 bytes received is 0x%02h",
+                     frames_seen, rx_bytes[CHECK_INDEX], check_received));
+    for (int i = 0; i < BODY_BYTES; i++) begin
       expected = expected_byte(entry, i);
       if (rx_bytes[i] !== expected)
         fail($sformatf("frame %0d (case %s frame %0d, sweep %0d) byte %0d: expected 0x%02h, got 0x%02h",
                        frames_seen, case_name, entry.frame, entry.sweep, i, expected, rx_bytes[i]));
     end
+    check_expected = expected_check(entry, next_sequence, case_base_seg);
+    if (rx_bytes[CHECK_INDEX] !== check_expected)
+      fail($sformatf("frame %0d: check byte 0x%02h, but the CRC of the expected bytes is 0x%02h",
+                     frames_seen, rx_bytes[CHECK_INDEX], check_expected));
     for (int i = 0; i < FRAME_BYTES; i++) begin
       last_frame[i] = rx_bytes[i];
       fiber_frame[rx_bytes[1][2:0]][i] = rx_bytes[i];
     end
     frame_starts.push_back(rx_start);
     frame_is_ref.push_back(rx_bytes[1][3]);
-    $display("  ok   frame %0d: case %s frame %0d, fiber %0d, ref %0d, seq %0d, drift %0d, all %0d bytes match (start cycle %0d)",
+    $display("  ok   frame %0d: case %s frame %0d, fiber %0d, ref %0d, seq %0d, drift %0d, all %0d bytes match, check 0x%02h (start cycle %0d)",
              frames_seen, case_name, entry.frame, rx_bytes[1][2:0], rx_bytes[1][3], rx_bytes[2],
-             $signed(rx_bytes[3]), FRAME_BYTES, rx_start);
+             $signed(rx_bytes[3]), FRAME_BYTES, rx_bytes[CHECK_INDEX], rx_start);
     next_sequence = (next_sequence + 1) % 256;
     frames_seen++;
   endtask
@@ -761,6 +826,8 @@
   // core cycle after it; the first SPI frame starts exactly 200 ns after
   // the release.
 
+  longint reset_end_cycle = 0;
+
   task automatic chip_reset(input real length_ns);
     realtime released;
     rst_n = 1'b0;
@@ -768,10 +835,13 @@
     check_reset_outputs("rst_n low");
     if (res_clk !== 1'b0)
       fail("res_clk not low in reset");
+    if (cut_allowed)
+      flush_cut_frame();
     #(length_ns - 1.0);
     check_reset_outputs("end of rst_n");
     rst_n = 1'b1;
     released = $realtime;
+    reset_end_cycle = cycle;
     @(posedge core_clk);
     #0.1;
     check_reset_outputs("first cycle after rst_n");
@@ -1321,6 +1391,8 @@
   endtask
 
   task automatic test_fraction();
+    expected_t zero_frame;
+    int check_base;
     load_twiddles();
     load_case("fraction");
     case_start(64);
@@ -1359,6 +1431,33 @@
     own_kind = 0;
     check(frames_seen == case_frames + 3,
           "SCALE 0xFFFF: sweep 0 against its own reference reads 0 in every segment");
+
+    // The same pair once more, so that the zero frame ends in the check
+    // value 0xF4. Only its sequence number and the BASE flag can be chosen
+    // from outside, so BASE_SEG is picked for the sequence number it will get.
+    zero_frame.frame = OWN_ZERO;
+    zero_frame.sweep = 0;
+    zero_frame.fiber = 0;
+    check_base = -1;
+    for (int base = 31; base >= 0; base--)
+      if (expected_check(zero_frame, next_sequence + 1, base) == 8'hF4)
+        check_base = base;
+    if (check_base < 0)
+      fail($sformatf("no BASE_SEG gives the zero frame with sequence %0d the check byte 0xF4",
+                     next_sequence + 1));
+    $display("  BASE_SEG %0d gives the zero frame with sequence %0d the check byte 0xF4", check_base,
+             next_sequence + 1);
+    case_base_seg = check_base;
+    reg_write(BASE_SEG_ADDR, check_base);
+    ctrl_write(32'h3);
+    own_kind = OWN_REFERENCE;
+    sweep_run(0);
+    own_kind = OWN_ZERO;
+    sweep_run(0);
+    run_stop();
+    own_kind = 0;
+    check(frames_seen == case_frames + 5 && last_frame[CHECK_INDEX] == 8'hF4,
+          $sformatf("frame with sequence %0d and BASE_SEG %0d ends in 0xF4", last_frame[2], check_base));
   endtask
 
   task automatic test_clipped();
@@ -1814,7 +1913,12 @@
     logic [31:0] words[$];
     int drops;
     int frames_before;
+    int cut_before;
     longint landed;
+    longint cut_trigger;
+    longint cut_start;
+    longint next_trigger;
+    longint delay_change;
     bit low_seen;
 
     // in and out of test mode, where rst_n reaches every flop directly
@@ -1956,6 +2060,68 @@
     reg_expect(DROP_COUNT_ADDR, 32'hFFFF, 0, "no drops in the final sweeps");
     check(frames_seen >= 3, $sformatf("%0d complete frames, %0d cut, all equal to the model", frames_seen, frames_cut));
 
+    // rst_n in the middle of a frame, then the earliest next frame. Either
+    // reset empties the frame buffer, so the next frame needs a new sweep,
+    // which is triggered as soon as the chip is armed again. Its frame must
+    // then leave as soon after its trigger as the frame that was cut.
+    ctrl_write(32'h1);
+    sweep_run(3);
+    cut_trigger = trigger_cycle;
+    frame_bytes_wait(70, "frame for rst_n");
+    cut_before = frames_cut;
+    cut_allowed = 1'b1;
+    chip_reset(RESET_MIN_NS);
+    cut_allowed = 1'b0;
+    cut_start = rx_start;
+    sweep_live = 1'b0;
+    check(frames_cut == cut_before + 1, "frame cut by rst_n at byte 70");
+    restore_after_chip_reset();
+    configure(64);
+    ctrl_write(32'h1);
+    frames_before = frames_seen;
+    sweep_run(1);
+    next_trigger = trigger_cycle;
+    frames_wait(3 * FIBER_BUDGET, "frame after rst_n in mid-frame");
+    check(frames_seen == frames_before + 1 && last_frame[2] == 8'd0,
+          "next frame after rst_n: sequence 0, every byte and the check byte right");
+    $display("  rst_n released at cycle %0d; next sweep triggered at cycle %0d, its frame started at cycle %0d",
+             reset_end_cycle, next_trigger, frame_starts[$]);
+    // res_clk restarts with rst_n, which may move the sampling edge by a cycle
+    delay_change = (frame_starts[$] - next_trigger) - (cut_start - cut_trigger);
+    check(delay_change >= -1 && delay_change <= 1,
+          $sformatf("frame after rst_n started %0d cycles after its trigger, the cut frame %0d",
+                    frame_starts[$] - next_trigger, cut_start - cut_trigger));
+
+    // DP_RESET in the middle of a frame, then the earliest next frame
+    sweep_run(2);
+    cut_trigger = trigger_cycle;
+    spi_write_hold(CTRL_ADDR, 32'h1 | (32'h1 << DP_RESET));
+    frame_bytes_wait(100, "frame for DP_RESET");
+    cut_before = frames_cut;
+    cut_allowed = 1'b1;
+    spi_write_release();
+    landed = cycle;
+    command_wait(DP_RESET, "DP_RESET in mid-frame");
+    flush_cut_frame();
+    cut_allowed = 1'b0;
+    cut_start = rx_start;
+    check(frames_cut == cut_before + 1, "frame cut by DP_RESET written at byte 100");
+    expected_frames.delete();
+    next_sequence = 0;
+    sweep_live = 1'b0;
+    ctrl_write(32'h1);
+    frames_before = frames_seen;
+    sweep_run(3);
+    next_trigger = trigger_cycle;
+    run_stop();
+    check(frames_seen == frames_before + 1 && last_frame[2] == 8'd0,
+          "next frame after DP_RESET: sequence 0, every byte and the check byte right");
+    $display("  DP_RESET landed at cycle %0d; next sweep triggered at cycle %0d, its frame started at cycle %0d",
+             landed, next_trigger, frame_starts[$]);
+    check(frame_starts[$] - next_trigger == cut_start - cut_trigger,
+          $sformatf("frame after DP_RESET started %0d cycles after its trigger, as the cut frame did",
+                    frame_starts[$] - next_trigger));
+
     // Two fibers: a capture lost to ADC_RESET is not retried. The switch
     // must go on to fiber 1, whose frame comes next, and fiber 0 gets its
     // frame only on the following pass.
@@ -2322,7 +2488,7 @@
     // about twice the simulated time of each run
     case (test_name)
       "refload_spi": watchdog_us = 6000;
-      "resets": watchdog_us = 4000;
+      "resets": watchdog_us = 7000;
       "fibers8": watchdog_us = 4000;
       "fraction": watchdog_us = 5000;
       default: watchdog_us = 2500;
@@ -2335,6 +2501,7 @@
     join_none
     $display("test %s, core_clk %0.3f ns, adc_clk %0.3f ns at +%0.3f ns", test_name, period_ns,
              2.0 * period_ns, adc_phase_ns);
+    crc_self_test();
     if (test_name == "resets") begin
       random_start();
       power_on(RESET_MIN_NS);
