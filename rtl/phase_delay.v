// ---------------------------------------------------------------------------
// phase_delay.v : integer phase delay matched to the envelope
// ---------------------------------------------------------------------------

module phase_delay (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        flush,
    input  wire [15:0] phase_in,
    input  wire        valid_in,
    input  wire [1:0]  int_delay,
    output reg  [15:0] phase_out,
    output reg         phase_valid
);

    // Line tap j holds the input delayed j cycles. With the input register
    // ahead and the output register behind, tap 11 - i gives 13 - i cycles.
    reg  [16*13-1:0] phase_line;
    reg  [12:0]      valid_line;
    wire [16*14-1:0] phase_taps = {phase_line, phase_in};
    wire [13:0]      valid_taps = {valid_line, valid_in};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase_line <= {16*13{1'b0}};
            valid_line <= 13'd0;
        end else begin
            phase_line <= phase_taps[16*13-1:0];
            valid_line <= flush ? 13'd0 : valid_taps[12:0];
        end
    end

    // Tap select
    reg [15:0] selected_phase;
    reg        selected_valid;

    always @* begin
        case (int_delay)
            2'b01:   {selected_valid, selected_phase} = {valid_taps[10], phase_taps[16*10 +: 16]};
            2'b00:   {selected_valid, selected_phase} = {valid_taps[11], phase_taps[16*11 +: 16]};
            2'b11:   {selected_valid, selected_phase} = {valid_taps[12], phase_taps[16*12 +: 16]};
            default: {selected_valid, selected_phase} = {valid_taps[13], phase_taps[16*13 +: 16]};
        endcase
    end

    wire out_valid = selected_valid & ~flush;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase_out   <= 16'd0;
            phase_valid <= 1'b0;
        end else begin
            phase_out   <= out_valid ? selected_phase : 16'd0;
            phase_valid <= out_valid;
        end
    end

endmodule
