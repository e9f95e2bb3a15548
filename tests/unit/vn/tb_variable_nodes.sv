`timescale 1ns / 1ps

module tb_variable_nodes;

    localparam integer PHASE_BUDGET = 254;   // initial pass, start to done
    localparam integer DRAIN_BUDGET = 14;    // last bank read to done
    localparam integer TIMEOUT      = 1000;

    reg clk = 1'b0;
    reg rst_n = 1'b0;
    reg start = 1'b0;
    reg first_pass = 1'b0;

    always #3.333 clk = ~clk;

    wire        done;
    wire        syndrome_zero;
    wire        chan_rd_en;
    wire [7:0]  chan_rd_addr;
    reg  [47:0] chan_rd_data;
    wire [2:0]  bank_rd_en;
    wire [7:0]  bank_rd_addr [0:2];
    reg  [95:0] bank_rd_data [0:2];
    wire [2:0]  bank_wr_en;
    wire [7:0]  bank_wr_addr [0:2];
    wire [95:0] bank_wr_data [0:2];
    wire        dec_wr_en;
    wire [7:0]  dec_wr_index;
    wire [3:0]  dec_wr_value;

    ldpc_variable_nodes dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .start         (start),
        .first_pass    (first_pass),
        .done          (done),
        .syndrome_zero (syndrome_zero),
        .chan_rd_en    (chan_rd_en),
        .chan_rd_addr  (chan_rd_addr),
        .chan_rd_data  (chan_rd_data),
        .bank0_rd_en   (bank_rd_en[0]),
        .bank0_rd_addr (bank_rd_addr[0]),
        .bank0_rd_data (bank_rd_data[0]),
        .bank0_wr_en   (bank_wr_en[0]),
        .bank0_wr_addr (bank_wr_addr[0]),
        .bank0_wr_data (bank_wr_data[0]),
        .bank1_rd_en   (bank_rd_en[1]),
        .bank1_rd_addr (bank_rd_addr[1]),
        .bank1_rd_data (bank_rd_data[1]),
        .bank1_wr_en   (bank_wr_en[1]),
        .bank1_wr_addr (bank_wr_addr[1]),
        .bank1_wr_data (bank_wr_data[1]),
        .bank2_rd_en   (bank_rd_en[2]),
        .bank2_rd_addr (bank_rd_addr[2]),
        .bank2_rd_data (bank_rd_data[2]),
        .bank2_wr_en   (bank_wr_en[2]),
        .bank2_wr_addr (bank_wr_addr[2]),
        .bank2_wr_data (bank_wr_data[2]),
        .dec_wr_en     (dec_wr_en),
        .dec_wr_index  (dec_wr_index),
        .dec_wr_value  (dec_wr_value),
        .scan_en       (1'b0)
    );

    // MEMORY MODELS
    // Request in cycle t, data from the read register in cycle t+2.
    reg [95:0] bank_mem [0:2][0:255];
    reg [95:0] bank_out [0:2];
    reg [47:0] chan_mem [0:255];
    reg [47:0] chan_out;

    always @(posedge clk) begin
        for (int r = 0; r < 3; r++) begin
            if (bank_rd_en[r]) bank_out[r] <= bank_mem[r][bank_rd_addr[r]];
            bank_rd_data[r] <= bank_out[r];
            if (bank_wr_en[r]) bank_mem[r][bank_wr_addr[r]] <= bank_wr_data[r];
        end
        if (chan_rd_en) chan_out <= chan_mem[chan_rd_addr];
        chan_rd_data <= chan_out;
    end

    // EXPECTED VALUES
    reg [95:0] bank_expect [0:2][0:255];
    reg [3:0]  dec_expect [0:179];
    reg [3:0]  symbol_expect [0:359];
    reg [3:0]  meta [0:1];
    reg [95:0] words [0:255];

    // MONITORS
    integer cycle;
    integer errors;
    integer start_cycle;
    integer done_cycle;
    integer done_pulses;
    integer read_count   [0:2][0:255];
    integer write_count  [0:2][0:255];
    integer dec_count    [0:179];
    reg [3:0] dec_seen   [0:179];
    integer bank_reads   [0:2];
    integer bank_writes  [0:2];
    integer first_read   [0:2];
    integer last_read    [0:2];
    integer first_write  [0:2];
    integer last_write   [0:2];
    integer chan_reads;
    integer updates;
    reg [3:0] symbol_seen [0:359];

    task automatic report(input string text);
        if (errors < 20) $display("ERROR cycle %0d: %s", cycle, text);
        errors++;
    endtask

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (rst_n) begin
            if ((^{done, chan_rd_en, bank_rd_en, bank_wr_en, dec_wr_en}) === 1'bx)
                report($sformatf("unknown control output %b %b %b %b %b", done, chan_rd_en, bank_rd_en, bank_wr_en, dec_wr_en));
            if (done) begin
                done_pulses++;
                done_cycle = cycle;
            end
            if (chan_rd_en) chan_reads++;
            for (int r = 0; r < 3; r++) begin
                if (bank_rd_en[r]) begin
                    int a;
                    a = bank_rd_addr[r];
                    read_count[r][a]++;
                    bank_reads[r]++;
                    if (first_read[r] < 0) first_read[r] = cycle;
                    last_read[r] = cycle;
                    if (write_count[r][a] != 0)
                        report($sformatf("bank %0d address %0d read after its write", r, a));
                end
                if (bank_wr_en[r]) begin
                    int a;
                    a = bank_wr_addr[r];
                    write_count[r][a]++;
                    bank_writes[r]++;
                    if (first_write[r] < 0) first_write[r] = cycle;
                    last_write[r] = cycle;
                end
            end
            // every decision, parity symbols included, as the lanes pass it on
            if (dut.update) begin
                for (int l = 0; l < 3; l++) begin
                    if (updates < 120) symbol_seen[120 * l + updates] = dut.decisions[4*l +: 4];
                end
                updates++;
            end
            if (dec_wr_en) begin
                if (dec_wr_index >= 180) begin
                    report($sformatf("decision index %0d out of range", dec_wr_index));
                end else begin
                    dec_count[dec_wr_index]++;
                    dec_seen[dec_wr_index] = dec_wr_value;
                end
            end
        end
    end

    // ONE CASE
    task automatic run_case(input string dir, input int index, output bit pass);
        string prefix;
        int errors_before;
        int expect_zero;
        int expect_reads;
        int held;
        reg zero_at_done;

        prefix = $sformatf("%s/case%0d_", dir, index);
        $readmemh({prefix, "chan.hex"}, chan_mem, 0, 179);
        for (int r = 0; r < 3; r++) begin
            $readmemh($sformatf("%sbank%0d_in.hex", prefix, r), words);
            for (int a = 0; a < 256; a++) bank_mem[r][a] = words[a];
            $readmemh($sformatf("%sbank%0d_out.hex", prefix, r), words);
            for (int a = 0; a < 256; a++) bank_expect[r][a] = words[a];
        end
        $readmemh({prefix, "dec.hex"}, dec_expect);
        $readmemh({prefix, "symbols.hex"}, symbol_expect);
        $readmemh({prefix, "meta.hex"}, meta);
        expect_zero = meta[1];
        expect_reads = meta[0] ? 0 : 1;

        errors_before = errors;
        for (int r = 0; r < 3; r++) begin
            for (int a = 0; a < 256; a++) begin
                read_count[r][a] = 0;
                write_count[r][a] = 0;
            end
            bank_reads[r] = 0;
            bank_writes[r] = 0;
            first_read[r] = -1;
            first_write[r] = -1;
            last_read[r] = -1;
            last_write[r] = -1;
        end
        for (int n = 0; n < 180; n++) dec_count[n] = 0;
        chan_reads = 0;
        updates = 0;
        done_pulses = 0;
        done_cycle = -1;

        @(negedge clk);
        start = 1'b1;
        first_pass = meta[0][0];
        start_cycle = cycle;
        @(negedge clk);
        start = 1'b0;
        first_pass = 1'b0;

        while (done_pulses == 0 && cycle - start_cycle < TIMEOUT) @(negedge clk);
        if (done_pulses == 0) begin
            report("no done");
        end else begin
            // syndrome_zero must hold from done to the next start, which
            // follows after 0 to 22 idle cycles
            if (syndrome_zero !== expect_zero[0])
                report($sformatf("syndrome_zero %b, model %0d", syndrome_zero, expect_zero));
            held = 1;
            zero_at_done = syndrome_zero;
            for (int t = 0; t < (index * 7) % 23; t++) begin
                @(negedge clk);
                if (syndrome_zero !== zero_at_done) held = 0;
            end
            if (!held) report("syndrome_zero changed after done");
            if (done_pulses != 1) report($sformatf("done pulsed %0d times", done_pulses));
        end

        // edge words, each written once and read once (not in the first pass)
        for (int r = 0; r < 3; r++) begin
            for (int a = 0; a < 256; a++) begin
                bit is_edge;
                is_edge = (a % 64) < 60;
                if (write_count[r][a] != (is_edge ? 1 : 0))
                    report($sformatf("bank %0d address %0d written %0d times", r, a, write_count[r][a]));
                if (read_count[r][a] != (is_edge ? expect_reads : 0))
                    report($sformatf("bank %0d address %0d read %0d times", r, a, read_count[r][a]));
                if (bank_mem[r][a] !== bank_expect[r][a])
                    report($sformatf("bank %0d address %0d: %h, model %h", r, a, bank_mem[r][a], bank_expect[r][a]));
            end
        end

        // one read and one write a cycle on every bank, each over 240 consecutive cycles
        for (int r = 0; r < 3; r++) begin
            if (bank_writes[r] != 240 || last_write[r] - first_write[r] != 239)
                report($sformatf("bank %0d: %0d writes in cycles %0d..%0d", r, bank_writes[r], first_write[r], last_write[r]));
            if (expect_reads && (bank_reads[r] != 240 || last_read[r] - first_read[r] != 239))
                report($sformatf("bank %0d: %0d reads in cycles %0d..%0d", r, bank_reads[r], first_read[r], last_read[r]));
            if (!expect_reads && bank_reads[r] != 0)
                report($sformatf("bank %0d read %0d times in the first pass", r, bank_reads[r]));
            if (done_cycle <= last_write[r])
                report($sformatf("done in cycle %0d, bank %0d written in cycle %0d", done_cycle, r, last_write[r]));
        end
        if (chan_reads != 180) report($sformatf("%0d channel reads", chan_reads));

        // information decisions
        for (int n = 0; n < 180; n++) begin
            if (dec_count[n] != 1)
                report($sformatf("decision %0d written %0d times", n, dec_count[n]));
            else if (dec_seen[n] !== dec_expect[n])
                report($sformatf("decision %0d: %h, model %h", n, dec_seen[n], dec_expect[n]));
        end

        if (updates != 120) report($sformatf("%0d decision updates", updates));
        for (int v = 0; v < 360; v++) begin
            if (symbol_seen[v] !== symbol_expect[v])
                report($sformatf("symbol %0d decision %h, model %h", v, symbol_seen[v], symbol_expect[v]));
        end

        // cycle budget
        if (done_cycle - start_cycle > PHASE_BUDGET)
            report($sformatf("start to done %0d cycles", done_cycle - start_cycle));
        if (expect_reads && done_cycle - last_read[0] > DRAIN_BUDGET)
            report($sformatf("last read to done %0d cycles", done_cycle - last_read[0]));
        $display("FIGURES case %0d start_to_done %0d last_read_to_done %0d", index,
                 done_cycle - start_cycle, expect_reads ? done_cycle - last_read[0] : -1);

        pass = (errors == errors_before);
    endtask

    // SEQUENCE
    initial begin
        string dir;
        int cases;
        int passed;
        int failed;
        bit pass;

        if (!$value$plusargs("vectors=%s", dir)) begin
            $display("ERROR no +vectors=DIR");
            $finish;
        end
        if (!$value$plusargs("cases=%d", cases)) cases = 0;

        cycle = 0;
        errors = 0;
        passed = 0;
        failed = 0;
        done_pulses = 0;
        chan_reads = 0;
        for (int r = 0; r < 3; r++) begin
            bank_reads[r] = 0;
            bank_writes[r] = 0;
        end

        repeat (3) @(negedge clk);
        if (done !== 1'b0 || chan_rd_en !== 1'b0 || bank_rd_en !== 3'b000 || bank_wr_en !== 3'b000 || dec_wr_en !== 1'b0)
            report("outputs not idle in reset");
        rst_n = 1'b1;
        repeat (3) @(negedge clk);

        for (int index = 0; index < cases; index++) begin
            run_case(dir, index, pass);
            $display("%s variable_nodes case %0d", pass ? "PASS" : "FAIL", index);
            if (pass) passed = passed + 1;
            else failed = failed + 1;
        end

        if (cases == 0) failed++;
        $display("RESULT variable_nodes %0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
