// ---------------------------------------------------------------------------
// live_input.v : live-path input register and source select
// ---------------------------------------------------------------------------

module live_input (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        flush,
    input  wire        src_chirp,
    input  wire [11:0] mod_amp,
    input  wire [15:0] mod_phase,
    input  wire        mod_valid,
    input  wire [11:0] chirp_env,
    input  wire [15:0] chirp_phase,
    input  wire        chirp_valid,
    output reg  [11:0] amp_out,
    output reg  [15:0] phase_out,
    output reg         valid_out
);

    wire        sample_valid = (src_chirp ? chirp_valid : mod_valid) & ~flush;
    wire [11:0] sample_amp   = src_chirp ? chirp_env : mod_amp;
    wire [15:0] sample_phase = src_chirp ? chirp_phase : mod_phase;

    // Invalid samples enter as zero so that the filter state is deterministic.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            amp_out   <= 12'd0;
            phase_out <= 16'd0;
            valid_out <= 1'b0;
        end else begin
            amp_out   <= sample_valid ? sample_amp : 12'd0;
            phase_out <= sample_valid ? sample_phase : 16'd0;
            valid_out <= sample_valid;
        end
    end

endmodule
