// ---------------------------------------------------------------------------
// farrow.v : cubic Lagrange fractional delay, Horner form
// ---------------------------------------------------------------------------

module farrow (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        flush,
    input  wire [15:0] fir_in,
    input  wire        valid_in,
    input  wire [9:0]  mu,
    output reg  [11:0] env_out,
    output reg         env_valid,
    output wire        env_clamp
);

    wire signed [10:0] mu_signed = {1'b0, mu};

    reg  [4:0] valid_line;
    wire [5:0] valid_taps = {valid_line, valid_in};

    // -----------------------------------------------------------------------
    // Reference taps
    // -----------------------------------------------------------------------

    reg signed [15:0] tap1;
    reg signed [15:0] tap2;
    reg signed [15:0] tap3;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tap1 <= 16'sd0;
            tap2 <= 16'sd0;
            tap3 <= 16'sd0;
        end else begin
            tap1 <= fir_in;
            tap2 <= tap1;
            tap3 <= tap2;
        end
    end

    // -----------------------------------------------------------------------
    // Sub-filters
    // -----------------------------------------------------------------------

    wire signed [19:0] wide0 = {{4{fir_in[15]}}, fir_in};
    wire signed [19:0] wide1 = {{4{tap1[15]}}, tap1};
    wire signed [19:0] wide2 = {{4{tap2[15]}}, tap2};
    wire signed [19:0] wide3 = {{4{tap3[15]}}, tap3};

    // 10923 / 65536 is one sixth, rounded up, applied with a floor.
    wire signed [19:0] outer_sum  = wide0 + wide0 + wide3;
    wire signed [19:0] outer_diff = wide3 - wide0;
    wire signed [35:0] sum_sixth  = outer_sum * 16'sd10923;
    wire signed [35:0] diff_sixth = outer_diff * 16'sd10923;
    wire signed [19:0] sum_term   = sum_sixth[35:16];
    wire signed [19:0] diff_term  = diff_sixth[35:16];

    wire signed [19:0] coef1_next = wide2 - (wide1 >>> 1) - sum_term;
    wire signed [19:0] coef2_next = ((wide0 + wide2) >>> 1) - wide1;
    wire signed [19:0] coef3_next = diff_term + ((wide1 - wide2) >>> 1);

    reg signed [17:0] coef1;
    reg signed [16:0] coef2;
    reg signed [16:0] coef3;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            coef1 <= 18'sd0;
            coef2 <= 17'sd0;
            coef3 <= 17'sd0;
        end else begin
            coef1 <= coef1_next[17:0];
            coef2 <= coef2_next[16:0];
            coef3 <= coef3_next[16:0];
        end
    end

    // -----------------------------------------------------------------------
    // Horner stages
    // -----------------------------------------------------------------------

    // c0 is p1 delayed, which tap2 and then tap3 already hold.
    wire signed [27:0] term1        = coef3 * mu_signed;
    wire signed [19:0] step1        = {{2{term1[27]}}, term1[27:10]};
    wire signed [19:0] horner1_next = $signed({{3{coef2[16]}}, coef2}) + step1;

    reg signed [17:0] horner1;
    reg signed [17:0] coef1_late;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            horner1    <= 18'sd0;
            coef1_late <= 18'sd0;
        end else begin
            horner1    <= horner1_next[17:0];
            coef1_late <= coef1;
        end
    end

    wire signed [28:0] term2        = horner1 * mu_signed;
    wire signed [19:0] step2        = {term2[28], term2[28:10]};
    wire signed [19:0] horner2_next = $signed({{2{coef1_late[17]}}, coef1_late}) + step2;

    reg signed [17:0] horner2;
    reg signed [15:0] coef0_last;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            horner2    <= 18'sd0;
            coef0_last <= 16'sd0;
        end else begin
            horner2    <= horner2_next[17:0];
            coef0_last <= tap3;
        end
    end

    wire signed [28:0] term3        = horner2 * mu_signed;
    wire signed [19:0] step3        = {term3[28], term3[28:10]};
    wire signed [19:0] horner3_next = $signed({{4{coef0_last[15]}}, coef0_last}) + step3;

    // Bit 0 of r3 never reaches (r3 + 2) >>> 2, so it is not stored.
    reg signed [16:1] horner3;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            horner3 <= 16'sd0;
        else
            horner3 <= horner3_next[16:1];
    end

    // -----------------------------------------------------------------------
    // Output round and clamp
    // -----------------------------------------------------------------------

    wire signed [16:0] rounded   = ($signed({horner3[16], horner3}) + 17'sd1) >>> 1;
    wire        [11:0] clamped   = rounded[16] ? 12'd0 :
                                   (rounded > 17'sd4095) ? 12'd4095 : rounded[11:0];
    wire               out_valid = valid_taps[5] & ~flush;

    // The word that env_out loads on this edge is clamped
    assign env_clamp = rounded[16] | (rounded > 17'sd4095);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            env_out   <= 12'd0;
            env_valid <= 1'b0;
        end else begin
            env_out   <= out_valid ? clamped : 12'd0;
            env_valid <= out_valid;
        end
    end

    // -----------------------------------------------------------------------
    // Valid line
    // -----------------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            valid_line <= 5'd0;
        else if (flush)
            valid_line <= 5'd0;
        else
            valid_line <= valid_taps[4:0];
    end

endmodule
