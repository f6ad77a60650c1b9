// Unit bench of the tracker against records and state words of the reference model
`timescale 1ps / 1ps

module tracker_tb;

    localparam int MAX_SWEEPS = 40;
    localparam int SEGMENTS = 32;
    localparam int LAGS = 16;
    localparam int ACK_TIMEOUT = 400;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;

    logic        win_req = 1'b0;
    logic [4:0]  win_seg = '0;
    logic        lag_valid = 1'b0;
    logic [3:0]  lag_index = '0;
    logic [39:0] lag_value = '0;
    logic        corr_seg_done = 1'b0;
    logic [2:0]  trk_fiber;
    logic        trk_refcap;
    logic [4:0]  base_seg = '0;
    logic [2:0]  filter = '0;
    logic [7:0]  trk_valid = '0;
    logic        frame_free = 1'b1;
    int          busy_cycles = 0;

    logic        win_ack;
    logic [5:0]  win_p;
    logic        rec_valid;
    logic [4:0]  rec_seg;
    logic [31:0] rec_data;
    logic        frame_done;
    logic [7:0]  frame_drift;
    logic [2:0]  frame_fiber;
    logic        frame_ref;
    logic        trk_set_valid;
    logic [2:0]  trk_set_fiber;
    logic        trk_men;
    logic        trk_wen;
    logic        trk_ren;
    logic [7:0]  trk_addr;
    logic [63:0] trk_din;
    logic [63:0] trk_dout;

    // vectors
    logic [31:0] config_words [2];
    logic [31:0] sweeps [MAX_SWEEPS];
    logic [47:0] segments [MAX_SWEEPS * SEGMENTS];
    logic [39:0] lags [MAX_SWEEPS * SEGMENTS * LAGS];
    logic [63:0] state_in [256];
    logic [63:0] state_out [256];
    logic [63:0] memory [256];

    int          sweep_count;
    int          errors = 0;
    int          records_seen = 0;
    int          frames_seen = 0;
    int          tag_index = 0;
    int          record_index = 0;

    tracker u_dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .win_req       (win_req),
        .win_seg       (win_seg),
        .win_ack       (win_ack),
        .win_p         (win_p),
        .lag_valid     (lag_valid),
        .lag_index     (lag_index),
        .lag_value     (lag_value),
        .corr_seg_done (corr_seg_done),
        .trk_fiber     (trk_fiber),
        .trk_refcap    (trk_refcap),
        .base_seg      (base_seg),
        .filter        (filter),
        .trk_valid     (trk_valid),
        .rec_valid     (rec_valid),
        .rec_seg       (rec_seg),
        .rec_data      (rec_data),
        .frame_done    (frame_done),
        .frame_drift   (frame_drift),
        .frame_fiber   (frame_fiber),
        .frame_ref     (frame_ref),
        .trk_set_valid (trk_set_valid),
        .trk_set_fiber (trk_set_fiber),
        .frame_free    (frame_free),
        .trk_men       (trk_men),
        .trk_wen       (trk_wen),
        .trk_ren       (trk_ren),
        .trk_addr      (trk_addr),
        .trk_din       (trk_din),
        .trk_dout      (trk_dout)
    );

    always #4340 clk = !clk;

    // state memory with the wrapper's read timing: data two edges after the address
    logic       read_q = 1'b0;
    logic [7:0] read_addr_q = '0;

    always @(posedge clk) begin
        if (trk_men && trk_wen) begin
            memory[trk_addr] <= trk_din;
        end
        if (trk_men && trk_wen && trk_ren) begin
            $display("ERROR: read and write in one cycle");
            errors++;
        end
        read_q <= trk_men && trk_ren;
        read_addr_q <= trk_addr;
        if (read_q) begin
            trk_dout <= memory[read_addr_q];
        end
    end

    // sweep tag, advanced after each frame as the scheduler does
    assign trk_fiber = sweeps[tag_index][30:28];
    assign trk_refcap = sweeps[tag_index][31];

    always @(posedge clk) begin
        if (frame_done) begin
            if (frame_fiber !== sweeps[tag_index][30:28] || frame_ref !== sweeps[tag_index][31]
                || frame_drift !== sweeps[tag_index][7:0]) begin
                $display("ERROR: sweep %0d frame fiber %0d ref %0d drift %0d", tag_index,
                         frame_fiber, frame_ref, $signed(frame_drift));
                errors++;
            end
            if (trk_set_valid !== !frame_ref || (trk_set_valid && trk_set_fiber !== frame_fiber)) begin
                $display("ERROR: sweep %0d valid set %0d fiber %0d", tag_index, trk_set_valid, trk_set_fiber);
                errors++;
            end
            if (trk_set_valid) begin
                trk_valid[trk_set_fiber] <= 1'b1;
            end else begin
                trk_valid[frame_fiber] <= 1'b0;
            end
            tag_index <= tag_index + 1;
            frames_seen++;
            // the result port sends the frame
            frame_free <= 1'b0;
            busy_cycles = $urandom_range(280, 1);
        end else if (trk_set_valid) begin
            $display("ERROR: valid set outside a frame end");
            errors++;
        end else if (busy_cycles > 0) begin
            busy_cycles--;
            if (busy_cycles == 0) begin
                frame_free <= 1'b1;
            end
        end
    end

    // records in processing order
    always @(posedge clk) begin
        if (rec_valid && !frame_free && record_index % 32 == 0) begin
            $display("ERROR: record %0d written before the last frame was sent", record_index);
            errors++;
        end
        if (rec_valid) begin
            if (rec_seg !== segments[record_index][44:40] || rec_data !== segments[record_index][31:0]) begin
                $display("ERROR: record %0d seg %0d data %08h, expected seg %0d data %08h", record_index,
                         rec_seg, rec_data, segments[record_index][44:40], segments[record_index][31:0]);
                errors++;
            end
            record_index <= record_index + 1;
            records_seen++;
        end
    end

    task automatic segment_done(input int gap);
        repeat (gap) @(posedge clk);
        corr_seg_done <= 1'b1;
        @(posedge clk);
        corr_seg_done <= 1'b0;
    endtask

    task automatic measure(input int s, input int o);
        int index;
        int waited;
        index = s * SEGMENTS + o;
        win_req <= 1'b1;
        win_seg <= segments[index][44:40];
        @(posedge clk);
        win_req <= 1'b0;
        waited = 0;
        while (!win_ack && waited < ACK_TIMEOUT) begin
            @(posedge clk);
            waited++;
        end
        if (!win_ack) begin
            $display("ERROR: sweep %0d segment %0d got no window", s, o);
            errors++;
        end else if (win_p !== segments[index][37:32]) begin
            $display("ERROR: sweep %0d segment %0d window %0d, expected %0d", s, o,
                     $signed(win_p), $signed(segments[index][37:32]));
            errors++;
        end
        repeat ($urandom_range(4, 1)) @(posedge clk);
        for (int i = 0; i < LAGS; i++) begin
            lag_valid <= 1'b1;
            lag_index <= 4'(i);
            lag_value <= lags[index * LAGS + i];
            @(posedge clk);
            if ($urandom_range(3, 0) == 0) begin
                lag_valid <= 1'b0;
                repeat ($urandom_range(3, 1)) @(posedge clk);
            end
        end
        lag_valid <= 1'b0;
        segment_done($urandom_range(3, 0));
        repeat ($urandom_range(30, 0)) @(posedge clk);
    endtask

    initial begin
        repeat (2000000) @(posedge clk);
        $display("FAIL tracker_tb: no end after 2,000,000 cycles, %0d frames", frames_seen);
        $finish;
    end

    initial begin
        string folder;
        if (!$value$plusargs("cases=%s", folder)) begin
            folder = "tests/cases/tracker/";
        end
        $readmemh({folder, "tracker_config.hex"}, config_words);
        $readmemh({folder, "tracker_sweeps.hex"}, sweeps);
        $readmemh({folder, "tracker_segments.hex"}, segments);
        $readmemh({folder, "tracker_lags.hex"}, lags);
        $readmemh({folder, "tracker_state_in.hex"}, state_in);
        $readmemh({folder, "tracker_state_out.hex"}, state_out);
        sweep_count = int'(config_words[0]);
        trk_valid = config_words[1][7:0];
        for (int a = 0; a < 256; a++) begin
            memory[a] = state_in[a];
        end

        repeat (3) @(posedge clk);
        rst_n <= 1'b1;
        repeat (3) @(posedge clk);

        for (int s = 0; s < sweep_count; s++) begin
            filter <= sweeps[s][26:24];
            base_seg <= sweeps[s][20:16];
            for (int o = 0; o < SEGMENTS; o++) begin
                if (sweeps[s][31]) begin
                    segment_done($urandom_range(40, 8));
                end else begin
                    measure(s, o);
                end
            end
            // The next sweep overlaps this one unless the configuration changes
            if (s + 1 == sweep_count || sweeps[s + 1][26:16] != sweeps[s][26:16]) begin
                while (frames_seen <= s) begin
                    @(posedge clk);
                end
            end
        end
        repeat (20) @(posedge clk);

        for (int a = 0; a < 256; a++) begin
            if (memory[a] !== state_out[a]) begin
                $display("ERROR: state word %0d is %016h, expected %016h", a, memory[a], state_out[a]);
                errors++;
            end
        end
        if (records_seen != sweep_count * SEGMENTS || frames_seen != sweep_count) begin
            $display("ERROR: %0d records and %0d frames, expected %0d and %0d", records_seen, frames_seen,
                     sweep_count * SEGMENTS, sweep_count);
            errors++;
        end
        if (errors == 0 && sweep_count > 0) begin
            $display("PASS tracker_tb: %0d sweeps, %0d records", sweep_count, records_seen);
        end else begin
            $display("FAIL tracker_tb: %0d errors", errors);
        end
        $finish;
    end

endmodule
