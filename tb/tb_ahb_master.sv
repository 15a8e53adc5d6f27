// ---------------------------------------------------------------------------
// tb_ahb_master.sv : AHB-Lite single-transfer master for the testbench
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module tb_ahb_master (
    input  wire        hclk,
    input  wire        hresetn,
    output reg         hsel,
    output reg  [13:0] haddr,
    output reg  [1:0]  htrans,
    output reg         hwrite,
    output reg  [2:0]  hsize,
    output reg  [2:0]  hburst,
    output reg  [3:0]  hprot,
    output reg  [31:0] hwdata,
    input  wire [31:0] hrdata,
    input  wire        hready,
    input  wire        hreadyout,
    input  wire        hresp
);

    // Response codes of a transfer
    localparam int RESP_OKAY  = 0;
    localparam int RESP_ERROR = 1;
    localparam int RESP_RESET = 2;
    localparam int RESP_HANG  = 3;

    int max_waits       = 4000;
    logic [2:0] hburst_next = 3'b000;
    logic [3:0] hprot_next  = 4'b0011;
    int protocol_errors = 0;
    int last_waits      = 0;
    int address_waits   = 0;

    // High from the edge that takes this master's address phase until the
    // data phase ends, so that a shared bus can route hreadyout as hready
    // only then.
    bit data_phase = 0;

    initial begin
        hsel   = 1'b0;
        haddr  = 14'd0;
        htrans = 2'b00;
        hwrite = 1'b0;
        hsize  = 3'd2;
        hburst = 3'd0;
        hprot  = 4'b0011;
        hwdata = 32'd0;
    end

    // ------------------------------------------------------------------------
    // Protocol monitor
    // ------------------------------------------------------------------------

    // The first cycle of an ERROR response must hold hreadyout low, and
    // AHB-Lite wants hreadyout high during reset.
    bit previous_error_first = 0;

    always @(negedge hclk) begin
        if (hresetn === 1'b0 && hreadyout !== 1'b1) begin
            protocol_errors++;
            $display("FAIL ahb protocol: hreadyout %b during reset (at %0.3f ns)", hreadyout, $realtime);
        end
        if (hresetn === 1'b1) begin
            if (hreadyout === 1'b1 && hresp === 1'b1 && !previous_error_first) begin
                protocol_errors++;
                $display("FAIL ahb protocol: ERROR response without its first cycle (at %0.3f ns)", $realtime);
            end
            if (hreadyout !== 1'b0 && hreadyout !== 1'b1) begin
                protocol_errors++;
                $display("FAIL ahb protocol: hreadyout unknown (at %0.3f ns)", $realtime);
            end
            previous_error_first = (hreadyout === 1'b0 && hresp === 1'b1);
        end else begin
            previous_error_first = 0;
        end
    end

    // ------------------------------------------------------------------------
    // Transfers
    // ------------------------------------------------------------------------

    task automatic idle_bus();
        hsel   = 1'b0;
        htrans = 2'b00;
        hwrite = 1'b0;
    endtask

    // Waits for the point 1 ns after a rising edge of hclk.
    task automatic align();
        @(posedge hclk);
        #1;
    endtask

    // One transfer: address phase until hready, then data phase until hready.
    // Must be called 1 ns after a rising edge of hclk and returns at the same point.
    task automatic transfer(input bit write, input logic [13:0] address, input logic [31:0] wdata,
                            input logic [2:0] size, output logic [31:0] rdata, output int resp);
        int waits;

        rdata  = 32'd0;
        resp   = RESP_OKAY;
        waits  = 0;

        // address phase
        hsel   = 1'b1;
        haddr  = address;
        htrans = 2'b10;
        hwrite = write;
        hsize  = size;
        hburst = hburst_next;
        hprot  = hprot_next;
        @(negedge hclk);
        while (hready !== 1'b1 && hresetn === 1'b1 && waits < max_waits) begin
            waits++;
            @(negedge hclk);
        end
        address_waits = waits;
        @(posedge hclk);
        #1;
        if (hresetn !== 1'b1) begin
            idle_bus();
            resp = RESP_RESET;
            return;
        end

        // data phase
        data_phase = 1;
        idle_bus();
        hwdata = write ? wdata : 32'hA5A5_0F0F;
        waits  = 0;
        @(negedge hclk);
        while (hready !== 1'b1 && hresetn === 1'b1 && waits < max_waits) begin
            waits++;
            @(negedge hclk);
        end
        last_waits = waits;
        if (hresetn !== 1'b1) begin
            resp = RESP_RESET;
        end else if (waits >= max_waits) begin
            resp = RESP_HANG;
        end else begin
            rdata = hrdata;
            resp  = (hresp === 1'b1) ? RESP_ERROR : RESP_OKAY;
        end
        @(posedge hclk);
        #1;
        data_phase = 0;
    endtask

    // IDLE or BUSY with hsel high: the slave must answer OKAY with no wait state.
    task automatic idle_transfer(input bit write, input logic [13:0] address, input logic [31:0] wdata,
                                 input logic [1:0] trans, output int resp);
        hsel   = 1'b1;
        haddr  = address;
        htrans = trans;
        hwrite = write;
        hsize  = 3'd2;
        @(posedge hclk);
        #1;
        idle_bus();
        hwdata = wdata;
        @(negedge hclk);
        resp = (hreadyout === 1'b1 && hresp === 1'b0) ? RESP_OKAY : RESP_ERROR;
        @(posedge hclk);
        #1;
    endtask

endmodule
