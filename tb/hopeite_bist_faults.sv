// Stuck macro output bits for the memory BIST fault runs (hopeite_tb +test=bistfail)
//
// Bound into every macro cell, so the same file serves the RTL and the flat
// netlists. Each force reaches the cell's own DOUT pins by the cell's name from
// inside it. This file is for a separate bench run: the main bench must not reach
// inside the design.
`timescale 1ns/1ps

module dout_fault_2p_512x32;
  int index;
  initial index = hopeite_tb.macro_index($sformatf("%m"));
  for (genvar b = 0; b < 32; b++) begin : g_bit
    always @(hopeite_tb.fault_macro) begin
      release RM_IHPSG13_2P_512x32_c2_bm_bist.A_DOUT[b];
      if (hopeite_tb.fault_on(index, 0, b)) begin
        force RM_IHPSG13_2P_512x32_c2_bm_bist.A_DOUT[b] = hopeite_tb.fault_level;
        hopeite_tb.fault_hits++;
      end
    end
    always @(hopeite_tb.fault_macro) begin
      release RM_IHPSG13_2P_512x32_c2_bm_bist.B_DOUT[b];
      if (hopeite_tb.fault_on(index, 1, b)) begin
        force RM_IHPSG13_2P_512x32_c2_bm_bist.B_DOUT[b] = hopeite_tb.fault_level;
        hopeite_tb.fault_hits++;
      end
    end
  end
endmodule

module dout_fault_1p_256x32;
  int index;
  initial index = hopeite_tb.macro_index($sformatf("%m"));
  for (genvar b = 0; b < 32; b++) begin : g_bit
    always @(hopeite_tb.fault_macro) begin
      release RM_IHPSG13_1P_256x32_c2_bm_bist.A_DOUT[b];
      if (hopeite_tb.fault_on(index, 0, b)) begin
        force RM_IHPSG13_1P_256x32_c2_bm_bist.A_DOUT[b] = hopeite_tb.fault_level;
        hopeite_tb.fault_hits++;
      end
    end
  end
endmodule

module dout_fault_2p_256x32;
  int index;
  initial index = hopeite_tb.macro_index($sformatf("%m"));
  for (genvar b = 0; b < 32; b++) begin : g_bit
    always @(hopeite_tb.fault_macro) begin
      release RM_IHPSG13_2P_256x32_c2_bm_bist.A_DOUT[b];
      if (hopeite_tb.fault_on(index, 0, b)) begin
        force RM_IHPSG13_2P_256x32_c2_bm_bist.A_DOUT[b] = hopeite_tb.fault_level;
        hopeite_tb.fault_hits++;
      end
    end
    always @(hopeite_tb.fault_macro) begin
      release RM_IHPSG13_2P_256x32_c2_bm_bist.B_DOUT[b];
      if (hopeite_tb.fault_on(index, 1, b)) begin
        force RM_IHPSG13_2P_256x32_c2_bm_bist.B_DOUT[b] = hopeite_tb.fault_level;
        hopeite_tb.fault_hits++;
      end
    end
  end
endmodule

module dout_fault_1p_512x64;
  int index;
  initial index = hopeite_tb.macro_index($sformatf("%m"));
  for (genvar b = 0; b < 64; b++) begin : g_bit
    always @(hopeite_tb.fault_macro) begin
      release RM_IHPSG13_1P_512x64_c2_bm_bist.A_DOUT[b];
      if (hopeite_tb.fault_on(index, 0, b)) begin
        force RM_IHPSG13_1P_512x64_c2_bm_bist.A_DOUT[b] = hopeite_tb.fault_level;
        hopeite_tb.fault_hits++;
      end
    end
  end
endmodule

module dout_fault_1p_256x64;
  int index;
  initial index = hopeite_tb.macro_index($sformatf("%m"));
  for (genvar b = 0; b < 64; b++) begin : g_bit
    always @(hopeite_tb.fault_macro) begin
      release RM_IHPSG13_1P_256x64_c2_bm_bist.A_DOUT[b];
      if (hopeite_tb.fault_on(index, 0, b)) begin
        force RM_IHPSG13_1P_256x64_c2_bm_bist.A_DOUT[b] = hopeite_tb.fault_level;
        hopeite_tb.fault_hits++;
      end
    end
  end
endmodule

bind RM_IHPSG13_2P_512x32_c2_bm_bist dout_fault_2p_512x32 u_dout_fault ();
bind RM_IHPSG13_1P_256x32_c2_bm_bist dout_fault_1p_256x32 u_dout_fault ();
bind RM_IHPSG13_2P_256x32_c2_bm_bist dout_fault_2p_256x32 u_dout_fault ();
bind RM_IHPSG13_1P_512x64_c2_bm_bist dout_fault_1p_512x64 u_dout_fault ();
bind RM_IHPSG13_1P_256x64_c2_bm_bist dout_fault_1p_256x64 u_dout_fault ();
