// ---------------------------------------------------------------------------
// tb_revision.sv : REVISION read of a netlist over AHB
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module tb_revision;

    localparam real WB_PERIOD = 8.680;
    localparam real NB_PERIOD = 13.020;

    localparam int A_ID       = 'h000;
    localparam int A_REVISION = 'h054;

    localparam logic [31:0] ID_VALUE = 32'h5458_4341;

    localparam int RESP_OKAY = 0;
    localparam real LIMIT_NS = 20000.0;

    // =======================================================================
    // Run
    // =======================================================================

    logic [31:0] expected = 'x;
    string       label    = "netlist";

    initial begin
        void'($value$plusargs("expected=%h", expected));
        void'($value$plusargs("label=%s", label));
    end

    // =======================================================================
    // Clocks and resets
    // =======================================================================

    logic clk_wb     = 1'b0;
    logic clk_nb     = 1'b0;
    logic hclk       = 1'b0;
    logic core_rst_n = 1'b0;
    logic hresetn    = 1'b0;

    initial begin
        forever begin
            #(WB_PERIOD / 2.0);
            clk_wb = ~clk_wb;
        end
    end

    initial begin
        #(WB_PERIOD * 0.75 + NB_PERIOD / 2.0);
        forever begin
            clk_nb = 1'b1;
            #(NB_PERIOD / 2.0);
            clk_nb = 1'b0;
            #(NB_PERIOD / 2.0);
        end
    end

    initial begin
        #7.3;
        forever begin
            hclk = 1'b1;
            #10.0;
            hclk = 1'b0;
            #10.0;
        end
    end

    // =======================================================================
    // Design under test
    // =======================================================================

    wire  [11:0] tx_env;
    wire  [15:0] tx_phase;
    wire         tx_valid;
    wire  [7:0]  scan_out;

    wire         ahb_hsel;
    wire  [13:0] ahb_haddr;
    wire  [1:0]  ahb_htrans;
    wire         ahb_hwrite;
    wire  [2:0]  ahb_hsize;
    wire  [2:0]  ahb_hburst;
    wire  [3:0]  ahb_hprot;
    wire  [31:0] ahb_hwdata;
    wire  [31:0] ahb_hrdata;
    wire         ahb_hreadyout;
    wire         ahb_hresp;
    wire         ahb_irq;

    txcal dut (
        .clk_wb        (clk_wb),
        .clk_nb        (clk_nb),
        .rate_nb       (1'b0),
        .core_rst_n    (core_rst_n),
        .hclk          (hclk),
        .hresetn       (hresetn),
        .scan_clk      (1'b0),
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
        .ahb_hsel      (ahb_hsel),
        .ahb_haddr     (ahb_haddr),
        .ahb_htrans    (ahb_htrans),
        .ahb_hwrite    (ahb_hwrite),
        .ahb_hsize     (ahb_hsize),
        .ahb_hburst    (ahb_hburst),
        .ahb_hprot     (ahb_hprot),
        .ahb_hwdata    (ahb_hwdata),
        .ahb_hready    (ahb_hreadyout),
        .ahb_hrdata    (ahb_hrdata),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hresp     (ahb_hresp),
        .ahb_irq       (ahb_irq)
    );

    tb_ahb_master bus (
        .hclk      (hclk),
        .hresetn   (hresetn),
        .hsel      (ahb_hsel),
        .haddr     (ahb_haddr),
        .htrans    (ahb_htrans),
        .hwrite    (ahb_hwrite),
        .hsize     (ahb_hsize),
        .hburst    (ahb_hburst),
        .hprot     (ahb_hprot),
        .hwdata    (ahb_hwdata),
        .hrdata    (ahb_hrdata),
        .hready    (ahb_hreadyout),
        .hreadyout (ahb_hreadyout),
        .hresp     (ahb_hresp)
    );

    // =======================================================================
    // Reads
    // =======================================================================

    int failures = 0;

    task automatic read_check(int address, logic [31:0] want, string register);
        logic [31:0] data;
        int resp;
        bus.transfer(0, address[13:0], 32'd0, 3'd2, data, resp);
        $display("FIGURE tie_flip_%s_%s %h", label, register, data);
        if (resp != RESP_OKAY || data !== want) begin
            failures++;
            $display("tie flip: %s: %s reads %h with response %0d, expected %h", label, register, data, resp, want);
        end
    endtask

    initial begin
        #0.1;
        if ($isunknown(expected))
            $fatal(1, "tie flip: %s: FAIL, no +expected word", label);

        #300.0;
        core_rst_n = 1'b1;
        #13.0;
        hresetn = 1'b1;
        bus.align();

        read_check(A_ID, ID_VALUE, "ID");
        read_check(A_REVISION, expected, "REVISION");
        if (failures != 0 || bus.protocol_errors != 0)
            $fatal(1, "tie flip: %s: FAIL, %0d reads wrong, %0d protocol errors", label, failures, bus.protocol_errors);
        $display("tie flip: %s: PASS, REVISION reads %h", label, expected);
        $finish;
    end

    initial begin
        #(LIMIT_NS);
        $fatal(1, "tie flip: %s: FAIL, no answer within %0.0f ns", label, LIMIT_NS);
    end

endmodule
