`timescale 1ns / 1ps

module tb_output_buffer;

    reg clk = 1'b0;
    reg rst_n = 1'b0;

    always #3.333 clk = ~clk;

    reg         dec_wr_en = 1'b0;
    reg  [7:0]  dec_wr_index = 8'd0;
    reg  [3:0]  dec_wr_value = 4'd0;
    reg         copy = 1'b0;
    reg  [4:0]  copy_status = 5'd0;
    wire        can_copy;
    reg         flush = 1'b0;
    wire        dropped;
    wire        out_valid;
    reg         out_ready = 1'b0;
    wire [47:0] out_data;
    wire        out_last;
    wire [4:0]  out_status;

    ldpc_output_buffer dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .dec_wr_en    (dec_wr_en),
        .dec_wr_index (dec_wr_index),
        .dec_wr_value (dec_wr_value),
        .copy         (copy),
        .copy_status  (copy_status),
        .can_copy     (can_copy),
        .flush        (flush),
        .dropped      (dropped),
        .out_valid    (out_valid),
        .out_ready    (out_ready),
        .out_data     (out_data),
        .out_last     (out_last),
        .out_status   (out_status),
        .scan_en      (1'b0)
    );

    integer errors = 0;
    integer tests = 0;
    integer failed_tests = 0;
    integer dropped_count = 0;

    task automatic report(input string text);
        if (errors < 20) $display("ERROR %0t: %s", $time, text);
        errors++;
    endtask

    always @(posedge clk) begin
        if (rst_n && dropped) dropped_count++;
    end

    // out_valid must not follow out_ready inside a cycle
    always @(out_ready) begin
        reg valid_then;
        valid_then = out_valid;
        #0.1;
        if (out_valid !== valid_then) report("out_valid changed with out_ready");
    end

    // FRAME HELPERS
    // Symbol n of a frame goes to bits 4n+3..4n, beat t carries bits 48t+47..48t.
    task automatic write_frame(input reg [719:0] frame);
        for (int n = 0; n < 180; n++) begin
            dec_wr_en = 1'b1;
            dec_wr_index = n;
            dec_wr_value = frame[4*n +: 4];
            @(negedge clk);
        end
        dec_wr_en = 1'b0;
    endtask

    task automatic request_copy(input reg [4:0] status);
        copy = 1'b1;
        copy_status = status;
        @(negedge clk);
        copy = 1'b0;
        copy_status = 5'd0;
    endtask

    // Accept 15 beats with out_ready high in the cycles given by ready_mask (bit t % 32).
    task automatic receive_frame(input reg [719:0] frame, input reg [4:0] status, input reg [31:0] ready_mask);
        int beat;
        int cycles;
        beat = 0;
        cycles = 0;
        while (beat < 15 && cycles < 1000) begin
            out_ready = ready_mask[cycles % 32];
            #0.5;
            if (!out_valid) begin
                report($sformatf("out_valid low before beat %0d", beat));
                beat = 15;
            end else if (out_ready) begin
                if (out_data !== frame[48*beat +: 48])
                    report($sformatf("beat %0d: %h, expected %h", beat, out_data, frame[48*beat +: 48]));
                if (out_last !== (beat == 14))
                    report($sformatf("beat %0d: out_last %b", beat, out_last));
                if (out_status !== status)
                    report($sformatf("beat %0d: out_status %b, expected %b", beat, out_status, status));
                beat++;
            end
            @(negedge clk);
            cycles++;
        end
        out_ready = 1'b0;
        #0.5;
        if (out_valid !== 1'b0) report("out_valid high after out_last");
        if (can_copy !== 1'b1) report("can_copy low after out_last");
        @(negedge clk);
    endtask

    task automatic close_test(input string name, input int errors_before);
        tests++;
        if (errors == errors_before) begin
            $display("PASS output_buffer %s", name);
        end else begin
            $display("FAIL output_buffer %s", name);
            failed_tests++;
        end
    endtask

    function automatic reg [719:0] random_frame();
        reg [719:0] frame;
        for (int w = 0; w < 23; w++) frame[32*w +: 32] = $urandom;
        return frame;
    endfunction

    // SEQUENCE
    initial begin
        reg [719:0] frame_a;
        reg [719:0] frame_b;
        reg [719:0] frame_c;
        int mark;

        // reset
        mark = errors;
        out_ready = 1'b1;
        repeat (4) begin
            @(negedge clk);
            if (out_valid !== 1'b0) report("out_valid high in reset");
        end
        rst_n = 1'b1;
        @(negedge clk);
        if (out_valid !== 1'b0 || can_copy !== 1'b1 || dropped !== 1'b0) report("not empty after reset");
        out_ready = 1'b0;
        close_test("reset", mark);

        // second copy request while the first frame is held by out_ready low
        mark = errors;
        frame_a = random_frame();
        frame_b = random_frame();
        write_frame(frame_a);
        request_copy(5'b1_0011);
        if (can_copy !== 1'b0 || out_valid !== 1'b1) report("copy not taken");
        write_frame(frame_b);
        repeat (10) @(negedge clk);
        request_copy(5'b0_1010);
        repeat (50) begin
            @(negedge clk);
            if (out_data !== frame_a[47:0] || out_status !== 5'b1_0011 || out_valid !== 1'b1)
                report("held frame changed while out_ready was low");
        end
        receive_frame(frame_a, 5'b1_0011, 32'hffff_ffff);
        close_test("held_frame", mark);

        // the next frame after out_last, with back-pressure
        mark = errors;
        request_copy(5'b0_1010);
        receive_frame(frame_b, 5'b0_1010, 32'h9c3a_5e71);
        close_test("back_pressure", mark);

        // copy in the same cycle as the decisions of a new frame land
        mark = errors;
        frame_c = random_frame();
        write_frame(frame_c);
        dec_wr_en = 1'b1;
        dec_wr_index = 8'd0;
        dec_wr_value = ~frame_c[3:0];
        copy = 1'b1;
        copy_status = 5'b1_0001;
        @(negedge clk);
        dec_wr_en = 1'b0;
        copy = 1'b0;
        receive_frame(frame_c, 5'b1_0001, 32'hffff_ffff);
        close_test("copy_with_write", mark);

        // flush a frame in flight, then flush an empty serializer
        mark = errors;
        dropped_count = 0;
        request_copy(5'b0_0111);
        out_ready = 1'b1;
        repeat (3) @(negedge clk);
        out_ready = 1'b0;
        flush = 1'b1;
        @(negedge clk);
        flush = 1'b0;
        if (out_valid !== 1'b0 || can_copy !== 1'b1) report("serializer not empty after flush");
        repeat (3) @(negedge clk);
        if (dropped_count != 1) report($sformatf("%0d dropped pulses for one flushed frame", dropped_count));
        flush = 1'b1;
        @(negedge clk);
        flush = 1'b0;
        repeat (3) @(negedge clk);
        if (dropped_count != 1) report("dropped pulse for an empty serializer");
        copy = 1'b1;
        flush = 1'b1;
        @(negedge clk);
        copy = 1'b0;
        flush = 1'b0;
        repeat (3) @(negedge clk);
        if (out_valid !== 1'b0) report("copy taken in a flush cycle");
        if (dropped_count != 1) report("dropped pulse for a copy in a flush cycle");
        frame_c[3:0] = ~frame_c[3:0];
        request_copy(5'b1_0010);
        receive_frame(frame_c, 5'b1_0010, 32'hffff_ffff);
        close_test("flush", mark);

        $display("RESULT output_buffer %0d passed, %0d failed", tests - failed_tests, failed_tests);
        $finish;
    end

endmodule
