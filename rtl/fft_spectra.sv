// Packs the last-stage magnitudes of a segment into spectra words and forms
// the segment mean. Each cycle of the last stage brings bins m and m + 16.
// Word m/2 is written on odd m, and word 8 + m/2 waits one cycle in a pending
// register and goes out on the next cycle, which never writes otherwise.
// seg_ready follows the segment's sixteenth word by one edge.
module fft_spectra (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [4:0]       base_seg,
  input  logic             valid,
  input  logic [15:0]      mag_low,
  input  logic [15:0]      mag_high,
  output logic [1:0]       spec_a_men,
  output logic [1:0]       spec_a_wen,
  output logic [1:0][7:0]  spec_a_addr,
  output logic [1:0][31:0] spec_a_din,
  output logic             seg_ready,
  output logic [4:0]       seg_index,
  output logic [15:0]      seg_mean,
  output logic             fiber_done
);

  logic [3:0]  bin;
  logic [4:0]  order;
  logic [4:0]  segment;
  logic [15:0] low_even;
  logic [15:0] high_even;
  logic [20:0] total;
  logic [20:0] total_next;

  fft_segment_order u_order (
    .order    (order),
    .base_seg (base_seg),
    .segment  (segment)
  );

  assign total_next = ((bin == 4'd0) ? 21'd0 : total) + 21'(mag_low) + 21'(mag_high);

  // pending upper-half word
  logic        pend_valid;
  logic        pend_last;
  logic        pend_final;
  logic        pend_bank;
  // the pending word is always in the upper half, so its address bit 3 is a
  // constant rather than a register
  logic [6:0]  pend_addr;
  logic [31:0] pend_data;
  logic        direct;
  logic        flush;
  logic        bank_next;

  assign direct    = valid & bin[0];
  assign bank_next = direct ? segment[0] : pend_bank;
  assign flush     = pend_valid & ~direct;

  // spectra write registers
  logic [1:0]  write_en;
  logic [7:0]  write_addr;
  logic [31:0] write_data;
  logic        wrote_last;
  logic        wrote_final;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin         <= '0;
      order       <= '0;
      pend_valid  <= 1'b0;
      pend_last   <= 1'b0;
      pend_final  <= 1'b0;
      write_en    <= '0;
      wrote_last  <= 1'b0;
      wrote_final <= 1'b0;
      seg_ready   <= 1'b0;
      fiber_done  <= 1'b0;
      seg_index   <= '0;
      seg_mean    <= '0;
    end else begin
      write_en    <= {(direct | flush) & bank_next, (direct | flush) & ~bank_next};
      wrote_last  <= flush & pend_last;
      wrote_final <= flush & pend_last & pend_final;
      seg_ready   <= wrote_last;
      fiber_done  <= wrote_final;

      if (direct) begin
        pend_valid <= 1'b1;
        pend_last  <= (bin == 4'd15);
        pend_final <= (order == 5'd31);
      end else if (flush) begin
        pend_valid <= 1'b0;
      end

      if (valid) begin
        bin <= bin + 4'd1;
        if (bin == 4'd15) begin
          order     <= order + 5'd1;
          seg_index <= segment;
          seg_mean  <= total_next[20:5];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (valid) begin
      total <= total_next;
      if (!bin[0]) begin
        low_even  <= mag_low;
        high_even <= mag_high;
      end else begin
        pend_bank <= segment[0];
        pend_addr <= {segment[4:1], bin[3:1]};
        pend_data <= {mag_high, high_even};
      end
    end

    if (direct) begin
      write_addr <= {segment[4:1], 1'b0, bin[3:1]};
      write_data <= {mag_low, low_even};
    end else begin
      write_addr <= {pend_addr[6:3], 1'b1, pend_addr[2:0]};
      write_data <= pend_data;
    end
  end

  assign spec_a_men  = write_en;
  assign spec_a_wen  = spec_a_men;
  assign spec_a_addr = {write_addr, write_addr};
  assign spec_a_din  = {write_data, write_data};

endmodule
