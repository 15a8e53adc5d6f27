// ---------------------------------------------------------------------------
// chirp_gen.v : stepped-frequency chirp in polar form
// ---------------------------------------------------------------------------

module chirp_gen (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        enable,
    input  wire        restart,
    input  wire        step,
    input  wire [8:0]  start_bin,
    input  wire [8:0]  step_bin,
    input  wire [11:0] amp,
    input  wire [15:0] centre_phase,
    output reg  [11:0] env_out,
    output reg  [15:0] phase_out,
    output reg         valid_out,
    output wire        busy
);

    // -----------------------------------------------------------------------
    // Sweep phase accumulator
    // -----------------------------------------------------------------------

    reg [8:0] bin;
    reg [8:0] turn;
    reg       theta_valid;

    // theta moves in steps of bin << 7, so its low seven bits stay zero and
    // only the upper nine are kept. Each tone then falls on an FFT bin of a
    // 512-sample frame.
    wire [15:0] theta = {turn, 7'd0};
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bin         <= 9'd0;
            turn        <= 9'd0;
            theta_valid <= 1'b0;
        end else if (enable) begin
            theta_valid <= 1'b1;
            if (restart) begin
                bin  <= start_bin;
                turn <= 9'd0;
            end else begin
                if (step)
                    bin <= bin + step_bin;
                turn <= turn + bin;
            end
        end
    end

    // -----------------------------------------------------------------------
    // Rotation
    // -----------------------------------------------------------------------

    wire signed [17:0] cosine;
    wire               cosine_valid;

    cordic u_cordic (
        .clk       (clk),
        .rst_n     (rst_n),
        .enable    (enable),
        .clear     (restart),
        .valid_in  (theta_valid),
        .theta     (theta),
        .amp       (amp),
        .x_out     (cosine),
        .valid_out (cosine_valid)
    );

    // -----------------------------------------------------------------------
    // Polar former
    // -----------------------------------------------------------------------

    wire [17:0] magnitude = cosine[17] ? -cosine : cosine;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            env_out   <= 12'd0;
            phase_out <= 16'd0;
            valid_out <= 1'b0;
        end else if (enable) begin
            env_out   <= (magnitude > 18'd4095) ? 12'd4095 : magnitude[11:0];
            phase_out <= {centre_phase[15] ^ cosine[17], centre_phase[14:0]};
            valid_out <= cosine_valid & ~restart;
        end
    end

    // Nothing drains once the source select leaves the generator, and a
    // restart clears the pipeline at the next run.
    assign busy = 1'b0;

endmodule
