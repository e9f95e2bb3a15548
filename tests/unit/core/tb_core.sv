`timescale 1ns / 1ps

module tb_core;

    reg         clk = 1'b0;
    reg         rst_n = 1'b0;
    reg         in_valid = 1'b0;
    wire        in_ready;
    reg  [47:0] in_data = 48'd0;
    reg         in_last = 1'b0;
    wire        out_valid;
    reg         out_ready = 1'b1;
    wire [47:0] out_data;
    wire        out_last;
    wire [4:0]  out_status;
    reg  [3:0]  cfg_iter_limit = 4'd10;
    reg         cfg_port_enable = 1'b0;
    reg         cfg_drain = 1'b0;
    reg         cfg_flush = 1'b0;
    reg         bist_start = 1'b0;
    wire        sts_busy;
    wire        sts_stream_wait;
    wire        sts_frame_done;
    wire        sts_converged;
    wire [3:0]  sts_iterations;
    wire        sts_drop_length;
    wire        sts_drop_power;
    wire        bist_busy;
    wire        bist_done;
    wire        bist_fail;
    wire        bist_refused;
    wire [15:0] scan_out;

    always #3.333 clk = ~clk;

    ldpc_core dut (
        .clk             (clk),
        .rst_n           (rst_n),
        .in_valid        (in_valid),
        .in_ready        (in_ready),
        .in_data         (in_data),
        .in_last         (in_last),
        .out_valid       (out_valid),
        .out_ready       (out_ready),
        .out_data        (out_data),
        .out_last        (out_last),
        .out_status      (out_status),
        .cfg_iter_limit  (cfg_iter_limit),
        .cfg_port_enable (cfg_port_enable),
        .cfg_drain       (cfg_drain),
        .cfg_flush       (cfg_flush),
        .bist_start      (bist_start),
        .sts_busy        (sts_busy),
        .sts_stream_wait (sts_stream_wait),
        .sts_frame_done  (sts_frame_done),
        .sts_converged   (sts_converged),
        .sts_iterations  (sts_iterations),
        .sts_drop_length (sts_drop_length),
        .sts_drop_power  (sts_drop_power),
        .bist_busy       (bist_busy),
        .bist_done       (bist_done),
        .bist_fail       (bist_fail),
        .bist_refused    (bist_refused),
        .scan_en         (1'b0),
        .test_mode       (1'b0),
        .scan_in         (16'd0),
        .scan_out        (scan_out)
    );

    reg [8*24-1:0] test_name;
    integer errors = 0;
    integer seed = 1;
    integer sink_seed = 7;
    integer cycle = 0;
    integer in_gap = 10;          // percent of cycles without a beat offered
    integer out_stall = 10;       // percent of cycles with out_ready low
    bit     sink_hold = 1'b0;     // out_ready forced low
    bit     sink_direct = 1'b0;   // out_ready driven by the scenario

    always @(posedge clk) cycle <= cycle + 1;

    task check(input bit condition, input string what);
        if (!condition) begin
            $display("ERROR %s (cycle %0d)", what, cycle);
            errors = errors + 1;
        end
    endtask

    // Procedural code changes inputs 1 ns after the rising edge, clear of the sampling edge.
    task step();
        @(posedge clk);
        #1;
    endtask

    task idle(input integer cycles);
        repeat (cycles) step();
    endtask

    // CASES
    // Frames of the cases named on +case (all of the list without it), in list order.
    localparam MAX_FRAMES = 64;
    localparam MAX_CASE_FRAMES = 16;

    integer     case_count = 0;
    reg  [47:0] case_llr [0:MAX_FRAMES-1][0:179];
    reg  [47:0] case_out [0:MAX_FRAMES-1][0:14];
    reg  [4:0]  case_status [0:MAX_FRAMES-1];
    reg  [3:0]  case_limit [0:MAX_FRAMES-1];
    integer     group_count = 0;
    reg  [8*32-1:0] group_name [0:15];
    integer     group_first [0:15];
    integer     group_frames [0:15];

    reg  [47:0] file_llr [0:MAX_CASE_FRAMES*180-1];
    reg  [47:0] file_out [0:MAX_CASE_FRAMES*15-1];
    reg  [7:0]  file_status [0:MAX_CASE_FRAMES-1];

    task load_cases(input [8*256-1:0] folder, input [8*32-1:0] only);
        integer list;
        integer code;
        reg [8*32-1:0] name;
        reg [8*32-1:0] snr;
        integer frames;
        integer limit;
        integer case_seed;
        list = $fopen($sformatf("%0s/cases.txt", folder), "r");
        if (list == 0) begin
            $display("ERROR cannot open %0s/cases.txt", folder);
            errors = errors + 1;
            return;
        end
        while (!$feof(list)) begin
            code = $fscanf(list, "%s %d %d %s %d\n", name, frames, limit, snr, case_seed);
            if (code != 5) break;
            if (only != 0 && name != only) continue;
            if (frames > MAX_CASE_FRAMES || case_count + frames > MAX_FRAMES || group_count == 16) begin
                $display("ERROR case %0s does not fit the testbench", name);
                errors = errors + 1;
                break;
            end
            for (int i = 0; i < frames * 180; i++) file_llr[i] = 48'bx;
            for (int i = 0; i < frames * 15; i++) file_out[i] = 48'bx;
            for (int i = 0; i < frames; i++) file_status[i] = 8'bx;
            $readmemh($sformatf("%0s/%0s.llr.hex", folder, name), file_llr, 0, frames * 180 - 1);
            $readmemh($sformatf("%0s/%0s.out.hex", folder, name), file_out, 0, frames * 15 - 1);
            $readmemh($sformatf("%0s/%0s.status.hex", folder, name), file_status, 0, frames - 1);
            group_name[group_count] = name;
            group_first[group_count] = case_count;
            group_frames[group_count] = frames;
            group_count = group_count + 1;
            for (int frame = 0; frame < frames; frame++) begin
                for (int i = 0; i < 180; i++) case_llr[case_count][i] = file_llr[180 * frame + i];
                for (int i = 0; i < 15; i++) case_out[case_count][i] = file_out[15 * frame + i];
                case_status[case_count] = file_status[frame][4:0];
                case_limit[case_count] = limit;
                if (^file_llr[180 * frame + 179] === 1'bx || ^file_out[15 * frame + 14] === 1'bx || ^file_status[frame] === 1'bx) begin
                    $display("ERROR case %0s frame %0d incomplete", name, frame);
                    errors = errors + 1;
                end
                case_count = case_count + 1;
            end
        end
        $fclose(list);
        if (case_count == 0) begin
            $display("ERROR no case frames loaded");
            errors = errors + 1;
        end else begin
            cfg_iter_limit = case_limit[0];
        end
    endtask

    function integer find_group(input [8*32-1:0] name);
        find_group = -1;
        for (int group = 0; group < group_count; group++) begin
            if (group_name[group] == name) find_group = group;
        end
    endfunction

    // SOURCE
    integer beats_sent = 0;       // beats taken by the port since reset

    always @(posedge clk) begin
        if (rst_n && in_valid && in_ready) beats_sent <= beats_sent + 1;
    end

    task send_beat(input [47:0] data, input bit last);
        while (($urandom(seed) % 100) < in_gap) begin
            seed = seed + 1;
            step();
        end
        seed = seed + 1;
        in_valid = 1'b1;
        in_data = data;
        in_last = last;
        #1;
        while (!in_ready) step();
        step();
        in_valid = 1'b0;
        in_last = 1'b0;
    endtask

    // Case frame cut to length beats, in_last on beat last_at (0 for none).
    task send_case_beats(input integer index, input integer length, input integer last_at);
        for (int beat = 0; beat < length; beat++) begin
            send_beat(case_llr[index][beat % 180], (beat + 1 == last_at));
        end
    endtask

    // Whole frame, whose output is expected.
    task send_case(input integer index);
        expect_frame(index);
        send_case_beats(index, 180, 180);
    endtask

    // SINK
    reg  [47:0] expected_data [$];
    reg  [4:0]  expected_status [$];
    integer     frames_out = 0;
    integer     out_beat = 0;
    bit         frame_mismatch = 1'b0;

    task expect_frame(input integer index);
        for (int beat = 0; beat < 15; beat++) expected_data.push_back(case_out[index][beat]);
        expected_status.push_back(case_status[index]);
    endtask

    always @(posedge clk) begin
        if (!rst_n || sink_hold) begin
            out_ready <= 1'b0;
        end else if (!sink_direct) begin
            out_ready <= (($urandom(sink_seed) % 100) >= out_stall);
        end
    end

    always @(posedge clk) begin
        if (rst_n && out_valid && out_ready) begin
            if (expected_data.size() == 0) begin
                $display("ERROR output beat with no frame expected (cycle %0d)", cycle);
                errors = errors + 1;
            end else begin
                if (out_data !== expected_data[0] || out_status !== expected_status[0] || out_last !== (out_beat == 14)) begin
                    if (!frame_mismatch) begin
                        $display("ERROR output frame %0d beat %0d: data %h status %h last %b, expected %h status %h (cycle %0d)",
                                 frames_out, out_beat, out_data, out_status, out_last, expected_data[0], expected_status[0], cycle);
                    end
                    frame_mismatch = 1'b1;
                    errors = errors + 1;
                end
                void'(expected_data.pop_front());
                if (out_beat == 14) begin
                    void'(expected_status.pop_front());
                    out_beat = 0;
                    frames_out = frames_out + 1;
                    frame_mismatch = 1'b0;
                end else begin
                    out_beat = out_beat + 1;
                end
            end
        end
    end

    task wait_outputs(input integer limit_cycles);
        integer start;
        start = cycle;
        while (expected_data.size() != 0 && cycle - start < limit_cycles) step();
        check(expected_data.size() == 0, $sformatf("%0d output beats missing", expected_data.size()));
    endtask

    // EVENTS
    // Each event is two cycles high with two or more low cycles between.
    integer frame_done_count = 0;
    integer drop_length_count = 0;
    integer drop_power_count = 0;

    wire [31:0] frame_done_total;
    wire [31:0] drop_length_total;
    wire [31:0] drop_power_total;
    wire [31:0] event_errors;

    tb_core_event u_frame_done_check (.clk(clk), .rst_n(rst_n), .signal(sts_frame_done), .count(frame_done_total), .errors(event_errors[0]));
    tb_core_event u_drop_length_check (.clk(clk), .rst_n(rst_n), .signal(sts_drop_length), .count(drop_length_total), .errors(event_errors[1]));
    tb_core_event u_drop_power_check (.clk(clk), .rst_n(rst_n), .signal(sts_drop_power), .count(drop_power_total), .errors(event_errors[2]));
    assign event_errors[31:3] = 29'd0;

    always @* begin
        frame_done_count = frame_done_total;
        drop_length_count = drop_length_total;
        drop_power_count = drop_power_total;
    end

    // Outputs must not be unknown once out of reset.
    always @(posedge clk) begin
        if (rst_n && ^{in_ready, out_valid, sts_busy, sts_stream_wait, sts_frame_done, sts_converged, sts_iterations,
                       sts_drop_length, sts_drop_power, bist_busy, bist_done, bist_fail, bist_refused} === 1'bx) begin
            $display("ERROR unknown control output %b (cycle %0d)", {in_ready, out_valid, sts_busy, sts_stream_wait, sts_frame_done, sts_converged,
                     sts_iterations, sts_drop_length, sts_drop_power, bist_busy, bist_done, bist_fail, bist_refused}, cycle);
            errors = errors + 1;
        end
    end

    // Once sts_busy has fallen with the input quiet, nothing may come out any more.
    integer quiet = 0;
    bit     claimed_idle = 1'b0;
    reg     bist_start_seen = 1'b0;

    always @(posedge clk) begin
        bist_start_seen <= bist_start;
        if (!rst_n || (in_valid && in_ready) || bist_start != bist_start_seen) begin
            quiet = 0;
            claimed_idle = 1'b0;
        end else begin
            quiet = quiet + 1;
            if (claimed_idle && (out_valid || sts_frame_done || sts_drop_length || sts_drop_power || bist_busy || sts_busy)) begin
                $display("ERROR activity after sts_busy fell (cycle %0d)", cycle);
                errors = errors + 1;
                claimed_idle = 1'b0;
            end
            if (quiet > 4 && !sts_busy) claimed_idle = 1'b1;
        end
    end

    // STREAM RULES
    // The bench follows the input frame from its own transfers. frame_beats counts the beats of the frame in
    // progress and goes past 179 in a discard run. After a flush has abandoned a frame the scenario clears it.
    integer frame_beats = 0;
    bit     drain_seen = 1'b0;        // cfg_drain as the core sampled it on the last edge
    bit     wait_model = 1'b0;        // compare sts_stream_wait with the bench's condition
    bit     wait_due = 1'b0;
    bit     wait_expected = 1'b0;
    integer wait_cycles = 0;          // cycles with sts_stream_wait high
    bit     hold_watch = 1'b0;        // check in_ready around short frames and within frames
    integer hold_left = 0;            // edges at which in_ready must still be low
    bit     hold_reopen = 1'b0;

    // sts_stream_wait is a flop on the condition of the cycle before, which reads cfg_drain through its own flop.
    // A short frame shuts the port on the four cycles after its in_last, and it opens again on the fifth.
    always @(posedge clk) begin
        if (!rst_n) begin
            frame_beats = 0;
            drain_seen = 1'b0;
            wait_due = 1'b0;
            hold_left = 0;
            hold_reopen = 1'b0;
        end else begin
            if (wait_model && wait_due && sts_stream_wait !== wait_expected) begin
                $display("ERROR sts_stream_wait %b, expected %b from the cycle before (cycle %0d)", sts_stream_wait, wait_expected, cycle);
                errors = errors + 1;
            end
            wait_due = wait_model;
            wait_expected = drain_seen && ((frame_beats > 0 && frame_beats < 180 && !in_valid) || frame_beats >= 180
                                           || (out_valid && !out_ready));
            drain_seen = cfg_drain;
            if (sts_stream_wait) wait_cycles = wait_cycles + 1;

            if (hold_watch) begin
                if (hold_left > 0) begin
                    check(!in_ready, $sformatf("in_ready high %0d cycles after the in_last of a short frame", 5 - hold_left));
                    hold_left = hold_left - 1;
                    hold_reopen = (hold_left == 0);
                end else if (hold_reopen) begin
                    check(in_ready, "in_ready still low 5 cycles after the in_last of a short frame");
                    hold_reopen = 1'b0;
                end
                if (frame_beats > 0) check(in_ready, $sformatf("in_ready low after beat %0d of a frame", frame_beats));
            end
            if (in_valid && in_ready) begin
                if (in_last && frame_beats < 179) hold_left = 4;
                frame_beats = in_last ? 0 : frame_beats + 1;
            end
        end
    end

    // STEPS
    task reset_core(input integer cycles);
        rst_n = 1'b0;
        cfg_port_enable = 1'b0;
        cfg_drain = 1'b0;
        cfg_flush = 1'b0;
        repeat (cycles) begin
            step();
            check(!in_ready, "in_ready high in reset");
        end
        rst_n = 1'b1;
        idle(2);
        cfg_port_enable = 1'b1;
        idle(1);
    endtask

    task wait_idle(input integer limit_cycles);
        integer start;
        start = cycle;
        idle(2);
        while (sts_busy && cycle - start < limit_cycles) step();
        check(!sts_busy, "sts_busy did not fall");
    endtask

    // Run one BIST request and return the cycles from the request to its outcome.
    task automatic run_bist(output integer cycles);
        integer start;
        bist_start = 1'b1;
        start = cycle;
        idle(2);
        while (!bist_done && !bist_refused && cycle - start < 20000) step();
        cycles = cycle - start;
        bist_start = 1'b0;
        idle(2);
    endtask

    // Initial pass from vn_start to vn_done, an iteration from vn_done to vn_done
    integer first_pass_cycles = 0;
    integer iteration_cycles = 0;
    integer vn_start_cycle = 0;
    integer vn_done_cycle = 0;

    always @(posedge clk) begin
        if (rst_n && dut.vn_start && dut.vn_first) vn_start_cycle <= cycle;
        if (rst_n && dut.vn_done) begin
            if (dut.u_sequencer.state_q == 3'd1) begin
                first_pass_cycles <= cycle - vn_start_cycle;
            end else begin
                iteration_cycles <= cycle - vn_done_cycle;
            end
            vn_done_cycle <= cycle;
        end
    end

    // SCENARIOS
    // Groups run one after the other, because the limit is taken with each frame.
    task scenario_decode();
        for (int group = 0; group < group_count; group++) begin
            cfg_iter_limit = case_limit[group_first[group]];
            for (int frame = 0; frame < group_frames[group]; frame++) send_case(group_first[group] + frame);
            wait_outputs(20000 * group_frames[group]);
            wait_idle(1000);
            $display("INFO case %0s: %0d frames", group_name[group], group_frames[group]);
        end
        check(frame_done_count == case_count, $sformatf("%0d frame_done events for %0d frames", frame_done_count, case_count));
        check(drop_length_count == 0 && drop_power_count == 0, "drop events while decoding");
        check(sts_converged == case_status[case_count - 1][4] && sts_iterations == case_status[case_count - 1][3:0],
              "sts_converged and sts_iterations differ from the last frame");
        $display("INFO %0d frames decoded, first pass %0d cycles, last iteration %0d cycles", frames_out, first_pass_cycles, iteration_cycles);
    endtask

    // DR-2: the consumer stalls across back-to-back frames.
    task scenario_backpressure();
        in_gap = 0;
        sink_hold = 1'b1;
        fork
            for (int index = 0; index < case_count; index++) send_case(index);
            begin
                idle(2000);
                sink_hold = 1'b0;
            end
        join
        wait_outputs(20000 * case_count);
        wait_idle(1000);
        check(frame_done_count == case_count, "frame_done count under back-pressure");
    endtask

    // DR-3: early, late and missing in_last around good frames.
    task scenario_framing();
        send_case(0);
        send_case_beats(1, 120, 120);
        send_case(1);
        send_case_beats(2, 200, 200);
        send_case(2);
        send_case_beats(0, 180, 0);
        send_case_beats(3, 180, 180);
        send_case(3);
        send_case_beats(0, 1, 1);
        send_case(0);
        // One-beat frames back to back come faster than the events can be reported.
        in_gap = 0;
        repeat (40) send_case_beats(1, 1, 1);
        send_case(1);
        wait_outputs(20000 * 6);
        wait_idle(1000);
        check(drop_length_count == 44, $sformatf("%0d length drops, expected 44", drop_length_count));
        check(drop_power_count == 0, "power drop in the framing run");
        check(frame_done_count == 6, "frame_done count in the framing run");
    endtask

    // Drain while frames stream in: the frame in progress is taken to its in_last,
    // the frame in decoding is output and waiting frames are dropped.
    task scenario_drain();
        in_gap = 0;
        out_stall = 0;
        fork
            for (int index = 0; index < 4; index++) send_case(index);
            begin
                while (beats_sent < 3 * 180 + 90) step();
                cfg_drain = 1'b1;
            end
        join
        // Nothing of the next frame is taken.
        fork
            send_case_beats(4 % case_count, 180, 180);
        join_none
        idle(200);
        check(beats_sent == 4 * 180, $sformatf("%0d beats taken under drain, expected %0d", beats_sent, 4 * 180));
        check(!in_ready, "in_ready high after the drain closed the port");
        wait_idle(40000);
        disable fork;
        in_valid = 1'b0;
        check(frames_out + drop_power_count == 4, $sformatf("%0d frames out and %0d dropped of 4", frames_out, drop_power_count));
        check(drop_power_count >= 1, "no frame dropped by the drain");
        check(frames_out >= 1, "frame in decoding not output");
        expected_data.delete();
        expected_status.delete();
        $display("INFO drain: %0d frames out, %0d dropped", frames_out, drop_power_count);
    endtask

    // Drain blocked by the demodulator and by the consumer, then a flush drops everything.
    task scenario_flush();
        integer start;
        in_gap = 0;
        sink_hold = 1'b1;
        expect_frame(0);
        send_case_beats(0, 180, 180);
        send_case_beats(1, 180, 180);
        send_case_beats(2, 180, 180);
        send_case_beats(3, 100, 0);
        // Frame 0 waits in the serializer, frame 1 at hand-over, frame 2 in the buffer, frame 3 partly received.
        idle(20000);
        cfg_drain = 1'b1;
        idle(50);
        check(sts_stream_wait, "sts_stream_wait low with the stream and the consumer stopped");
        check(sts_busy, "sts_busy low with frames held");
        cfg_flush = 1'b1;
        start = cycle;
        wait_idle(2000);
        $display("INFO flush: busy fell %0d cycles after the flush, %0d power drops", cycle - start, drop_power_count);
        check(drop_power_count == 4, $sformatf("%0d power drops, expected 4", drop_power_count));
        check(frames_out == 0 && !out_valid, "output after the flush");
        sink_hold = 1'b0;
        idle(100);
        check(frames_out == 0, "output beats after the flush");
        expected_data.delete();
        expected_status.delete();
    endtask

    // Port enable low keeps the port closed even with in_valid high, from the cycle after it falls.
    task scenario_port_enable();
        cfg_port_enable = 1'b0;
        step();
        in_valid = 1'b1;
        in_data = case_llr[0][0];
        repeat (200) begin
            step();
            check(!in_ready, "in_ready high with the port disabled");
        end
        check(beats_sent == 0, "beat taken with the port disabled");
        in_valid = 1'b0;
        cfg_port_enable = 1'b1;
        send_case(0);
        wait_outputs(20000);
        wait_idle(1000);
    endtask

    task scenario_bist();
        integer cycles;
        run_bist(cycles);
        $display("INFO BIST took %0d cycles", cycles);
        check(bist_done && !bist_fail && !bist_refused, "BIST did not pass");
        check(!bist_busy, "bist_busy after done");
        // Memories are usable afterwards.
        send_case(0);
        wait_outputs(20000);
        wait_idle(1000);
        // A second request clears the flags at its edge, and the port stays closed until the end.
        bist_start = 1'b1;
        idle(2);
        check(!bist_done, "bist_done not cleared by the next request");
        while (!bist_busy) step();
        in_valid = 1'b1;
        in_data = case_llr[1][0];
        while (!bist_done) begin
            check(!in_ready, "in_ready high while BIST runs");
            step();
        end
        in_valid = 1'b0;
        bist_start = 1'b0;
        check(!bist_fail, "second BIST failed");
        check(beats_sent == 180, "beat taken while BIST ran");
        send_case(1);
        wait_outputs(20000);
        wait_idle(1000);
    endtask

    // A flush while a frame is decoded drops it at the end of the running phase.
    task scenario_flush_decoding();
        integer start;
        send_case_beats(0, 180, 180);
        while (!dut.cn_phase) step();
        idle(100);
        cfg_drain = 1'b1;
        idle(10);
        check(sts_busy, "sts_busy low while decoding");
        cfg_flush = 1'b1;
        start = cycle;
        wait_idle(2000);
        $display("INFO flush while decoding: busy fell %0d cycles after the flush", cycle - start);
        check(drop_power_count == 1, $sformatf("%0d power drops, expected 1", drop_power_count));
        check(frames_out == 0 && frame_done_count == 0, "output after the flush");
    endtask

    // A reset of the partition in mid-frame: the rest of that frame is dropped for its length,
    // and the next frame decodes.
    task scenario_reset_mid();
        send_case_beats(0, 100, 0);
        in_valid = 1'b1;
        reset_core(10);
        in_valid = 1'b0;
        for (int beat = 100; beat < 180; beat++) send_beat(case_llr[0][beat], beat == 179);
        send_case(1);
        wait_outputs(20000);
        wait_idle(1000);
        check(drop_length_count == 1, $sformatf("%0d length drops, expected 1", drop_length_count));
        check(frame_done_count == 1, "frame_done count after the reset");
    endtask

    // A request that is still high after reset must not start the test.
    task scenario_bist_held();
        bist_start = 1'b1;
        reset_core(10);
        idle(4000);
        check(!bist_busy && !bist_done && !bist_refused, "held request started BIST after reset");
        bist_start = 1'b0;
        send_case(0);
        wait_outputs(20000);
    endtask

    task scenario_bist_refused();
        integer cycles;
        fork
            send_case(0);
            begin
                while (beats_sent < 90) step();
                run_bist(cycles);
                check(bist_refused && !bist_done && !bist_busy, "BIST during frame input not refused");
            end
        join
        // Again while the frame is decoded.
        idle(300);
        run_bist(cycles);
        check(bist_refused && !bist_done, "BIST during decoding not refused");
        send_case(1);
        wait_outputs(40000);
        wait_idle(1000);
        check(frame_done_count == 2, "frames lost around refused BIST");
    endtask

    // FAULTS IN EACH MACRO
    // Macro m of the 17: 0 and 1 the input buffer halves (48 bits), 2 to 10 the edge banks, row by row, three
    // 32-bit macros each, 11 to 16 the partial-product memories, row by row, high then low (64 bits each).
    localparam MACROS = 17;

    function automatic string macro_name(input integer m);
        if (m < 2) return $sformatf("u_input_buffer.u_half_%0d", m);
        if (m < 11) return $sformatf("g_row[%0d].u_bank.g_macro[%0d]", (m - 2) / 3, (m - 2) % 3);
        return $sformatf("g_row[%0d].u_cnu.u_memory.u_%0s", (m - 11) / 2, (m % 2) ? "high" : "low");
    endfunction

    function automatic integer macro_width(input integer m);
        if (m < 2) return 48;
        if (m < 11) return 32;
        return 64;
    endfunction

    // Sets bit b of word a of macro m to v, behind the march's back.
    task automatic flip_cell(input integer m, input integer a, input integer b, input bit v);
        case (m)
            0:  dut.u_input_buffer.u_half_0.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[a][b] = v;
            1:  dut.u_input_buffer.u_half_1.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[a][b] = v;
            2:  dut.g_row[0].u_bank.g_macro[0].u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[a][b] = v;
            3:  dut.g_row[0].u_bank.g_macro[1].u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[a][b] = v;
            4:  dut.g_row[0].u_bank.g_macro[2].u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[a][b] = v;
            5:  dut.g_row[1].u_bank.g_macro[0].u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[a][b] = v;
            6:  dut.g_row[1].u_bank.g_macro[1].u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[a][b] = v;
            7:  dut.g_row[1].u_bank.g_macro[2].u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[a][b] = v;
            8:  dut.g_row[2].u_bank.g_macro[0].u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[a][b] = v;
            9:  dut.g_row[2].u_bank.g_macro[1].u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[a][b] = v;
            10: dut.g_row[2].u_bank.g_macro[2].u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[a][b] = v;
            11: dut.g_row[0].u_cnu.u_memory.u_high.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[a][b] = v;
            12: dut.g_row[0].u_cnu.u_memory.u_low.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[a][b] = v;
            13: dut.g_row[1].u_cnu.u_memory.u_high.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[a][b] = v;
            14: dut.g_row[1].u_cnu.u_memory.u_low.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[a][b] = v;
            15: dut.g_row[2].u_cnu.u_memory.u_high.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[a][b] = v;
            16: dut.g_row[2].u_cnu.u_memory.u_low.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[a][b] = v;
            default: ;
        endcase
    endtask

    // A cell flipped between the march writes and reads must fail the test. First a 1 in the zero background of
    // the input buffer, then one flipped cell in each macro in turn, so that every wrapper's compare and sticky
    // flag and every OR on the way to bist_fail is seen to work. The flip alternates: a 1 where element 1 reads 0
    // (even macros), a 0 where element 2 reads 1 (odd macros). The next march writes over a flipped cell, so a
    // last request passes again.
    task scenario_bist_fault();
        integer cycles;
        integer failed;
        fork
            run_bist(cycles);
            begin
                while (dut.u_mbist.element_q != 3'd1) step();
                dut.u_input_buffer.u_half_1.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[200] = 48'h000000100000;
            end
        join
        check(bist_done && bist_fail, "injected fault not detected");
        failed = 0;
        for (int m = 0; m < MACROS; m++) begin
            fork
                run_bist(cycles);
                begin
                    while (dut.u_mbist.element_q != ((m % 2) ? 3'd2 : 3'd1)) step();
                    flip_cell(m, 16 + 13 * m, (5 * m) % macro_width(m), (m % 2) ? 1'b0 : 1'b1);
                end
            join
            check(bist_done && bist_fail && !bist_refused,
                  $sformatf("fault in %0s (bit %0d of word %0d set to %0d) not detected", macro_name(m),
                            (5 * m) % macro_width(m), 16 + 13 * m, (m % 2) ? 0 : 1));
            failed += bist_done && bist_fail;
        end
        $display("INFO a flipped cell failed the BIST in %0d of %0d macros", failed, MACROS);
        run_bist(cycles);
        check(bist_done && !bist_fail && !bist_refused, "BIST after the faults did not pass");
    endtask

    // One frame that never converges, at limits 1 and 10.
    task scenario_measure();
        integer latency [0:1];
        integer start;
        integer index;
        for (int run = 0; run < 2; run++) begin
            index = find_group((run == 0) ? "noise_l1" : "noise_l10");
            if (index < 0) begin
                $display("ERROR measure needs the cases noise_l1 and noise_l10");
                errors = errors + 1;
                return;
            end
            index = group_first[index];
            cfg_iter_limit = case_limit[index];
            send_case(index);
            start = cycle;
            while (!out_valid) step();
            latency[run] = cycle - start;
            wait_outputs(20000);
            wait_idle(1000);
        end
        $display("FIGURE first_pass_cycles %0d", first_pass_cycles);
        $display("FIGURE iteration_cycles %0d", iteration_cycles);
        $display("FIGURE port_iteration_cycles %0d", (latency[1] - latency[0]) / 9);
        check(iteration_cycles <= 780, "iteration over 780 cycles");
        check(first_pass_cycles <= 254, "first pass over 254 cycles");
    endtask

    // One-beat frames back to back, 16 to 40 of them, each followed by a whole frame at full rate. Each short frame
    // holds the port until its drop has been reported, so the drops cannot outrun the count, and the port stays
    // open through the whole frame after them.
    task scenario_length_hold();
        integer drops;
        in_gap = 0;
        out_stall = 0;
        hold_watch = 1'b1;
        for (int count = 16; count <= 40; count++) begin
            drops = drop_length_count;
            repeat (count) send_case_beats(1, 1, 1);
            send_case(0);
            wait_outputs(20000);
            wait_idle(1000);
            check(drop_length_count == drops + count,
                  $sformatf("%0d length drops after %0d one-beat frames", drop_length_count - drops, count));
            if (errors != 0) begin
                $display("INFO length hold: stopped at %0d one-beat frames", count);
                break;
            end
        end
        hold_watch = 1'b0;
        $display("INFO length hold: %0d frames out, %0d length drops", frames_out, drop_length_count);
    endtask

    // A frame of 180 beats without in_last, then beats at full rate and never in_last. Under drain every cycle of
    // the discard run is a stream wait. The bench stands in for the power sequencer and raises the flush after 14
    // counted cycles, which must end the run without a power drop, since the frame is already a length drop.
    task scenario_discard_wait();
        integer start;
        bit     stop;
        in_gap = 0;
        wait_model = 1'b1;
        send_case_beats(0, 180, 0);
        check(frame_beats == 180, "no discard run after 180 beats without in_last");
        stop = 1'b0;
        fork
            while (!stop) begin
                in_valid = 1'b1;
                in_data = case_llr[1][beats_sent % 180];
                in_last = 1'b0;
                step();
            end
        join_none
        idle(20);
        wait_cycles = 0;
        cfg_drain = 1'b1;
        start = cycle;
        while (wait_cycles < 14 && cycle - start < 100) step();
        check(wait_cycles == 14 && cycle - start == 16,
              $sformatf("%0d stream-wait cycles in the first %0d cycles of a discard run under drain, expected 14 in 16",
                        wait_cycles, cycle - start));
        wait_model = 1'b0;
        cfg_flush = 1'b1;
        idle(4);
        check(!in_ready, "in_ready high after the flush");
        stop = 1'b1;
        step();
        in_valid = 1'b0;
        wait_idle(1000);
        check(drop_length_count == 1 && drop_power_count == 0,
              $sformatf("%0d length and %0d power drops, expected 1 and 0", drop_length_count, drop_power_count));
        cfg_flush = 1'b0;
        cfg_drain = 1'b0;
        frame_beats = 0;
        idle(4);
        // The next frame decodes only if the flush has ended the discard run.
        send_case(2);
        wait_outputs(20000);
        wait_idle(1000);
        check(frame_done_count == 1, "frame after the flushed discard run not decoded");
    endtask

    // BIST is refused during a drain and with the port disabled, however soon the request follows them. A flush
    // comes only during a drain, so the drain covers it.
    task scenario_bist_drain();
        integer start;
        integer cycles;
        string  cause;
        for (int mode = 0; mode < 2; mode++) begin
            for (int delay = 0; delay <= 6; delay++) begin
                wait_idle(1000);
                if (mode == 0) begin
                    cfg_drain = 1'b1;
                    cause = "cfg_drain";
                end else begin
                    cfg_port_enable = 1'b0;
                    cause = "cfg_port_enable falling";
                end
                idle(delay);
                bist_start = 1'b1;
                start = cycle;
                step();
                while (!bist_busy && !bist_refused && cycle - start < 20) step();
                check(bist_refused && !bist_busy && !bist_done,
                      $sformatf("BIST request %0d cycles after %0s: busy %b refused %b, expected a refusal", delay, cause,
                                bist_busy, bist_refused));
                check(cycle - start <= 5, $sformatf("BIST request not answered within 4 cycles of the edge that saw it (%0s)", cause));
                // A test that did start must end before the next request.
                while (bist_busy) step();
                bist_start = 1'b0;
                cfg_drain = 1'b0;
                cfg_port_enable = 1'b1;
                idle(3);
                check(in_ready, $sformatf("port not open again after a request %0d cycles after %0s", delay, cause));
            end
        end
        run_bist(cycles);
        check(bist_done && !bist_fail && !bist_refused, "BIST on the idle open port did not pass");
        send_case(0);
        wait_outputs(20000);
        wait_idle(1000);
        check(frame_done_count == 1 && drop_power_count == 0, "frame after the refused requests not decoded");
    endtask

    // The last beat of a frame waits under drain, cfg_flush is high from edge F, and out_ready is high on edge
    // F + 1, F + 2 or F + 3 alone. The core acts on the flush at F + 2, and a beat taken on that edge is delivered,
    // which completes the frame without a drop. At F + 3 the frame has been cut and counts once as a power drop.
    task scenario_flush_last();
        integer drops;
        integer frames;
        sink_direct = 1'b1;
        in_gap = 0;
        for (int offset = 1; offset <= 3; offset++) begin
            out_ready = 1'b0;
            send_case(offset - 1);
            while (!out_valid) step();
            out_ready = 1'b1;
            while (out_beat != 14) step();
            out_ready = 1'b0;
            cfg_drain = 1'b1;
            idle(4);
            check(out_valid && out_last, "last beat not offered before the flush");
            drops = drop_power_count;
            frames = frames_out;
            cfg_flush = 1'b1;
            idle(offset);
            out_ready = 1'b1;
            step();
            out_ready = 1'b0;
            wait_idle(1000);
            if (offset < 3) begin
                check(frames_out == frames + 1 && drop_power_count == drops,
                      $sformatf("last beat taken on edge F + %0d: %0d frames delivered and %0d power drops, expected 1 and 0",
                                offset, frames_out - frames, drop_power_count - drops));
            end else begin
                check(frames_out == frames && drop_power_count == drops + 1,
                      $sformatf("out_ready on edge F + 3 only: %0d frames delivered and %0d power drops, expected 0 and 1",
                                frames_out - frames, drop_power_count - drops));
                expected_data.delete();
                expected_status.delete();
                out_beat = 0;
            end
            cfg_flush = 1'b0;
            cfg_drain = 1'b0;
            idle(4);
        end
        sink_direct = 1'b0;
        $display("INFO flush against out_last: %0d frames delivered, %0d power drops", frames_out, drop_power_count);
    endtask

    // Frame 0 waits in the serializer and frame 1 for the hand-over. The drain starts as the consumer begins to
    // take a beat on every cycle, so nothing blocks the drain and sts_stream_wait stays low.
    task scenario_handover_wait();
        integer start;
        sink_direct = 1'b1;
        out_ready = 1'b0;
        in_gap = 0;
        send_case(0);
        send_case(1);
        start = cycle;
        while (!out_valid && cycle - start < 20000) step();
        while (dut.u_sequencer.state_q != 3'd5 && cycle - start < 20000) step();
        idle(20);
        check(out_valid && dut.u_sequencer.state_q == 3'd5, "frame 1 not waiting for the hand-over");
        wait_model = 1'b1;
        wait_cycles = 0;
        cfg_drain = 1'b1;
        out_ready = 1'b1;
        wait_outputs(1000);
        wait_idle(1000);
        check(wait_cycles == 0, $sformatf("sts_stream_wait high for %0d cycles while the consumer took every beat", wait_cycles));
        check(frames_out == 2 && drop_power_count == 0, $sformatf("%0d frames out and %0d power drops, expected 2 and 0",
                                                                 frames_out, drop_power_count));
        wait_model = 1'b0;
        cfg_drain = 1'b0;
        sink_direct = 1'b0;
    endtask

    initial begin
        reg [8*256-1:0] folder;
        reg [8*32-1:0] only;
        if (!$value$plusargs("test=%s", test_name)) test_name = "decode";
        if (!$value$plusargs("case=%s", only)) only = 0;
        if ($value$plusargs("cases=%s", folder)) load_cases(folder, only);
        if ($value$plusargs("seed=%d", seed)) ;
        reset_core(10);
        case (test_name)
            "decode":       scenario_decode();
            "backpressure": scenario_backpressure();
            "framing":      scenario_framing();
            "drain":        scenario_drain();
            "flush":        scenario_flush();
            "port_enable":  scenario_port_enable();
            "bist":         scenario_bist();
            "bist_held":    scenario_bist_held();
            "bist_refused": scenario_bist_refused();
            "bist_fault":   scenario_bist_fault();
            "flush_decoding": scenario_flush_decoding();
            "reset_mid":    scenario_reset_mid();
            "measure":      scenario_measure();
            "length_hold":  scenario_length_hold();
            "discard_wait": scenario_discard_wait();
            "bist_drain":   scenario_bist_drain();
            "flush_last":   scenario_flush_last();
            "handover_wait": scenario_handover_wait();
            default: begin
                $display("ERROR unknown test %0s", test_name);
                errors = errors + 1;
            end
        endcase
        idle(10);
        errors = errors + (event_errors != 0);
        if (errors == 0) begin
            $display("PASS %0s", test_name);
        end else begin
            $display("FAIL %0s: %0d errors", test_name, errors);
        end
        $finish;
    end

    initial begin
        integer timeout;
        if (!$value$plusargs("timeout=%d", timeout)) timeout = 2000000;
        repeat (timeout) @(posedge clk);
        $display("FAIL %0s: timeout", test_name);
        $finish;
    end

endmodule

// Counts two-cycle event pulses and flags any other shape.
module tb_core_event (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        signal,
    output reg  [31:0] count,
    output reg         errors
);

    integer high = 0;
    integer low = 2;

    initial begin
        count = 0;
        errors = 0;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            high = 0;
            low = 2;
        end else if (signal) begin
            if (high == 0 && low < 2) begin
                $display("ERROR %m low for %0d cycles between pulses", low);
                errors = 1;
            end
            high = high + 1;
            low = 0;
        end else begin
            if (high != 0) begin
                if (high != 2) begin
                    $display("ERROR %m high for %0d cycles", high);
                    errors = 1;
                end
                count = count + 1;
            end
            high = 0;
            low = low + 1;
        end
    end

endmodule
