// ---------------------------------------------------------------------------
// bw_fir.v : symmetric bandwidth FIR with beta-scaled coefficients
// ---------------------------------------------------------------------------

module bw_fir #(
    parameter TAPS = 7
) (
    input  wire                         clk,
    input  wire                         rst_n,
    input  wire                         flush,
    input  wire [11:0]                  amp_in,
    input  wire                         valid_in,
    input  wire [12*((TAPS+1)/2)-1:0]   coef_a,
    input  wire [12*((TAPS+1)/2)-1:0]   coef_b,
    input  wire [7:0]                   beta,
    output wire [15:0]                  fir_out,
    output wire                         valid_out
);

    localparam CENTRE    = (TAPS - 1) / 2;
    localparam PAD       = (9 - TAPS) / 2;
    localparam SUM_WIDTH = 25 + $clog2(CENTRE + 1);

    integer k;

    // -----------------------------------------------------------------------
    // Coefficients
    // -----------------------------------------------------------------------

    reg [12*(CENTRE+1)-1:0] coef;

    genvar c;
    generate
        for (c = 0; c <= CENTRE; c = c + 1) begin : gen_coef
            wire signed [11:0] base     = coef_a[12*c +: 12];
            wire signed [11:0] slope    = coef_b[12*c +: 12];
            wire signed [20:0] scaled   = slope * $signed({1'b0, beta});
            wire signed [12:0] combined = base + $signed(scaled[20:8]);
            wire        [11:0] limited  = (combined[12] == combined[11]) ? combined[11:0] :
                                          (combined[12] ? 12'h800 : 12'h7ff);

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    coef[12*c +: 12] <= 12'd0;
                else
                    coef[12*c +: 12] <= limited;
            end
        end
    endgenerate

    // -----------------------------------------------------------------------
    // Delay line
    // -----------------------------------------------------------------------

    reg  [12*(TAPS-1)-1:0] delay_line;
    wire [12*TAPS-1:0]     taps = {delay_line, amp_in};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            delay_line <= {12*(TAPS-1){1'b0}};
        else
            delay_line <= taps[12*(TAPS-1)-1:0];
    end

    // -----------------------------------------------------------------------
    // Pre-add and products
    // -----------------------------------------------------------------------

    reg [12:0]              pair_sum;
    reg [25*(CENTRE+1)-1:0] product_next;
    reg [25*(CENTRE+1)-1:0] products;

    always @* begin
        for (k = 0; k < CENTRE; k = k + 1) begin
            pair_sum = taps[12*k +: 12] + taps[12*(TAPS-1-k) +: 12];
            product_next[25*k +: 25] = $signed({1'b0, pair_sum}) * $signed(coef[12*k +: 12]);
        end
        product_next[25*CENTRE +: 25] = $signed({1'b0, taps[12*CENTRE +: 12]}) * $signed(coef[12*CENTRE +: 12]);
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            products <= {25*(CENTRE+1){1'b0}};
        else
            products <= product_next;
    end

    // -----------------------------------------------------------------------
    // Sum, round and saturate
    // -----------------------------------------------------------------------

    reg  signed [SUM_WIDTH-1:0] total;
    wire signed [SUM_WIDTH-9:0] scaled_total = total[SUM_WIDTH-1:8];
    wire                        in_range     = (scaled_total >= -32768) && (scaled_total <= 32767);
    wire        [15:0]          sum_next     = in_range ? scaled_total[15:0] :
                                               (scaled_total[SUM_WIDTH-9] ? 16'h8000 : 16'h7fff);
    reg         [15:0]          sum;

    reg signed [SUM_WIDTH-1:0] addend;

    always @* begin
        total = 128;
        for (k = 0; k <= CENTRE; k = k + 1) begin
            addend = {{(SUM_WIDTH-25){products[25*k+24]}}, products[25*k +: 25]};
            total = total + addend;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            sum <= 16'd0;
        else
            sum <= sum_next;
    end

    // -----------------------------------------------------------------------
    // Padding to a fixed latency
    // -----------------------------------------------------------------------

    // Every accepted tap count gives centre taps plus padding of four cycles.
    generate
        if (PAD > 0) begin : gen_pad
            reg [16*PAD-1:0] pad_line;
            wire [16*PAD+15:0] pad_taps = {pad_line, sum};

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    pad_line <= {16*PAD{1'b0}};
                else
                    pad_line <= pad_taps[16*PAD-1:0];
            end

            assign fir_out = pad_line[16*PAD-1 -: 16];
        end else begin : gen_no_pad
            assign fir_out = sum;
        end
    endgenerate

    // -----------------------------------------------------------------------
    // Valid line
    // -----------------------------------------------------------------------

    reg [5:0] valid_line;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            valid_line <= 6'd0;
        else if (flush)
            valid_line <= 6'd0;
        else
            valid_line <= {valid_line[4:0], valid_in};
    end

    assign valid_out = valid_line[5];

endmodule
