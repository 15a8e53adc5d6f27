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
    real hclk_period    = 20.0;
    logic [2:0] hburst_next = 3'b000;
    logic [3:0] hprot_next  = 4'b0011;
    int protocol_errors = 0;
    int last_waits      = 0;
    int address_waits   = 0;

    // High from the edge that takes this master's address phase until the
    // data phase ends, so that a shared bus can route hreadyout as hready
    // only then.
    bit data_phase = 0;

    // ------------------------------------------------------------------------
    // Drive and sample points
    // ------------------------------------------------------------------------

    // By default signals change 1 ns after a rising edge of hclk and
    // responses are read on the falling edge. With +port_timing they change
    // at the input budget after the mean clock arrival and are read at the
    // output budget before the next one, as the constraints count them.
    bit  port_timing   = 0;
    real drive_offset  = 1.0;
    real sample_offset = 10.0;
    real last_rise     = 0.0;
    real output_delay  = 10.0;

    initial begin
        real latency;
        real input_delay;
        port_timing = $test$plusargs("port_timing");
        if (port_timing) begin
            if (!$value$plusargs("hclk_latency_ns=%f", latency)
                    || !$value$plusargs("ahb_in_ns=%f", input_delay)
                    || !$value$plusargs("ahb_out_ns=%f", output_delay)) begin
                $display("FAIL ahb timing: +port_timing needs +hclk_latency_ns, +ahb_in_ns and +ahb_out_ns");
                protocol_errors++;
                latency      = 0.0;
                input_delay  = 1.0;
                output_delay = 10.0;
            end
            drive_offset  = latency + input_delay;
            sample_offset = latency + hclk_period - output_delay;
            $display("NOTE port timing: AHB drive %0.3f ns and sample %0.3f ns after hclk", drive_offset, sample_offset);
            if (drive_offset <= 0.0 || sample_offset <= drive_offset || sample_offset >= hclk_period) begin
                $display("FAIL ahb timing: drive at %0.3f ns and sample at %0.3f ns after hclk do not fit one cycle",
                         drive_offset, sample_offset);
                protocol_errors++;
            end
        end
    end

    always @(posedge hclk)
        last_rise = $realtime;

    // Waits for the next point at which the master reads a response. The
    // margin is above the 1 ps precision, since a point that the precision
    // rounds down would otherwise be taken twice.
    task automatic sample_wait();
        if (!port_timing) begin
            @(negedge hclk);
        end else if ($realtime < last_rise + sample_offset - 0.0015) begin
            #(last_rise + sample_offset - $realtime);
        end else begin
            @(posedge hclk);
            #(sample_offset);
        end
    endtask

    // Moves to the drive point of the current cycle, or of the next one.
    task automatic drive_point();
        if (port_timing && ($realtime < last_rise + drive_offset - 0.0005
                            || $realtime > last_rise + drive_offset + 0.0005))
            align();
    endtask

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

    initial begin
        @(posedge hclk);
        forever begin
            sample_wait();
            check_response_signals();
        end
    end

    // hresetn asserts asynchronously, and on the netlist hreadyout rises
    // through the reset tree, which the output budget covers
    real hresetn_fell = -1.0e9;

    always @(negedge hresetn)
        hresetn_fell = $realtime;

    function automatic void check_response_signals();
        if (hresetn === 1'b0 && hreadyout !== 1'b1
                && (!port_timing || $realtime - hresetn_fell >= output_delay)) begin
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
    endfunction

    // ------------------------------------------------------------------------
    // Transfers
    // ------------------------------------------------------------------------

    task automatic idle_bus();
        hsel   = 1'b0;
        htrans = 2'b00;
        hwrite = 1'b0;
    endtask

    // Waits for the drive point after the next rising edge of hclk.
    task automatic align();
        @(posedge hclk);
        if (port_timing)
            #(drive_offset);
        else
            #1;
    endtask

    // One transfer: address phase until hready, then data phase until hready.
    // Starts at a drive point and returns at one.
    task automatic transfer(input bit write, input logic [13:0] address, input logic [31:0] wdata,
                            input logic [2:0] size, output logic [31:0] rdata, output int resp);
        int waits;

        drive_point();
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
        sample_wait();
        while (hready !== 1'b1 && hresetn === 1'b1 && waits < max_waits) begin
            waits++;
            sample_wait();
        end
        address_waits = waits;
        align();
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
        sample_wait();
        while (hready !== 1'b1 && hresetn === 1'b1 && waits < max_waits) begin
            waits++;
            sample_wait();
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
        align();
        data_phase = 0;
    endtask

    // IDLE or BUSY with hsel high: the slave must answer OKAY with no wait state.
    task automatic idle_transfer(input bit write, input logic [13:0] address, input logic [31:0] wdata,
                                 input logic [1:0] trans, output int resp);
        drive_point();
        hsel   = 1'b1;
        haddr  = address;
        htrans = trans;
        hwrite = write;
        hsize  = 3'd2;
        align();
        idle_bus();
        hwdata = wdata;
        sample_wait();
        resp = (hreadyout === 1'b1 && hresp === 1'b0) ? RESP_OKAY : RESP_ERROR;
        align();
    endtask

endmodule
