// ---------------------------------------------------------------------------
// capture.v : ping-pong capture of feedback frames
// ---------------------------------------------------------------------------

module capture (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        enable,
    input  wire        test_en,
    input  wire        clear,
    input  wire        abort,
    input  wire        trial_start,
    input  wire [2:0]  avg_log2,
    input  wire [15:0] settle,

    input  wire [11:0] fb_i,
    input  wire [11:0] fb_q,
    input  wire        fb_valid,

    output reg         chirp_restart,
    output reg         chirp_step,

    output reg  [1:0]  buf_full,
    input  wire [1:0]  buf_release,
    input  wire        fft_rd_en,
    input  wire        fft_rd_buf,
    input  wire [8:0]  fft_rd_addr_a,
    input  wire [8:0]  fft_rd_addr_b,
    output wire [31:0] fft_rd_data_a,
    output wire [31:0] fft_rd_data_b,

    input  wire        mem_req,
    input  wire        mem_write,
    input  wire [9:0]  mem_addr,
    input  wire [31:0] mem_wdata,
    output reg         mem_ack,
    output wire [31:0] mem_rdata,

    output wire        busy
);

    localparam [16:0] SETTLE_INT = 17'd40;

    localparam [1:0] IDLE   = 2'd0;
    localparam [1:0] SETTLE = 2'd1;
    localparam [1:0] TAKE   = 2'd2;

    // -----------------------------------------------------------------------
    // Frame sequencing
    // -----------------------------------------------------------------------

    reg [1:0]  state;
    reg [16:0] settle_count;
    reg [8:0]  word;
    reg [5:0]  frame;
    reg        fill_buf;

    wire [2:0]  avg_used     = (avg_log2 == 3'd7) ? 3'd6 : avg_log2;
    wire [5:0]  last_frame   = ~(6'h3f << avg_used);

    // The count is loaded one short, so the first sample is taken S_eff
    // edges after the edge at which the chirp generator sees the pulse.
    wire [16:0] settle_load  = {1'b0, settle} + SETTLE_INT - 17'd1;

    wire        take         = (state == TAKE) && fb_valid;
    wire        frame_end    = take && (word == 9'd511);
    wire        fill_free    = !buf_full[fill_buf];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state         <= IDLE;
            settle_count  <= 17'd0;
            word          <= 9'd0;
            frame         <= 6'd0;
            fill_buf      <= 1'b0;
            chirp_restart <= 1'b0;
            chirp_step    <= 1'b0;
        end else if (enable) begin
            // The clear comes one edge after an abort, and the generator
            // keeps running when SRC_CHIRP is set, so a restart or step
            // registered on the abort's edge is dropped here.
            chirp_restart <= trial_start && !clear && !abort;
            chirp_step    <= frame_end && !clear && !abort && !trial_start;

            if (clear) begin
                state    <= IDLE;
                word     <= 9'd0;
                frame    <= 6'd0;
                fill_buf <= 1'b0;
            end else if (trial_start) begin
                state        <= SETTLE;
                settle_count <= settle_load;
                word         <= 9'd0;
                frame        <= 6'd0;
                fill_buf     <= 1'b0;
            end else begin
                case (state)
                    SETTLE: begin
                        if (settle_count != 17'd0)
                            settle_count <= settle_count - 17'd1;
                        else if (fill_free)
                            state <= TAKE;
                    end
                    TAKE: begin
                        if (take)
                            word <= word + 9'd1;
                        if (frame_end) begin
                            fill_buf     <= !fill_buf;
                            frame        <= frame + 6'd1;
                            settle_count <= settle_load;
                            if (frame == last_frame)
                                state <= IDLE;
                            else
                                state <= SETTLE;
                        end
                    end
                    default: begin
                        state <= IDLE;
                    end
                endcase
            end
        end
    end

    // -----------------------------------------------------------------------
    // Buffer status
    // -----------------------------------------------------------------------

    wire [1:0] buf_set = frame_end ? {fill_buf, !fill_buf} : 2'b00;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            buf_full <= 2'b00;
        else if (enable) begin
            if (clear || trial_start)
                buf_full <= 2'b00;
            else
                buf_full <= (buf_full & ~buf_release) | buf_set;
        end
    end

    // -----------------------------------------------------------------------
    // Port A request register
    // -----------------------------------------------------------------------

    // Capture writes and bridge accesses share one register set at the
    // macro pins. The bridge only arrives outside a trial.
    reg        req_valid;
    reg        req_write;
    reg        req_buf;
    reg [8:0]  req_addr;
    reg [31:0] req_data;

    wire [31:0] sample_word = {{4{fb_q[11]}}, fb_q, {4{fb_i[11]}}, fb_i};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            req_valid <= 1'b0;
            req_write <= 1'b0;
            req_buf   <= 1'b0;
            req_addr  <= 9'd0;
            req_data  <= 32'd0;
        end else if (enable) begin
            req_valid <= mem_req || (take && !clear && !trial_start);
            req_write <= mem_req ? mem_write : 1'b1;
            req_buf   <= mem_req ? mem_addr[9] : fill_buf;
            req_addr  <= mem_req ? mem_addr[8:0] : word;
            req_data  <= mem_req ? mem_wdata : sample_word;
        end
    end

    // -----------------------------------------------------------------------
    // Buffer macros
    // -----------------------------------------------------------------------

    wire fft_sel0 = fft_rd_en && !fft_rd_buf;
    wire fft_sel1 = fft_rd_en && fft_rd_buf;
    wire req_sel0 = req_valid && !req_buf;
    wire req_sel1 = req_valid && req_buf;

    wire [31:0] cap0_a_dout;
    wire [31:0] cap0_b_dout;
    wire [31:0] cap1_a_dout;
    wire [31:0] cap1_b_dout;

    sram_2p_512x32 u_cap0 (
        .clk     (clk),
        .clk_en  (enable),
        .test_en (test_en),
        .a_men   (fft_sel0 || req_sel0),
        .a_wen   (req_sel0 && req_write),
        .a_ren   (fft_sel0 || (req_sel0 && !req_write)),
        .a_addr  (fft_sel0 ? fft_rd_addr_a : req_addr),
        .a_din   (req_data),
        .a_dout  (cap0_a_dout),
        .b_men   (fft_sel0),
        .b_wen   (1'b0),
        .b_ren   (fft_sel0),
        .b_addr  (fft_rd_addr_b),
        .b_din   (32'd0),
        .b_dout  (cap0_b_dout)
    );

    sram_2p_512x32 u_cap1 (
        .clk     (clk),
        .clk_en  (enable),
        .test_en (test_en),
        .a_men   (fft_sel1 || req_sel1),
        .a_wen   (req_sel1 && req_write),
        .a_ren   (fft_sel1 || (req_sel1 && !req_write)),
        .a_addr  (fft_sel1 ? fft_rd_addr_a : req_addr),
        .a_din   (req_data),
        .a_dout  (cap1_a_dout),
        .b_men   (fft_sel1),
        .b_wen   (1'b0),
        .b_ren   (fft_sel1),
        .b_addr  (fft_rd_addr_b),
        .b_din   (32'd0),
        .b_dout  (cap1_b_dout)
    );

    // -----------------------------------------------------------------------
    // Read registers
    // -----------------------------------------------------------------------

    // One register per macro output, placed at the pins. The 512-word
    // read leaves no time for a buffer select ahead of the register. A macro
    // output changes only after a read, so each register loads only in the
    // cycle after a read of its port.
    reg [31:0] cap0_a_q;
    reg [31:0] cap0_b_q;
    reg [31:0] cap1_a_q;
    reg [31:0] cap1_b_q;
    reg        cap0_a_read;
    reg        cap0_b_read;
    reg        cap1_a_read;
    reg        cap1_b_read;
    reg [1:0]  fft_buf_line;
    reg        bridge_buf;
    reg [1:0]  bridge_wait;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cap0_a_q     <= 32'd0;
            cap0_b_q     <= 32'd0;
            cap1_a_q     <= 32'd0;
            cap1_b_q     <= 32'd0;
            cap0_a_read  <= 1'b0;
            cap0_b_read  <= 1'b0;
            cap1_a_read  <= 1'b0;
            cap1_b_read  <= 1'b0;
            fft_buf_line <= 2'b00;
            bridge_buf   <= 1'b0;
            bridge_wait  <= 2'b00;
            mem_ack      <= 1'b0;
        end else if (enable) begin
            cap0_a_read  <= fft_sel0 || (req_sel0 && !req_write);
            cap0_b_read  <= fft_sel0;
            cap1_a_read  <= fft_sel1 || (req_sel1 && !req_write);
            cap1_b_read  <= fft_sel1;
            if (cap0_a_read)
                cap0_a_q <= cap0_a_dout;
            if (cap0_b_read)
                cap0_b_q <= cap0_b_dout;
            if (cap1_a_read)
                cap1_a_q <= cap1_a_dout;
            if (cap1_b_read)
                cap1_b_q <= cap1_b_dout;
            fft_buf_line <= {fft_buf_line[0], fft_rd_buf};
            if (mem_req)
                bridge_buf <= mem_addr[9];
            bridge_wait  <= {bridge_wait[0], mem_req};
            mem_ack      <= bridge_wait[1];
        end
    end

    // -----------------------------------------------------------------------
    // Read steering
    // -----------------------------------------------------------------------

    assign fft_rd_data_a = fft_buf_line[1] ? cap1_a_q : cap0_a_q;
    assign fft_rd_data_b = fft_buf_line[1] ? cap1_b_q : cap0_b_q;
    assign mem_rdata     = bridge_buf ? cap1_a_q : cap0_a_q;

    assign busy = (state != IDLE) || (buf_full != 2'b00) || chirp_restart || chirp_step || req_valid || (bridge_wait != 2'b00) || mem_ack;

endmodule
