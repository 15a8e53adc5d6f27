// ---------------------------------------------------------------------------
// reset_sync.v : asynchronous assert, synchronous release reset
// ---------------------------------------------------------------------------

module reset_sync (
    input  wire clk,
    input  wire rst_in_n,
    input  wire scan_mode,
    output wire rst_out_n
);

    reg rst_sync_q1;
    reg rst_sync_q2;

    always @(posedge clk or negedge rst_in_n) begin
        if (!rst_in_n) begin
            rst_sync_q1 <= 1'b0;
            rst_sync_q2 <= 1'b0;
        end else begin
            rst_sync_q1 <= 1'b1;
            rst_sync_q2 <= rst_sync_q1;
        end
    end

    // Held released in scan mode so that the chains shift through every flop.
    assign rst_out_n = rst_sync_q2 | scan_mode;

endmodule
