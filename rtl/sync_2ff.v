// ---------------------------------------------------------------------------
// sync_2ff.v : two-flop synchronizer for level signals
// ---------------------------------------------------------------------------

module sync_2ff #(
    parameter WIDTH = 1
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire [WIDTH-1:0] d,
    output wire [WIDTH-1:0] q
);

    reg [WIDTH-1:0] sync_q1;
    reg [WIDTH-1:0] sync_q2;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sync_q1 <= {WIDTH{1'b0}};
            sync_q2 <= {WIDTH{1'b0}};
        end else begin
            sync_q1 <= d;
            sync_q2 <= sync_q1;
        end
    end

    assign q = sync_q2;

endmodule
