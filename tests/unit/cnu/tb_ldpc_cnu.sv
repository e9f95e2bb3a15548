`timescale 1ns / 1ps

module tb_ldpc_cnu;

    parameter int UNIT = 0;
    parameter int PHASES = 6;

    localparam int CYCLES = 444;                // start to done, exact
    localparam int CYCLE_LIMIT = 460;
    localparam int FORWARD_DRAIN_LIMIT = 12;
    localparam int BACKWARD_DRAIN_LIMIT = 28;
    localparam int TIMEOUT = 2000;
    localparam int WORDS = 256;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        start = 1'b0;
    logic        done;
    logic        bank_rd_en;
    logic [7:0]  bank_rd_addr;
    logic [95:0] bank_rd_data;
    logic        bank_wr_en;
    logic [7:0]  bank_wr_addr;
    logic [95:0] bank_wr_data;
    logic        bist_en = 1'b0;
    logic        bist_men = 1'b0;
    logic        bist_wen = 1'b0;
    logic        bist_ren = 1'b0;
    logic [7:0]  bist_addr = 8'd0;
    logic [63:0] bist_wdata = 64'd0;
    logic        bist_cmp = 1'b0;
    logic [63:0] bist_expect = 64'd0;
    logic        bist_clear = 1'b0;
    logic        bist_fail;

    always #5 clk = ~clk;

    ldpc_cnu #(
        .UNIT (UNIT)
    ) dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .start        (start),
        .done         (done),
        .bank_rd_en   (bank_rd_en),
        .bank_rd_addr (bank_rd_addr),
        .bank_rd_data (bank_rd_data),
        .bank_wr_en   (bank_wr_en),
        .bank_wr_addr (bank_wr_addr),
        .bank_wr_data (bank_wr_data),
        .bist_en      (bist_en),
        .bist_men     (bist_men),
        .bist_wen     (bist_wen),
        .bist_ren     (bist_ren),
        .bist_addr    (bist_addr),
        .bist_wdata   (bist_wdata),
        .bist_cmp     (bist_cmp),
        .bist_expect  (bist_expect),
        .bist_clear   (bist_clear),
        .bist_fail    (bist_fail),
        .scan_en      (1'b0)
    );

    // BANK MODEL, READ LATENCY 2
    logic [95:0] bank [0:WORDS-1];
    logic [95:0] bank_dout;
    logic [95:0] bank_read_q;

    always @(posedge clk) begin
        if (bank_rd_en) begin
            bank_dout <= bank[bank_rd_addr];
        end
        bank_read_q <= bank_dout;
        if (bank_wr_en) begin
            bank[bank_wr_addr] <= bank_wr_data;
        end
    end

    assign bank_rd_data = bank_read_q;

    // VECTORS
    logic [95:0] image_in [0:PHASES*WORDS-1];
    logic [95:0] image_out [0:PHASES*WORDS-1];

    // PHASE MONITOR
    int cycle = 0;
    int phase = 0;
    int errors = 0;
    int forward_reads [WORDS];
    int backward_reads [WORDS];
    int writes [WORDS];
    int read_cycle [WORDS];
    bit backward_started;
    int first_backward_read;
    int last_forward_read;
    int last_pp_write;
    int first_pp_read;
    int last_bank_write;
    int done_cycle;
    int done_pulses;
    int backward_drain;
    int mismatches;

    function automatic bit edge_valid(input logic [7:0] address);
        return address[5:0] < 6'd60;
    endfunction

    task automatic fail(input string text);
        errors++;
        if (errors <= 12) begin
            $display("ERROR unit %0d phase %0d cycle %0d: %s", UNIT, phase, cycle, text);
        end
    endtask

    task automatic clear_phase();
        for (int a = 0; a < WORDS; a++) begin
            forward_reads[a] = 0;
            backward_reads[a] = 0;
            writes[a] = 0;
            read_cycle[a] = -1;
        end
        backward_started = 1'b0;
        first_backward_read = -1;
        last_forward_read = -1;
        last_pp_write = -1;
        first_pp_read = -1;
        last_bank_write = -1;
        done_cycle = -1;
        done_pulses = 0;
        backward_drain = 0;
        mismatches = 0;
    endtask

    always @(posedge clk) begin
        cycle <= cycle + 1;

        if (rst_n && bank_rd_en) begin
            if (!edge_valid(bank_rd_addr)) begin
                fail($sformatf("read of unused address %0d", bank_rd_addr));
            end
            if (bank_rd_addr[7:6] == 2'd3 && !backward_started) begin
                backward_started = 1'b1;
                first_backward_read = cycle;
            end
            if (!backward_started) begin
                forward_reads[bank_rd_addr]++;
                last_forward_read = cycle;
            end else begin
                backward_reads[bank_rd_addr]++;
                read_cycle[bank_rd_addr] = cycle;
            end
        end

        if (rst_n && bank_wr_en) begin
            if (!edge_valid(bank_wr_addr)) begin
                fail($sformatf("write to unused address %0d", bank_wr_addr));
            end
            if (bank_rd_en && bank_rd_addr == bank_wr_addr) begin
                fail($sformatf("read and write of address %0d in one cycle", bank_wr_addr));
            end
            writes[bank_wr_addr]++;
            if (writes[bank_wr_addr] > 1) begin
                fail($sformatf("address %0d written twice", bank_wr_addr));
            end
            if (bank_wr_data !== image_out[phase*WORDS+bank_wr_addr]) begin
                mismatches++;
                fail($sformatf("address %0d (slot %0d check %0d) wrote %024h, expected %024h",
                               bank_wr_addr, bank_wr_addr[7:6], bank_wr_addr[5:0], bank_wr_data,
                               image_out[phase*WORDS+bank_wr_addr]));
            end
            if (read_cycle[bank_wr_addr] >= 0 && cycle - read_cycle[bank_wr_addr] > backward_drain) begin
                backward_drain = cycle - read_cycle[bank_wr_addr];
            end
            last_bank_write = cycle;
        end

        if (rst_n && dut.u_memory.en) begin
            if (dut.u_memory.we) begin
                if (backward_started) begin
                    fail("partial-product write during the backward sweep");
                end
                last_pp_write = cycle;
            end else if (first_pp_read < 0) begin
                first_pp_read = cycle;
            end
        end

        if (rst_n && done) begin
            done_pulses++;
            done_cycle = cycle;
            if (cycle != last_bank_write + 1) begin
                fail($sformatf("done %0d cycles after the last bank write", cycle - last_bank_write));
            end
        end
    end

    // PHASE CHECKS
    task automatic check_phase(input int start_cycle);
        int cycles;
        int forward_drain;

        for (int a = 0; a < WORDS; a++) begin
            if (edge_valid(a[7:0])) begin
                if (writes[a] != 1) begin
                    fail($sformatf("address %0d written %0d times", a, writes[a]));
                end
                if (a < 192 && forward_reads[a] != 1) begin
                    fail($sformatf("address %0d read %0d times in the forward sweep", a, forward_reads[a]));
                end
                if (a >= 192 && forward_reads[a] != 0) begin
                    fail($sformatf("slot 3 address %0d read in the forward sweep", a));
                end
                if (a >= 64 && backward_reads[a] != 1) begin
                    fail($sformatf("address %0d read %0d times in the backward sweep", a, backward_reads[a]));
                end
                if (backward_reads[a] > 1) begin
                    fail($sformatf("address %0d read twice in the backward sweep", a));
                end
            end
        end

        cycles = done_cycle - start_cycle;
        forward_drain = last_pp_write - last_forward_read;
        if (done_pulses != 1) begin
            fail($sformatf("%0d done pulses", done_pulses));
        end
        if (cycles != CYCLES || cycles > CYCLE_LIMIT) begin
            fail($sformatf("start to done %0d cycles, expected %0d", cycles, CYCLES));
        end
        if (forward_drain > FORWARD_DRAIN_LIMIT) begin
            fail($sformatf("forward drain %0d cycles", forward_drain));
        end
        if (backward_drain > BACKWARD_DRAIN_LIMIT) begin
            fail($sformatf("backward drain %0d cycles", backward_drain));
        end
        if (first_backward_read <= last_pp_write || first_pp_read <= last_pp_write) begin
            fail($sformatf("backward sweep at cycle %0d, last forward write at %0d",
                           first_backward_read, last_pp_write));
        end
        $display("FIGURES unit %0d phase %0d: start to done %0d, forward drain %0d, backward drain %0d, mismatches %0d",
                 UNIT, phase, cycles, forward_drain, backward_drain, mismatches);
    endtask

    // BIST PATH
    // Writes a word through the BIST port of both macros, reads it back with the right and
    // a wrong expectation, and clears the sticky flag.
    task automatic bist_access(input logic write, input logic [7:0] address, input logic [63:0] data);
        bist_men = 1'b1;
        bist_wen = write;
        bist_ren = ~write;
        bist_addr = address;
        bist_wdata = data;
        @(negedge clk);
        bist_men = 1'b0;
        bist_wen = 1'b0;
        bist_ren = 1'b0;
    endtask

    task automatic bist_compare(input logic [63:0] expect_word);
        @(negedge clk);
        bist_cmp = 1'b1;
        bist_expect = expect_word;
        @(negedge clk);
        bist_cmp = 1'b0;
    endtask

    task automatic check_bist();
        bist_en = 1'b1;
        bist_clear = 1'b1;
        @(negedge clk);
        bist_clear = 1'b0;
        bist_access(1'b1, 8'd37, 64'h5a5a_0ff0_c33c_a5a5);
        bist_access(1'b0, 8'd37, 64'd0);
        bist_compare(64'h5a5a_0ff0_c33c_a5a5);
        if (bist_fail !== 1'b0) begin
            fail("BIST flags a good read");
        end
        bist_access(1'b0, 8'd37, 64'd0);
        bist_compare(64'h5a5a_0ff0_c33c_a5a4);
        if (bist_fail !== 1'b1) begin
            fail("BIST misses a wrong read");
        end
        bist_clear = 1'b1;
        @(negedge clk);
        bist_clear = 1'b0;
        if (bist_fail !== 1'b0) begin
            fail("BIST flag does not clear");
        end
        bist_en = 1'b0;
        @(negedge clk);
    endtask

    // STIMULUS
    initial begin
        string directory;
        int phase_errors;
        int passed;
        int failed;
        int start_cycle;
        int waited;

        passed = 0;
        failed = 0;
        if (!$value$plusargs("vectors=%s", directory)) begin
            $display("ERROR no +vectors=DIRECTORY");
            $display("RESULT unit %0d passed 0 failed 1", UNIT);
            $finish;
        end
        $readmemh({directory, "/bank_in.hex"}, image_in);
        $readmemh({directory, "/bank_out.hex"}, image_out);
        if ($isunknown(image_in[PHASES*WORDS-1]) || $isunknown(image_out[PHASES*WORDS-1])) begin
            $display("ERROR vectors in %s are missing or short", directory);
            $display("RESULT unit %0d passed 0 failed 1", UNIT);
            $finish;
        end

        repeat (4) @(negedge clk);
        if ($isunknown({done, bank_rd_en, bank_rd_addr, bank_wr_en, bank_wr_addr, bist_fail})) begin
            fail("control output unknown in reset");
        end
        rst_n = 1'b1;
        repeat (3) @(negedge clk);
        if ($isunknown({done, bank_rd_en, bank_rd_addr, bank_wr_en, bank_wr_addr, bist_fail})) begin
            fail("control output unknown after reset");
        end
        if (errors == 0) begin
            passed++;
            $display("PASS unit %0d reset", UNIT);
        end else begin
            failed++;
            $display("FAIL unit %0d reset", UNIT);
        end

        for (phase = 0; phase < PHASES; phase++) begin
            phase_errors = errors;
            for (int a = 0; a < WORDS; a++) begin
                bank[a] = image_in[phase*WORDS+a];
            end
            clear_phase();

            start = 1'b1;
            start_cycle = cycle;
            @(negedge clk);
            start = 1'b0;

            waited = 0;
            while (!done && waited < TIMEOUT) begin
                @(negedge clk);
                waited++;
            end
            if (!done) begin
                fail("no done");
            end
            @(negedge clk);
            check_phase(start_cycle);

            if (errors == phase_errors) begin
                passed++;
                $display("PASS unit %0d phase %0d", UNIT, phase);
            end else begin
                failed++;
                $display("FAIL unit %0d phase %0d", UNIT, phase);
            end

            // back-to-back and gapped starts
            repeat (phase % 4) @(negedge clk);
        end

        phase_errors = errors;
        check_bist();
        if (errors == phase_errors) begin
            passed++;
            $display("PASS unit %0d BIST path", UNIT);
        end else begin
            failed++;
            $display("FAIL unit %0d BIST path", UNIT);
        end

        $display("RESULT unit %0d passed %0d failed %0d", UNIT, passed, failed);
        $finish;
    end

endmodule
