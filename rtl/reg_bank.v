// ---------------------------------------------------------------------------
// reg_bank.v : local configuration, interrupt and coefficient registers
// ---------------------------------------------------------------------------

module reg_bank #(
    parameter TAPS = 9
) (
    input  wire                    hclk,
    input  wire                    hresetn,
    input  wire                    test_en,

    input  wire                    write,
    input  wire [5:0]              index,
    input  wire [31:0]             wdata,
    output reg  [31:0]             rdata,

    input  wire                    ev_done,
    input  wire                    ev_aborted,
    input  wire                    ev_rate_abort,
    input  wire                    synced_set,
    output reg                     irq,

    output reg                     src_chirp,
    output reg  [2:0]              avg_log2,
    output reg  [15:0]             settle,
    output reg  [8:0]              start_bin,
    output reg  [8:0]              step_bin,
    output reg  [11:0]             amp,
    output reg  [15:0]             centre_phase,
    output reg  [8:0]              inb_lo,
    output reg  [8:0]              inb_hi,
    output reg  [8:0]              adjl_lo,
    output reg  [8:0]              adjl_hi,
    output reg  [8:0]              adju_lo,
    output reg  [8:0]              adju_hi,
    output reg  [11:0]             tau_lo,
    output reg  [11:0]             tau_hi,
    output reg  [7:0]              beta_lo,
    output reg  [7:0]              beta_hi,
    output reg  [11:0]             corr_wb_tau,
    output reg  [7:0]              corr_wb_beta,
    output reg  [11:0]             corr_nb_tau,
    output reg  [7:0]              corr_nb_beta,
    output wire [12*(TAPS/2+1)-1:0] coef_a,
    output wire [12*(TAPS/2+1)-1:0] coef_b
);

    localparam M = (TAPS - 1) / 2;

    // -----------------------------------------------------------------------
    // Word indices
    // -----------------------------------------------------------------------

    localparam [5:0] R_ID         = 6'd0;
    localparam [5:0] R_CTRL       = 6'd1;
    localparam [5:0] R_IRQ_STATUS = 6'd2;
    localparam [5:0] R_IRQ_ENABLE = 6'd3;
    localparam [5:0] R_SETTLE     = 6'd4;
    localparam [5:0] R_SWEEP      = 6'd5;
    localparam [5:0] R_CHIRP      = 6'd6;
    localparam [5:0] R_BAND_INB   = 6'd7;
    localparam [5:0] R_BAND_ADJL  = 6'd8;
    localparam [5:0] R_BAND_ADJU  = 6'd9;
    localparam [5:0] R_TAU_RANGE  = 6'd10;
    localparam [5:0] R_BETA_RANGE = 6'd11;
    localparam [5:0] R_CORR_WB    = 6'd12;
    localparam [5:0] R_CORR_NB    = 6'd13;
    localparam [5:0] R_CFG_STATUS = 6'd14;
    localparam [5:0] R_TAPS       = 6'd15;
    localparam [5:0] R_COEF_A     = 6'd16;
    localparam [5:0] R_COEF_B     = 6'd24;
    localparam [5:0] R_REVISION   = 6'd21;

    localparam [31:0] ID_VALUE = 32'h5458_4341;

    // REVISION: BASE counts the base layers with spare cells, METAL the
    // metal-only changes on that base (the interface specification, local
    // registers). Each METAL bit comes from a pair of tie cells, so that a
    // metal-only change can set it.
    localparam [7:0] BASE_REVISION  = 8'd2;
    localparam [7:0] METAL_REVISION = 8'd0;

    wire [7:0] metal;

    genvar b;
    generate
        for (b = 0; b < 8; b = b + 1) begin : g_metal
            metal_tie #(
                .VALUE (METAL_REVISION[b])
            ) u_metal (
                .value (metal[b])
            );
        end
    endgenerate

    // -----------------------------------------------------------------------
    // Write clock
    // -----------------------------------------------------------------------

    // Every register but the interrupt status loads only on a write. The gate
    // also opens in reset, because a simulator applies the asynchronous reset
    // of a register only on an event, and hresetn may be low from the start.
    wire write_clk;

    clock_gate u_write_gate (
        .clk         (hclk),
        .enable      (write | ~hresetn),
        .test_enable (test_en),
        .gated_clk   (write_clk)
    );

    // -----------------------------------------------------------------------
    // Configuration registers
    // -----------------------------------------------------------------------

    always @(posedge write_clk or negedge hresetn) begin
        if (!hresetn) begin
            src_chirp    <= 1'b0;
            avg_log2     <= 3'd0;
            settle       <= 16'd64;
            start_bin    <= 9'd8;
            step_bin     <= 9'd1;
            amp          <= 12'd2000;
            centre_phase <= 16'd0;
            inb_lo       <= 9'd0;
            inb_hi       <= 9'd0;
            adjl_lo      <= 9'd0;
            adjl_hi      <= 9'd0;
            adju_lo      <= 9'd0;
            adju_hi      <= 9'd0;
            tau_lo       <= 12'h800;
            tau_hi       <= 12'h7FF;
            beta_lo      <= 8'd0;
            beta_hi      <= 8'd255;
            corr_wb_tau  <= 12'd0;
            corr_wb_beta <= 8'd0;
            corr_nb_tau  <= 12'd0;
            corr_nb_beta <= 8'd0;
        end else if (write) begin
            case (index)
                R_CTRL: begin
                    src_chirp <= wdata[0];
                    avg_log2  <= wdata[3:1];
                end
                R_SETTLE: begin
                    settle <= wdata[15:0];
                end
                R_SWEEP: begin
                    start_bin <= wdata[8:0];
                    step_bin  <= wdata[24:16];
                end
                R_CHIRP: begin
                    amp          <= wdata[11:0];
                    centre_phase <= wdata[31:16];
                end
                R_BAND_INB: begin
                    inb_lo <= wdata[8:0];
                    inb_hi <= wdata[24:16];
                end
                R_BAND_ADJL: begin
                    adjl_lo <= wdata[8:0];
                    adjl_hi <= wdata[24:16];
                end
                R_BAND_ADJU: begin
                    adju_lo <= wdata[8:0];
                    adju_hi <= wdata[24:16];
                end
                R_TAU_RANGE: begin
                    tau_lo <= wdata[11:0];
                    tau_hi <= wdata[27:16];
                end
                R_BETA_RANGE: begin
                    beta_lo <= wdata[7:0];
                    beta_hi <= wdata[23:16];
                end
                R_CORR_WB: begin
                    corr_wb_tau  <= wdata[11:0];
                    corr_wb_beta <= wdata[23:16];
                end
                R_CORR_NB: begin
                    corr_nb_tau  <= wdata[11:0];
                    corr_nb_beta <= wdata[23:16];
                end
                default: begin
                end
            endcase
        end
    end

    // -----------------------------------------------------------------------
    // Coefficients
    // -----------------------------------------------------------------------

    genvar k;

    generate
        for (k = 0; k <= M; k = k + 1) begin : g_coef
            localparam [11:0] A_RESET = (k == M) ? 12'd1024 : 12'd0;

            reg [11:0] a_q;
            reg [11:0] b_q;

            always @(posedge write_clk or negedge hresetn) begin
                if (!hresetn) begin
                    a_q <= A_RESET;
                    b_q <= 12'd0;
                end else if (write && (index == R_COEF_A + k)) begin
                    a_q <= wdata[11:0];
                end else if (write && (index == R_COEF_B + k)) begin
                    b_q <= wdata[11:0];
                end
            end

            assign coef_a[12*k +: 12] = a_q;
            assign coef_b[12*k +: 12] = b_q;
        end
    endgenerate

    // -----------------------------------------------------------------------
    // Interrupts and status
    // -----------------------------------------------------------------------

    reg [2:0] irq_status;
    reg [2:0] irq_enable;
    reg       synced;

    wire [2:0] irq_clear = (write && (index == R_IRQ_STATUS)) ? wdata[2:0] : 3'd0;
    wire [2:0] irq_set   = {ev_rate_abort, ev_aborted, ev_done};

    // An event in the same cycle as its write-one-to-clear stays set.
    always @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            irq_status <= 3'd0;
            irq        <= 1'b0;
            synced     <= 1'b0;
        end else begin
            irq_status <= (irq_status & ~irq_clear) | irq_set;
            irq        <= |(irq_status & irq_enable);
            if (synced_set)
                synced <= 1'b1;
        end
    end

    always @(posedge write_clk or negedge hresetn) begin
        if (!hresetn)
            irq_enable <= 3'd0;
        else if (write && (index == R_IRQ_ENABLE))
            irq_enable <= wdata[2:0];
    end

    // -----------------------------------------------------------------------
    // Read data
    // -----------------------------------------------------------------------

    integer j;

    always @(*) begin
        rdata = 32'd0;
        case (index)
            R_ID:         rdata = ID_VALUE;
            R_CTRL:       rdata = {28'd0, avg_log2, src_chirp};
            R_IRQ_STATUS: rdata = {29'd0, irq_status};
            R_IRQ_ENABLE: rdata = {29'd0, irq_enable};
            R_SETTLE:     rdata = {16'd0, settle};
            R_SWEEP:      rdata = {7'd0, step_bin, 7'd0, start_bin};
            R_CHIRP:      rdata = {centre_phase, 4'd0, amp};
            R_BAND_INB:   rdata = {7'd0, inb_hi, 7'd0, inb_lo};
            R_BAND_ADJL:  rdata = {7'd0, adjl_hi, 7'd0, adjl_lo};
            R_BAND_ADJU:  rdata = {7'd0, adju_hi, 7'd0, adju_lo};
            R_TAU_RANGE:  rdata = {4'd0, tau_hi, 4'd0, tau_lo};
            R_BETA_RANGE: rdata = {8'd0, beta_hi, 8'd0, beta_lo};
            R_CORR_WB:    rdata = {8'd0, corr_wb_beta, 4'd0, corr_wb_tau};
            R_CORR_NB:    rdata = {8'd0, corr_nb_beta, 4'd0, corr_nb_tau};
            R_CFG_STATUS: rdata = {31'd0, synced};
            R_TAPS:       rdata = TAPS;
            R_REVISION:   rdata = {16'd0, BASE_REVISION, metal};
            default:      rdata = 32'd0;
        endcase
        for (j = 0; j <= M; j = j + 1) begin
            if ({26'd0, index} == 16 + j)
                rdata = {20'd0, coef_a[12*j +: 12]};
            if ({26'd0, index} == 24 + j)
                rdata = {20'd0, coef_b[12*j +: 12]};
        end
    end

endmodule
