// ---------------------------------------------------------------------------
// ahb_slave.v : AHB-Lite decode, wait states and responses
// ---------------------------------------------------------------------------

module ahb_slave (
    input  wire        hclk,
    input  wire        hresetn,

    input  wire        hsel,
    input  wire [13:0] haddr,
    input  wire [1:0]  htrans,
    input  wire        hwrite,
    input  wire [2:0]  hsize,
    input  wire        hready,
    input  wire [31:0] hwdata,
    output wire [31:0] hrdata,
    output wire        hreadyout,
    output wire        hresp,

    output wire        reg_write,
    output wire [5:0]  reg_index,
    output wire [31:0] reg_wdata,
    input  wire [31:0] reg_rdata,
    input  wire        reg_hold,

    output wire        core_req,
    output wire [11:0] core_addr,
    output wire        core_write,
    output wire [31:0] core_wdata,
    input  wire        core_done,
    input  wire        core_err,
    input  wire [31:0] core_rdata,
    input  wire        core_down
);

    // -----------------------------------------------------------------------
    // Address phase decode
    // -----------------------------------------------------------------------

    localparam [2:0] PH_IDLE  = 3'd0;
    localparam [2:0] PH_LOCAL = 3'd1;
    localparam [2:0] PH_CORE  = 3'd2;
    localparam [2:0] PH_DONE  = 3'd3;
    localparam [2:0] PH_ERR1  = 3'd4;
    localparam [2:0] PH_ERR2  = 3'd5;

    wire [11:0] word = haddr[13:2];

    wire accept   = hsel & htrans[1] & hready;
    wire shape_ok = (hsize == 3'b010) & (haddr[1:0] == 2'b00);

    // Local words 0x00-0x54 and 0x60-0x70, core registers 0x100-0x120,
    // memory windows 0x0400-0x2FFF.
    wire local_hit = (word[11:6] == 6'd0) & ((word[5:0] <= 6'd21) | ((word[5:0] >= 6'd24) & (word[5:0] <= 6'd28)));
    wire reg_hit   = (word[11:6] == 6'd1) & (word[5:0] <= 6'd8);
    wire mem_hit   = (word[11:8] >= 4'd1) & (word[11:8] <= 4'd11);

    // -----------------------------------------------------------------------
    // Data phase
    // -----------------------------------------------------------------------

    reg  [2:0]  phase;
    reg  [11:0] addr_q;
    reg         write_q;
    reg  [31:0] rdata_q;

    wire local_wait = (phase == PH_LOCAL) & write_q & reg_hold;

    assign hreadyout = (phase == PH_IDLE) | (phase == PH_DONE) | (phase == PH_ERR2) | ((phase == PH_LOCAL) & ~local_wait);
    assign hresp     = (phase == PH_ERR1) | (phase == PH_ERR2);

    always @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            phase   <= PH_IDLE;
            addr_q  <= 12'd0;
            write_q <= 1'b0;
        end else if (phase == PH_CORE) begin
            if (core_down || (core_done && core_err))
                phase <= PH_ERR1;
            else if (core_done)
                phase <= PH_DONE;
        end else if (phase == PH_ERR1) begin
            phase <= PH_ERR2;
        end else if (!local_wait) begin
            if (accept) begin
                addr_q  <= word;
                write_q <= hwrite;
                if (!shape_ok)
                    phase <= PH_ERR1;
                else if (local_hit)
                    phase <= PH_LOCAL;
                else if (reg_hit || mem_hit)
                    phase <= PH_CORE;
                else
                    phase <= PH_ERR1;
            end else begin
                phase <= PH_IDLE;
            end
        end
    end

    // Core read data
    always @(posedge hclk or negedge hresetn) begin
        if (!hresetn)
            rdata_q <= 32'd0;
        else if ((phase == PH_CORE) && core_done && !core_down)
            rdata_q <= core_rdata;
    end

    assign hrdata = (phase == PH_DONE) ? rdata_q : reg_rdata;

    // -----------------------------------------------------------------------
    // Register bank and bridge requests
    // -----------------------------------------------------------------------

    assign reg_write = (phase == PH_LOCAL) & write_q & ~reg_hold;
    assign reg_index = addr_q[5:0];
    assign reg_wdata = hwdata;

    assign core_req   = (phase == PH_CORE) & ~core_down;
    assign core_addr  = addr_q;
    assign core_write = write_q;
    assign core_wdata = hwdata;

endmodule
