// Four-state reset check of the chip: no unknown control output after rst_n
`timescale 1ns/1ps

module reset_x_tb;

  localparam real CORE_PERIOD = 8.68;
  localparam real ADC_PERIOD = 17.36;
  localparam real RESET_LENGTH = 205.3;
  localparam int CYCLES_AFTER_RESET = 1500;
  localparam int REPORTED = 10;

  logic        core_clk = 1'b0;
  logic        rst_n = 1'bx;
  logic        adc_clk = 1'b0;
  logic [13:0] adc_main = '0;
  logic [13:0] adc_aux = '0;
  logic        sweep_trig = 1'b0;
  logic [3:0]  scan_in = '0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic        spi_sclk = 1'b0;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  wire  [2:0]  sw_sel;
  wire         sw_en;
  wire  [3:0]  scan_out;
  wire  [7:0]  res_data;
  wire         res_valid;
  wire         res_clk;
  wire         spi_miso;
  wire         irq;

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

  // clocks, with no phase relation between core and ADC
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  initial begin
    #3.1;
    forever #(ADC_PERIOD / 2) adc_clk = ~adc_clk;
  end

  // ADC data changes 4 ns after the sampling edge
  logic [31:0] adc_state = 32'h2545F491;

  always @(posedge adc_clk) begin
    #4.0;
    adc_state = adc_state ^ (adc_state << 13);
    adc_state = adc_state ^ (adc_state >> 17);
    adc_state = adc_state ^ (adc_state << 5);
    adc_main = adc_state[13:0];
    adc_aux = adc_state[29:16];
  end

  wire [15:0] outputs = {sw_sel, sw_en, irq, res_valid, res_clk, res_data, spi_miso};

  function automatic string describe(logic [15:0] value);
    return $sformatf("sw_sel %b sw_en %b irq %b res_valid %b res_clk %b res_data %b spi_miso %b",
                     value[15:13], value[12], value[11], value[10], value[9], value[8:1], value[0]);
  endfunction

  int errors = 0;
  int res_clk_rises = 0;
  logic res_clk_last;

  task automatic fail(string text);
    if (errors < REPORTED) begin
      $display("%0.2f ns: %s", $realtime, text);
    end
    errors++;
  endtask

  initial begin
    // Power comes up with rst_n unknown. It falls a moment later, so that
    // every process sees the edge, whatever order they start in.
    #1.0 rst_n = 1'b0;

    // Every listed output is 0 while rst_n is low, the first time before
    // any clock edge.
    #1.0;
    if (outputs !== 16'd0) begin
      fail($sformatf("at reset, before a clock edge: %s", describe(outputs)));
    end
    for (int sample = 1; sample <= 4; sample++) begin
      #(RESET_LENGTH / 5);
      if (outputs !== 16'd0) begin
        fail($sformatf("in reset: %s", describe(outputs)));
      end
    end
    #(RESET_LENGTH - $realtime);
    rst_n = 1'b1;

    // Sample in the middle of each core cycle, where no registered output moves.
    res_clk_last = res_clk;
    for (int cycle = 0; cycle < CYCLES_AFTER_RESET; cycle++) begin
      @(negedge core_clk);
      if ($isunknown(outputs)) begin
        fail($sformatf("cycle %0d after release: %s", cycle, describe(outputs)));
      end
      res_clk_rises += (res_clk === 1'b1 && res_clk_last === 1'b0);
      res_clk_last = res_clk;
    end

    $display("checked %0d core cycles after release, res_clk rose %0d times", CYCLES_AFTER_RESET, res_clk_rises);
    $display("outputs: %s", describe(outputs));
    $display("scan_out %b (not judged: in operation it shows the last flop of each chain)", scan_out);
    if (res_clk_rises < CYCLES_AFTER_RESET / 2 - 8) begin
      fail("res_clk does not run");
    end
    if (errors == 0) begin
      $display("RESET X PASS");
    end else begin
      $display("RESET X FAIL: %0d samples", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #(RESET_LENGTH + CORE_PERIOD * (CYCLES_AFTER_RESET + 100));
    $display("RESET X FAIL: watchdog");
    $finish;
  end

endmodule
