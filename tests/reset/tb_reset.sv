// ---------------------------------------------------------------------------
// tb_reset.sv : control outputs known after each reset
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module tb_reset;

    localparam real    WB_PERIOD   = 8.680;
    localparam real    NB_PERIOD   = 13.020;
    localparam real    HCLK_PERIOD = 20.000;
    localparam real    SCAN_PERIOD = 40.000;
    localparam integer RESET_NS    = 100;
    localparam integer WATCH_NS    = 2000;

    // -----------------------------------------------------------------------
    // Design
    // -----------------------------------------------------------------------

    reg         clk_wb = 1'b0;
    reg         clk_nb = 1'b0;
    reg         hclk = 1'b0;
    reg         scan_clk = 1'b0;
    reg         core_rst_n = 1'b1;
    reg         hresetn = 1'b1;
    wire [7:0]  scan_out;
    wire [11:0] tx_env;
    wire [15:0] tx_phase;
    wire        tx_valid;
    wire [31:0] ahb_hrdata;
    wire        ahb_hreadyout;
    wire        ahb_hresp;
    wire        ahb_irq;

    txcal dut (
        .clk_wb        (clk_wb),
        .clk_nb        (clk_nb),
        .rate_nb       (1'b0),
        .core_rst_n    (core_rst_n),
        .hclk          (hclk),
        .hresetn       (hresetn),
        .scan_clk      (scan_clk),
        .scan_mode     (1'b0),
        .scan_en       (1'b0),
        .scan_in       (8'd0),
        .scan_out      (scan_out),
        .mod_amp       (12'd0),
        .mod_phase     (16'd0),
        .mod_valid     (1'b0),
        .fb_i          (12'd0),
        .fb_q          (12'd0),
        .fb_valid      (1'b0),
        .tx_env        (tx_env),
        .tx_phase      (tx_phase),
        .tx_valid      (tx_valid),
        .ahb_hsel      (1'b0),
        .ahb_haddr     (14'd0),
        .ahb_htrans    (2'd0),
        .ahb_hwrite    (1'b0),
        .ahb_hsize     (3'd2),
        .ahb_hburst    (3'd0),
        .ahb_hprot     (4'd0),
        .ahb_hwdata    (32'd0),
        .ahb_hready    (1'b1),
        .ahb_hrdata    (ahb_hrdata),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hresp     (ahb_hresp),
        .ahb_irq       (ahb_irq)
    );

    // Every clock runs from time zero, through each reset
    always #(WB_PERIOD / 2)   clk_wb = ~clk_wb;
    always #(NB_PERIOD / 2)   clk_nb = ~clk_nb;
    always #(HCLK_PERIOD / 2) hclk = ~hclk;
    always #(SCAN_PERIOD / 2) scan_clk = ~scan_clk;

    // -----------------------------------------------------------------------
    // Checker
    // -----------------------------------------------------------------------

    wire [11:0] control = {scan_out, tx_valid, ahb_hreadyout, ahb_hresp, ahb_irq};

    reg         watching = 1'b0;
    reg [255:0] phase_name = "";
    integer     samples = 0;
    integer     errors = 0;

    always #1 begin
        if (watching) begin
            samples = samples + 1;
            if ((^control === 1'bx) || tx_valid !== 1'b0) begin
                if (errors < 8) begin
                    $display("reset: %0s at %0.1f ns: scan_out %b tx_valid %b hreadyout %b hresp %b irq %b",
                             phase_name, $realtime, scan_out, tx_valid, ahb_hreadyout, ahb_hresp, ahb_irq);
                end
                errors = errors + 1;
            end
        end
    end

    // Outputs are judged from the end of the reset pulse to well after its
    // release, by when every synchronizer and the snapshot have settled.
    task apply_reset(input reg core, input reg fabric, input reg [255:0] name);
        begin
            phase_name = name;
            #(HCLK_PERIOD * 3);
            if (core)   core_rst_n = 1'b0;
            if (fabric) hresetn = 1'b0;
            #(RESET_NS);
            watching = 1'b1;
            core_rst_n = 1'b1;
            hresetn = 1'b1;
            #(WATCH_NS);
            watching = 1'b0;
        end
    endtask

    initial begin
        apply_reset(1'b1, 1'b1, "both resets");
        apply_reset(1'b1, 1'b0, "core_rst_n alone");
        apply_reset(1'b0, 1'b1, "hresetn alone");

        $display("FIGURE reset_samples %0d", samples);
        $display("FIGURE reset_unknown_or_valid_samples %0d", errors);
        if (samples == 0 || errors != 0) begin
            $display("0 passed, 1 failed");
            $fatal(1, "reset: %0d samples with a control output unknown or tx_valid set", errors);
        end
        $display("1 passed, 0 failed");
        $finish;
    end

endmodule
