`timescale 1ns/1ps

module activity_probe (
    input wire clk
);

    // FLOPS A REGISTER
    // Counts of the synthesized ldpc_core netlist, so that constant and unread bits are left out
    // (u_output's operand register has no reader and is gone).
    localparam int SWEEP_REGS = 7;
    localparam int OUTPUT_REGS = 9;
    localparam int LANE_REGS = 14;
    localparam int SHUFFLE_REGS = 5;
    localparam int SYNDROME_REGS = 7;

    localparam int SWEEP_FLOPS [SWEEP_REGS] = '{144, 176, 192, 128, 160, 128, 192};
    localparam int SWEEP_STAGE [SWEEP_REGS] = '{2, 3, 4, 5, 6, 7, 7};
    localparam int OUTPUT_FLOPS [OUTPUT_REGS] = '{160, 128, 160, 192, 128, 160, 136, 96, 96};
    localparam int OUTPUT_STAGE [OUTPUT_REGS] = '{6, 7, 8, 9, 10, 11, 12, 13, 14};
    localparam int LANE_FLOPS [LANE_REGS] = '{48, 24, 28, 112, 112, 112, 140, 119, 96, 96, 44, 4, 21, 21};
    localparam int SHUFFLE_FLOPS [SHUFFLE_REGS] = '{3, 24, 288, 3, 312};
    localparam int SYNDROME_FLOPS [SYNDROME_REGS] = '{7, 24, 24, 2, 720, 3, 1};

    localparam int DECISION_FLOPS = 720;
    localparam int SERIAL_FLOPS = 720;
    localparam int STATUS_FLOPS = 5;

    function automatic string sweep_name(input int r);
        case (r)
            0: return "u_transform spread";
            1: return "u_transform u_hadamard.middle";
            2: return "u_transform u_hadamard.result";
            3: return "u_transform normalized";
            4: return "u_running product";
            5: return "u_running result_q";
            default: return "u_running operand_q";
        endcase
    endfunction

    function automatic string output_name(input int r);
        case (r)
            0: return "u_output product";
            1: return "u_output result_q";
            2: return "u_inverse u_hadamard.middle";
            3: return "u_inverse u_hadamard.result";
            4: return "u_inverse u_log.key_1";
            5: return "u_inverse u_log.level_2, partial_2";
            6: return "u_inverse u_log.level_3, maximum_3";
            7: return "u_inverse u_log.level_4";
            default: return "u_inverse message_q";
        endcase
    endfunction

    function automatic string lane_name(input int r);
        case (r)
            0:  return "word_q";
            1:  return "upper_q";
            2:  return "llr_sign_q, llr_magnitude_q";
            3:  return "cost_q";
            4:  return "sum_q";
            5:  return "posterior_q";
            6:  return "group_min_q, sum_d1_q";
            7:  return "min_q, sum_d2_q";
            8:  return "message_q";
            9:  return "hold_q";
            10: return "group_best_q";
            11: return "decision_q";
            12: return "u_read_address";
            default: return "u_write_address";
        endcase
    endfunction

    function automatic string lane_rule(input int r);
        case (r)
            0:  return "chan_load";
            1:  return "c = 2 mod 4, 6..242";
            2:  return "even c, 6..244";
            3:  return "7..246";
            4:  return "8..247";
            5:  return "odd c, 9..247";
            6:  return "9..248";
            7:  return "10..249";
            8:  return "11..250";
            9:  return "even c, 12..250";
            10: return "even c, 10..248";
            11: return "odd c, 11..249";
            12: return "3..243";
            default: return "12..252";
        endcase
    endfunction

    function automatic string shuffle_name(input int r);
        case (r)
            0: return "rd_en_q";
            1: return "rd_addr_q";
            2: return "rd_data_q";
            3: return "wr_en_q";
            default: return "wr_addr_q, wr_data_q";
        endcase
    endfunction

    function automatic string shuffle_rule(input int r);
        case (r)
            0: return "4..244, not first pass";
            1: return "4..243, not first pass";
            2: return "7..246";
            3: return "13..253";
            default: return "13..252";
        endcase
    endfunction

    function automatic string syndrome_name(input int r);
        case (r)
            0: return "half_q, symbol_q";
            1: return "coefficient_q";
            2: return "product_q";
            3: return "product_valid_q, product_half_q";
            4: return "ring_q";
            5: return "row_nonzero_q";
            default: return "zero_q";
        endcase
    endfunction

    function automatic string syndrome_rule(input int r);
        case (r)
            0: return "clear | update";
            1: return "clear | update";
            2: return "update";
            3: return "update | product_valid_q";
            4: return "clear | product_valid_q";
            5: return "252";
            default: return "253";
        endcase
    endfunction

    function automatic real percent(input real part, input real whole);
        return whole > 0.0 ? 100.0 * part / whole : 0.0;
    endfunction

    // WINDOW
    real start_ns = 0.0;
    real end_ns = 0.0;
    bit  window_set = 1'b0;

    initial begin
        window_set = $value$plusargs("activity_start_ns=%f", start_ns);
        window_set = $value$plusargs("activity_end_ns=%f", end_ns) && window_set;
    end

    // CHECK-NODE SIGNALS
    // Bit s of a tag vector is the valid bit of the edge at stage s, counted from its bank read request.
    wire [14:0] forward_tag [3];
    wire [14:0] backward_tag [3];
    wire [29:0] tag_slot [3];
    wire [2:0]  gap_active;
    wire [2:0]  load_one;
    wire [2:0]  bank_read;
    wire [2:0]  pp_read;
    wire [2:0]  sweep_gate_enable;
    wire [2:0]  output_gate_enable;

    genvar u;
    genvar s;
    generate
        for (u = 0; u < 3; u = u + 1) begin : g_unit
            assign forward_tag[u] = {7'd0, g_row[u].u_cnu.u_control.valid_forward, g_row[u].u_cnu.u_control.issue_forward};
            assign backward_tag[u] = {g_row[u].u_cnu.u_control.valid_backward, g_row[u].u_cnu.u_control.issue_backward};
            assign tag_slot[u][1:0] = g_row[u].u_cnu.u_control.slot;
            for (s = 1; s < 15; s = s + 1) begin : g_stage
                assign tag_slot[u][2*s+1:2*s] = g_row[u].u_cnu.u_control.tag_address[s][7:6];
            end
            assign gap_active[u] = g_row[u].u_cnu.u_control.gap_active;
            assign load_one[u] = g_row[u].u_cnu.u_control.load_one;
            assign bank_read[u] = g_row[u].u_bank.rd_en;
            assign pp_read[u] = g_row[u].u_cnu.u_memory.en & ~g_row[u].u_cnu.u_memory.we;
`ifdef GATED
            assign sweep_gate_enable[u] = g_row[u].u_cnu.u_sweep_gate.enable;
            assign output_gate_enable[u] = g_row[u].u_cnu.u_output_gate.enable;
`else
            assign sweep_gate_enable[u] = 1'b0;
            assign output_gate_enable[u] = 1'b0;
`endif
        end
    endgenerate

    // VARIABLE-NODE SIGNALS
    wire       vn_window = u_variable_nodes.start | u_variable_nodes.busy_q | u_variable_nodes.done_q;
    wire [7:0] vn_cycle = u_variable_nodes.start ? 8'd0 : u_variable_nodes.count_q;
    wire [2:0] chan_load = u_variable_nodes.chan_load;
    wire [2:0] lane_reading;
    wire [2:0] lane_writing;
    wire [2:0] lane_gate_enable;

    genvar l;
    generate
        for (l = 0; l < 3; l = l + 1) begin : g_lane_signals
            assign lane_reading[l] = u_variable_nodes.g_lane[l].u_lane.u_read_address.active_q;
            assign lane_writing[l] = u_variable_nodes.g_lane[l].u_lane.u_write_address.active_q;
`ifdef GATED
            assign lane_gate_enable[l] = u_variable_nodes.g_lane[l].u_lane_gate.enable;
`else
            assign lane_gate_enable[l] = 1'b0;
`endif
        end
    endgenerate

    // OUTPUT BUFFER SIGNALS
    wire take = u_output_buffer.take;
    wire beat = u_output_buffer.beat;
    wire full = u_output_buffer.full_q;
    wire decision_write = u_output_buffer.dec_wr_en;

    // COUNTERS
    longint cycles = 0;
    longint cn_cycles = 0;
    longint vn_cycles = 0;
    longint both_cycles = 0;
    longint cn_phases = 0;
    longint vn_phases = 0;
    longint frames = 0;
    longint iterations = 0;
    bit     cn_phase_seen = 1'b0;

    longint sweep_window [3] = '{0, 0, 0};
    longint backward_window [3] = '{0, 0, 0};
    longint stage_forward [3][15];
    longint stage_backward [3][15];
    longint stage_read [3][15];      // forward tags, and backward tags of slots 1 to 3
    longint result_used [3] = '{0, 0, 0};
    longint bank_reads [3] = '{0, 0, 0};
    longint pp_reads [3] = '{0, 0, 0};

    longint lane_used [LANE_REGS];
    longint shuffle_used [SHUFFLE_REGS];
    longint syndrome_used [SYNDROME_REGS];
    longint updates = 0;

    longint decision_cycles = 0;
    longint decisions_this_phase = 0;
    longint decisions_used = 0;
    longint serial_window = 0;
    longint serial_loads = 0;
    longint serial_used = 0;
    longint takes = 0;
    longint input_reads = 0;

    longint timing_errors = 0;       // an event off the cycle that the counters assume
    longint gate_errors [13];        // enable off its window condition, by gate

    initial begin
        for (int i = 0; i < 3; i++) begin
            for (int j = 0; j < 15; j++) begin
                stage_forward[i][j] = 0;
                stage_backward[i][j] = 0;
                stage_read[i][j] = 0;
            end
        end
        for (int i = 0; i < LANE_REGS; i++) lane_used[i] = 0;
        for (int i = 0; i < SHUFFLE_REGS; i++) shuffle_used[i] = 0;
        for (int i = 0; i < SYNDROME_REGS; i++) syndrome_used[i] = 0;
        for (int i = 0; i < 13; i++) gate_errors[i] = 0;
    end

    function automatic bit between(input int c, input int first, input int last);
        return c >= first && c <= last;
    endfunction

    function automatic int ones(input logic [2:0] bits);
        return int'(bits[0]) + int'(bits[1]) + int'(bits[2]);
    endfunction

    // SAMPLING
    // Every condition is read before the edge, so it tells whether the edge loads a used value.
    always @(posedge clk) begin
        bit     in_window;
        bit     sweep;
        bit     backward;
        bit     phase_event;
        bit     update;
        int     c;
        logic [1:0] slot;

        in_window = window_set && ($realtime >= start_ns) && ($realtime < end_ns);
        c = int'(vn_cycle);
        update = u_variable_nodes.update;

        // gate enables, in every cycle of the run
`ifdef GATED
        for (int i = 0; i < 3; i++) begin
            sweep = forward_tag[i][0] | backward_tag[i][0] | gap_active[i] | (|forward_tag[i][7:1]) | (|backward_tag[i][14:1]);
            backward = backward_tag[i][0] | (|backward_tag[i][14:1]);
            if (sweep_gate_enable[i] !== sweep) gate_errors[i]++;
            if (output_gate_enable[i] !== backward) gate_errors[3 + i]++;
            if (lane_gate_enable[i] !== vn_window) gate_errors[6 + i]++;
        end
        if (u_variable_nodes.u_shuffle_gate.enable !== vn_window) gate_errors[9]++;
        if (u_variable_nodes.u_syndrome_gate.enable !== vn_window) gate_errors[10]++;
        if (u_output_buffer.u_decision_gate.enable !== decision_write) gate_errors[11]++;
        if (u_output_buffer.u_serial_gate.enable !== (take | full)) gate_errors[12]++;
`endif

        // The running product loads ONE for the memory in the cycle of the first forward issue.
        for (int i = 0; i < 3; i++) begin
            if (load_one[i] && !forward_tag[i][0]) timing_errors++;
        end

        // phase timing behind the variable-node counters
        if (vn_window) begin
            if ((lane_reading != 3'b000 && lane_reading != 3'b111) || (lane_reading[0] != between(c, 4, 243))) timing_errors++;
            if ((lane_writing != 3'b000 && lane_writing != 3'b111) || (lane_writing[0] != between(c, 13, 252))) timing_errors++;
            if (chan_load != 3'b000 && !between(c, 3, 241)) timing_errors++;
            if (update != (between(c, 12, 250) && c % 2 == 0)) timing_errors++;
            if (u_variable_nodes.u_syndrome.product_valid_q != (between(c, 13, 251) && c % 2 == 1)) timing_errors++;
            if (u_variable_nodes.u_shuffle.rd_en_q != 3'b000 && (u_variable_nodes.first_q || !between(c, 5, 244))) timing_errors++;
            if (u_variable_nodes.u_shuffle.wr_en_q != 3'b000 && !between(c, 14, 253)) timing_errors++;
            if (c >= 1 && u_variable_nodes.phase_q != c[1:0]) timing_errors++;
        end else begin
            phase_event = (lane_reading != 3'b000) || (lane_writing != 3'b000) || (chan_load != 3'b000) || update
                        || u_variable_nodes.u_syndrome.product_valid_q
                        || (u_variable_nodes.u_shuffle.rd_en_q != 3'b000) || (u_variable_nodes.u_shuffle.wr_en_q != 3'b000);
            if (phase_event) timing_errors++;
        end

        if (u_variable_nodes.start) decisions_this_phase = 0;

        if (in_window) begin
            cycles++;

            // phases and frames
            if (u_sequencer.cn_phase) cn_cycles++;
            if (vn_window) vn_cycles++;
            if (u_sequencer.cn_phase && vn_window) both_cycles++;
            if (u_sequencer.cn_phase && !cn_phase_seen) cn_phases++;
            if (u_variable_nodes.start) vn_phases++;
            if (u_sequencer.copy) begin
                frames++;
                iterations += u_sequencer.copy_status[3:0];
            end

            // check-node units
            for (int i = 0; i < 3; i++) begin
                sweep = forward_tag[i][0] | backward_tag[i][0] | gap_active[i] | (|forward_tag[i][7:1]) | (|backward_tag[i][14:1]);
                backward = backward_tag[i][0] | (|backward_tag[i][14:1]);
                if (sweep) sweep_window[i]++;
                if (backward) backward_window[i]++;
                for (int j = 0; j < 15; j++) begin
                    slot = tag_slot[i][2*j +: 2];
                    if (forward_tag[i][j]) stage_forward[i][j]++;
                    if (backward_tag[i][j]) stage_backward[i][j]++;
                    if (forward_tag[i][j] || (backward_tag[i][j] && slot != 2'd0)) stage_read[i][j]++;
                end
                if (forward_tag[i][7] || load_one[i]) result_used[i]++;
                if (bank_read[i]) bank_reads[i]++;
                if (pp_read[i]) pp_reads[i]++;
            end

            // variable nodes, by cycle c of the phase (the start pulse is cycle 0)
            if (vn_window) begin
                lane_used[0] += ones(chan_load);
                lane_used[1] += 3 * int'(c % 4 == 2 && between(c, 6, 242));
                lane_used[2] += 3 * int'(c % 2 == 0 && between(c, 6, 244));
                lane_used[3] += 3 * int'(between(c, 7, 246));
                lane_used[4] += 3 * int'(between(c, 8, 247));
                lane_used[5] += 3 * int'(c % 2 == 1 && between(c, 9, 247));
                lane_used[6] += 3 * int'(between(c, 9, 248));
                lane_used[7] += 3 * int'(between(c, 10, 249));
                lane_used[8] += 3 * int'(between(c, 11, 250));
                lane_used[9] += 3 * int'(c % 2 == 0 && between(c, 12, 250));
                lane_used[10] += 3 * int'(c % 2 == 0 && between(c, 10, 248));
                lane_used[11] += 3 * int'(c % 2 == 1 && between(c, 11, 249));
                lane_used[12] += 3 * int'(between(c, 3, 243));
                lane_used[13] += 3 * int'(between(c, 12, 252));

                shuffle_used[0] += int'(!u_variable_nodes.first_q && between(c, 4, 244));
                shuffle_used[1] += int'(!u_variable_nodes.first_q && between(c, 4, 243));
                shuffle_used[2] += int'(between(c, 7, 246));
                shuffle_used[3] += int'(between(c, 13, 253));
                shuffle_used[4] += int'(between(c, 13, 252));

                syndrome_used[0] += int'(u_variable_nodes.start || update);
                syndrome_used[1] += int'(u_variable_nodes.start || update);
                syndrome_used[2] += int'(update);
                syndrome_used[3] += int'(update || u_variable_nodes.u_syndrome.product_valid_q);
                syndrome_used[4] += int'(u_variable_nodes.start || u_variable_nodes.u_syndrome.product_valid_q);
                syndrome_used[5] += int'(c == 252);
                syndrome_used[6] += int'(c == 253);
            end
            if (update) updates++;

            // output buffer
            // Only the decisions of the last phase before a copy reach the serializer.
            if (decision_write) begin
                decision_cycles++;
                decisions_this_phase++;
            end
            if (take) begin
                takes++;
                decisions_used += decisions_this_phase;
            end
            if (take || full) serial_window++;
            if (take || beat) serial_loads++;
            if (take || (beat && !u_output_buffer.last_q)) serial_used++;
            if (u_input_buffer.u_half_0.en && !u_input_buffer.u_half_0.we) input_reads++;
            if (u_input_buffer.u_half_1.en && !u_input_buffer.u_half_1.we) input_reads++;
        end
        cn_phase_seen = u_sequencer.cn_phase;
    end

`ifdef GATED
    // GATED CLOCK EDGES
    longint sweep_edges [3] = '{0, 0, 0};
    longint output_edges [3] = '{0, 0, 0};
    longint lane_edges [3] = '{0, 0, 0};
    longint shuffle_edges = 0;
    longint syndrome_edges = 0;
    longint decision_edges = 0;
    longint serial_edges = 0;

    function automatic bit window_now();
        return window_set && ($realtime >= start_ns) && ($realtime < end_ns);
    endfunction

    always @(posedge g_row[0].u_cnu.sweep_clk) if (window_now()) sweep_edges[0]++;
    always @(posedge g_row[1].u_cnu.sweep_clk) if (window_now()) sweep_edges[1]++;
    always @(posedge g_row[2].u_cnu.sweep_clk) if (window_now()) sweep_edges[2]++;
    always @(posedge g_row[0].u_cnu.output_clk) if (window_now()) output_edges[0]++;
    always @(posedge g_row[1].u_cnu.output_clk) if (window_now()) output_edges[1]++;
    always @(posedge g_row[2].u_cnu.output_clk) if (window_now()) output_edges[2]++;
    always @(posedge u_variable_nodes.g_lane[0].lane_clk) if (window_now()) lane_edges[0]++;
    always @(posedge u_variable_nodes.g_lane[1].lane_clk) if (window_now()) lane_edges[1]++;
    always @(posedge u_variable_nodes.g_lane[2].lane_clk) if (window_now()) lane_edges[2]++;
    always @(posedge u_variable_nodes.shuffle_clk) if (window_now()) shuffle_edges++;
    always @(posedge u_variable_nodes.syndrome_clk) if (window_now()) syndrome_edges++;
    always @(posedge u_output_buffer.decision_clk) if (window_now()) decision_edges++;
    always @(posedge u_output_buffer.serial_clk) if (window_now()) serial_edges++;
`endif

    // REPORT
    final begin
        real    whole;
        real    weighted;
        real    valid_weighted;
        real    flops;
        real    share;
        longint errors;
        longint count;

        whole = real'(cycles);
        errors = timing_errors;
        for (int g = 0; g < 13; g++) errors += gate_errors[g];

        $display("ACTIVITY BEGIN");
        $display("Window %.3f ns to %.3f ns, %0d core clock cycles", start_ns, end_ns, cycles);
        $display("");
        $display("DECODE");
        $display("  frames decoded                 %0d", frames);
        $display("  iterations                     %0d, %.2f a frame", iterations, frames > 0 ? real'(iterations) / frames : 0.0);
        $display("  check-node phases              %0d, %.1f cycles each", cn_phases, cn_phases > 0 ? real'(cn_cycles) / cn_phases : 0.0);
        $display("  variable-node phases           %0d, %.1f cycles each", vn_phases, vn_phases > 0 ? real'(vn_cycles) / vn_phases : 0.0);
        $display("  cycles an iteration            %.1f (check-node and variable-node phase)",
                 (cn_phases > 0 ? real'(cn_cycles) / cn_phases : 0.0) + (vn_phases > 0 ? real'(vn_cycles) / vn_phases : 0.0));
        $display("  check-node phase share         %6.2f %%", percent(cn_cycles, whole));
        $display("  variable-node phase share      %6.2f %%", percent(vn_cycles, whole));
        $display("  idle share                     %6.2f %%", percent(cycles - cn_cycles - vn_cycles + both_cycles, whole));
        $display("  overlap cycles                 %0d", both_cycles);

        $display("");
        $display("GROUPS                                    flops   window %%     tight %%   used %%");
        for (int i = 0; i < 3; i++) begin
            weighted = 0.0;
            valid_weighted = 0.0;
            flops = 0.0;
            for (int r = 0; r < SWEEP_REGS; r++) begin
                flops += SWEEP_FLOPS[r];
                valid_weighted += SWEEP_FLOPS[r] * real'(stage_forward[i][SWEEP_STAGE[r]] + stage_backward[i][SWEEP_STAGE[r]]);
                if (r == 5) count = result_used[i];
                else if (r == 6) count = stage_forward[i][5] + stage_backward[i][5];
                else count = stage_read[i][SWEEP_STAGE[r]];
                weighted += SWEEP_FLOPS[r] * real'(count);
            end
            $display("  g_row[%0d] transform, running          %5.0f   %8.2f   %11.2f   %6.2f", i, flops,
                     percent(sweep_window[i], whole), percent(valid_weighted, flops * whole), percent(weighted, flops * whole));
        end
        for (int i = 0; i < 3; i++) begin
            weighted = 0.0;
            flops = 0.0;
            for (int r = 0; r < OUTPUT_REGS; r++) begin
                flops += OUTPUT_FLOPS[r];
                weighted += OUTPUT_FLOPS[r] * real'(stage_backward[i][OUTPUT_STAGE[r]]);
            end
            $display("  g_row[%0d] output, inverse             %5.0f   %8.2f   %11.2f   %6.2f", i, flops,
                     percent(backward_window[i], whole), percent(weighted, flops * whole), percent(weighted, flops * whole));
        end

        weighted = 0.0;
        flops = 0.0;
        for (int r = 0; r < LANE_REGS; r++) begin
            flops += 3 * LANE_FLOPS[r];
            weighted += LANE_FLOPS[r] * real'(lane_used[r]);
        end
        $display("  u_variable_nodes lanes                %5.0f   %8.2f   %11s   %6.2f", flops, percent(vn_cycles, whole), "-",
                 percent(weighted, flops * whole));
        weighted = 0.0;
        flops = 0.0;
        for (int r = 0; r < SHUFFLE_REGS; r++) begin
            flops += SHUFFLE_FLOPS[r];
            weighted += SHUFFLE_FLOPS[r] * real'(shuffle_used[r]);
        end
        $display("  u_variable_nodes u_shuffle            %5.0f   %8.2f   %11s   %6.2f", flops, percent(vn_cycles, whole), "-",
                 percent(weighted, flops * whole));
        weighted = 0.0;
        flops = 0.0;
        for (int r = 0; r < SYNDROME_REGS; r++) begin
            flops += SYNDROME_FLOPS[r];
            weighted += SYNDROME_FLOPS[r] * real'(syndrome_used[r]);
        end
        $display("  u_variable_nodes u_syndrome           %5.0f   %8.2f   %11s   %6.2f", flops, percent(vn_cycles, whole), "-",
                 percent(weighted, flops * whole));
        $display("  u_output_buffer decision_q            %5d   %8.2f   %11.2f   %6.2f", DECISION_FLOPS, percent(decision_cycles, whole),
                 percent(decision_cycles, 180.0 * whole), percent(decisions_used, 180.0 * whole));
        $display("  u_output_buffer serial_q, status_q    %5d   %8.2f   %11.2f   %6.2f", SERIAL_FLOPS + STATUS_FLOPS,
                 percent(serial_window, whole), percent(serial_loads, whole),
                 percent(SERIAL_FLOPS * real'(serial_used) + STATUS_FLOPS * real'(takes), (SERIAL_FLOPS + STATUS_FLOPS) * whole));

        $display("");
        $display("CHECK-NODE STAGES (mean of the three units)");
        $display("  stage  register                             flops   forward %%   backward %%   used %%");
        for (int r = 0; r < SWEEP_REGS; r++) begin
            real forward_share;
            real backward_share;
            real used_share;
            forward_share = 0.0;
            backward_share = 0.0;
            used_share = 0.0;
            for (int i = 0; i < 3; i++) begin
                forward_share += percent(stage_forward[i][SWEEP_STAGE[r]], whole) / 3.0;
                backward_share += percent(stage_backward[i][SWEEP_STAGE[r]], whole) / 3.0;
                if (r == 5) used_share += percent(result_used[i], whole) / 3.0;
                else if (r == 6) used_share += percent(stage_forward[i][5] + stage_backward[i][5], whole) / 3.0;
                else used_share += percent(stage_read[i][SWEEP_STAGE[r]], whole) / 3.0;
            end
            $display("  %5d  %-35s  %5d   %9.2f   %10.2f   %6.2f", SWEEP_STAGE[r], sweep_name(r), SWEEP_FLOPS[r],
                     forward_share, backward_share, used_share);
        end
        for (int r = 0; r < OUTPUT_REGS; r++) begin
            real forward_share;
            real backward_share;
            forward_share = 0.0;
            backward_share = 0.0;
            for (int i = 0; i < 3; i++) begin
                forward_share += percent(stage_forward[i][OUTPUT_STAGE[r]], whole) / 3.0;
                backward_share += percent(stage_backward[i][OUTPUT_STAGE[r]], whole) / 3.0;
            end
            $display("  %5d  %-35s  %5d   %9.2f   %10.2f   %6.2f", OUTPUT_STAGE[r], output_name(r), OUTPUT_FLOPS[r],
                     forward_share, backward_share, backward_share);
        end

        $display("");
        $display("VARIABLE-NODE REGISTERS (cycle c of the phase, start pulse at 0)");
        $display("  register                                     flops   used loads                used %%");
        for (int r = 0; r < LANE_REGS; r++) begin
            $display("  %-43s  %5d   %-24s  %6.2f", {"lanes ", lane_name(r)}, 3 * LANE_FLOPS[r], lane_rule(r),
                     percent(lane_used[r], 3.0 * whole));
        end
        for (int r = 0; r < SHUFFLE_REGS; r++) begin
            $display("  %-43s  %5d   %-24s  %6.2f", {"u_shuffle ", shuffle_name(r)}, SHUFFLE_FLOPS[r], shuffle_rule(r),
                     percent(shuffle_used[r], whole));
        end
        for (int r = 0; r < SYNDROME_REGS; r++) begin
            $display("  %-43s  %5d   %-24s  %6.2f", {"u_syndrome ", syndrome_name(r)}, SYNDROME_FLOPS[r], syndrome_rule(r),
                     percent(syndrome_used[r], whole));
        end

        $display("");
        $display("UNGATED REGISTERS");
        $display("  u_variable_nodes.u_decisions         265 flops, lane1_q and delay_q (244) load on update in %.2f %%, the rest every cycle", percent(updates, whole));
        $display("  g_row[*].u_cnu.u_control             537 flops, every cycle");
        $display("  g_row[*].u_cnu.u_memory              390 flops, read_q every cycle, new data after %.2f %% of cycles (mean of the units)",
                 (percent(pp_reads[0], whole) + percent(pp_reads[1], whole) + percent(pp_reads[2], whole)) / 3.0);
        $display("  g_row[*].u_bank                      297 flops, read_q every cycle, new data after %.2f %% of cycles (mean of the units)",
                 (percent(bank_reads[0], whole) + percent(bank_reads[1], whole) + percent(bank_reads[2], whole)) / 3.0);
        $display("  g_row[*] bank owner                   15 flops, every cycle");
        $display("  u_input_buffer                       179 flops, every cycle, channel reads in %.2f %% of cycles", percent(input_reads, whole));
        $display("  u_variable_nodes control, reader      39 flops, every cycle");
        $display("  u_output_buffer control                7 flops, every cycle");
        $display("  u_sequencer                           75 flops, every cycle");
        $display("  u_mbist                               44 flops, every cycle");

`ifdef GATED
        $display("");
        $display("CLOCK GATES                                 enable errors   gated edges   window cycles");
        for (int g = 0; g < 13; g++) begin
            string  name;
            longint edges;
            longint window;
            case (g)
                0, 1, 2:    begin name = $sformatf("g_row[%0d].u_cnu.u_sweep_gate", g); edges = sweep_edges[g]; window = sweep_window[g]; end
                3, 4, 5:    begin name = $sformatf("g_row[%0d].u_cnu.u_output_gate", g - 3); edges = output_edges[g - 3]; window = backward_window[g - 3]; end
                6, 7, 8:    begin name = $sformatf("u_variable_nodes.g_lane[%0d].u_lane_gate", g - 6); edges = lane_edges[g - 6]; window = vn_cycles; end
                9:          begin name = "u_variable_nodes.u_shuffle_gate"; edges = shuffle_edges; window = vn_cycles; end
                10:         begin name = "u_variable_nodes.u_syndrome_gate"; edges = syndrome_edges; window = vn_cycles; end
                11:         begin name = "u_output_buffer.u_decision_gate"; edges = decision_edges; window = decision_cycles; end
                default:    begin name = "u_output_buffer.u_serial_gate"; edges = serial_edges; window = serial_window; end
            endcase
            if (edges != window) errors++;
            $display("  %-40s  %13d   %11d   %13d", name, gate_errors[g], edges, window);
        end
`endif

        $display("");
        $display("ACTIVITY CYCLES %0d", cycles);
        $display("ACTIVITY TIMING %0d", timing_errors);
        $display("ACTIVITY ERRORS %0d", errors);
        $display("ACTIVITY END");
    end

endmodule

bind ldpc_core activity_probe u_activity_probe (.clk(clk));
