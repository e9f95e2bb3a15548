// Event counter that replays events as two-cycle pulses for the aclk domain.
module ldpc_seq_event #(
    parameter WIDTH = 4
) (
    input  wire       clk,
    input  wire       rst_n,
    input  wire [1:0] add,        // events this cycle
    output wire       pulse,
    output wire       pending,
    output wire       queued,     // events not yet started
    output wire       almost_full
);

    localparam [WIDTH-1:0] MAXIMUM = {WIDTH{1'b1}};

    reg [WIDTH-1:0] count_q;
    reg [1:0]       phase_q;      // 1 and 2 high, 3 and 0 low
    reg             pulse_q;

    wire start = (phase_q == 2'd0) && (count_q != {WIDTH{1'b0}});

    wire [WIDTH+1:0] count_sum = {2'b00, count_q} + {{WIDTH{1'b0}}, add} - {{WIDTH+1{1'b0}}, start};

    wire [1:0] phase_next = (phase_q != 2'd0 || start) ? phase_q + 2'd1 : 2'd0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count_q <= {WIDTH{1'b0}};
            phase_q <= 2'd0;
            pulse_q <= 1'b0;
        end else begin
            if (count_sum > {2'b00, MAXIMUM}) begin
                count_q <= MAXIMUM;
            end else begin
                count_q <= count_sum[WIDTH-1:0];
            end
            phase_q <= phase_next;
            pulse_q <= (phase_next == 2'd1) || (phase_next == 2'd2);
        end
    end

    assign pulse = pulse_q;
    assign pending = (count_q != {WIDTH{1'b0}}) || (phase_q != 2'd0);
    assign queued = (count_q != {WIDTH{1'b0}});
    assign almost_full = (count_q >= MAXIMUM - 3);

endmodule
