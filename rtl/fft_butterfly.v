// ---------------------------------------------------------------------------
// fft_butterfly.v : radix-2 butterfly, two pipeline stages
// ---------------------------------------------------------------------------

module fft_butterfly (
    input  wire               clk,
    input  wire               rst_n,
    input  wire               enable,
    input  wire               in_valid,
    input  wire               scale,
    input  wire signed [15:0] a_re,
    input  wire signed [15:0] a_im,
    input  wire signed [15:0] b_re,
    input  wire signed [15:0] b_im,
    input  wire signed [15:0] w_re,
    input  wire signed [15:0] w_im,
    output reg  signed [15:0] top_re,
    output reg  signed [15:0] top_im,
    output reg  signed [15:0] bot_re,
    output reg  signed [15:0] bot_im,
    output reg                out_valid
);

    // -----------------------------------------------------------------------
    // Twiddle product
    // -----------------------------------------------------------------------

    // Floor division by 2^15 drops the low product bits before the register.
    wire signed [32:0] full_re = b_re * w_re - b_im * w_im;
    wire signed [32:0] full_im = b_re * w_im + b_im * w_re;

    reg  signed [17:0] t_re;
    reg  signed [17:0] t_im;
    reg  signed [15:0] a_re_d;
    reg  signed [15:0] a_im_d;
    reg                prod_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            t_re       <= 18'sd0;
            t_im       <= 18'sd0;
            a_re_d     <= 16'sd0;
            a_im_d     <= 16'sd0;
            prod_valid <= 1'b0;
        end else if (enable) begin
            t_re       <= full_re[32:15];
            t_im       <= full_im[32:15];
            a_re_d     <= a_re;
            a_im_d     <= a_im;
            prod_valid <= in_valid;
        end
    end

    // -----------------------------------------------------------------------
    // Sum, difference, scale and saturate
    // -----------------------------------------------------------------------

    wire signed [18:0] a_re_wide = {{3{a_re_d[15]}}, a_re_d};
    wire signed [18:0] a_im_wide = {{3{a_im_d[15]}}, a_im_d};
    wire signed [18:0] t_re_wide = {t_re[17], t_re};
    wire signed [18:0] t_im_wide = {t_im[17], t_im};

    wire signed [18:0] sum_re  = a_re_wide + t_re_wide;
    wire signed [18:0] sum_im  = a_im_wide + t_im_wide;
    wire signed [18:0] diff_re = a_re_wide - t_re_wide;
    wire signed [18:0] diff_im = a_im_wide - t_im_wide;

    function signed [15:0] scale_saturate;
        input signed [18:0] value;
        input               halve;
        reg   signed [18:0] shifted;
        begin
            shifted = halve ? (value >>> 1) : value;
            if (shifted > 19'sd32767)
                scale_saturate = 16'sh7fff;
            else if (shifted < -19'sd32768)
                scale_saturate = 16'sh8000;
            else
                scale_saturate = shifted[15:0];
        end
    endfunction

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            top_re    <= 16'sd0;
            top_im    <= 16'sd0;
            bot_re    <= 16'sd0;
            bot_im    <= 16'sd0;
            out_valid <= 1'b0;
        end else if (enable) begin
            top_re    <= scale_saturate(sum_re, scale);
            top_im    <= scale_saturate(sum_im, scale);
            bot_re    <= scale_saturate(diff_re, scale);
            bot_im    <= scale_saturate(diff_im, scale);
            out_valid <= prod_valid;
        end
    end

endmodule
