// ---------------------------------------------------------------------------
// clock_mux.v : glitch-free wideband and narrowband clock select
// ---------------------------------------------------------------------------

module clock_mux (
    input  wire clk_wb,
    input  wire clk_nb,
    input  wire rate_nb,
    input  wire rst_n,
    input  wire scan_clk,
    input  wire scan_mode,
    output wire core_clk,
    output wire flush,
    output wire sel_nb
);

    // -----------------------------------------------------------------------
    // Control clocks
    // -----------------------------------------------------------------------

    // The control flops run on the falling edge of each sample clock, so an
    // enable settles in the low phase while the gate latch is open. The
    // inversion sits ahead of the test mux to leave them rising-edge flops
    // of scan_clk in scan mode.
    wire clk_wb_n;
    wire clk_nb_n;
    wire wb_clk;
    wire nb_clk;

    assign clk_wb_n = ~clk_wb;
    assign clk_nb_n = ~clk_nb;

    test_clock_mux u_wb_test_mux (
        .func_clk  (clk_wb_n),
        .test_clk  (scan_clk),
        .test_mode (scan_mode),
        .clk_out   (wb_clk)
    );

    test_clock_mux u_nb_test_mux (
        .func_clk  (clk_nb_n),
        .test_clk  (scan_clk),
        .test_mode (scan_mode),
        .clk_out   (nb_clk)
    );

    // -----------------------------------------------------------------------
    // Resets and synchronizers
    // -----------------------------------------------------------------------

    wire wb_rst_n;
    wire nb_rst_n;
    wire wb_rate_nb;
    wire nb_rate_nb;
    wire wb_token_sync;
    wire nb_token_sync;
    reg  wb_token;
    reg  nb_token;

    reset_sync u_wb_rst_sync (
        .clk       (wb_clk),
        .rst_in_n  (rst_n),
        .scan_mode (scan_mode),
        .rst_out_n (wb_rst_n)
    );

    reset_sync u_nb_rst_sync (
        .clk       (nb_clk),
        .rst_in_n  (rst_n),
        .scan_mode (scan_mode),
        .rst_out_n (nb_rst_n)
    );

    sync_2ff u_wb_rate_sync (
        .clk   (wb_clk),
        .rst_n (wb_rst_n),
        .d     (rate_nb),
        .q     (wb_rate_nb)
    );

    sync_2ff u_nb_rate_sync (
        .clk   (nb_clk),
        .rst_n (nb_rst_n),
        .d     (rate_nb),
        .q     (nb_rate_nb)
    );

    sync_2ff u_wb_token_sync (
        .clk   (wb_clk),
        .rst_n (wb_rst_n),
        .d     (nb_token),
        .q     (wb_token_sync)
    );

    sync_2ff u_nb_token_sync (
        .clk   (nb_clk),
        .rst_n (nb_rst_n),
        .d     (wb_token),
        .q     (nb_token_sync)
    );

    // -----------------------------------------------------------------------
    // Ownership handover
    // -----------------------------------------------------------------------

    // Exactly one side owns the core clock. The owner drops keep for one
    // cycle (the flush cycle), then drops its enable and toggles its token
    // at the same edge. The other side only opens its gate on a token, so
    // both gates can never be open together.
    reg wb_enable;
    reg wb_keep;
    reg wb_taken;
    reg nb_enable;
    reg nb_keep;
    reg nb_taken;

    wire wb_token_in = wb_token_sync ^ wb_taken;
    wire nb_token_in = nb_token_sync ^ nb_taken;

    // Reset hands the core to clk_wb.
    always @(posedge wb_clk or negedge wb_rst_n) begin
        if (!wb_rst_n) begin
            wb_enable <= 1'b1;
            wb_keep   <= 1'b1;
            wb_taken  <= 1'b0;
            wb_token  <= 1'b0;
        end else if (wb_token_in) begin
            wb_enable <= 1'b1;
            wb_keep   <= 1'b1;
            wb_taken  <= ~wb_taken;
        end else if (wb_enable && !wb_keep) begin
            wb_enable <= 1'b0;
            wb_token  <= ~wb_token;
        end else if (wb_enable && wb_rate_nb) begin
            wb_keep   <= 1'b0;
        end
    end

    always @(posedge nb_clk or negedge nb_rst_n) begin
        if (!nb_rst_n) begin
            nb_enable <= 1'b0;
            nb_keep   <= 1'b0;
            nb_taken  <= 1'b0;
            nb_token  <= 1'b0;
        end else if (nb_token_in) begin
            nb_enable <= 1'b1;
            nb_keep   <= 1'b1;
            nb_taken  <= ~nb_taken;
        end else if (nb_enable && !nb_keep) begin
            nb_enable <= 1'b0;
            nb_token  <= ~nb_token;
        end else if (nb_enable && !nb_rate_nb) begin
            nb_keep   <= 1'b0;
        end
    end

    // -----------------------------------------------------------------------
    // Core clock path
    // -----------------------------------------------------------------------

    wire wb_gated;
    wire nb_gated;
    wire merged_clk;

    sg13g2_lgcp_1 u_wb_gate (
        .GCLK (wb_gated),
        .GATE (wb_enable),
        .CLK  (clk_wb)
    );

    sg13g2_lgcp_1 u_nb_gate (
        .GCLK (nb_gated),
        .GATE (nb_enable),
        .CLK  (clk_nb)
    );

    sg13g2_or2_1 u_merge (
        .X (merged_clk),
        .A (wb_gated),
        .B (nb_gated)
    );

    test_clock_mux u_core_test_mux (
        .func_clk  (merged_clk),
        .test_clk  (scan_clk),
        .test_mode (scan_mode),
        .clk_out   (core_clk)
    );

    // -----------------------------------------------------------------------
    // Core outputs
    // -----------------------------------------------------------------------

    // Each term is qualified by its own enable so that a mode's case
    // analysis on the idle enable removes the other clock's flops from it.
    assign flush  = (wb_enable & ~wb_keep) | (nb_enable & ~nb_keep);
    assign sel_nb = nb_enable;

endmodule
