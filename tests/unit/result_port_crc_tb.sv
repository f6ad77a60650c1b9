// Unit bench of the release 1.1 result port: check byte, cut frames and frames started at reset release
`timescale 1ps / 1ps

module result_port_crc_tb;

    localparam int FRAME_BYTES = 133;
    localparam int SLOTS = 256;
    localparam logic [71:0] CHECK_TEXT = "123456789";

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        res_clk = 1'b0;
    logic        res_rst_n = 1'b0;
    logic        rec_valid = 1'b0;
    logic [4:0]  rec_seg = '0;
    logic [31:0] rec_data = '0;
    logic        frame_done = 1'b0;
    logic [7:0]  frame_drift = '0;
    logic [2:0]  frame_fiber = '0;
    logic        frame_ref = 1'b0;

    logic [7:0]  res_data;
    logic        res_valid;
    logic        frame_sent;
    logic        frame_free;
    logic        res_idle;

    result_port u_dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .res_clk     (res_clk),
        .res_rst_n   (res_rst_n),
        .rec_valid   (rec_valid),
        .rec_seg     (rec_seg),
        .rec_data    (rec_data),
        .frame_done  (frame_done),
        .frame_drift (frame_drift),
        .frame_fiber (frame_fiber),
        .frame_ref   (frame_ref),
        .res_data    (res_data),
        .res_valid   (res_valid),
        .frame_sent  (frame_sent),
        .frame_free  (frame_free),
        .res_idle    (res_idle)
    );

    always #4340 clk = !clk;

    // The divider output lags core_clk by a clock-to-output delay, as the
    // chip's divider flop does. Without it the output registers and the feed
    // would change in the same time step and the simulator would pick the order.
    logic divider_run = 1'b0;

    always @(posedge clk) begin
        if (divider_run) begin
            res_clk <= #200 !res_clk;
        end
    end

    // reference CRC, bit by bit
    function automatic logic [7:0] crc8(input logic [7:0] state, input logic [7:0] data);
        logic [7:0] value;
        value = state;
        for (int b = 7; b >= 0; b--) begin
            if (value[7] ^ data[b]) begin
                value = {value[6:0], 1'b0} ^ 8'h07;
            end else begin
                value = {value[6:0], 1'b0};
            end
        end
        return value;
    endfunction

    // contents of the next frame
    logic [31:0] words [32];
    logic [7:0]  drift = '0;
    logic [2:0]  fiber = '0;
    logic        reference = 1'b0;
    int          sequence_number = 0;

    function automatic logic [7:0] frame_byte(input int index);
        case (index)
            0: return 8'hA5;
            1: return {4'b0001, reference, fiber};
            2: return 8'(sequence_number);
            3: return drift;
            default: return words[(index - 4) / 4][31 - 8 * ((index - 4) % 4) -: 8];
        endcase
    endfunction

    function automatic logic [7:0] frame_crc(input int length);
        logic [7:0] state;
        state = 8'd0;
        for (int index = 0; index < length; index++) begin
            state = crc8(state, frame_byte(index));
        end
        return state;
    endfunction

    // Sets the last record byte so that the CRC over bytes 0 to 131 is the
    // target. The CRC step is a bijection in its data byte, so exactly one value fits.
    task automatic solve_last_byte(input logic [7:0] target);
        logic [7:0] state;
        int         fits;
        state = frame_crc(131);
        fits = 0;
        for (int value = 0; value < 256; value++) begin
            if (crc8(state, 8'(value)) == target) begin
                words[31][7:0] = 8'(value);
                fits++;
            end
        end
        if (fits != 1) begin
            report($sformatf("bench: %0d last bytes give CRC %02h", fits, target));
        end
    endtask

    task automatic random_contents();
        for (int segment = 0; segment < 32; segment++) begin
            words[segment] = $urandom;
        end
        drift = 8'($urandom);
        fiber = 3'($urandom);
        reference = 1'($urandom);
    endtask

    task automatic zero_contents();
        for (int segment = 0; segment < 32; segment++) begin
            words[segment] = 32'd0;
        end
    endtask

    // error log
    int errors = 0;

    task automatic report(input string message);
        errors++;
        if (errors <= 30) begin
            $display("ERROR at %0t ps: %s", $time, message);
        end
    endtask

    // expected frames, by frame number
    logic [7:0] expected [SLOTS][FRAME_BYTES];
    int         frame_in = 0;
    int         frame_out = 0;

    task automatic build_expected();
        for (int index = 0; index < FRAME_BYTES - 1; index++) begin
            expected[frame_in % SLOTS][index] = frame_byte(index);
        end
        expected[frame_in % SLOTS][FRAME_BYTES - 1] = frame_crc(FRAME_BYTES - 1);
    endtask

    // receiver
    bit checking = 0;
    bit cut_armed = 0;
    int received = 0;
    int cut_length = 0;
    int complete = 0;
    int cuts = 0;

    always @(negedge res_clk) begin
        if (checking) begin
            if (res_valid === 1'b1) begin
                if (received >= FRAME_BYTES) begin
                    report($sformatf("frame %0d runs on past byte %0d", frame_out, received - 1));
                end else if (frame_out >= frame_in) begin
                    report($sformatf("byte %02h sent with no frame closed", res_data));
                end else if (res_data !== expected[frame_out % SLOTS][received]) begin
                    report($sformatf("frame %0d byte %0d is %02h, expected %02h", frame_out, received, res_data,
                                     expected[frame_out % SLOTS][received]));
                end
                received++;
            end else begin
                if (res_valid !== 1'b0 || res_data !== 8'd0) begin
                    report($sformatf("res_valid %b, res_data %02h between frames", res_valid, res_data));
                end
                if (received == FRAME_BYTES) begin
                    complete++;
                    frame_out++;
                    received = 0;
                end else if (received != 0) begin
                    if (!cut_armed) begin
                        report($sformatf("frame %0d stops after %0d bytes", frame_out, received));
                        frame_out++;
                    end
                    cut_length = received;
                    received = 0;
                end
            end
        end
    end

    // frame_sent of a cut frame depends on where the cut falls, so those are not counted
    int sent = 0;

    always @(posedge clk) begin
        if (frame_sent === 1'b1 && !cut_armed) begin
            sent++;
        end
    end

    // stimulus
    task automatic write_records(input bit shuffle);
        int order [32];
        int pick;
        int swap;
        for (int segment = 0; segment < 32; segment++) begin
            order[segment] = segment;
        end
        if (shuffle) begin
            for (int segment = 31; segment > 0; segment--) begin
                pick = $urandom_range(segment, 0);
                swap = order[segment];
                order[segment] = order[pick];
                order[pick] = swap;
            end
        end
        for (int count = 0; count < 32; count++) begin
            rec_valid <= 1'b1;
            rec_seg <= 5'(order[count]);
            rec_data <= words[order[count]];
            @(posedge clk);
            rec_valid <= 1'b0;
            if (shuffle) begin
                repeat ($urandom_range(4, 0)) @(posedge clk);
            end
        end
    endtask

    task automatic close_frame();
        build_expected();
        frame_in++;
        frame_done <= 1'b1;
        frame_drift <= drift;
        frame_fiber <= fiber;
        frame_ref <= reference;
        @(posedge clk);
        frame_done <= 1'b0;
        sequence_number++;

        // frame_free falls one edge later
        @(posedge clk);
    endtask

    // one frame the way the tracker sends it, or with no records for a
    // reference sweep, whose records are zero once the last frame is out
    task automatic send_frame(input bit with_records);
        while (!frame_free) begin
            @(posedge clk);
        end
        if (with_records) begin
            write_records(1);
        end else begin
            zero_contents();
        end
        close_frame();
    endtask

    task automatic wait_sent();
        while (frame_out < frame_in || !res_idle) begin
            @(posedge clk);
        end
    endtask

    task automatic check_sequence(input int index, input int number);
        if (expected[index % SLOTS][2] !== 8'(number)) begin
            report($sformatf("bench: frame %0d built with sequence number %0d", index, expected[index % SLOTS][2]));
        end
    endtask

    // Both resets are released together on a core edge. With at_release
    // set, frame_done is high for the first core edge after the release, and
    // the records are written while the resets are still asserted, because
    // the frame buffer has no reset and a frame cannot be filled any sooner.
    // Note that on the chip res_rst_n is released two res_clk edges later,
    // and a frame closed this early can lose its header byte there. That
    // cannot happen in use, because a frame takes a whole sweep.
    task automatic release_resets(input bit at_release);
        if (at_release) begin
            write_records(0);
        end
        if ($urandom_range(1, 0)) begin
            @(posedge clk);
        end
        rst_n <= 1'b1;
        res_rst_n <= 1'b1;
        if (at_release) begin
            close_frame();
        end
    endtask

    // Cuts a frame with rst_n and res_rst_n once the receiver has taken
    // position bytes (0 cuts it before the first byte), then starts the next
    // one. The feed runs about one byte ahead of the receiver, so at 131 the
    // cut comes before the check byte is computed, and at 132 after it, with
    // the check byte lost on its way to the output register.
    task automatic cut_frame(input int position, input bit at_release);
        int cut_frame_number;
        wait_sent();
        repeat ($urandom_range(20, 0)) @(posedge clk);
        cut_armed = 1;
        cut_length = 0;
        random_contents();
        send_frame(1);
        cut_frame_number = frame_in - 1;

        if (position != 0) begin
            wait (received == position);
            @(posedge clk);
        end
        rst_n <= 1'b0;
        res_rst_n <= 1'b0;
        sequence_number = 0;
        repeat ($urandom_range(12, 3)) @(posedge clk);

        if (res_valid !== 1'b0 || res_data !== 8'd0) begin
            report($sformatf("frame %0d not cut at byte %0d", cut_frame_number, position));
        end
        if (cut_length != position || received != 0 || frame_out != cut_frame_number) begin
            report($sformatf("frame %0d cut after %0d bytes, expected %0d", cut_frame_number, cut_length, position));
        end
        frame_out = cut_frame_number + 1;
        cuts++;
        cut_armed = 0;

        random_contents();
        release_resets(at_release);
        if (!at_release) begin
            repeat ($urandom_range(30, 0)) @(posedge clk);
            send_frame(1);
        end
        check_sequence(frame_in - 1, 0);
        random_contents();
        send_frame(1);
        check_sequence(frame_in - 1, 1);
    endtask

    int phase = 0;
    int seed = 1;
    int cut_positions [10] = '{0, 1, 2, 3, 4, 5, 70, 130, 131, 132};

    initial begin
        void'($value$plusargs("phase=%d", phase));
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));

        // reference CRC check value
        begin
            logic [7:0] state;
            state = 8'd0;
            for (int index = 0; index < 9; index++) begin
                state = crc8(state, CHECK_TEXT[71 - 8 * index -: 8]);
            end
            if (state !== 8'hF4) begin
                report($sformatf("bench: CRC of \"123456789\" is %02h, expected F4", state));
            end
        end

        // power-up reset, divider on either phase
        repeat (1 + phase) @(posedge clk);
        divider_run <= 1'b1;
        repeat (4) @(posedge clk);
        checking = 1;

        // reference frame of fiber 0 at the release, known check byte C9
        zero_contents();
        reference = 1'b1;
        fiber = 3'd0;
        drift = 8'd0;
        release_resets(1);
        if (expected[0][132] !== 8'hC9) begin
            report($sformatf("bench: reference frame check byte %02h, expected C9", expected[0][132]));
        end
        wait_sent();

        // "123456789" in bytes 4 to 12, padded to check value F4
        zero_contents();
        words[0] = CHECK_TEXT[71:40];
        words[1] = CHECK_TEXT[39:8];
        words[2] = {CHECK_TEXT[7:0], 24'd0};
        reference = 1'b0;
        fiber = 3'd5;
        drift = 8'h3C;
        solve_last_byte(8'hF4);
        send_frame(1);
        if (expected[(frame_in - 1) % SLOTS][132] !== 8'hF4) begin
            report("bench: check text frame does not give F4");
        end

        // random records padded to F4
        random_contents();
        solve_last_byte(8'hF4);
        send_frame(1);
        if (expected[(frame_in - 1) % SLOTS][132] !== 8'hF4) begin
            report("bench: random frame does not give F4");
        end

        // random frames and gaps
        for (int count = 0; count < 6; count++) begin
            random_contents();
            send_frame(1);
            repeat ($urandom_range(300, 0)) @(posedge clk);
        end

        // reference frames closed as soon as the buffer is free, the shortest gap
        for (int count = 0; count < 3; count++) begin
            reference = 1'b1;
            fiber = 3'(count);
            drift = 8'($urandom);
            send_frame(0);
        end

        // mid-frame resets, next frame late or at the release
        foreach (cut_positions[entry]) begin
            cut_frame(cut_positions[entry], 0);
            cut_frame(cut_positions[entry], 1);
        end

        // wrap of the sequence number
        wait_sent();
        while (sequence_number < 258) begin
            random_contents();
            send_frame(0);
        end

        wait_sent();
        repeat (8) @(posedge clk);

        if (frame_out != frame_in || complete + cuts != frame_in || sent != complete || received != 0) begin
            report($sformatf("%0d frames closed, %0d complete, %0d cut, %0d frame_sent pulses", frame_in, complete, cuts,
                             sent));
        end
        if (errors == 0) begin
            $display("PASS result_port_crc_tb: %0d frames, %0d complete, %0d cut", frame_in, complete, cuts);
        end else begin
            $display("FAIL result_port_crc_tb: %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #1500us;
        report("timeout");
        $display("FAIL result_port_crc_tb: %0d errors", errors);
        $finish;
    end

endmodule
