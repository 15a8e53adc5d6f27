// ---------------------------------------------------------------------------
// fft_ctrl.v : 512-point in-place FFT sequencer and banks
// ---------------------------------------------------------------------------

module fft_ctrl (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        enable,
    input  wire        test_en,
    input  wire        clear,

    input  wire [1:0]  buf_full,
    output reg  [1:0]  buf_release,
    output reg         fft_rd_en,
    output wire        fft_rd_buf,
    output wire [8:0]  fft_rd_addr_a,
    output wire [8:0]  fft_rd_addr_b,
    input  wire [31:0] fft_rd_data_a,
    input  wire [31:0] fft_rd_data_b,

    output reg         bin_valid,
    output reg  [8:0]  bin_index,
    output reg  [15:0] bin_re,
    output reg  [15:0] bin_im,

    input  wire        mem_req,
    input  wire        mem_write,
    input  wire [9:0]  mem_addr,
    input  wire [31:0] mem_wdata,
    output reg         mem_ack,
    output wire [31:0] mem_rdata,

    output wire        busy
);

    localparam [1:0] IDLE  = 2'd0;
    localparam [1:0] RUN   = 2'd1;
    localparam [1:0] DRAIN = 2'd2;

    // Cycles from the last issue of a stage to the first issue of the next,
    // less two. The first read of the next stage then reaches the banks one
    // edge after the last write of this one.
    localparam [2:0] DRAIN_LOAD = 3'd5;

    localparam [3:0] LAST_STAGE = 4'd8;

    // -----------------------------------------------------------------------
    // Address helpers
    // -----------------------------------------------------------------------

    // An operand's bank word is the butterfly index with the stage bit
    // inserted and the address LSB dropped, since the bank is the parity.
    function [7:0] bank_word;
        input [7:0] index;
        input [3:0] stage_number;
        input       stage_bit;
        reg   [7:0] high_mask;
        reg   [7:0] low_mask;
        reg   [7:0] bit_mask;
        begin
            high_mask = 8'hff << stage_number;
            low_mask  = (~high_mask) >> 1;
            bit_mask  = (~high_mask) & ~low_mask;
            bank_word = (index & high_mask) | ((index >> 1) & low_mask) | ({8{stage_bit}} & bit_mask);
        end
    endfunction

    function [7:0] bit_reverse;
        input [7:0] value;
        integer     k;
        begin
            for (k = 0; k < 8; k = k + 1)
                bit_reverse[k] = value[7 - k];
        end
    endfunction

    // -----------------------------------------------------------------------
    // Stage sequencing
    // -----------------------------------------------------------------------

    reg [1:0] state;
    reg [3:0] stage;
    reg [7:0] butterfly;
    reg [2:0] drain_count;
    reg       cur_buf;
    reg       readout_active;
    reg [7:0] readout_count;

    // With both buffers full the older one is the one not taken last.
    wire buffer_ready = (buf_full != 2'b00);
    wire pick_buf     = buf_full[1] && (!buf_full[0] || !cur_buf);
    wire issue        = (state == RUN);
    wire drain_done   = (state == DRAIN) && (drain_count == 3'd0);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state          <= IDLE;
            stage          <= 4'd0;
            butterfly      <= 8'd0;
            drain_count    <= 3'd0;
            cur_buf        <= 1'b1;
            readout_active <= 1'b0;
            readout_count  <= 8'd0;
            buf_release    <= 2'b00;
        end else if (enable) begin
            buf_release <= (drain_done && stage == 4'd0 && !clear) ? {cur_buf, !cur_buf} : 2'b00;

            if (clear) begin
                state          <= IDLE;
                stage          <= 4'd0;
                butterfly      <= 8'd0;
                cur_buf        <= 1'b1;
                readout_active <= 1'b0;
                readout_count  <= 8'd0;
            end else begin
                case (state)
                    IDLE: begin
                        if (buffer_ready) begin
                            state   <= RUN;
                            stage   <= 4'd0;
                            cur_buf <= pick_buf;
                        end
                    end
                    RUN: begin
                        butterfly <= butterfly + 8'd1;
                        if (butterfly == 8'd255) begin
                            state       <= DRAIN;
                            drain_count <= DRAIN_LOAD;
                        end
                    end
                    DRAIN: begin
                        if (drain_count != 3'd0)
                            drain_count <= drain_count - 3'd1;
                        else if (stage != LAST_STAGE) begin
                            stage <= stage + 4'd1;
                            state <= RUN;
                        end else if (buffer_ready) begin
                            stage   <= 4'd0;
                            state   <= RUN;
                            cur_buf <= pick_buf;
                        end else
                            state <= IDLE;
                    end
                    default: begin
                        state <= IDLE;
                    end
                endcase

                // Upper half of the spectrum, read while the next stage 0
                // writes addresses already read
                if (drain_done && stage == LAST_STAGE) begin
                    readout_active <= 1'b1;
                    readout_count  <= 8'd0;
                end else if (readout_active) begin
                    readout_count <= readout_count + 8'd1;
                    if (readout_count == 8'd255)
                        readout_active <= 1'b0;
                end
            end
        end
    end

    // -----------------------------------------------------------------------
    // Read issue
    // -----------------------------------------------------------------------

    wire       top_bank     = ^butterfly;
    wire       readout_bank = !(^readout_count);
    wire       bridge_bank  = mem_req && mem_addr[9];
    wire       bridge_tw    = mem_req && !mem_addr[9];

    wire [7:0] issue_word0  = bank_word(butterfly, stage, top_bank);
    wire [7:0] issue_word1  = bank_word(butterfly, stage, !top_bank);
    wire [7:0] readout_word = {1'b1, readout_count[7:1]};
    wire [7:0] tw_next      = butterfly << (4'd8 - stage);

    reg        issue_valid;
    reg        readout_issue;
    reg        read_sel;
    reg [7:0]  cap_word;
    reg [7:0]  tw_index;
    reg        rd_en0;
    reg        rd_en1;
    reg [7:0]  rd_addr0;
    reg [7:0]  rd_addr1;
    reg        tw_men;
    reg        tw_wen;
    reg [7:0]  tw_addr;
    reg [7:0]  tw_last;
    reg        tw_held;

    wire bank_issue = issue && (stage != 4'd0);

    // A twiddle read of the word that the macro output still holds is
    // skipped. Stage 0 reads word 0 for every butterfly.
    wire       tw_access    = !clear && (issue_valid || bridge_tw);
    wire       tw_write     = bridge_tw && mem_write;
    wire [7:0] tw_next_addr = mem_req ? mem_addr[7:0] : tw_index;
    wire       tw_repeat    = tw_held && !tw_write && (tw_next_addr == tw_last);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_valid   <= 1'b0;
            readout_issue <= 1'b0;
            read_sel      <= 1'b0;
            fft_rd_en     <= 1'b0;
            cap_word      <= 8'd0;
            tw_index      <= 8'd0;
            rd_en0        <= 1'b0;
            rd_en1        <= 1'b0;
            rd_addr0      <= 8'd0;
            rd_addr1      <= 8'd0;
            tw_men        <= 1'b0;
            tw_wen        <= 1'b0;
            tw_addr       <= 8'd0;
            tw_last       <= 8'd0;
            tw_held       <= 1'b0;
        end else if (enable) begin
            issue_valid   <= issue && !clear;
            readout_issue <= readout_active && !clear;
            read_sel      <= readout_active ? readout_bank : top_bank;
            fft_rd_en     <= issue && (stage == 4'd0) && !clear;
            cap_word      <= bit_reverse(butterfly);
            tw_index      <= tw_next;

            // Bank reads for butterflies, readout or bridge
            rd_en0 <= !clear && ((bank_issue) || (readout_active && !readout_bank) || (bridge_bank && !mem_write && !mem_addr[8]));
            rd_en1 <= !clear && ((bank_issue) || (readout_active && readout_bank) || (bridge_bank && !mem_write && mem_addr[8]));
            if (mem_req) begin
                rd_addr0 <= mem_addr[7:0];
                rd_addr1 <= mem_addr[7:0];
            end else if (readout_active) begin
                rd_addr0 <= readout_word;
                rd_addr1 <= readout_word;
            end else begin
                rd_addr0 <= issue_word0;
                rd_addr1 <= issue_word1;
            end

            // The twiddle read trails the operand reads by one cycle, so the
            // twiddle read register lines up with the operand registers.
            tw_men  <= tw_access && !tw_repeat;
            tw_wen  <= tw_write;
            tw_addr <= tw_next_addr;

            // Word at the twiddle output, until the next write
            if (tw_access && tw_write)
                tw_held <= 1'b0;
            else if (tw_access) begin
                tw_held <= 1'b1;
                tw_last <= tw_next_addr;
            end
        end
    end

    assign fft_rd_buf    = cur_buf;
    assign fft_rd_addr_a = {1'b0, cap_word};
    assign fft_rd_addr_b = {1'b1, cap_word};

    // -----------------------------------------------------------------------
    // Banks and twiddle table
    // -----------------------------------------------------------------------

    reg         wr_en0;
    reg         wr_en1;
    reg  [7:0]  wr_addr0;
    reg  [7:0]  wr_addr1;
    reg  [31:0] wr_data0;
    reg  [31:0] wr_data1;

    wire [31:0] bank0_dout;
    wire [31:0] bank1_dout;
    wire [31:0] tw_dout;

    sram_2p_256x32 u_bank0 (
        .clk     (clk),
        .clk_en  (enable),
        .test_en (test_en),
        .a_men   (rd_en0),
        .a_wen   (1'b0),
        .a_ren   (rd_en0),
        .a_addr  (rd_addr0),
        .a_din   (32'd0),
        .a_dout  (bank0_dout),
        .b_men   (wr_en0),
        .b_wen   (wr_en0),
        .b_ren   (1'b0),
        .b_addr  (wr_addr0),
        .b_din   (wr_data0),
        .b_dout  ()
    );

    sram_2p_256x32 u_bank1 (
        .clk     (clk),
        .clk_en  (enable),
        .test_en (test_en),
        .a_men   (rd_en1),
        .a_wen   (1'b0),
        .a_ren   (rd_en1),
        .a_addr  (rd_addr1),
        .a_din   (32'd0),
        .a_dout  (bank1_dout),
        .b_men   (wr_en1),
        .b_wen   (wr_en1),
        .b_ren   (1'b0),
        .b_addr  (wr_addr1),
        .b_din   (wr_data1),
        .b_dout  ()
    );

    // Twiddle writes take their data from bank 0's write register.
    sram_1p_256x32 u_twiddle (
        .clk     (clk),
        .clk_en  (enable),
        .test_en (test_en),
        .a_men   (tw_men),
        .a_wen   (tw_wen),
        .a_ren   (tw_men && !tw_wen),
        .a_addr  (tw_addr),
        .a_din   (wr_data0),
        .a_dout  (tw_dout)
    );

    // -----------------------------------------------------------------------
    // Read registers and operand steering
    // -----------------------------------------------------------------------

    reg  [31:0] bank0_q;
    reg  [31:0] bank1_q;
    reg  [31:0] tw_q;
    reg  [1:0]  read_valid_line;
    reg  [1:0]  readout_line;
    reg  [1:0]  sel_line;
    reg  [31:0] op_a;
    reg  [31:0] op_b;
    reg         op_valid;

    wire [31:0] read_top = sel_line[1] ? bank1_q : bank0_q;
    wire [31:0] read_bot = sel_line[1] ? bank0_q : bank1_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank0_q         <= 32'd0;
            bank1_q         <= 32'd0;
            tw_q            <= 32'd0;
            read_valid_line <= 2'b00;
            readout_line    <= 2'b00;
            sel_line        <= 2'b00;
            op_a            <= 32'd0;
            op_b            <= 32'd0;
            op_valid        <= 1'b0;
        end else if (enable) begin
            bank0_q         <= bank0_dout;
            bank1_q         <= bank1_dout;
            tw_q            <= tw_dout;
            read_valid_line <= clear ? 2'b00 : {read_valid_line[0], issue_valid};
            readout_line    <= clear ? 2'b00 : {readout_line[0], readout_issue};
            sel_line        <= {sel_line[0], read_sel};
            op_a            <= (stage == 4'd0) ? fft_rd_data_a : read_top;
            op_b            <= (stage == 4'd0) ? fft_rd_data_b : read_bot;
            op_valid        <= read_valid_line[1] && !clear;
        end
    end

    // -----------------------------------------------------------------------
    // Butterfly
    // -----------------------------------------------------------------------

    wire [15:0] top_re;
    wire [15:0] top_im;
    wire [15:0] bot_re;
    wire [15:0] bot_im;
    wire        out_valid;

    fft_butterfly u_butterfly (
        .clk       (clk),
        .rst_n     (rst_n),
        .enable    (enable),
        .in_valid  (op_valid),
        .scale     (stage[3] || stage[2]),
        .a_re      (op_a[15:0]),
        .a_im      (op_a[31:16]),
        .b_re      (op_b[15:0]),
        .b_im      (op_b[31:16]),
        .w_re      (tw_q[15:0]),
        .w_im      (tw_q[31:16]),
        .top_re    (top_re),
        .top_im    (top_im),
        .bot_re    (bot_re),
        .bot_im    (bot_im),
        .out_valid (out_valid)
    );

    // -----------------------------------------------------------------------
    // Bank writes and bin output
    // -----------------------------------------------------------------------

    // Butterflies leave in issue order, so a second counter gives the write
    // addresses. Outputs after an abort are dropped.
    reg  [7:0]  write_count;

    wire        write_take   = out_valid && (state != IDLE) && !clear;
    wire        write_parity = ^write_count;
    wire        final_stage  = (stage == LAST_STAGE);
    wire [31:0] top_word     = {top_im, top_re};
    wire [31:0] bot_word     = {bot_im, bot_re};
    wire        bridge_wr0   = bridge_bank && mem_write && !mem_addr[8];
    wire        bridge_wr1   = bridge_bank && mem_write && mem_addr[8];
    wire        bin_next     = !clear && ((write_take && final_stage) || readout_line[1]);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_count <= 8'd0;
            wr_en0      <= 1'b0;
            wr_en1      <= 1'b0;
            wr_addr0    <= 8'd0;
            wr_addr1    <= 8'd0;
            wr_data0    <= 32'd0;
            wr_data1    <= 32'd0;
            bin_valid   <= 1'b0;
            bin_index   <= 9'd0;
            bin_re      <= 16'd0;
            bin_im      <= 16'd0;
        end else if (enable) begin
            if (clear)
                write_count <= 8'd0;
            else if (write_take)
                write_count <= write_count + 8'd1;

            // Last stage keeps only the upper half
            wr_en0 <= bridge_wr0 || (write_take && (!final_stage || write_parity));
            wr_en1 <= bridge_wr1 || (write_take && (!final_stage || !write_parity));
            if (mem_req) begin
                wr_addr0 <= mem_addr[7:0];
                wr_addr1 <= mem_addr[7:0];
                wr_data0 <= mem_wdata;
                wr_data1 <= mem_wdata;
            end else begin
                wr_addr0 <= bank_word(write_count, stage, write_parity);
                wr_addr1 <= bank_word(write_count, stage, !write_parity);
                wr_data0 <= write_parity ? bot_word : top_word;
                wr_data1 <= write_parity ? top_word : bot_word;
            end

            bin_valid <= bin_next;
            if (clear)
                bin_index <= 9'd0;
            else if (bin_valid)
                bin_index <= bin_index + 9'd1;

            // The accumulator takes a bin only with bin_valid
            if (bin_next) begin
                if (readout_line[1]) begin
                    bin_re <= read_top[15:0];
                    bin_im <= read_top[31:16];
                end else begin
                    bin_re <= top_re;
                    bin_im <= top_im;
                end
            end
        end
    end

    // -----------------------------------------------------------------------
    // Bridge answer
    // -----------------------------------------------------------------------

    reg [1:0] bridge_wait;
    reg [1:0] bridge_sel;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bridge_wait <= 2'b00;
            bridge_sel  <= 2'b00;
            mem_ack     <= 1'b0;
        end else if (enable) begin
            bridge_wait <= {bridge_wait[0], mem_req};
            mem_ack     <= bridge_wait[1];
            if (mem_req)
                bridge_sel <= mem_addr[9:8];
        end
    end

    assign mem_rdata = !bridge_sel[1] ? tw_q : (bridge_sel[0] ? bank1_q : bank0_q);

    assign busy = (state != IDLE) || readout_active || (readout_line != 2'b00) || readout_issue || (read_valid_line != 2'b00) || issue_valid || op_valid || out_valid || bin_valid || rd_en0 || rd_en1 || wr_en0 || wr_en1 || tw_men || (bridge_wait != 2'b00) || mem_ack || (buf_release != 2'b00);

endmodule
