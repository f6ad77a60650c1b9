--- a/rtl/result_port.sv
+++ b/rtl/result_port.sv
@@ -1,10 +1,13 @@
 // Result frames: frame buffer and the byte stream.
 // Records arrive in processing order and are written by segment into the
-// frame buffer; the tracker's frame end closes it. The frame is read out one
-// byte every two core cycles into a feed register, and the output registers
-// on res_clk take the feed. The tracker starts no sweep while frame_free is
-// low, so a second buffer is not needed: sending takes 266 core cycles, far
-// less than a fiber. The feed holds each byte for
+// frame buffer; the tracker's frame end closes it. Release 1.1 ends every
+// frame with a check byte: CRC-8, polynomial x^8 + x^2 + x + 1, initial value
+// 0, no reflection and no final XOR, over bytes 0 to 131, most significant
+// bit first. Bit 4 of byte 1 marks a frame that carries it. The frame is
+// read out one byte every two core cycles into a feed register, and the
+// output registers on res_clk take the feed. The tracker starts no sweep
+// while frame_free is low, so a second buffer is not needed: sending takes
+// 268 core cycles, far less than a fiber. The feed holds each byte for
 // exactly one res_clk period, so the phase of the divider does not matter.
 // The output registers have their own reset, asserted with the datapath reset
 // and released on res_clk.
@@ -30,7 +33,8 @@
 );
 
     localparam logic [7:0] HEADER = 8'hA5;
-    localparam logic [7:0] LAST_BYTE = 8'd131;
+    localparam logic [7:0] LAST_BYTE = 8'd132;
+    localparam logic [7:0] CHECK_BYTE = 8'd132;
 
     // frame storage
     logic [31:0] records [32];
@@ -50,6 +54,18 @@
     logic [31:0] record;
     logic [7:0]  next_byte;
 
+    // frame check: the CRC of the bytes sent so far in this frame
+    logic [7:0]  crc;
+
+    function automatic logic [7:0] crc8_update(input logic [7:0] state, input logic [7:0] data);
+        logic [7:0] value;
+        value = state ^ data;
+        for (int bit_count = 0; bit_count < 8; bit_count++) begin
+            value = value[7] ? ({value[6:0], 1'b0} ^ 8'h07) : {value[6:0], 1'b0};
+        end
+        return value;
+    endfunction
+
     assign pop = phase && sending && (byte_index == LAST_BYTE);
 
     // Records shift down one word after each record's last byte, so the
@@ -90,9 +106,10 @@
         record = records[0];
         case (byte_index)
             8'd0: next_byte = HEADER;
-            8'd1: next_byte = {4'd0, tag};
+            8'd1: next_byte = {4'b0001, tag};
             8'd2: next_byte = sequence_number;
             8'd3: next_byte = drift;
+            CHECK_BYTE: next_byte = crc;
             default: begin
                 case (byte_index[1:0])
                     2'd0: next_byte = record[31:24];
@@ -137,6 +154,16 @@
         end
     end
 
+    // The check restarts between frames: a frame is always preceded by at
+    // least one idle byte slot, in which the state clears.
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            crc <= 8'd0;
+        end else if (phase) begin
+            crc <= sending ? crc8_update(crc, next_byte) : 8'd0;
+        end
+    end
+
     assign res_idle = !full && !feed_valid;
 
     // output registers on the divided clock
