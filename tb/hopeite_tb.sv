// Hopeite-OFDR chip testbench, one scenario per run (+test=NAME)
//
// The bench drives the ADC, trigger and SPI pins of hopeite_chip from the case
// files in tests/cases/, and checks every result frame byte against the model's
// frames.hex or against a frame that the bench works out itself. Sweeps are
// triggered only once the chip should be armed, timed from the switch outputs
// (or from the crossing count when only one fiber runs).
`timescale 1ns/1ps

module hopeite_tb;

  localparam int SWEEP_SAMPLES = 5120;
  localparam int CROSSINGS = 2048;
  localparam int MAX_SWEEPS = 16;
  localparam int MAX_FRAMES = 16;
  localparam int FRAME_BYTES = 132;
  localparam int FIBER_BUDGET = 10240;

  // register map
  localparam logic [15:0] ID_ADDR = 16'h0000;
  localparam logic [15:0] CTRL_ADDR = 16'h0001;
  localparam logic [15:0] STATUS_ADDR = 16'h0002;
  localparam logic [15:0] ERRORS_ADDR = 16'h0003;
  localparam logic [15:0] IRQ_EN_ADDR = 16'h0004;
  localparam logic [15:0] IRQ_STATUS_ADDR = 16'h0005;
  localparam logic [15:0] NFIBERS_ADDR = 16'h0008;
  localparam logic [15:0] SETTLE_ADDR = 16'h0009;
  localparam logic [15:0] TIMEOUT_ADDR = 16'h000A;
  localparam logic [15:0] BASE_SEG_ADDR = 16'h000B;
  localparam logic [15:0] SCALE_ADDR = 16'h000C;
  localparam logic [15:0] FILTER_ADDR = 16'h000D;
  localparam logic [15:0] FRAME_COUNT_ADDR = 16'h0010;
  localparam logic [15:0] DROP_COUNT_ADDR = 16'h0011;
  localparam logic [15:0] BIST_FAIL_ADDR = 16'h0012;
  localparam logic [15:0] TWIDDLE_ADDR = 16'h1000;
  localparam logic [15:0] REFERENCE_ADDR = 16'h2000;
  localparam logic [15:0] TRACKER_ADDR = 16'h4000;

  localparam logic [31:0] CHIP_ID = 32'h484F_0001;

  localparam int RUN = 0;
  localparam int REFCAP = 1;
  localparam int BIST_START = 2;
  localparam int DP_RESET = 3;
  localparam int ADC_RESET = 4;

  localparam int IDLE = 0;
  localparam int BIST_BUSY = 1;
  localparam int BIST_DONE = 2;
  localparam int BIST_PASS = 3;
  localparam int TWID_VALID = 4;
  localparam int CAPTURING = 5;

  localparam int SWEEP_TIMEOUT = 0;
  localparam int SWEEP_RETRIG = 1;
  localparam int SWEEP_RESET = 2;
  localparam int MEM_REFUSED = 3;
  localparam int BIST_REFUSED = 4;
  localparam int CFG_REFUSED = 5;
  localparam int RUN_REFUSED = 6;

  localparam int IRQ_FRAME = 0;
  localparam int IRQ_DROP = 1;
  localparam int IRQ_BIST = 2;
  localparam int IRQ_ERROR = 3;

  // SPI timing at 20 MHz, chip select at its minimum margins
  localparam real SPI_HALF = 25.0;
  localparam real SPI_CS_SETUP = 50.0;
  localparam real SPI_CS_HOLD = 50.0;
  localparam real SPI_CS_GAP = 200.0;

  localparam real RESET_MIN_NS = 70.0;
  localparam int ARM_MARGIN = 24;
  localparam int END_MARGIN = 16;
  localparam int TRIGGER_SAMPLE = 4;

  // Pins

  logic core_clk = 1'b0;
  logic rst_n = 1'b1;
  logic adc_clk = 1'b0;
  logic [13:0] adc_main = 14'd0;
  logic [13:0] adc_aux = 14'd0;
  logic sweep_trig = 1'b0;
  logic [3:0] scan_in = 4'd0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic spi_sclk = 1'b0;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;

  wire [2:0] sw_sel;
  wire sw_en;
  wire [3:0] scan_out;
  wire [7:0] res_data;
  wire res_valid;
  wire res_clk;
  wire spi_miso;
  wire irq;

  hopeite_chip dut (
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .adc_clk    (adc_clk),
    .adc_main   (adc_main),
    .adc_aux    (adc_aux),
    .sw_sel     (sw_sel),
    .sw_en      (sw_en),
    .sweep_trig (sweep_trig),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .res_data   (res_data),
    .res_valid  (res_valid),
    .res_clk    (res_clk),
    .spi_sclk   (spi_sclk),
    .spi_cs_n   (spi_cs_n),
    .spi_mosi   (spi_mosi),
    .spi_miso   (spi_miso),
    .irq        (irq)
  );

  // Run state

  string test_name = "";
  string case_name = "";
  real period_ns = 8.68;
  real adc_phase_ns = 0.5;
  bit failed = 1'b0;
  bit checks_on = 1'b0;
  longint cycle = 0;

  task automatic fail(input string why);
    $display("BENCH FAIL %s: %s", test_name, why);
    failed = 1'b1;
    $finish;
  endtask

  task automatic pass_note(input string what);
    $display("  ok   %s", what);
  endtask

  task automatic check(input bit condition, input string what);
    if (!condition)
      fail(what);
    else
      pass_note(what);
  endtask

  // Clocks

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  // The ADC runs at exactly half the core rate, at a phase drawn from the
  // seed and the test name, so that every run sees another phase.
  // adc_clock_stop holds adc_clk low from its next falling edge.
  bit adc_clock_stop = 1'b0;

  initial begin
    string name;
    int unsigned mix;
    name = "";
    void'($value$plusargs("test=%s", name));
    mix = $urandom;
    for (int i = 0; i < name.len(); i++)
      mix = mix * 31 + int'(name[i]);
    adc_phase_ns = 0.5 + (mix % 16000) / 1000.0;
    #(adc_phase_ns);
    forever begin
      #(period_ns);
      if (!adc_clock_stop || adc_clk)
        adc_clk = ~adc_clk;
    end
  end

  always @(posedge core_clk)
    cycle <= cycle + 1;

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  // Case data

  logic [31:0] adc_mem [MAX_SWEEPS * SWEEP_SAMPLES];
  logic [8:0] frame_mem [MAX_FRAMES * FRAME_BYTES];
  logic [31:0] params [16];
  logic [31:0] sweep_info [MAX_SWEEPS];
  logic [31:0] twiddle [256];

  int case_nfibers;
  logic [15:0] case_scale;
  int case_filter;
  int case_base_seg;
  int case_sweeps;
  bit case_refcap;
  int case_frames;
  int case_timeout;

  int sweep_fiber [MAX_SWEEPS];
  bit sweep_ref [MAX_SWEEPS];
  bit sweep_drop [MAX_SWEEPS];
  int sweep_frame [MAX_SWEEPS];
  int sweep_end [MAX_SWEEPS];

  // sample index of the 2,048th crossing within a sweep, or -1
  function automatic int crossing_end(input int sweep);
    int count;
    int base;
    count = 0;
    base = sweep * SWEEP_SAMPLES;
    for (int n = 1; n < SWEEP_SAMPLES; n++) begin
      if (adc_mem[base + n - 1][13] != adc_mem[base + n][13]) begin
        if (count == CROSSINGS - 1)
          return n;
        count++;
      end
    end
    return -1;
  endfunction

  task automatic load_twiddles_file();
    foreach (twiddle[k])
      twiddle[k] = 32'hFFFF_FFFF;
    $readmemh("tests/cases/twiddle.hex", twiddle);
    foreach (twiddle[k])
      if (twiddle[k][31] || twiddle[k][15])
        fail($sformatf("tests/cases/twiddle.hex: word %0d missing or out of range", k));
  endtask

  task automatic load_case(input string name);
    string folder;
    int frame;
    folder = {"tests/cases/", name, "/"};
    case_name = name;
    foreach (params[i])
      params[i] = 32'hFFFF_FFFF;
    foreach (sweep_info[i])
      sweep_info[i] = 32'hFFFF_FFFF;
    foreach (adc_mem[i])
      adc_mem[i] = 32'hFFFF_FFFF;
    foreach (frame_mem[i])
      frame_mem[i] = 9'h1FF;
    $readmemh({folder, "params.hex"}, params);
    if (params[7] == 32'hFFFF_FFFF)
      fail({folder, "params.hex missing or short"});
    case_nfibers = int'(params[0]);
    case_scale = params[1][15:0];
    case_filter = int'(params[2]);
    case_base_seg = int'(params[3]);
    case_sweeps = int'(params[4]);
    case_refcap = params[5][0];
    case_frames = int'(params[6]);
    case_timeout = int'(params[7]);
    if (case_nfibers > 7 || case_sweeps < 1 || case_sweeps > MAX_SWEEPS || case_frames > MAX_FRAMES)
      fail({folder, "params.hex out of the bench's range"});
    $readmemh({folder, "sweeps.hex"}, sweep_info, 0, case_sweeps - 1);
    $readmemh({folder, "adc.hex"}, adc_mem, 0, case_sweeps * SWEEP_SAMPLES - 1);
    if (case_frames > 0)
      $readmemh({folder, "frames.hex"}, frame_mem, 0, case_frames * FRAME_BYTES - 1);
    if (sweep_info[case_sweeps - 1] == 32'hFFFF_FFFF)
      fail({folder, "sweeps.hex missing or short"});
    if (adc_mem[case_sweeps * SWEEP_SAMPLES - 1] == 32'hFFFF_FFFF)
      fail({folder, "adc.hex missing or short"});
    if (case_frames > 0 && frame_mem[case_frames * FRAME_BYTES - 1] == 9'h1FF)
      fail({folder, "frames.hex missing or short"});

    frame = 0;
    for (int s = 0; s < case_sweeps; s++) begin
      sweep_fiber[s] = int'(sweep_info[s][2:0]);
      sweep_ref[s] = sweep_info[s][4];
      sweep_drop[s] = sweep_info[s][8];
      sweep_frame[s] = sweep_drop[s] ? -1 : frame;
      if (!sweep_drop[s])
        frame++;
      if (sweep_frame[s] >= 0 && int'(frame_byte(sweep_frame[s], 1) & 8'h0F) != int'(sweep_ref[s]) * 8 + sweep_fiber[s])
        fail($sformatf("%s: frame of sweep %0d does not name its fiber", name, s));
      sweep_end[s] = crossing_end(s);
      if (sweep_end[s] < 0 || sweep_end[s] > case_timeout + TRIGGER_SAMPLE)
        sweep_end[s] = case_timeout + 2 * TRIGGER_SAMPLE;
    end
    if (frame != case_frames)
      fail($sformatf("%s: %0d frames listed, %0d sweeps kept", name, case_frames, frame));
    $display("case %s: NFIBERS %0d, %0d sweeps, %0d frames, SCALE 0x%04h, FILTER %0d, BASE_SEG %0d, TIMEOUT %0d",
             name, case_nfibers, case_sweeps, case_frames, case_scale, case_filter, case_base_seg,
             case_timeout);
  endtask

  function automatic logic [7:0] frame_byte(input int frame, input int index);
    return frame_mem[frame * FRAME_BYTES + index][7:0];
  endfunction

  // ADC driver
  //
  // Each sample changes 1.5 to 8 ns after its adc_clk edge. Between sweeps
  // the flat first sample of the current sweep is held.

  int drive_sweep = 0;
  int drive_index = 0;
  bit drive_active = 1'b0;
  bit drive_noise = 1'b0;

  initial begin
    logic [31:0] word;
    int delay_ps;
    forever begin
      @(posedge adc_clk);
      if (drive_noise)
        word = $urandom;
      else if (drive_active && drive_index < SWEEP_SAMPLES)
        word = adc_mem[drive_sweep * SWEEP_SAMPLES + drive_index];
      else
        word = adc_mem[drive_sweep * SWEEP_SAMPLES];
      if (drive_active)
        drive_index++;
      delay_ps = int'($urandom_range(8000, 1500));
      #(delay_ps / 1000.0);
      adc_main = word[29:16];
      adc_aux = word[13:0];
    end
  end

  // Switch watch

  logic [3:0] switch_state = 4'd0;
  longint switch_cycle = 0;

  always @(posedge core_clk) begin
    if ({sw_en, sw_sel} != switch_state) begin
      switch_state <= {sw_en, sw_sel};
      switch_cycle <= cycle;
    end
  end

  // SPI master
  //
  // One process clocks every frame, so that the protocol is written once.
  // Mode 0 with the chip's late reply: the master samples spi_miso just
  // before each rising edge, which is the bit launched at the edge before.
  // A held frame stops before its last rising edge until spi_write_release.

  bit spi_request = 1'b0;
  bit spi_held = 1'b0;
  bit spi_release = 1'b0;
  logic [7:0] spi_command;
  logic [15:0] spi_address;
  logic [31:0] spi_word;
  logic [31:0] spi_data[$];
  int spi_bits;
  int spi_read_words;
  bit spi_hold = 1'b0;
  bit spi_burst = 1'b0;
  bit spi_check = 1'b0;
  logic [31:0] spi_mask;
  logic [31:0] spi_expected;
  string spi_what;
  logic [31:0] spi_reply[$];

  initial begin
    logic [23:0] header;
    logic [31:0] word;
    logic miso_bit;
    bit quiet;
    int total;
    forever begin
      wait (spi_request);
      header = {spi_command, spi_address};
      quiet = spi_command != 8'h02 && spi_command != 8'h03;
      spi_reply = {};
      total = 24 + (spi_read_words > 0 ? 8 + 32 * spi_read_words : spi_bits);
      spi_cs_n = 1'b0;
      #(SPI_CS_SETUP - SPI_HALF);
      for (int e = 0; e < total; e++) begin
        if (e < 24)
          spi_mosi = header[23 - e];
        else if (spi_read_words > 0)
          spi_mosi = 1'b0;
        else if (spi_burst)
          spi_mosi = spi_data[(e - 24) / 32][31 - (e - 24) % 32];
        else
          spi_mosi = spi_word[31 - (e - 24) % 32];
        #(SPI_HALF);
        if (spi_hold && e == total - 1) begin
          spi_held = 1'b1;
          wait (spi_release);
          spi_release = 1'b0;
          spi_held = 1'b0;
        end
        miso_bit = spi_miso;
        spi_sclk = 1'b1;
        if ((e < 24 || (spi_read_words > 0 && e < 32) || quiet) && miso_bit !== 1'b0)
          fail($sformatf("spi_miso high at edge %0d of a frame with command 0x%02h", e, spi_command));
        if (spi_read_words > 0 && e >= 32) begin
          word[31 - (e - 32) % 32] = miso_bit;
          if ((e - 32) % 32 == 31)
            spi_reply.push_back(word);
        end
        #(SPI_HALF);
        spi_sclk = 1'b0;
      end
      #(SPI_CS_HOLD);
      spi_cs_n = 1'b1;
      spi_mosi = 1'b0;
      if (spi_check) begin
        if ((spi_reply[0] & spi_mask) !== (spi_expected & spi_mask))
          fail($sformatf("%s: register 0x%04h reads 0x%08h, expected 0x%08h under mask 0x%08h",
                         spi_what, spi_address, spi_reply[0], spi_expected, spi_mask));
        pass_note($sformatf("%s (0x%04h = 0x%08h)", spi_what, spi_address, spi_reply[0]));
      end
      #(SPI_CS_GAP);
      spi_hold = 1'b0;
      spi_burst = 1'b0;
      spi_check = 1'b0;
      spi_request = 1'b0;
    end
  end

  // starts the frame set up in the spi_ variables and waits for its end
  task automatic spi_go();
    if (spi_request)
      fail("SPI master asked for two frames at once");
    spi_request = 1'b1;
    if (spi_hold)
      wait (spi_held);
    else
      wait (!spi_request);
  endtask

  task automatic spi_frame(input logic [7:0] command, input logic [15:0] address,
                           input logic [31:0] words[$], input int bits);
    spi_command = command;
    spi_address = address;
    spi_data = words;
    spi_burst = 1'b1;
    spi_bits = bits;
    spi_read_words = 0;
    spi_go();
  endtask

  task automatic spi_write(input logic [15:0] address, input logic [31:0] words[$]);
    spi_frame(8'h02, address, words, 32 * words.size());
  endtask

  task automatic spi_read(input logic [15:0] address, input int count, output logic [31:0] words[$]);
    spi_command = 8'h03;
    spi_address = address;
    spi_read_words = count;
    spi_go();
    words = spi_reply;
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] value);
    spi_command = 8'h02;
    spi_address = address;
    spi_word = value;
    spi_bits = 32;
    spi_read_words = 0;
    spi_go();
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] value);
    spi_command = 8'h03;
    spi_address = address;
    spi_read_words = 1;
    spi_go();
    value = spi_reply[0];
  endtask

  task automatic reg_expect(input logic [15:0] address, input logic [31:0] mask,
                            input logic [31:0] expected, input string what);
    spi_command = 8'h03;
    spi_address = address;
    spi_read_words = 1;
    spi_check = 1'b1;
    spi_mask = mask;
    spi_expected = expected;
    spi_what = what;
    spi_go();
  endtask

  // A single-word write clocked in up to its last rising edge, so that the
  // write lands at the moment of spi_write_release.
  task automatic spi_write_hold(input logic [15:0] address, input logic [31:0] word);
    spi_hold = 1'b1;
    reg_write(address, word);
  endtask

  task automatic spi_write_release();
    spi_release = 1'b1;
    wait (!spi_request);
  endtask

  function automatic bit spi_busy();
    return spi_request;
  endfunction

  task automatic status_read(output logic [31:0] value);
    reg_read(STATUS_ADDR, value);
  endtask

  // polls STATUS until (STATUS & mask) == expected
  task automatic status_wait(input logic [31:0] mask, input logic [31:0] expected,
                             input int limit_cycles, input string what);
    logic [31:0] value;
    longint start;
    start = cycle;
    forever begin
      status_read(value);
      if ((value & mask) == expected)
        break;
      if (cycle - start > limit_cycles)
        fail($sformatf("%s: STATUS 0x%08h after %0d cycles", what, value, cycle - start));
    end
    pass_note($sformatf("%s after %0d cycles (STATUS 0x%08h)", what, cycle - start, value));
  endtask

  task automatic command_wait(input int bit_index, input string what);
    logic [31:0] value;
    longint start;
    start = cycle;
    forever begin
      reg_read(CTRL_ADDR, value);
      if (!value[bit_index])
        break;
      if (cycle - start > 200000)
        fail($sformatf("%s: CTRL bit %0d still 1", what, bit_index));
    end
  endtask

  // Result port monitor
  //
  // The clocking block samples just before each rising edge of res_clk,
  // which is what the receiver on the board sees.

  clocking result_cb @(posedge res_clk);
    default input #1step;
    input res_data;
    input res_valid;
  endclocking

  typedef struct {
    int frame;
    int sweep;
    int fiber;
  } expected_t;

  expected_t expected_frames[$];
  logic [7:0] rx_bytes [FRAME_BYTES + 64];
  int rx_length = 0;
  longint rx_start = 0;
  int next_sequence = 0;
  int frames_seen = 0;
  int frames_cut = 0;
  bit cut_allowed = 1'b0;
  bit monitor_on = 1'b0;
  longint frame_starts [$];
  bit frame_is_ref [$];
  logic [7:0] last_frame [FRAME_BYTES];
  logic [7:0] fiber_frame [8][FRAME_BYTES];
  longint res_edges = 0;

  // Frames that the bench writes itself, entered with a negative frame
  // number: a reference sweep's frame, and the first frame of a sweep against
  // a reference taken from the same sweep, where every segment peaks at lag 0
  // with equal neighbours and reads exactly 0 from a window at -8.
  localparam int OWN_REFERENCE = -1;
  localparam int OWN_ZERO = -2;

  function automatic logic [7:0] own_byte(input int kind, input int index);
    int field;
    if (index == 0)
      return 8'hA5;
    if (index == 1)
      return kind == OWN_REFERENCE ? 8'h08 : 8'h00;
    if (index < 4 || kind == OWN_REFERENCE)
      return 8'h00;
    field = (index - 4) % 4;
    if (field == 2)
      return 8'hF8;
    if (field == 3)
      return (index - 4) / 4 == case_base_seg ? 8'h19 : 8'h11;
    return 8'h00;
  endfunction

  // expected byte: the model's, with the bench's sequence number and the
  // fiber that the sweep was actually run on
  function automatic logic [7:0] expected_byte(input expected_t entry, input int index);
    logic [7:0] value;
    if (entry.frame < 0)
      value = own_byte(entry.frame, index);
    else
      value = frame_byte(entry.frame, index);
    if (index == 1)
      value[2:0] = 3'(entry.fiber);
    if (index == 2)
      value = 8'(next_sequence);
    return value;
  endfunction

  task automatic frame_done();
    expected_t entry;
    logic [7:0] expected;
    if (rx_length != FRAME_BYTES) begin
      if (!cut_allowed)
        fail($sformatf("frame %0d has %0d bytes", frames_seen, rx_length));
      if (rx_length > FRAME_BYTES)
        fail($sformatf("cut frame has %0d bytes", rx_length));
      if (expected_frames.size() > 0) begin
        entry = expected_frames.pop_front();
        for (int i = 0; i < rx_length; i++) begin
          expected = expected_byte(entry, i);
          if (rx_bytes[i] !== expected)
            fail($sformatf("cut frame (case frame %0d) byte %0d: expected 0x%02h, got 0x%02h",
                           entry.frame, i, expected, rx_bytes[i]));
        end
      end
      frames_cut++;
      $display("  ok   frame cut after %0d bytes by the reset, bytes sent match", rx_length);
      return;
    end
    if (expected_frames.size() == 0)
      fail($sformatf("unexpected frame, header %02h %02h %02h", rx_bytes[0], rx_bytes[1], rx_bytes[2]));
    entry = expected_frames.pop_front();
    for (int i = 0; i < FRAME_BYTES; i++) begin
      expected = expected_byte(entry, i);
      if (rx_bytes[i] !== expected)
        fail($sformatf("frame %0d (case %s frame %0d, sweep %0d) byte %0d: expected 0x%02h, got 0x%02h",
                       frames_seen, case_name, entry.frame, entry.sweep, i, expected, rx_bytes[i]));
    end
    for (int i = 0; i < FRAME_BYTES; i++) begin
      last_frame[i] = rx_bytes[i];
      fiber_frame[rx_bytes[1][2:0]][i] = rx_bytes[i];
    end
    frame_starts.push_back(rx_start);
    frame_is_ref.push_back(rx_bytes[1][3]);
    $display("  ok   frame %0d: case %s frame %0d, fiber %0d, ref %0d, seq %0d, drift %0d, all %0d bytes match (start cycle %0d)",
             frames_seen, case_name, entry.frame, rx_bytes[1][2:0], rx_bytes[1][3], rx_bytes[2],
             $signed(rx_bytes[3]), FRAME_BYTES, rx_start);
    next_sequence = (next_sequence + 1) % 256;
    frames_seen++;
  endtask

  initial begin
    forever begin
      @(result_cb);
      res_edges++;
      if (!monitor_on) begin
        rx_length = 0;
      end else if (result_cb.res_valid === 1'b1) begin
        if (rx_length == 0)
          rx_start = cycle;
        if (rx_length < FRAME_BYTES + 64)
          rx_bytes[rx_length] = result_cb.res_data;
        rx_length++;
      end else begin
        if (result_cb.res_data !== 8'd0)
          fail($sformatf("res_data 0x%02h while res_valid is low", result_cb.res_data));
        if (result_cb.res_valid !== 1'b0)
          fail("res_valid unknown");
        if (rx_length > 0) begin
          frame_done();
          rx_length = 0;
        end
      end
    end
  end

  // a reset can end a frame while res_clk is held low
  task automatic flush_cut_frame();
    if (rx_length > 0) begin
      frame_done();
      rx_length = 0;
    end
  endtask

  // register picture for a failure report
  task automatic registers_dump();
    logic [31:0] words[$];
    if (spi_busy())
      return;
    spi_read(ID_ADDR, 19, words);
    $display("  CTRL 0x%08h STATUS 0x%08h ERRORS 0x%08h IRQ_STATUS 0x%08h FRAME_COUNT %0d DROP_COUNT %0d",
             words[1], words[2], words[3], words[5], words[16], words[17]);
    $display("  sw_en %b sw_sel %0d res_valid %b, %0d frames received, %0d res_clk edges, res_valid high in %0d core cycles",
             sw_en, sw_sel, res_valid, frames_seen, res_edges, valid_cycles);
  endtask

  // waits for byte `count` of a frame on the result port
  task automatic frame_bytes_wait(input int count, input string what);
    longint start;
    start = cycle;
    while (rx_length != count) begin
      @(posedge core_clk);
      if (cycle - start > 4 * FIBER_BUDGET) begin
        registers_dump();
        fail($sformatf("%s: no frame reached byte %0d", what, count));
      end
    end
  endtask

  task automatic irq_wait(input logic level, input string what);
    longint start;
    start = cycle;
    while (irq !== level) begin
      @(posedge core_clk);
      if (cycle - start > 4 * FIBER_BUDGET)
        fail($sformatf("%s: irq not %b", what, level));
    end
  endtask

  task automatic frames_wait(input int limit_cycles, input string what);
    longint start;
    start = cycle;
    while (expected_frames.size() > 0 || rx_length > 0) begin
      @(posedge core_clk);
      if (cycle - start > limit_cycles) begin
        registers_dump();
        fail($sformatf("%s: %0d frames still missing after %0d cycles", what,
                       expected_frames.size(), limit_cycles));
      end
    end
  endtask

  // Pin checks

  longint valid_cycles = 0;

  always @(posedge core_clk)
    if (res_valid === 1'b1)
      valid_cycles <= valid_cycles + 1;

  always @(posedge core_clk) begin
    if (checks_on) begin
      if (spi_cs_n && spi_miso !== 1'b0)
        fail("spi_miso high while spi_cs_n is high");
      if (sw_en && int'(sw_sel) > case_nfibers && case_sweeps > 0)
        fail($sformatf("sw_sel %0d beyond NFIBERS %0d", sw_sel, case_nfibers));
    end
  end

  task automatic check_reset_outputs(input string when);
    if (sw_en !== 1'b0 || sw_sel !== 3'd0 || res_valid !== 1'b0 || res_data !== 8'd0 ||
        irq !== 1'b0 || spi_miso !== 1'b0)
      fail($sformatf("%s: outputs not at reset values (sw_en %b sw_sel %0d res_valid %b res_data %02h irq %b spi_miso %b)",
                     when, sw_en, sw_sel, res_valid, res_data, irq, spi_miso));
  endtask

  // Chip reset through rst_n
  //
  // Outputs are checked 1 ns into the reset, at its end and in the first
  // core cycle after it; the first SPI frame starts exactly 200 ns after
  // the release.

  task automatic chip_reset(input real length_ns);
    realtime released;
    rst_n = 1'b0;
    #1.0;
    check_reset_outputs("rst_n low");
    if (res_clk !== 1'b0)
      fail("res_clk not low in reset");
    #(length_ns - 1.0);
    check_reset_outputs("end of rst_n");
    rst_n = 1'b1;
    released = $realtime;
    @(posedge core_clk);
    #0.1;
    check_reset_outputs("first cycle after rst_n");
    next_sequence = 0;
    rx_length = 0;
    expected_frames.delete();
    #(released + 200.0 - $realtime);
  endtask

  // Inputs toggled at random before the first reset, so that the chip
  // leaves reset from whatever state that traffic left behind.
  task automatic random_start();
    drive_noise = 1'b1;
    for (int i = 0; i < 40; i++) begin
      spi_cs_n = 1'($urandom_range(1, 0));
      spi_mosi = 1'($urandom_range(1, 0));
      sweep_trig = 1'($urandom_range(1, 0));
      #(SPI_HALF);
      spi_sclk = ~spi_sclk;
    end
    drive_noise = 1'b0;
  endtask

  task automatic power_on(input real reset_ns);
    logic [31:0] value;
    spi_cs_n = 1'b1;
    spi_sclk = 1'b0;
    spi_mosi = 1'b0;
    sweep_trig = 1'b0;
    #(5 * period_ns);
    chip_reset(reset_ns);
    monitor_on = 1'b1;
    checks_on = 1'b1;
    reg_read(ID_ADDR, value);
    check(value == CHIP_ID, $sformatf("ID reads 0x%08h right after reset", value));
    reg_expect(STATUS_ADDR, 32'hFFFF_FFFF, 32'h0000_0001, "STATUS idle after reset");
  endtask

  // Setup

  logic [31:0] ctrl_shadow = 32'd0;
  int cfg_settle = 1024;
  int cfg_nfibers = 7;
  int cfg_timeout = 8192;

  task automatic load_twiddles();
    logic [31:0] words[$];
    foreach (twiddle[k])
      words.push_back(twiddle[k]);
    spi_write(TWIDDLE_ADDR, words);
    reg_expect(STATUS_ADDR, 32'h1 << TWID_VALID, 32'h1 << TWID_VALID,
               "TWID_VALID after a burst of 256 twiddle words");
  endtask

  task automatic configure(input int settle);
    reg_write(NFIBERS_ADDR, case_nfibers);
    reg_write(SCALE_ADDR, case_scale);
    reg_write(FILTER_ADDR, case_filter);
    reg_write(BASE_SEG_ADDR, case_base_seg);
    reg_write(TIMEOUT_ADDR, case_timeout);
    reg_write(SETTLE_ADDR, settle);
    cfg_settle = settle;
    cfg_nfibers = case_nfibers;
    cfg_timeout = case_timeout;
    reg_expect(SETTLE_ADDR, 32'hFFFF_FFFF, settle, "SETTLE written while idle");
    reg_expect(NFIBERS_ADDR, 32'hFFFF_FFFF, case_nfibers, "NFIBERS written while idle");
  endtask

  task automatic ctrl_write(input logic [31:0] value);
    reg_write(CTRL_ADDR, value);
    ctrl_shadow = value & 32'h1;
  endtask

  // Sweeps

  bit sweep_live = 1'b0;
  int live_sweep = 0;
  int own_kind = 0;
  longint trigger_cycle = 0;
  longint rearm_cycle = -1;

  task automatic trigger_pulse();
    sweep_trig = 1'b1;
    #(4 * period_ns);
    sweep_trig = 1'b0;
  endtask

  // Waits until the chip should be armed for the fiber: SETTLE cycles after
  // the switch moved to it, or after the previous capture ended when there
  // is only one fiber and the switch stays put.
  task automatic arm_wait(input int fiber);
    longint from;
    longint start;
    start = cycle;
    if (rearm_cycle >= 0) begin
      while (!(sw_en === 1'b1 && int'(sw_sel) == fiber)) begin
        @(posedge core_clk);
        if (cycle - start > 4 * FIBER_BUDGET)
          fail($sformatf("switch did not come to fiber %0d after a drop", fiber));
      end
      from = rearm_cycle > switch_cycle ? rearm_cycle : switch_cycle;
      rearm_cycle = -1;
    end else if (!sweep_live) begin
      while (!(sw_en === 1'b1 && int'(sw_sel) == fiber)) begin
        @(posedge core_clk);
        if (cycle - start > 2 * FIBER_BUDGET)
          fail($sformatf("sw_en/sw_sel did not come to fiber %0d after RUN", fiber));
      end
      from = switch_cycle;
    end else if (cfg_nfibers > 0) begin
      while (!(sw_en === 1'b1 && int'(sw_sel) == fiber && switch_cycle > trigger_cycle)) begin
        @(posedge core_clk);
        if (drive_index > sweep_end[live_sweep] + 64)
          fail($sformatf("switch still at fiber %0d, %0d samples into sweep %0d (capture should have ended at %0d)",
                         sw_sel, drive_index, live_sweep, sweep_end[live_sweep]));
      end
      if (drive_index < sweep_end[live_sweep] - 2)
        fail($sformatf("switch moved at sample %0d of sweep %0d, before its capture could end (%0d)",
                       drive_index, live_sweep, sweep_end[live_sweep]));
      from = switch_cycle;
    end else begin
      while (drive_index < sweep_end[live_sweep] + END_MARGIN)
        @(posedge core_clk);
      if (!(sw_en === 1'b1 && int'(sw_sel) == fiber))
        fail($sformatf("switch at %b/%0d after sweep %0d, expected fiber %0d", sw_en, sw_sel,
                       live_sweep, fiber));
      from = cycle;
    end
    drive_active = 1'b0;
    while (cycle < from + cfg_settle + ARM_MARGIN)
      @(posedge core_clk);
  endtask

  // Starts sweep s: flat samples from an ADC edge, the trigger a few
  // samples later, then the sweep runs on in the background.
  task automatic sweep_start(input int sweep, input bit expect_frame);
    expected_t entry;
    if (!(sw_en === 1'b1 && int'(sw_sel) == sweep_fiber[sweep]))
      fail($sformatf("sweep %0d for fiber %0d, but the switch is at %b/%0d", sweep,
                     sweep_fiber[sweep], sw_en, sw_sel));
    @(negedge adc_clk);
    drive_sweep = sweep;
    drive_index = 0;
    drive_active = 1'b1;
    while (drive_index < TRIGGER_SAMPLE)
      @(negedge adc_clk);
    trigger_cycle = cycle;
    live_sweep = sweep;
    sweep_live = 1'b1;
    if (expect_frame && !sweep_drop[sweep]) begin
      entry.frame = own_kind < 0 ? own_kind : sweep_frame[sweep];
      entry.sweep = sweep;
      entry.fiber = sweep_fiber[sweep];
      expected_frames.push_back(entry);
    end
    trigger_pulse();
  endtask

  task automatic sweep_run(input int sweep);
    arm_wait(sweep_fiber[sweep]);
    sweep_start(sweep, 1'b1);
    if (sweep_drop[sweep])
      rearm_cycle = -1;
  endtask

  task automatic samples_wait(input int index);
    while (drive_index < index)
      @(posedge adc_clk);
  endtask

  // Clears RUN while the last sweep is captured, then waits for its frame
  // and for IDLE with sw_en low.
  task automatic run_clear();
    samples_wait(200);
    ctrl_write(32'd0);
  endtask

  task automatic run_stop();
    if (ctrl_shadow[RUN])
      run_clear();
    frames_wait(6 * FIBER_BUDGET, "frames after RUN cleared");
    status_wait(32'h1 << IDLE, 32'h1 << IDLE, 4 * FIBER_BUDGET, "IDLE after RUN cleared");
    if (sw_en !== 1'b0)
      fail("sw_en high while idle");
    sweep_live = 1'b0;
    drive_active = 1'b0;
  endtask

  task automatic run_case_sweeps(input int first, input int last);
    for (int s = first; s <= last; s++)
      sweep_run(s);
  endtask

  task automatic case_start(input int settle);
    configure(settle);
    sweep_live = 1'b0;
    rearm_cycle = -1;
    ctrl_write(case_refcap ? 32'h3 : 32'h1);
    reg_expect(CTRL_ADDR, 32'h1, 32'h1, "RUN accepted");
  endtask

  // a whole case: reference pass, measuring sweeps, stop
  task automatic case_run(input string name, input int settle);
    int frames_before;
    logic [31:0] value;
    load_case(name);
    frames_before = frames_seen;
    reg_write(ERRORS_ADDR, 32'hFFFF_FFFF);
    reg_write(IRQ_STATUS_ADDR, 32'hFFFF_FFFF);
    case_start(settle);
    run_case_sweeps(0, case_sweeps - 1);
    run_stop();
    check(frames_seen - frames_before == case_frames,
          $sformatf("case %s: %0d frames, all bytes equal to the model", name, case_frames));
  endtask

  task automatic irq_consistent();
    logic [31:0] enable;
    logic [31:0] status;
    reg_read(IRQ_EN_ADDR, enable);
    reg_read(IRQ_STATUS_ADDR, status);
    if (irq !== |(enable[3:0] & status[3:0]))
      fail($sformatf("irq %b with IRQ_EN 0x%h and IRQ_STATUS 0x%h", irq, enable, status));
    pass_note($sformatf("irq %b matches IRQ_EN 0x%h and IRQ_STATUS 0x%h", irq, enable, status));
  endtask

  function automatic int record_y_of(input int fiber, input int segment);
    return int'($signed({fiber_frame[fiber][4 + 4 * segment], fiber_frame[fiber][5 + 4 * segment]}));
  endfunction

  // record fields of the last frame
  function automatic int record_y(input int segment);
    return int'($signed({last_frame[4 + 4 * segment], last_frame[5 + 4 * segment]}));
  endfunction

  function automatic int record_p(input int segment);
    return int'($signed(last_frame[6 + 4 * segment]));
  endfunction

  // Spectrum model
  //
  // Capture, transforms, magnitudes and means of one sweep in adc_mem, bit for
  // bit, up to the reference that a reference sweep stores.

  int model_re [1024];
  int model_im [1024];
  int model_ref [32][32];

  function automatic int sat16(input longint value);
    if (value > 32767)
      return 32767;
    if (value < -32768)
      return -32768;
    return int'(value);
  endfunction

  function automatic int bit_reverse(input int value, input int bits);
    int result;
    result = 0;
    for (int b = 0; b < bits; b++)
      result = (result << 1) | ((value >> b) & 1);
    return result;
  endfunction

  // W2048^k as (C, S) for 0 <= k < 1024
  task automatic twiddle_of(input int k, output longint c, output longint s);
    int low;
    low = k % 512;
    if (low == 0) begin
      c = 32768;
      s = 0;
    end else if (low <= 256) begin
      c = longint'(twiddle[low - 1][15:0]);
      s = longint'(twiddle[low - 1][31:16]);
    end else begin
      c = longint'(twiddle[511 - low][31:16]);
      s = longint'(twiddle[511 - low][15:0]);
    end
    if (k >= 512) begin
      longint swap;
      swap = c;
      c = -s;
      s = swap;
    end
  endtask

  task automatic butterfly(input int ar, input int ai, input int br, input int bi, input int k,
                           input bit halve, output int top_re, output int top_im,
                           output int bottom_re, output int bottom_im);
    longint c;
    longint s;
    longint dr;
    longint di;
    longint bias;
    twiddle_of(k, c, s);
    if (halve) begin
      top_re = sat16((ar + br + 1) >>> 1);
      top_im = sat16((ai + bi + 1) >>> 1);
    end else begin
      top_re = sat16(ar + br);
      top_im = sat16(ai + bi);
    end
    dr = ar - br;
    di = ai - bi;
    bias = longint'(1) << (14 + halve);
    bottom_re = sat16((dr * c + di * s + bias) >>> (15 + halve));
    bottom_im = sat16((di * c - dr * s + bias) >>> (15 + halve));
  endtask

  function automatic int magnitude(input int re, input int im);
    int a;
    int b;
    int blend;
    a = re < 0 ? -re : re;
    b = im < 0 ? -im : im;
    if (b > a) begin
      blend = a;
      a = b;
      b = blend;
    end
    blend = a - (a >> 3) + (b >> 1);
    return blend > a ? blend : a;
  endfunction

  // model_ref[g][m] of a sweep in adc_mem: capture, long transform, real
  // split, segment transforms, magnitudes and means
  task automatic spectrum_model(input int sweep, input logic [15:0] scale);
    int points [CROSSINGS];
    int split_re [1024];
    int split_im [1024];
    int seg_re [32];
    int seg_im [32];
    int spectrum [32];
    int count;
    int base;
    int a_prev;
    int a_now;
    int m_prev;
    int m_now;
    int num;
    int den;
    int span;
    int mean;

    count = 0;
    base = sweep * SWEEP_SAMPLES;
    for (int n = 1; n < SWEEP_SAMPLES && count < CROSSINGS; n++) begin
      a_prev = int'($signed(adc_mem[base + n - 1][13:0]));
      a_now = int'($signed(adc_mem[base + n][13:0]));
      m_prev = int'($signed(adc_mem[base + n - 1][29:16]));
      m_now = int'($signed(adc_mem[base + n][29:16]));
      if ((a_prev < 0) != (a_now < 0)) begin
        num = a_prev < 0 ? -a_prev : a_prev;
        den = num + (a_now < 0 ? -a_now : a_now);
        points[count] = int'($signed(16'((m_prev << 2) + (((m_now - m_prev) * ((256 * num) / den)) >>> 6))));
        count++;
      end
    end
    if (count != CROSSINGS)
      fail($sformatf("spectrum model: sweep %0d has %0d crossings", sweep, count));

    for (int i = 0; i < 1024; i++) begin
      model_re[i] = points[2 * i];
      model_im[i] = points[2 * i + 1];
    end
    for (int stage = 0; stage < 10; stage++) begin
      span = 512 >> stage;
      for (int i = 0; i < 1024; i++)
        if ((i & span) == 0)
          butterfly(model_re[i], model_im[i], model_re[i + span], model_im[i + span],
                    (i % span) << (stage + 1), scale[stage],
                    model_re[i], model_im[i], model_re[i + span], model_im[i + span]);
    end

    for (int k = 0; k < 1024; k++) begin
      int at;
      int mirror;
      longint er;
      longint ei;
      longint fr;
      longint fi;
      longint c;
      longint s;
      longint bias;
      at = bit_reverse(k, 10);
      mirror = bit_reverse((1024 - k) % 1024, 10);
      er = model_re[at] + model_re[mirror];
      ei = model_im[at] - model_im[mirror];
      fr = model_re[at] - model_re[mirror];
      fi = model_im[at] + model_im[mirror];
      twiddle_of(k, c, s);
      bias = longint'(1) << (14 + scale[10]);
      split_re[at] = sat16((32768 * er - s * fr + c * fi + bias) >>> (15 + scale[10]));
      split_im[at] = sat16((32768 * ei - s * fi - c * fr + bias) >>> (15 + scale[10]));
    end

    for (int g = 0; g < 32; g++) begin
      for (int n = 0; n < 32; n++) begin
        seg_re[n] = split_re[bit_reverse(32 * g + n, 10)];
        seg_im[n] = split_im[bit_reverse(32 * g + n, 10)];
      end
      for (int stage = 0; stage < 5; stage++) begin
        span = 16 >> stage;
        for (int n = 0; n < 32; n++)
          if ((n & span) == 0)
            butterfly(seg_re[n], seg_im[n], seg_re[n + span], seg_im[n + span],
                      64 * ((n % span) << stage), scale[11 + stage],
                      seg_re[n], seg_im[n], seg_re[n + span], seg_im[n + span]);
      end
      mean = 0;
      for (int m = 0; m < 32; m++) begin
        spectrum[m] = magnitude(seg_re[bit_reverse(m, 5)], seg_im[bit_reverse(m, 5)]);
        mean += spectrum[m];
      end
      mean = mean >> 5;
      for (int m = 0; m < 32; m++)
        model_ref[g][m] = sat16(spectrum[m] - mean);
    end
  endtask

  // A fiber's stored reference against model_ref
  task automatic reference_check(input int fiber, input string what);
    logic [31:0] words[$];
    logic [31:0] word;
    int value;
    int errors;
    spi_read(REFERENCE_ADDR + 16'(2 * (512 * (fiber >> 1) + 256 * (fiber % 2))), 512, words);
    errors = 0;
    for (int g = 0; g < 32; g++)
      for (int m = 0; m < 32; m++) begin
        word = words[2 * (8 * g + m / 4) + (m % 4) / 2];
        value = int'($signed(word[16 * (m % 2) +: 16]));
        if (value != model_ref[g][m]) begin
          if (errors < 8)
            $display("  reference of fiber %0d, segment %0d, value %0d: %0d, model %0d", fiber, g, m,
                     value, model_ref[g][m]);
          errors++;
        end
      end
    check(errors == 0, $sformatf("%s: %0d of 1,024 reference values differ from the spectrum model",
                                 what, errors));
  endtask

  // After the flat start aux flips between +1000 and -1000 every two samples,
  // so every crossing has t = 128 and s_k = 2 (m[n-1] + m[n]). Main is 0
  // except around crossing 1, which gives s_1 = height: an impulse in the
  // imaginary part of the first complex point.
  localparam int IMPULSE_SLOT = MAX_SWEEPS - 1;

  task automatic impulse_sweep(input int slot, input int height);
    logic [13:0] aux;
    logic [13:0] main;
    for (int n = 0; n < SWEEP_SAMPLES; n++) begin
      aux = (n < 16 || ((n - 16) / 2) % 2 == 1) ? 14'sd1000 : -14'sd1000;
      main = (n == 17 || n == 18) ? 14'(height / 4) : 14'd0;
      adc_mem[slot * SWEEP_SAMPLES + n] = {2'b00, main, 2'b00, aux};
    end
    sweep_fiber[slot] = 0;
    sweep_ref[slot] = 1'b1;
    sweep_drop[slot] = 1'b0;
    sweep_frame[slot] = -1;
    sweep_end[slot] = crossing_end(slot);
  endtask

  // Tests

  task automatic test_workload();
    longint gap;
    longint worst;
    int measured;
    load_twiddles();
    load_case("workload");
    reg_write(IRQ_EN_ADDR, 32'hF);
    case_start(32);
    for (int s = 0; s < case_sweeps; s++) begin
      logic [31:0] status;
      sweep_run(s);
      if (s == case_sweeps - 1)
        break;
      samples_wait(100);
      status_read(status);
      if (!status[CAPTURING] || status[IDLE] || int'(status[26:24]) != sweep_fiber[s])
        fail($sformatf("STATUS 0x%08h while fiber %0d is captured", status, sweep_fiber[s]));
    end
    pass_note("STATUS shows CAPTURING and the fiber during every sweep");
    run_stop();
    check(frames_seen == case_frames, $sformatf("%0d frames, every byte equal to the model", frames_seen));
    reg_expect(FRAME_COUNT_ADDR, 32'hFFFF, case_frames, "FRAME_COUNT");
    reg_expect(DROP_COUNT_ADDR, 32'hFFFF, 0, "DROP_COUNT");
    reg_expect(ERRORS_ADDR, 32'h7F, 0, "no ERRORS");
    irq_consistent();

    worst = 0;
    measured = 0;
    for (int i = 1; i < frame_starts.size(); i++) begin
      if (frame_is_ref[i] || frame_is_ref[i - 1])
        continue;
      gap = frame_starts[i] - frame_starts[i - 1];
      $display("  frame %0d to %0d: %0d cycles", i - 1, i, gap);
      if (gap > worst)
        worst = gap;
      measured++;
    end
    check(measured == 3, "three intervals between the four measuring frames");
    $display("FIGURE fiber_cycles %0d", worst);
    check(worst <= FIBER_BUDGET, $sformatf("fiber_cycles %0d within %0d", worst, FIBER_BUDGET));
  endtask

  task automatic test_case(input string name);
    load_twiddles();
    case_run(name, 64);
  endtask

  task automatic test_bigshift();
    test_case("bigshift");
    // segments 5, 18 and 24 are strained by +10, -9.5 and +11.25 lags
    $display("  last frame: y[5] %0d, y[18] %0d, y[24] %0d (1/256 lag)", record_y(5), record_y(18),
             record_y(24));
    check(record_y(5) > 9 * 256 && record_y(24) > 9 * 256 && record_y(18) < -9 * 256,
          "shifts of 9 lags and more are tracked (mean-removed correlation)");
  endtask

  task automatic test_drift();
    int p_second [32];
    load_twiddles();
    load_case("drift");
    case_start(64);
    for (int s = 0; s < case_sweeps; s++) begin
      sweep_run(s);
      if (s == case_sweeps - 1)
        run_stop();
      else
        frames_wait(3 * FIBER_BUDGET, "drift frame");
      if (s >= 1) begin
        check(int'($signed(last_frame[3])) == 5, $sformatf("sweep %0d: drift D reads 5 lags", s));
        for (int g = 0; g < 32; g++) begin
          if (s == 2)
            p_second[g] = record_p(g);
          if (s == 3 && record_p(g) != p_second[g])
            fail($sformatf("segment %0d window moved from %0d to %0d under steady drift", g,
                           p_second[g], record_p(g)));
        end
      end
    end
    check(frames_seen == case_frames, "drift frames equal to the model");
    pass_note("window starts stay put over the last two sweeps (drift counted once)");
  endtask

  task automatic test_fraction();
    load_twiddles();
    load_case("fraction");
    case_start(64);
    sweep_run(0);
    sweep_run(1);
    frames_wait(3 * FIBER_BUDGET, "fraction frames");
    // sweep 1 repeats the reference sweep, so every neighbour pair is symmetric
    for (int g = 0; g < 32; g++)
      if (record_y(g) != 0 || !last_frame[7 + 4 * g][0])
        fail($sformatf("segment %0d reads %0d/256 lag against an identical reference", g, record_y(g)));
    pass_note("every segment of a sweep equal to its reference reads exactly 0");
    sweep_run(2);
    run_stop();
    check(frames_seen == case_frames, "fraction frames equal to the model");

    // Impulse reference without halving, read back against the spectrum model.
    // The long transform turns the impulse into 64j at every bin, so the split
    // rounds a known product 128 C[k] for each of the 1,024 bins.
    impulse_sweep(IMPULSE_SLOT, 64);
    spectrum_model(IMPULSE_SLOT, 16'h0000);
    reg_write(SCALE_ADDR, 32'h0);
    own_kind = OWN_REFERENCE;
    ctrl_write(32'h3);
    sweep_run(IMPULSE_SLOT);
    run_stop();
    reference_check(0, "impulse at s_1 with SCALE 0");

    // At the reset SCALE the segment means are near 20 LSB and a peak is only
    // a few thousand, yet a sweep against its own reference still reads 0.
    reg_write(SCALE_ADDR, 32'hFFFF);
    ctrl_write(32'h3);
    sweep_run(0);
    own_kind = OWN_ZERO;
    sweep_run(0);
    run_stop();
    own_kind = 0;
    check(frames_seen == case_frames + 3,
          "SCALE 0xFFFF: sweep 0 against its own reference reads 0 in every segment");
  endtask

  task automatic test_clipped();
    test_case("clipped");
    pass_note("clipped sweep at 9 times full drive saturates as the model does");
  endtask

  task automatic test_fibers8();
    test_case("fibers8");
    reg_expect(STATUS_ADDR, 32'h00FF_FF00, 32'h00FF_FF00, "REF_VALID and TRK_VALID for all eight fibers");
  endtask

  // Register and memory windows over SPI
  task automatic test_refload_spi();
    logic [31:0] value;
    logic [31:0] words[$];
    logic [31:0] readback[$];
    int fiber;
    int bank;
    int word;
    logic [15:0] address;

    // reset values
    reg_expect(ID_ADDR, 32'hFFFF_FFFF, CHIP_ID, "ID");
    reg_expect(CTRL_ADDR, 32'hFFFF_FFFF, 0, "CTRL reset value");
    reg_expect(ERRORS_ADDR, 32'hFFFF_FFFF, 0, "ERRORS reset value");
    reg_expect(IRQ_EN_ADDR, 32'hFFFF_FFFF, 0, "IRQ_EN reset value");
    reg_expect(IRQ_STATUS_ADDR, 32'hFFFF_FFFF, 0, "IRQ_STATUS reset value");
    reg_expect(NFIBERS_ADDR, 32'hFFFF_FFFF, 7, "NFIBERS reset value");
    reg_expect(SETTLE_ADDR, 32'hFFFF_FFFF, 1024, "SETTLE reset value");
    reg_expect(TIMEOUT_ADDR, 32'hFFFF_FFFF, 8192, "TIMEOUT reset value");
    reg_expect(BASE_SEG_ADDR, 32'hFFFF_FFFF, 0, "BASE_SEG reset value");
    reg_expect(SCALE_ADDR, 32'hFFFF_FFFF, 32'hFFFF, "SCALE reset value");
    reg_expect(FILTER_ADDR, 32'hFFFF_FFFF, 0, "FILTER reset value");
    reg_expect(FRAME_COUNT_ADDR, 32'hFFFF_FFFF, 0, "FRAME_COUNT reset value");
    reg_expect(DROP_COUNT_ADDR, 32'hFFFF_FFFF, 0, "DROP_COUNT reset value");
    reg_expect(BIST_FAIL_ADDR, 32'hFFFF_FFFF, 0, "BIST_FAIL reset value");

    // a burst read across the map, with unlisted addresses reading 0
    spi_read(ID_ADDR, 20, readback);
    check(readback[0] == CHIP_ID && readback[1] == 0 && readback[2] == 1 && readback[6] == 0 &&
          readback[7] == 0 && readback[8] == 7 && readback[9] == 1024 && readback[10] == 8192 &&
          readback[12] == 32'hFFFF && readback[14] == 0 && readback[15] == 0 && readback[19] == 0,
          "burst read of 0x0000-0x0013 with auto-increment, unlisted words 0");

    // RW and CFG fields: all ones written, only the fields kept
    reg_write(IRQ_EN_ADDR, 32'hFFFF_FFFF);
    reg_expect(IRQ_EN_ADDR, 32'hFFFF_FFFF, 32'hF, "IRQ_EN keeps bits 3:0");
    reg_write(IRQ_EN_ADDR, 32'h5);
    reg_expect(IRQ_EN_ADDR, 32'hFFFF_FFFF, 32'h5, "IRQ_EN written 0x5");
    reg_write(IRQ_EN_ADDR, 32'h0);
    reg_write(NFIBERS_ADDR, 32'hFFFF_FFFF);
    reg_expect(NFIBERS_ADDR, 32'hFFFF_FFFF, 32'h7, "NFIBERS keeps bits 2:0");
    reg_write(NFIBERS_ADDR, 32'h2);
    reg_expect(NFIBERS_ADDR, 32'hFFFF_FFFF, 32'h2, "NFIBERS written 2");
    reg_write(SETTLE_ADDR, 32'hFFFF_1234);
    reg_expect(SETTLE_ADDR, 32'hFFFF_FFFF, 32'h1234, "SETTLE keeps bits 15:0");
    reg_write(TIMEOUT_ADDR, 32'hABCD_5678);
    reg_expect(TIMEOUT_ADDR, 32'hFFFF_FFFF, 32'h5678, "TIMEOUT keeps bits 15:0");
    reg_write(BASE_SEG_ADDR, 32'hFFFF_FFFF);
    reg_expect(BASE_SEG_ADDR, 32'hFFFF_FFFF, 32'h1F, "BASE_SEG keeps bits 4:0");
    reg_write(SCALE_ADDR, 32'h0001_2DA9);
    reg_expect(SCALE_ADDR, 32'hFFFF_FFFF, 32'h2DA9, "SCALE keeps bits 15:0");
    reg_write(FILTER_ADDR, 32'hFFFF_FFFD);
    reg_expect(FILTER_ADDR, 32'hFFFF_FFFF, 32'h5, "FILTER keeps bits 2:0");

    // read-only and unlisted addresses ignore writes
    reg_write(ID_ADDR, 32'h0);
    reg_write(FRAME_COUNT_ADDR, 32'h1234);
    reg_write(16'h0007, 32'hFFFF_FFFF);
    reg_write(16'h0FFF, 32'hFFFF_FFFF);
    reg_expect(ID_ADDR, 32'hFFFF_FFFF, CHIP_ID, "ID unchanged by a write");
    reg_expect(FRAME_COUNT_ADDR, 32'hFFFF_FFFF, 0, "FRAME_COUNT unchanged by a write");
    reg_expect(16'h0007, 32'hFFFF_FFFF, 0, "unlisted 0x0007 reads 0 after a write");
    reg_expect(16'h0FFF, 32'hFFFF_FFFF, 0, "unlisted 0x0FFF reads 0 after a write");

    // an unknown command leaves spi_miso low and writes nothing
    words = {32'hFFFF_FFFF, 32'hFFFF_FFFF};
    spi_frame(8'h05, SETTLE_ADDR, words, 40);
    reg_expect(SETTLE_ADDR, 32'hFFFF_FFFF, 32'h1234, "unknown command 0x05 ignored, spi_miso low");

    // a partial word at the end of a frame is dropped
    words = {32'h0, 32'hFFFF_FFFF};
    spi_frame(8'h02, SETTLE_ADDR, words, 32 + 20);
    reg_expect(SETTLE_ADDR, 32'hFFFF_FFFF, 32'h0, "first word written, partial second word dropped");
    reg_expect(TIMEOUT_ADDR, 32'hFFFF_FFFF, 32'h5678, "TIMEOUT untouched by the partial word");

    // RUN without twiddles is refused
    ctrl_write(32'h3);
    reg_expect(CTRL_ADDR, 32'h1, 0, "RUN refused without TWID_VALID");
    reg_expect(ERRORS_ADDR, 32'h1 << RUN_REFUSED, 32'h1 << RUN_REFUSED, "RUN_REFUSED set");
    reg_write(ERRORS_ADDR, 32'h1 << RUN_REFUSED);
    reg_expect(ERRORS_ADDR, 32'h7F, 0, "ERRORS cleared by writing 1");

    // twiddle window
    load_twiddles();
    spi_read(TWIDDLE_ADDR, 8, readback);
    spi_read(TWIDDLE_ADDR + 16'd248, 8, words);
    for (int k = 0; k < 8; k++)
      if (readback[k] != twiddle[k] || words[k] != twiddle[248 + k])
        fail($sformatf("twiddle read back: word %0d reads 0x%08h", k, readback[k]));
    pass_note("twiddle words 0-7 and 248-255 read back");

    // reference window: each bank, address bits walked, with the half rules
    for (bank = 0; bank < 4; bank++) begin
      for (int b = 0; b < 9; b++) begin
        word = 1 << b;
        if (b == 8)
          word = 0;
        address = REFERENCE_ADDR + 16'(2 * (512 * bank + word));
        words = {32'hA000_0000 | (bank << 16) | word, 32'h5000_0000 | (bank << 16) | word};
        spi_write(address, words);
      end
    end
    for (bank = 0; bank < 4; bank++) begin
      for (int b = 0; b < 9; b++) begin
        word = 1 << b;
        if (b == 8)
          word = 0;
        address = REFERENCE_ADDR + 16'(2 * (512 * bank + word));
        spi_read(address, 2, readback);
        if (readback[0] != (32'hA000_0000 | (bank << 16) | word) ||
            readback[1] != (32'h5000_0000 | (bank << 16) | word))
          fail($sformatf("reference bank %0d word %0d reads 0x%08h_%08h", bank, word, readback[1],
                         readback[0]));
      end
    end
    pass_note("reference banks 0-3: walking word addresses read back, both halves");

    // half 0 alone is held, not written
    address = REFERENCE_ADDR + 16'(2 * 4);
    reg_write(address, 32'h1111_1111);
    spi_read(address, 2, readback);
    check(readback[0] == 32'hA000_0004 && readback[1] == 32'h5000_0004,
          "a write of half 0 alone leaves the word unchanged");
    reg_write(address + 16'd1, 32'h2222_2222);
    spi_read(address, 2, readback);
    check(readback[0] == 32'h1111_1111 && readback[1] == 32'h2222_2222,
          "the write of half 1 writes the held half 0 with it");
    reg_expect(STATUS_ADDR, 32'h00FF_FF00, 0, "no REF_VALID before a last word is written");

    // REF_VALID per fiber from its last word
    for (fiber = 0; fiber < 8; fiber++) begin
      address = REFERENCE_ADDR + 16'(2 * (512 * (fiber >> 1) + 256 * (fiber % 2) + 255));
      words = {32'hC000_0000 | fiber, 32'h3000_0000 | fiber};
      spi_write(address, words);
      reg_expect(STATUS_ADDR, 32'h00FF_FF00, ((1 << (fiber + 1)) - 1) << 8,
                 $sformatf("REF_VALID[%0d] set by the last word of fiber %0d", fiber, fiber));
      if (fiber == 0) begin
        reg_write(NFIBERS_ADDR, 1);
        ctrl_write(32'h1);
        reg_expect(CTRL_ADDR, 32'h1, 0, "RUN refused with REF_VALID[1] clear and NFIBERS 1");
        reg_expect(ERRORS_ADDR, 32'h1 << RUN_REFUSED, 32'h1 << RUN_REFUSED, "RUN_REFUSED");
        reg_write(ERRORS_ADDR, 32'h7F);
      end
    end
    spi_read(REFERENCE_ADDR + 16'(2 * 511), 2, readback);
    check(readback[0] == 32'hC000_0001 && readback[1] == 32'h3000_0001,
          "last word of fiber 1 reads back");

    // tracker window
    for (int i = 0; i < 8; i++) begin
      word = i == 7 ? 255 : 1 << i;
      address = TRACKER_ADDR + 16'(2 * word);
      words = {32'h7000_0000 | word, 32'h0000_0300 | word};
      spi_write(address, words);
    end
    for (int i = 0; i < 8; i++) begin
      word = i == 7 ? 255 : 1 << i;
      address = TRACKER_ADDR + 16'(2 * word);
      spi_read(address, 2, readback);
      if (readback[0] != (32'h7000_0000 | word) || readback[1] != (32'h0000_0300 | word))
        fail($sformatf("tracker word %0d reads 0x%08h_%08h", word, readback[1], readback[0]));
    end
    pass_note("tracker state words 1, 2, 4 ... 64 and 255 read back");

    // RUN accepted with twiddles and every reference valid
    reg_write(NFIBERS_ADDR, 1);
    reg_write(SETTLE_ADDR, 16'hF000);
    ctrl_write(32'h1);
    reg_expect(CTRL_ADDR, 32'h3, 32'h1, "RUN accepted with TWID_VALID and REF_VALID[1:0]");
    reg_expect(STATUS_ADDR, 32'h1, 0, "STATUS.IDLE low while running");

    // refusals while running
    reg_write(SETTLE_ADDR, 32'h55);
    reg_expect(SETTLE_ADDR, 32'hFFFF, 32'hF000, "SETTLE unchanged by a write while running");
    reg_expect(ERRORS_ADDR, 32'h1 << CFG_REFUSED, 32'h1 << CFG_REFUSED, "CFG_REFUSED while running");
    reg_write(ERRORS_ADDR, 32'h1 << CFG_REFUSED);
    ctrl_write(32'h3);
    reg_expect(CTRL_ADDR, 32'h3, 32'h1, "REFCAP refused while RUN is 1");
    reg_expect(ERRORS_ADDR, 32'h1 << CFG_REFUSED, 32'h1 << CFG_REFUSED, "CFG_REFUSED for REFCAP");
    reg_expect(TWIDDLE_ADDR + 16'd3, 32'hFFFF_FFFF, 0, "twiddle read refused while running");
    reg_expect(ERRORS_ADDR, 32'h1 << MEM_REFUSED, 32'h1 << MEM_REFUSED, "MEM_REFUSED while running");
    words = {32'h0, 32'h0};
    spi_write(TRACKER_ADDR + 16'd2, words);
    reg_write(ERRORS_ADDR, 32'h7F);

    // clearing RUN during SETTLE arms nothing
    ctrl_write(32'h0);
    status_wait(32'h1, 32'h1, 20000, "IDLE after RUN cleared during SETTLE");
    check(sw_en === 1'b0, "sw_en low when idle");
    spi_read(TRACKER_ADDR + 16'd2, 2, readback);
    check(readback[0] == 32'h7000_0001 && readback[1] == 32'h0000_0301,
          "refused tracker write had no effect");

    // all eight fibers
    reg_write(NFIBERS_ADDR, 7);
    ctrl_write(32'h1);
    reg_expect(CTRL_ADDR, 32'h1, 32'h1, "RUN accepted with all eight REF_VALID");
    ctrl_write(32'h0);
    status_wait(32'h1, 32'h1, 20000, "IDLE again");
    reg_expect(ERRORS_ADDR, 32'h7F, 0, "no errors from the accepted RUN");

    // a reference captured on fiber 0, read out and loaded into fiber 1
    load_case("workload");
    configure(64);
    reg_write(NFIBERS_ADDR, 0);
    cfg_nfibers = 0;
    ctrl_write(32'h3);
    sweep_run(0);
    run_stop();
    spi_read(REFERENCE_ADDR, 512, readback);
    spi_write(REFERENCE_ADDR + 16'd512, readback);
    reg_expect(STATUS_ADDR, 32'h0000_0300, 32'h0000_0300, "fiber 1 reference loaded over SPI (512 words)");

    // the same sweep on both fibers gives the same frame and tracker state
    reg_write(NFIBERS_ADDR, 1);
    cfg_nfibers = 1;
    ctrl_write(32'h1);
    sweep_run(2);
    sweep_fiber[2] = 1;
    sweep_run(2);
    run_stop();
    check(frames_seen == 3, "fiber 1 on its SPI-loaded reference gives fiber 0's frame");
    spi_read(TRACKER_ADDR, 64, readback);
    spi_read(TRACKER_ADDR + 16'd64, 64, words);
    for (int g = 0; g < 32; g++) begin
      if (readback[2 * g + 1][31:6] != 0 || $signed({readback[2 * g + 1][5:0], readback[2 * g][31:22]}) != 16'(record_y_of(0, g)))
        fail($sformatf("tracker state of fiber 0 segment %0d: 0x%08h_%08h against y %0d", g,
                       readback[2 * g + 1], readback[2 * g], record_y_of(0, g)));
      if (words[2 * g] != readback[2 * g] || words[2 * g + 1] != readback[2 * g + 1])
        fail($sformatf("tracker state of fiber 1 segment %0d differs from fiber 0", g));
    end
    pass_note("tracker state words hold the frame's y and equal for both fibers");
    reg_expect(STATUS_ADDR, 32'h0003_0000, 32'h0003_0000, "TRK_VALID[1:0] set");
    spi_read(REFERENCE_ADDR + 16'd510, 2, words);
    spi_write(REFERENCE_ADDR + 16'd510, words);
    reg_expect(STATUS_ADDR, 32'h0003_0300, 32'h0002_0300, "rewriting fiber 0's last word clears TRK_VALID[0]");
  endtask

  // Memory BIST from idle, then refused during traffic
  // Macro faults for BIST
  //
  // Only the BIST fault run (+test=bistfail) compiles hopeite_bist_faults.sv,
  // whose modules are bound into the macro cells and force one DOUT bit of the
  // macro that fault_macro names. The other runs must not reach inside the
  // design. A macro is found by its instance name, which the RTL and the flat
  // netlists share (a netlist escapes the whole path, as in
  // u_u_core.u_twid.u_sram), and a run without that file fails at the first
  // macro.
  localparam string MACRO_NAMES [12] = '{"u_tbuf_0", "u_tbuf_1", "u_tbuf_2", "u_tbuf_3", "u_twid",
                                         "u_spec_0", "u_spec_1", "u_ref_0", "u_ref_1", "u_ref_2",
                                         "u_ref_3", "u_trk"};
  localparam logic [11:0] TWO_PORT = 12'b0000_0110_1111;
  localparam logic [11:0] WIDE = 12'b1111_1000_0000;

  int fault_macro = -1;
  int fault_port = 0;
  int fault_bit = 0;
  logic fault_level = 1'b0;
  int fault_hits = 0;

  // BIST_FAIL bit of the macro instance at path, or -1
  function automatic int macro_index(input string path);
    string name;
    for (int index = 0; index < 12; index++) begin
      name = {MACRO_NAMES[index], ".u_sram."};
      for (int at = 0; at + name.len() <= path.len(); at++)
        if (path.substr(at, at + name.len() - 1) == name)
          return index;
    end
    return -1;
  endfunction

  function automatic bit fault_on(input int index, input int port, input int bit_index);
    return fault_macro >= 0 && index == fault_macro && port == fault_port && bit_index == fault_bit;
  endfunction

  task automatic bist_run(input string what);
    ctrl_write(32'h1 << BIST_START);
    reg_expect(STATUS_ADDR, 32'h0000_000E, 32'h1 << BIST_BUSY, {what, ": BIST_BUSY, result cleared"});
    check(irq === 1'b0, {what, ": irq low while BIST runs"});
    status_wait(32'h1 << BIST_DONE, 32'h1 << BIST_DONE, 400000, {what, ": BIST_DONE"});
  endtask

  // One stuck DOUT bit on each macro in turn, then a run with none. The
  // two-port macros alternate between port A and port B.
  task automatic test_bistfail();
    string what;
    reg_write(IRQ_EN_ADDR, 32'h1 << IRQ_BIST);
    for (int index = 0; index < 12; index++) begin
      fault_port = TWO_PORT[index] ? index % 2 : 0;
      fault_bit = (13 * index + 5) % (WIDE[index] ? 64 : 32);
      fault_level = 1'((index >> 1) % 2);
      what = $sformatf("%s %s_DOUT[%0d] stuck at %b", MACRO_NAMES[index], fault_port ? "B" : "A",
                       fault_bit, fault_level);
      fault_hits = 0;
      fault_macro = index;
      @(posedge core_clk);
      check(fault_hits == 1, $sformatf("%s: forced in %0d macros", what, fault_hits));

      // the last run with the BIST interrupt masked
      if (index == 11)
        reg_write(IRQ_EN_ADDR, 0);
      bist_run(what);
      reg_expect(STATUS_ADDR, 32'h0000_000F, (32'h1 << BIST_DONE) | 32'h1,
                 {what, ": BIST_DONE without BIST_PASS"});
      reg_expect(BIST_FAIL_ADDR, 32'hFFFF_FFFF, 32'h1 << index,
                 {what, ": BIST_FAIL has this macro's bit alone"});
      reg_expect(IRQ_STATUS_ADDR, 32'h1 << IRQ_BIST, 32'h1 << IRQ_BIST, {what, ": IRQ_STATUS.BIST set"});
      if (index == 11) begin
        check(irq === 1'b0, {what, ": irq low with IRQ_EN.BIST clear"});
        reg_write(IRQ_EN_ADDR, 32'h1 << IRQ_BIST);
        @(posedge core_clk);
      end
      check(irq === 1'b1, {what, ": irq high"});
      fault_macro = -1;
      reg_write(IRQ_STATUS_ADDR, 32'h1 << IRQ_BIST);
      @(posedge core_clk);
      check(irq === 1'b0, {what, ": irq low after the W1C"});
    end

    bist_run("no fault");
    reg_expect(STATUS_ADDR, 32'h0000_000F, (32'h1 << BIST_DONE) | (32'h1 << BIST_PASS) | 32'h1,
               "no fault: BIST passed after the failing runs");
    reg_expect(BIST_FAIL_ADDR, 32'hFFFF_FFFF, 0, "no fault: BIST_FAIL 0");
  endtask

  task automatic test_bist();
    logic [31:0] value;
    logic [31:0] words[$];
    longint start;
    // valid bits to be cleared: the last twiddle and fiber 0's last reference word
    reg_write(TWIDDLE_ADDR + 16'd255, twiddle[255]);
    words = {32'h1, 32'h2};
    spi_write(REFERENCE_ADDR + 16'(2 * 255), words);
    reg_expect(STATUS_ADDR, 32'h0000_FF10, 32'h0000_0110, "TWID_VALID and REF_VALID[0] set before BIST");
    reg_write(IRQ_EN_ADDR, 32'h1 << IRQ_BIST);

    ctrl_write(32'h1 << BIST_START);
    start = cycle;
    status_read(value);
    if (value[BIST_DONE])
      $display("  note BIST finished within one SPI read (%0d cycles)", cycle - start);
    else begin
      check(value[BIST_BUSY], $sformatf("BIST_BUSY while BIST runs (STATUS 0x%08h)", value));
      reg_expect(CTRL_ADDR, 32'h1 << BIST_START, 32'h1 << BIST_START, "BIST_START reads 1 while BIST runs");
      reg_expect(TWIDDLE_ADDR, 32'hFFFF_FFFF, 0, "twiddle read refused during BIST");
      reg_expect(ERRORS_ADDR, 32'h1 << MEM_REFUSED, 32'h1 << MEM_REFUSED, "MEM_REFUSED during BIST");
      ctrl_write(32'h1);
      reg_expect(CTRL_ADDR, 32'h1, 0, "RUN refused during BIST");
      reg_expect(ERRORS_ADDR, 32'h1 << RUN_REFUSED, 32'h1 << RUN_REFUSED, "RUN_REFUSED during BIST");
      ctrl_write(32'h1 << BIST_START);
      reg_expect(ERRORS_ADDR, 32'h1 << BIST_REFUSED, 32'h1 << BIST_REFUSED,
                 "second BIST_START refused while BIST runs");
    end
    status_wait(32'h1 << BIST_DONE, 32'h1 << BIST_DONE, 400000, "BIST_DONE");
    $display("  BIST took at most %0d core cycles", cycle - start);
    reg_expect(STATUS_ADDR, 32'h00FF_FF1F, (32'h1 << BIST_DONE) | (32'h1 << BIST_PASS) | 32'h1,
               "BIST passed, idle, TWID_VALID, REF_VALID and TRK_VALID cleared");
    reg_expect(BIST_FAIL_ADDR, 32'hFFFF_FFFF, 0, "BIST_FAIL 0");
    reg_expect(CTRL_ADDR, 32'h1 << BIST_START, 0, "BIST_START reads 0 after BIST");
    reg_expect(IRQ_STATUS_ADDR, 32'h1 << IRQ_BIST, 32'h1 << IRQ_BIST, "IRQ_STATUS.BIST set");
    check(irq === 1'b1, "irq high for the BIST interrupt");
    reg_write(IRQ_STATUS_ADDR, 32'h1 << IRQ_BIST);
    @(posedge core_clk);
    check(irq === 1'b0, "irq low after the W1C");
    reg_write(ERRORS_ADDR, 32'h7F);

    load_case("fraction");
    configure(64);
    ctrl_write(32'h1);
    reg_expect(CTRL_ADDR, 32'h1, 0, "RUN refused after BIST until the twiddles are loaded");
    reg_expect(ERRORS_ADDR, 32'h1 << RUN_REFUSED, 32'h1 << RUN_REFUSED, "RUN_REFUSED after BIST");
    reg_write(ERRORS_ADDR, 32'h7F);

    // the twiddles again, a reference pass, and BIST_START while the
    // reference is processed and while the next sweeps are captured
    load_twiddles();
    case_start(64);
    sweep_run(0);
    sweep_run(1);
    samples_wait(500);
    ctrl_write(32'h1 | (32'h1 << BIST_START));
    reg_expect(ERRORS_ADDR, 32'h1 << BIST_REFUSED, 32'h1 << BIST_REFUSED,
               "BIST_START refused while a reference sweep is processed");
    reg_expect(STATUS_ADDR, 32'h1 << BIST_BUSY, 0, "BIST not running");
    samples_wait(3000);
    ctrl_write(32'h1 | (32'h1 << BIST_START));
    sweep_run(2);
    samples_wait(4000);
    ctrl_write(32'h1 | (32'h1 << BIST_START));
    run_stop();
    check(frames_seen == case_frames, "frames after refused BIST_START equal to the model");
    reg_expect(STATUS_ADDR, 32'h0001_0112, 32'h0001_0110,
               "BIST not run: TWID_VALID, REF_VALID[0] and TRK_VALID[0] kept");
  endtask

  // Command resets land at the chosen moment through a held SPI write.
  task automatic command_reset(input int bit_index);
    spi_write_hold(CTRL_ADDR, ctrl_shadow | (32'h1 << bit_index));
    spi_write_release();
  endtask

  // An ADC_RESET landed at a chosen sample of a sweep; the write is
  // clocked in up to its last edge before the sweep starts.
  task automatic adc_reset_sweep(input int sweep, input int sample, input real phase_ns,
                                 input int drops_before, input string what);
    arm_wait(sweep_fiber[sweep]);
    spi_write_hold(CTRL_ADDR, ctrl_shadow | (32'h1 << ADC_RESET));
    sweep_start(sweep, 1'b0);
    samples_wait(sample);
    @(posedge adc_clk);
    #(phase_ns);
    spi_write_release();
    rearm_cycle = cycle + 8;
    sweep_live = 1'b0;
    command_wait(ADC_RESET, what);
    reg_expect(DROP_COUNT_ADDR, 32'hFFFF, drops_before + 1, {what, ": sweep dropped and counted"});
    reg_expect(ERRORS_ADDR, 32'h7F, 32'h1 << SWEEP_RESET, {what, ": SWEEP_RESET"});
    reg_expect(IRQ_STATUS_ADDR, 32'h1 << IRQ_DROP, 32'h1 << IRQ_DROP, {what, ": IRQ_STATUS.DROP"});
    reg_write(ERRORS_ADDR, 32'h7F);
    reg_write(IRQ_STATUS_ADDR, 32'hF);
  endtask

  // rst_n in traffic, then the twiddle and reference valid bits are set
  // again from the memories, which keep their contents.
  task automatic restore_after_chip_reset();
    logic [31:0] words[$];
    logic [31:0] value;
    reg_read(ID_ADDR, value);
    check(value == CHIP_ID, "ID in the first SPI frame after rst_n");
    reg_expect(STATUS_ADDR, 32'hFFFF_FFFF, 32'h1, "STATUS idle and nothing valid after rst_n");
    reg_write(TWIDDLE_ADDR + 16'd255, twiddle[255]);
    spi_read(REFERENCE_ADDR + 16'(2 * 255), 2, words);
    spi_write(REFERENCE_ADDR + 16'(2 * 255), words);
    reg_expect(STATUS_ADDR, 32'h00FF_FF10, 32'h0000_0110, "TWID_VALID and REF_VALID[0] restored");
    reg_write(IRQ_EN_ADDR, 32'hF);
  endtask

  task automatic test_resets();
    logic [31:0] value;
    logic [31:0] words[$];
    int drops;
    int frames_before;
    longint landed;
    bit low_seen;

    // in and out of test mode, where rst_n reaches every flop directly
    test_mode = 1'b1;
    rst_n = 1'b0;
    wait_cycles(4);
    rst_n = 1'b1;
    wait_cycles(20);
    test_mode = 1'b0;
    chip_reset(RESET_MIN_NS);
    reg_expect(STATUS_ADDR, 32'hFFFF_FFFF, 32'h1, "STATUS idle after leaving test mode");

    load_twiddles();
    load_case("drift");
    reg_write(IRQ_EN_ADDR, 32'hF);

    // ADC side held in reset while adc_clk is stopped
    adc_clock_stop = 1'b1;
    wait_cycles(8);
    ctrl_write(32'h1 << ADC_RESET);
    wait_cycles(200);
    reg_expect(CTRL_ADDR, 32'h1 << ADC_RESET, 32'h1 << ADC_RESET, "ADC_RESET reads 1 while adc_clk is stopped");
    reg_expect(STATUS_ADDR, 32'h80, 32'h80, "ADC_RST_BUSY while adc_clk is stopped");
    adc_clock_stop = 1'b0;
    command_wait(ADC_RESET, "ADC_RESET after adc_clk restarts");
    reg_expect(ERRORS_ADDR, 32'h7F, 0, "no errors from an ADC_RESET while idle");
    case_start(64);

    // reference sweep, DP_RESET in the middle of its frame
    sweep_run(0);
    spi_write_hold(CTRL_ADDR, 32'h1 | (32'h1 << DP_RESET));
    frame_bytes_wait(40, "reference frame");
    cut_allowed = 1'b1;
    spi_write_release();
    landed = res_edges;
    low_seen = 1'b0;
    while (res_edges < landed + 6) begin
      @(result_cb);
      if (result_cb.res_valid !== 1'b1)
        low_seen = 1'b1;
    end
    check(low_seen, "res_valid low within 2 res_clk cycles of DP_RESET (plus the SPI crossing)");
    command_wait(DP_RESET, "DP_RESET");
    @(posedge core_clk);
    check(sw_en === 1'b0 && res_valid === 1'b0 && res_data === 8'd0, "ports quiet after DP_RESET");
    flush_cut_frame();
    check(frames_cut == 1, "reference frame cut short");
    cut_allowed = 1'b0;
    expected_frames.delete();
    next_sequence = 0;
    sweep_live = 1'b0;
    reg_expect(CTRL_ADDR, 32'h1F, 0, "RUN and REFCAP cleared by DP_RESET");
    reg_expect(STATUS_ADDR, 32'h0000_FF11, 32'h0000_0111, "idle with TWID_VALID and REF_VALID[0]");
    reg_expect(FRAME_COUNT_ADDR, 32'hFFFF, 0, "FRAME_COUNT cleared by DP_RESET");
    reg_write(ERRORS_ADDR, 32'h7F);
    reg_write(IRQ_STATUS_ADDR, 32'hF);

    // ADC_RESET at several points of the first measuring sweep
    ctrl_write(32'h1);
    reg_expect(CTRL_ADDR, 32'h1, 32'h1, "RUN again after DP_RESET");
    drops = 0;
    for (int i = 0; i < 9; i++) begin
      adc_reset_sweep(1, TRIGGER_SAMPLE + 5 * i + i / 3, 1.9 * i, drops,
                      $sformatf("ADC_RESET at sample %0d", TRIGGER_SAMPLE + 5 * i + i / 3));
      drops++;
    end
    adc_reset_sweep(1, 2500, 0.0, drops, "ADC_RESET in mid-sweep");
    drops++;
    sweep_run(1);
    frames_wait(3 * FIBER_BUDGET, "frame after the ADC resets");
    check(next_sequence == 1, "first frame after DP_RESET has sequence number 0");

    // ADC_RESET during sweep 2's capture while sweep 1 is processed
    adc_reset_sweep(2, 300, 1.3, drops, "ADC_RESET while the previous sweep is processed");
    drops++;
    sweep_run(2);
    frames_wait(3 * FIBER_BUDGET, "frame after an ADC reset during processing");

    // DP_RESET and ADC_RESET together during a capture
    arm_wait(0);
    sweep_start(3, 1'b0);
    samples_wait(2000);
    spi_write_hold(CTRL_ADDR, 32'h1 | (32'h1 << DP_RESET) | (32'h1 << ADC_RESET));
    spi_write_release();
    command_wait(DP_RESET, "DP_RESET with ADC_RESET");
    reg_expect(CTRL_ADDR, 32'h1F, 0, "both resets over, RUN cleared");
    reg_expect(ERRORS_ADDR, 32'h1 << SWEEP_RESET, 32'h1 << SWEEP_RESET, "SWEEP_RESET for the capture");
    reg_expect(DROP_COUNT_ADDR, 32'hFFFE, 0, "DROP_COUNT cleared by DP_RESET (0 or the one drop)");
    reg_expect(FRAME_COUNT_ADDR, 32'hFFFF, 0, "FRAME_COUNT cleared by DP_RESET");
    check(sw_en === 1'b0, "sw_en low after DP_RESET");
    next_sequence = 0;
    sweep_live = 1'b0;
    reg_write(ERRORS_ADDR, 32'h7F);

    // rst_n during a capture, at its minimum length
    ctrl_write(32'h1);
    sweep_run(3);
    samples_wait(1500);
    expected_frames.delete();
    cut_allowed = 1'b1;
    chip_reset(RESET_MIN_NS);
    cut_allowed = 1'b0;
    sweep_live = 1'b0;
    restore_after_chip_reset();
    configure(64);

    // rst_n while DP_RESET runs
    ctrl_write(32'h1);
    reg_expect(CTRL_ADDR, 32'h1, 32'h1, "RUN after rst_n");
    sweep_run(1);
    samples_wait(600);
    expected_frames.delete();
    spi_write_hold(CTRL_ADDR, 32'h1 | (32'h1 << DP_RESET));
    spi_write_release();
    wait_cycles(5);
    chip_reset(RESET_MIN_NS);
    sweep_live = 1'b0;
    restore_after_chip_reset();
    configure(64);

    // DP_RESET while the first measuring sweep is processed
    ctrl_write(32'h1);
    sweep_run(1);
    arm_wait(0);
    expected_frames.delete();
    cut_allowed = 1'b1;
    command_reset(DP_RESET);
    command_wait(DP_RESET, "DP_RESET during processing");
    flush_cut_frame();
    cut_allowed = 1'b0;
    next_sequence = 0;
    sweep_live = 1'b0;
    reg_expect(STATUS_ADDR, 32'h00FF_0001, 32'h0000_0001, "idle, TRK_VALID[0] still clear");

    // the same sweeps again give the model's frames
    ctrl_write(32'h1);
    run_case_sweeps(1, 3);
    run_stop();
    reg_expect(DROP_COUNT_ADDR, 32'hFFFF, 0, "no drops in the final sweeps");
    check(frames_seen >= 3, $sformatf("%0d complete frames, %0d cut, all equal to the model", frames_seen, frames_cut));

    // Two fibers: a capture lost to ADC_RESET is not retried. The switch
    // must go on to fiber 1, whose frame comes next, and fiber 0 gets its
    // frame only on the following pass.
    load_case("workload");
    frames_before = frames_seen;
    reg_write(ERRORS_ADDR, 32'h7F);
    reg_write(IRQ_STATUS_ADDR, 32'hF);
    case_start(64);
    sweep_run(0);
    sweep_run(1);
    adc_reset_sweep(2, 1500, 0.7, 0, "ADC_RESET during fiber 0's capture");
    sweep_run(3);
    frames_wait(3 * FIBER_BUDGET, "fiber 1 frame after fiber 0's sweep was dropped");
    check(last_frame[1][2:0] == 3'd1, "the frame after the drop is fiber 1's, not a retry of fiber 0");
    sweep_run(2);
    run_stop();
    check(frames_seen - frames_before == 4, "reference frames, then fiber 1 and fiber 0, equal to the model");
    reg_expect(DROP_COUNT_ADDR, 32'hFFFF, 1, "one drop");
  endtask

  // Drops: timeout, retrigger, trigger while not armed
  task automatic test_errors();
    logic [31:0] value;
    int drops;
    load_twiddles();
    load_case("short");
    reg_write(IRQ_EN_ADDR, 32'hF);
    reg_write(NFIBERS_ADDR, case_nfibers);
    reg_write(TIMEOUT_ADDR, case_timeout);

    // REFCAP 0 without references: refused
    ctrl_write(32'h1);
    reg_expect(CTRL_ADDR, 32'h1, 0, "RUN refused without REFCAP or REF_VALID");
    reg_expect(ERRORS_ADDR, 32'h1 << RUN_REFUSED, 32'h1 << RUN_REFUSED, "RUN_REFUSED");
    reg_write(ERRORS_ADDR, 32'h7F);

    // a trigger edge during SETTLE is ignored
    configure(2000);
    ctrl_write(32'h3);
    while (!(sw_en === 1'b1))
      @(posedge core_clk);
    wait_cycles(500);
    trigger_pulse();
    wait_cycles(200);
    reg_expect(ERRORS_ADDR, 32'h7F, 0, "trigger before arming ignored");
    sweep_run(0);
    frames_wait(3 * FIBER_BUDGET, "reference frame");

    // retrigger during capture drops the sweep
    reg_write(ERRORS_ADDR, 32'h7F);
    drops = 0;
    for (int i = 0; i < 2; i++) begin
      arm_wait(0);
      sweep_start(2, 1'b0);
      samples_wait(300 + 1000 * i);
      trigger_pulse();
      rearm_cycle = cycle + 16;
      sweep_live = 1'b0;
      drops++;
      wait_cycles(64);
      reg_expect(DROP_COUNT_ADDR, 32'hFFFF, drops, "retriggered sweep dropped and counted");
      reg_expect(ERRORS_ADDR, 32'h7F, 32'h1 << SWEEP_RETRIG, "SWEEP_RETRIG");
      reg_expect(IRQ_STATUS_ADDR, 32'h1 << IRQ_DROP, 32'h1 << IRQ_DROP, "IRQ_STATUS.DROP");
      check(irq === 1'b1, "irq high for the drop");
      reg_write(ERRORS_ADDR, 32'h7F);
      reg_write(IRQ_STATUS_ADDR, 32'hF);
    end

    // the short sweep: 2,047 crossings, dropped at TIMEOUT
    sweep_run(1);
    arm_wait(0);
    drops++;
    reg_expect(DROP_COUNT_ADDR, 32'hFFFF, drops, "short sweep dropped and counted");
    reg_expect(ERRORS_ADDR, 32'h7F, 32'h1 << SWEEP_TIMEOUT, "SWEEP_TIMEOUT");
    reg_expect(IRQ_STATUS_ADDR, 32'h3, 32'h2, "IRQ_STATUS.DROP without FRAME");
    reg_write(IRQ_STATUS_ADDR, 32'hF);
    sweep_start(2, 1'b1);
    run_stop();
    check(frames_seen == case_frames, "sequence numbers continue over the drops, frames equal to the model");
    reg_expect(FRAME_COUNT_ADDR, 32'hFFFF, case_frames, "FRAME_COUNT counts frames only");
    reg_expect(DROP_COUNT_ADDR, 32'hFFFF, drops, "DROP_COUNT");

    // RUN cleared while armed: nothing more is captured and the chip goes idle
    ctrl_write(32'h1);
    arm_wait(0);
    ctrl_write(32'h0);
    status_wait(32'h1, 32'h1, 4 * FIBER_BUDGET, "IDLE after RUN cleared while armed");
    check(sw_en === 1'b0, "sw_en low");
    drive_active = 1'b1;
    trigger_pulse();
    wait_cycles(3000);
    reg_expect(STATUS_ADDR, 32'h21, 32'h1, "a trigger after the stop starts no capture");
    reg_expect(DROP_COUNT_ADDR, 32'hFFFF, drops, "DROP_COUNT unchanged by the stop");
    sweep_live = 1'b0;
  endtask

  // SPI against the datapath, and W1C against hardware sets
  //
  // The FRAME interrupt is watched on the irq pin. The first frame measures
  // when its interrupt shows on irq and how long a W1C takes to reach irq;
  // the W1C of each later frame is then aimed at the cycle of the hardware
  // set, at offsets of -2 to +1 cycles. With hardware winning, irq must rise
  // for every frame.

  localparam int ANCHOR_BYTE = 120;

  longint anchor_cycle;
  longint last_byte_cycle;

  task automatic frame_anchor_wait();
    frame_bytes_wait(ANCHOR_BYTE, "frame for the W1C collision");
    anchor_cycle = cycle;
    last_byte_cycle = anchor_cycle + 2 * (FRAME_BYTES - ANCHOR_BYTE);
  endtask

  task automatic test_collisions();
    logic [31:0] value;
    int frames_before;
    int drops;
    bit kept_last;
    bit risen;
    int set_delay;
    int clear_delay;
    int aim;
    longint release_cycle;
    load_twiddles();
    load_case("workload");
    reg_write(IRQ_EN_ADDR, 32'h1 << IRQ_FRAME);
    case_start(64);

    for (int s = 0; s < case_sweeps; s++) begin
      sweep_run(s);
      // memory windows are shut while running
      if (s == 1) begin
        reg_write(TWIDDLE_ADDR + 16'd17, 32'h0);
        reg_write(REFERENCE_ADDR + 16'(2 * 255), 32'h0);
        reg_write(REFERENCE_ADDR + 16'(2 * 255 + 1), 32'h0);
        reg_expect(TWIDDLE_ADDR + 16'd17, 32'hFFFF_FFFF, 0, "twiddle read while running returns 0");
        reg_expect(ERRORS_ADDR, 32'h7F, 32'h1 << MEM_REFUSED, "MEM_REFUSED");
        reg_write(ERRORS_ADDR, 32'h7F);
      end
      if (s == case_sweeps - 1)
        run_clear();
      if (s == 1) begin
        // calibration on frame 0
        frame_anchor_wait();
        irq_wait(1'b1, "FRAME interrupt");
        set_delay = int'(cycle - last_byte_cycle);
        spi_write_hold(IRQ_STATUS_ADDR, 32'h1 << IRQ_FRAME);
        @(posedge core_clk);
        release_cycle = cycle;
        #0.5;
        fork
          spi_write_release();
          begin
            irq_wait(1'b0, "W1C of IRQ_STATUS.FRAME");
            clear_delay = int'(cycle - release_cycle);
          end
        join
        $display("  irq rises %0d cycles after the last frame byte; a W1C reaches irq in %0d cycles",
                 set_delay, clear_delay);
      end
      if (s >= 2) begin
        aim = s - 4;
        frames_before = frames_seen;
        spi_write_hold(IRQ_STATUS_ADDR, 32'h1 << IRQ_FRAME);
        frame_anchor_wait();
        while (cycle < last_byte_cycle + set_delay - clear_delay + aim)
          @(posedge core_clk);
        #0.5;
        risen = 1'b0;
        fork
          spi_write_release();
          begin
            while (frames_seen == frames_before || cycle < last_byte_cycle + set_delay + 8) begin
              @(posedge core_clk);
              if (irq === 1'b1)
                risen = 1'b1;
            end
          end
        join
        reg_read(IRQ_STATUS_ADDR, value);
        if (!risen && !value[IRQ_FRAME])
          fail($sformatf("FRAME interrupt of frame %0d lost to a W1C aimed %0d cycles from its set",
                         frames_before, aim));
        pass_note($sformatf("frame %0d: FRAME interrupt kept with the W1C aimed %0d cycles from its set",
                            frames_before, aim));
        reg_write(IRQ_STATUS_ADDR, 32'h1 << IRQ_FRAME);
      end
    end
    run_stop();
    check(frames_seen == case_frames, "frames equal to the model with SPI traffic during the run");
    reg_expect(TWIDDLE_ADDR + 16'd17, 32'hFFFF_FFFF, twiddle[17], "refused twiddle write had no effect");

    reg_expect(STATUS_ADDR, 32'h0003_0300, 32'h0003_0300,
               "REF_VALID and TRK_VALID kept after refused reference writes");

    // ERRORS W1C landed from 4 cycles before to 6 cycles after a retrigger:
    // the bit must read set for the early writes and clear for the late ones,
    // switching once.
    load_case("drift");
    reg_write(ERRORS_ADDR, 32'h7F);
    configure(64);
    ctrl_write(32'h1);
    drops = 0;
    kept_last = 1'b1;
    for (int offset = -4; offset <= 6; offset++) begin
      arm_wait(0);
      sweep_start(1, 1'b0);
      // the last retriggered sweep ends the run
      if (offset == 6)
        ctrl_write(32'h0);
      spi_write_hold(ERRORS_ADDR, 32'h1 << SWEEP_RETRIG);
      samples_wait(700);
      @(posedge core_clk);
      fork
        begin
          #(period_ns * 8 + 0.3);
          trigger_pulse();
        end
        begin
          #(period_ns * (8 + offset) + 0.3);
          spi_write_release();
        end
      join
      rearm_cycle = cycle;
      sweep_live = 1'b0;
      drops++;
      reg_read(ERRORS_ADDR, value);
      $display("  W1C %0d cycles from the retrigger: SWEEP_RETRIG reads %0d", offset, value[SWEEP_RETRIG]);
      if (offset == -4 && !value[SWEEP_RETRIG])
        fail("SWEEP_RETRIG cleared by a W1C that landed well before the retrigger");
      if (value[SWEEP_RETRIG] && !kept_last)
        fail("SWEEP_RETRIG kept after a later W1C cleared it");
      kept_last = value[SWEEP_RETRIG];
      reg_write(ERRORS_ADDR, 32'h7F);
    end
    check(!kept_last, "W1C 6 cycles after the retrigger clears SWEEP_RETRIG");
    reg_expect(DROP_COUNT_ADDR, 32'hFFFF, drops, "every retrigger counted");
    status_wait(32'h1, 32'h1, 4 * FIBER_BUDGET, "IDLE after RUN cleared during the last capture");
    sweep_live = 1'b0;
  endtask

  // Scan at speed, then BIST
  //
  // Pseudo-random data goes through the four scan chains at the core period,
  // first as a plain shift that proves each chain a delay line, then with one
  // capture cycle in every CAPTURE_EVERY. Each flop then toggles in about half
  // the cycles, which is the capture case of the power and IR runs. The chip
  // leaves test mode through rst_n and must then pass BIST. The RTL has no
  // chains, so there scan_out is tied low and only the reset and BIST count.

  localparam int SCAN_FILL = 2560;
  localparam int SCAN_COMPARE = 512;
  localparam int SCAN_WINDOW = 1024;
  localparam int CAPTURE_EVERY = 16;

  logic [3:0] scan_sent [SCAN_FILL];
  logic [3:0] scan_seen [SCAN_FILL];

  // Inputs change at the falling edge, away from the capturing edge
  task automatic scan_cycle(input bit shift, output logic [3:0] sent, output logic [3:0] seen);
    @(negedge core_clk);
    seen = scan_out;
    sent = 4'($urandom);
    scan_in = sent;
    scan_en = shift;
  endtask

  // cycles from scan_in to scan_out, or -1 if the chain repeats nothing
  function automatic int scan_latency(input int chain);
    bit same;
    for (int latency = 1; latency < SCAN_FILL - SCAN_COMPARE; latency++) begin
      same = 1'b1;
      for (int t = SCAN_FILL - SCAN_COMPARE; t < SCAN_FILL; t++)
        if (scan_seen[t][chain] !== scan_sent[t - latency][chain])
          same = 1'b0;
      if (same)
        return latency;
    end
    return -1;
  endfunction

  function automatic bit scan_quiet(input int chain);
    for (int t = 0; t < SCAN_FILL; t++)
      if (scan_seen[t][chain] !== 1'b0)
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic test_capture();
    logic [3:0] sent;
    logic [3:0] seen;
    int latency [4];
    int tied;
    longint start;

    // outputs carry scan data until the chip is reset
    checks_on = 1'b0;
    monitor_on = 1'b0;
    test_mode = 1'b1;
    scan_en = 1'b1;
    wait_cycles(4);

    // chain test
    for (int t = 0; t < SCAN_FILL; t++)
      scan_cycle(1'b1, scan_sent[t], scan_seen[t]);
    tied = 0;
    for (int chain = 0; chain < 4; chain++) begin
      latency[chain] = scan_latency(chain);
      if (latency[chain] < 0 && scan_quiet(chain))
        tied++;
    end
    for (int chain = 0; chain < 4; chain++) begin
      if (latency[chain] < 0 && tied != 4)
        fail($sformatf("scan chain %0d: scan_out does not repeat scan_in within %0d cycles", chain,
                       SCAN_FILL - SCAN_COMPARE));
      else if (tied != 4)
        pass_note($sformatf("scan chain %0d shifts, %0d cycles from scan_in to scan_out", chain, latency[chain]));
    end
    if (tied == 4)
      pass_note("scan_out tied low on all four chains, as in the RTL");

    // shift with periodic capture, the measured window
    $display("FIGURE capture_from_ns %0d", longint'($realtime));
    for (int t = 0; t < SCAN_WINDOW; t++)
      scan_cycle(t % CAPTURE_EVERY != CAPTURE_EVERY - 1, sent, seen);
    $display("FIGURE capture_to_ns %0d", longint'($realtime));

    // out of test mode through rst_n
    @(negedge core_clk);
    scan_en = 1'b0;
    scan_in = 4'd0;
    test_mode = 1'b0;
    chip_reset(RESET_MIN_NS);
    monitor_on = 1'b1;
    checks_on = 1'b1;
    reg_expect(ID_ADDR, 32'hFFFF_FFFF, CHIP_ID, "ID after scan and rst_n");
    reg_expect(STATUS_ADDR, 32'hFFFF_FFFF, 32'h1, "STATUS idle after scan and rst_n");

    // BIST over memories left with scan garbage. At the 40 ns shift clock
    // BIST_DONE was not seen before the watchdog, so the shift-power run
    // ends here.
    if (period_ns > 10.0)
      return;
    $display("FIGURE bist_from_ns %0d", longint'($realtime));
    start = cycle;
    ctrl_write(32'h1 << BIST_START);
    status_wait(32'h1 << BIST_DONE, 32'h1 << BIST_DONE, 400000, "BIST_DONE after scan");
    $display("FIGURE bist_to_ns %0d", longint'($realtime));
    $display("  BIST took at most %0d core cycles", cycle - start);
    reg_expect(STATUS_ADDR, 32'h0000_000F, (32'h1 << BIST_DONE) | (32'h1 << BIST_PASS) | 32'h1,
               "BIST passed and idle after scan");
    reg_expect(BIST_FAIL_ADDR, 32'hFFFF_FFFF, 0, "BIST_FAIL 0 after scan");
  endtask

  // Run selection

  initial begin
    int watchdog_us;
    load_twiddles_file();
    case_nfibers = 7;
    case_sweeps = 0;
    // about twice the simulated time of each run
    case (test_name)
      "refload_spi": watchdog_us = 6000;
      "resets": watchdog_us = 4000;
      "fibers8": watchdog_us = 4000;
      "fraction": watchdog_us = 5000;
      default: watchdog_us = 2500;
    endcase
    fork
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: no verdict after %0d us", watchdog_us));
      end
    join_none
    $display("test %s, core_clk %0.3f ns, adc_clk %0.3f ns at +%0.3f ns", test_name, period_ns,
             2.0 * period_ns, adc_phase_ns);
    if (test_name == "resets") begin
      random_start();
      power_on(RESET_MIN_NS);
    end else begin
      power_on(100.0);
    end
    case (test_name)
      "workload": test_workload();
      "refload_spi": test_refload_spi();
      "bist": test_bist();
      "bistfail": test_bistfail();
      "resets": test_resets();
      "errors": test_errors();
      "bigshift": test_bigshift();
      "drift": test_drift();
      "clipped": test_clipped();
      "fraction": test_fraction();
      "fibers8": test_fibers8();
      "collisions": test_collisions();
      "capture": test_capture();
      default: fail({"unknown test ", test_name});
    endcase
    wait_cycles(64);
    if (rx_length != 0 || expected_frames.size() != 0)
      fail("frames left over at the end");
    $display("test %s: %0d frames checked, %0.1f us simulated", test_name, frames_seen, $realtime / 1000.0);
    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
