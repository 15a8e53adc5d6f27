// ---------------------------------------------------------------------------
// spectrum_acc.v : power averaging and band metrics scan
// ---------------------------------------------------------------------------

module spectrum_acc (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        enable,
    input  wire        test_en,
    input  wire        clear,
    input  wire        trial_start,
    input  wire [2:0]  avg_log2,

    input  wire        bin_valid,
    input  wire [8:0]  bin_index,
    input  wire [15:0] bin_re,
    input  wire [15:0] bin_im,

    input  wire [8:0]  inb_lo,
    input  wire [8:0]  inb_hi,
    input  wire [8:0]  adjl_lo,
    input  wire [8:0]  adjl_hi,
    input  wire [8:0]  adju_lo,
    input  wire [8:0]  adju_hi,

    output reg         metrics_valid,
    output reg  [40:0] inband,
    output reg  [40:0] adj,
    output reg  [31:0] spur_pwr,
    output reg  [8:0]  spur_bin,
    output reg         spectrum_done,

    input  wire        mem_req,
    input  wire        mem_write,
    input  wire [9:0]  mem_addr,
    input  wire [31:0] mem_wdata,
    output reg         mem_ack,
    output wire [31:0] mem_rdata,

    output wire        busy
);

    wire [2:0] avg_used      = (avg_log2 == 3'd7) ? 3'd6 : avg_log2;
    wire [5:0] last_spectrum = ~(6'h3f << avg_used);
    wire       restart       = clear || trial_start;

    // -----------------------------------------------------------------------
    // Port A address
    // -----------------------------------------------------------------------

    // Bins address the macro straight from the bin register of the FFT, so
    // the read lands three cycles ahead of the write of the same bin.
    reg        read_en;
    reg        read_scan;
    reg  [8:0] read_addr;

    wire       port_a_men  = bin_valid || read_en;
    wire [8:0] port_a_addr = bin_valid ? bin_index : read_addr;

    // -----------------------------------------------------------------------
    // Power
    // -----------------------------------------------------------------------

    reg  [31:0] square_re;
    reg  [31:0] square_im;
    reg  [31:0] scaled;
    reg  [8:0]  index_d1;
    reg  [8:0]  index_d2;
    reg  [1:0]  bin_line;
    reg  [1:0]  scan_line;

    wire signed [15:0] re = bin_re;
    wire signed [15:0] im = bin_im;
    wire        [31:0] power = square_re + square_im;

    // The power words load only behind a valid bin, and the bin index only
    // behind a port A read, because nothing takes them in other cycles.
    reg         acc_read;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            square_re <= 32'd0;
            square_im <= 32'd0;
            scaled    <= 32'd0;
            index_d1  <= 9'd0;
            index_d2  <= 9'd0;
            bin_line  <= 2'b00;
            scan_line <= 2'b00;
        end else if (enable) begin
            if (bin_valid) begin
                square_re <= re * re;
                square_im <= im * im;
            end
            if (bin_line[0])
                scaled <= power >> avg_used;
            if (port_a_men)
                index_d1 <= port_a_addr;
            if (acc_read)
                index_d2 <= index_d1;
            bin_line  <= restart ? 2'b00 : {bin_line[0], bin_valid};
            scan_line <= restart ? 2'b00 : {scan_line[0], read_en && read_scan};
        end
    end

    // -----------------------------------------------------------------------
    // Accumulator macro
    // -----------------------------------------------------------------------

    reg         write_en;
    reg  [8:0]  write_addr;
    reg  [31:0] write_data;
    wire [31:0] acc_dout;
    reg  [31:0] acc_q;

    sram_2p_512x32 u_acc (
        .clk     (clk),
        .clk_en  (enable),
        .test_en (test_en),
        .a_men   (port_a_men),
        .a_wen   (1'b0),
        .a_ren   (port_a_men),
        .a_addr  (port_a_addr),
        .a_din   (32'd0),
        .a_dout  (acc_dout),
        .b_men   (write_en),
        .b_wen   (write_en),
        .b_ren   (1'b0),
        .b_addr  (write_addr),
        .b_din   (write_data),
        .b_dout  ()
    );

    // -----------------------------------------------------------------------
    // Read, add and write back
    // -----------------------------------------------------------------------

    reg  [5:0]  spectrum_count;

    // The sum is not saturated, because 2^m spectra of at most 2^31 >> m
    // each never pass 2^32 - 1.
    wire        first_spectrum = (spectrum_count == 6'd0);
    wire [31:0] acc_next       = first_spectrum ? scaled : acc_q + scaled;
    wire        bin_last       = bin_line[1] && (index_d2 == 9'd511);
    wire        scan_start     = bin_last && (spectrum_count == last_spectrum);
    wire        write_next     = (mem_req && mem_write) || (bin_line[1] && !restart);

    // The macro output changes only after a read, and the write words count
    // only with write_en, so these load only in the cycles that use them.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            acc_read       <= 1'b0;
            acc_q          <= 32'd0;
            write_en       <= 1'b0;
            write_addr     <= 9'd0;
            write_data     <= 32'd0;
            spectrum_count <= 6'd0;
            spectrum_done  <= 1'b0;
        end else if (enable) begin
            acc_read      <= port_a_men;
            if (acc_read)
                acc_q <= acc_dout;
            write_en      <= write_next;
            if (write_next) begin
                write_addr <= mem_req ? mem_addr[8:0] : index_d2;
                write_data <= mem_req ? mem_wdata : acc_next;
            end
            spectrum_done <= bin_last && !restart;
            if (restart || scan_start)
                spectrum_count <= 6'd0;
            else if (bin_last)
                spectrum_count <= spectrum_count + 6'd1;
        end
    end

    // -----------------------------------------------------------------------
    // Metrics scan
    // -----------------------------------------------------------------------

    function in_range;
        input [8:0] lo;
        input [8:0] hi;
        input [8:0] bin;
        begin
            if (lo <= hi)
                in_range = (bin >= lo) && (bin <= hi);
            else
                in_range = (bin >= lo) || (bin <= hi);
        end
    endfunction

    wire in_inband = in_range(inb_lo, inb_hi, index_d2);
    wire in_adj    = in_range(adjl_lo, adjl_hi, index_d2) || in_range(adju_lo, adju_hi, index_d2);
    wire scan_last = scan_line[1] && (index_d2 == 9'd511);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_en       <= 1'b0;
            read_scan     <= 1'b0;
            read_addr     <= 9'd0;
            inband        <= 41'd0;
            adj           <= 41'd0;
            spur_pwr      <= 32'd0;
            spur_bin      <= 9'd0;
            metrics_valid <= 1'b0;
        end else if (enable) begin
            if (restart) begin
                read_en   <= 1'b0;
                read_scan <= 1'b0;
            end else if (scan_start) begin
                read_en   <= 1'b1;
                read_scan <= 1'b1;
                read_addr <= 9'd0;
            end else if (mem_req) begin
                read_en   <= !mem_write;
                read_scan <= 1'b0;
                read_addr <= mem_addr[8:0];
            end else if (read_scan && read_addr != 9'd511) begin
                read_addr <= read_addr + 9'd1;
            end else begin
                read_en   <= 1'b0;
                read_scan <= 1'b0;
            end

            if (scan_start) begin
                inband   <= 41'd0;
                adj      <= 41'd0;
                spur_pwr <= 32'd0;
                spur_bin <= 9'd0;
            end else if (scan_line[1]) begin
                if (in_inband)
                    inband <= inband + {9'd0, acc_q};
                if (in_adj)
                    adj <= adj + {9'd0, acc_q};
                if (!in_inband && !in_adj && acc_q > spur_pwr) begin
                    spur_pwr <= acc_q;
                    spur_bin <= index_d2;
                end
            end
            metrics_valid <= scan_last && !restart;
        end
    end

    // -----------------------------------------------------------------------
    // Bridge answer
    // -----------------------------------------------------------------------

    reg [1:0] bridge_wait;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bridge_wait <= 2'b00;
            mem_ack     <= 1'b0;
        end else if (enable) begin
            bridge_wait <= {bridge_wait[0], mem_req};
            mem_ack     <= bridge_wait[1];
        end
    end

    assign mem_rdata = acc_q;

    assign busy = (bin_line != 2'b00) || (scan_line != 2'b00) || read_en || write_en || spectrum_done || metrics_valid || (bridge_wait != 2'b00) || mem_ack;

endmodule
