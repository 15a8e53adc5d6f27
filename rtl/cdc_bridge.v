// ---------------------------------------------------------------------------
// cdc_bridge.v : fabric to core requests, answers and events
// ---------------------------------------------------------------------------

module cdc_bridge #(
    parameter TAPS = 9
) (
    input  wire                     test_en,

    // hclk half
    input  wire                     hclk,
    input  wire                     hclk_rst_n,
    input  wire                     hclk_core_rst_n,

    input  wire                     req,
    input  wire [11:0]              req_addr,
    input  wire                     req_write,
    input  wire [31:0]              req_wdata,
    output wire                     resp_valid,
    output wire                     resp_err,
    output wire [31:0]              resp_rdata,
    output wire                     link_down,
    output wire                     cfg_hold,
    output wire                     synced_set,
    output wire                     irq_done,
    output wire                     irq_aborted,
    output wire                     irq_rate_abort,

    input  wire                     cfg_src_chirp,
    input  wire [2:0]               cfg_avg_log2,
    input  wire [15:0]              cfg_settle,
    input  wire [8:0]               cfg_start_bin,
    input  wire [8:0]               cfg_step_bin,
    input  wire [11:0]              cfg_amp,
    input  wire [15:0]              cfg_centre_phase,
    input  wire [8:0]               cfg_inb_lo,
    input  wire [8:0]               cfg_inb_hi,
    input  wire [8:0]               cfg_adjl_lo,
    input  wire [8:0]               cfg_adjl_hi,
    input  wire [8:0]               cfg_adju_lo,
    input  wire [8:0]               cfg_adju_hi,
    input  wire [11:0]              cfg_tau_lo,
    input  wire [11:0]              cfg_tau_hi,
    input  wire [7:0]               cfg_beta_lo,
    input  wire [7:0]               cfg_beta_hi,
    input  wire [11:0]              cfg_corr_wb_tau,
    input  wire [7:0]               cfg_corr_wb_beta,
    input  wire [11:0]              cfg_corr_nb_tau,
    input  wire [7:0]               cfg_corr_nb_beta,
    input  wire [12*(TAPS/2+1)-1:0] cfg_coef_a,
    input  wire [12*(TAPS/2+1)-1:0] cfg_coef_b,

    // core half
    input  wire                     clk,
    input  wire                     rst_n,
    input  wire                     ahb_rst_n,

    input  wire                     run_active,
    input  wire                     sel_nb,
    input  wire                     latched_nb,
    input  wire [11:0]              corr_wb_tau,
    input  wire [7:0]               corr_wb_beta,
    input  wire [11:0]              corr_nb_tau,
    input  wire [7:0]               corr_nb_beta,
    input  wire [31:0]              res_inband,
    input  wire [31:0]              res_adj,
    input  wire [31:0]              res_spur,
    input  wire [8:0]               res_spur_bin,
    input  wire [15:0]              spectra_count,
    input  wire [15:0]              trial_count,
    input  wire                     ev_done,
    input  wire                     ev_aborted,
    input  wire                     ev_rate_abort,
    input  wire                     clip_set,

    output reg                      cmd_valid,
    output reg                      cmd_start_cal,
    output reg                      cmd_start_measure,
    output reg                      cmd_abort,
    output reg                      cmd_load_corr,
    output reg                      core_ready,

    output reg                      shadow_src_chirp,
    output reg  [2:0]               shadow_avg_log2,
    output reg  [15:0]              shadow_settle,
    output reg  [8:0]               shadow_start_bin,
    output reg  [8:0]               shadow_step_bin,
    output reg  [11:0]              shadow_amp,
    output reg  [15:0]              shadow_centre_phase,
    output reg  [8:0]               shadow_inb_lo,
    output reg  [8:0]               shadow_inb_hi,
    output reg  [8:0]               shadow_adjl_lo,
    output reg  [8:0]               shadow_adjl_hi,
    output reg  [8:0]               shadow_adju_lo,
    output reg  [8:0]               shadow_adju_hi,
    output reg  [11:0]              shadow_tau_lo,
    output reg  [11:0]              shadow_tau_hi,
    output reg  [7:0]               shadow_beta_lo,
    output reg  [7:0]               shadow_beta_hi,
    output reg  [11:0]              stage_wb_tau,
    output reg  [7:0]               stage_wb_beta,
    output reg  [11:0]              stage_nb_tau,
    output reg  [7:0]               stage_nb_beta,
    output reg  [12*(TAPS/2+1)-1:0] shadow_coef_a,
    output reg  [12*(TAPS/2+1)-1:0] shadow_coef_b,
    output wire                     shadow_load,

    output reg                      cap_access,
    output reg                      fft_access,
    output reg                      acc_access,
    output reg                      log_access,
    output wire                     cap_mem_req,
    output wire                     fft_mem_req,
    output wire                     acc_mem_req,
    output wire                     log_mem_req,
    output reg                      mem_write,
    output reg  [9:0]               mem_addr,
    output reg  [31:0]              mem_wdata,
    input  wire                     cap_mem_ack,
    input  wire                     fft_mem_ack,
    input  wire                     acc_mem_ack,
    input  wire                     log_mem_ack,
    input  wire [31:0]              cap_mem_rdata,
    input  wire [31:0]              fft_mem_rdata,
    input  wire [31:0]              acc_mem_rdata,
    input  wire [31:0]              log_mem_rdata
);

    localparam M = (TAPS - 1) / 2;

    localparam [11:0] CMD_WORD    = 12'h040;
    localparam [31:0] COMMIT_WORD = 32'h0000_0008;

    // -----------------------------------------------------------------------
    // hclk half: request channel
    // -----------------------------------------------------------------------

    // Either reset clears the half's handshake at an hclk edge, through
    // host_down or core_down, so the slave, which core_rst_n does not reset,
    // sees every handshake bit change on an edge, and no request is sent
    // while the half is held.
    reg host_down;
    reg core_down;

    always @(posedge hclk or negedge hclk_rst_n) begin
        if (!hclk_rst_n)
            host_down <= 1'b1;
        else
            host_down <= 1'b0;
    end

    always @(posedge hclk)
        core_down <= ~hclk_core_rst_n;

    wire half_down = host_down | core_down;

    reg         req_toggle;
    reg         ack_seen;
    reg         in_flight;
    reg         auto_flight;
    reg         auto_pending;
    reg  [11:0] send_addr;
    reg         send_write;
    reg  [31:0] send_wdata;
    reg         ack_toggle;
    reg         ans_err;
    reg  [31:0] ans_rdata;
    wire        ack_sync;

    sync_2ff u_ack_sync (
        .clk   (hclk),
        .rst_n (hclk_rst_n),
        .d     (ack_toggle),
        .q     (ack_sync)
    );

    wire ack_new = ack_sync ^ ack_seen;
    wire send    = ~in_flight & (auto_pending | req) & ~half_down;

    always @(posedge hclk) begin
        if (half_down) begin
            req_toggle  <= 1'b0;
            ack_seen    <= ack_sync;
            in_flight   <= 1'b0;
            auto_flight <= 1'b0;
        end else if (ack_new) begin
            ack_seen    <= ~ack_seen;
            in_flight   <= 1'b0;
            auto_flight <= 1'b0;
        end else if (send) begin
            req_toggle  <= ~req_toggle;
            in_flight   <= 1'b1;
            auto_flight <= auto_pending;
        end
    end

    // Words that load only when a request is sent
    wire send_clk;

    clock_gate u_send_gate (
        .clk         (hclk),
        .enable      (send),
        .test_enable (test_en),
        .gated_clk   (send_clk)
    );

    // The request words have no reset. A reset that cleared them would
    // change them under a core half that can still be taking them, since
    // each half sees the reset through its own tree. They change only when
    // a request is sent, and the core half reads them only under req_new.
    always @(posedge send_clk) begin
        send_addr  <= auto_pending ? CMD_WORD : req_addr;
        send_write <= auto_pending | req_write;
        send_wdata <= auto_pending ? COMMIT_WORD : req_wdata;
    end

    // Configuration snapshot. It loads with the request words and has no
    // reset for the same reason, so hresetn, which clears the register bank
    // at once, cannot change it while the core half can still take a COMMIT.
    reg                snap_src_chirp;
    reg [2:0]          snap_avg_log2;
    reg [15:0]         snap_settle;
    reg [8:0]          snap_start_bin;
    reg [8:0]          snap_step_bin;
    reg [11:0]         snap_amp;
    reg [15:0]         snap_centre_phase;
    reg [8:0]          snap_inb_lo;
    reg [8:0]          snap_inb_hi;
    reg [8:0]          snap_adjl_lo;
    reg [8:0]          snap_adjl_hi;
    reg [8:0]          snap_adju_lo;
    reg [8:0]          snap_adju_hi;
    reg [11:0]         snap_tau_lo;
    reg [11:0]         snap_tau_hi;
    reg [7:0]          snap_beta_lo;
    reg [7:0]          snap_beta_hi;
    reg [11:0]         snap_corr_wb_tau;
    reg [7:0]          snap_corr_wb_beta;
    reg [11:0]         snap_corr_nb_tau;
    reg [7:0]          snap_corr_nb_beta;
    reg [12*(M+1)-1:0] snap_coef_a;
    reg [12*(M+1)-1:0] snap_coef_b;

    always @(posedge send_clk) begin
        snap_src_chirp    <= cfg_src_chirp;
        snap_avg_log2     <= cfg_avg_log2;
        snap_settle       <= cfg_settle;
        snap_start_bin    <= cfg_start_bin;
        snap_step_bin     <= cfg_step_bin;
        snap_amp          <= cfg_amp;
        snap_centre_phase <= cfg_centre_phase;
        snap_inb_lo       <= cfg_inb_lo;
        snap_inb_hi       <= cfg_inb_hi;
        snap_adjl_lo      <= cfg_adjl_lo;
        snap_adjl_hi      <= cfg_adjl_hi;
        snap_adju_lo      <= cfg_adju_lo;
        snap_adju_hi      <= cfg_adju_hi;
        snap_tau_lo       <= cfg_tau_lo;
        snap_tau_hi       <= cfg_tau_hi;
        snap_beta_lo      <= cfg_beta_lo;
        snap_beta_hi      <= cfg_beta_hi;
        snap_corr_wb_tau  <= cfg_corr_wb_tau;
        snap_corr_wb_beta <= cfg_corr_wb_beta;
        snap_corr_nb_tau  <= cfg_corr_nb_tau;
        snap_corr_nb_beta <= cfg_corr_nb_beta;
        snap_coef_a       <= cfg_coef_a;
        snap_coef_b       <= cfg_coef_b;
    end

    // Configuration resend after a core reset. hresetn drops the resend's
    // answer, so the resend also ends when the core reports that a snapshot
    // has landed. The flag's synchronizer is reset by the core reset alone,
    // so it still shows a resend that landed while hresetn was asserted.
    wire core_ready_sync;

    sync_2ff u_ready_sync (
        .clk   (hclk),
        .rst_n (hclk_core_rst_n),
        .d     (core_ready),
        .q     (core_ready_sync)
    );

    always @(posedge hclk) begin
        if (core_down)
            auto_pending <= 1'b1;
        else if (core_ready_sync)
            auto_pending <= 1'b0;
        else if (ack_new && auto_flight && !host_down)
            auto_pending <= 1'b0;
    end

    wire commit_sent = send_write & (send_addr == CMD_WORD) & send_wdata[3];

    assign resp_valid = ack_new & in_flight & ~auto_flight;
    assign resp_err   = ans_err;
    assign resp_rdata = ans_rdata;
    assign link_down  = core_down;
    assign cfg_hold   = auto_flight;
    assign synced_set = ack_new & in_flight & ~ans_err & commit_sent;

    // -----------------------------------------------------------------------
    // hclk half: events
    // -----------------------------------------------------------------------

    reg  [2:0] ev_toggle;
    reg  [2:0] ev_seen;
    wire [2:0] ev_sync;

    sync_2ff u_done_sync (
        .clk   (hclk),
        .rst_n (hclk_rst_n),
        .d     (ev_toggle[0]),
        .q     (ev_sync[0])
    );

    sync_2ff u_aborted_sync (
        .clk   (hclk),
        .rst_n (hclk_rst_n),
        .d     (ev_toggle[1]),
        .q     (ev_sync[1])
    );

    sync_2ff u_rate_abort_sync (
        .clk   (hclk),
        .rst_n (hclk_rst_n),
        .d     (ev_toggle[2]),
        .q     (ev_sync[2])
    );

    always @(posedge hclk or negedge hclk_rst_n) begin
        if (!hclk_rst_n)
            ev_seen <= 3'd0;
        else
            ev_seen <= ev_sync;
    end

    // The core's toggles return to 0 in its reset, which is no event
    assign irq_done       = (ev_sync[0] ^ ev_seen[0]) & ~core_down;
    assign irq_aborted    = (ev_sync[1] ^ ev_seen[1]) & ~core_down;
    assign irq_rate_abort = (ev_sync[2] ^ ev_seen[2]) & ~core_down;

    // -----------------------------------------------------------------------
    // Core half: request decode
    // -----------------------------------------------------------------------

    // hresetn reaches the core half at a core edge. The units that read the
    // half's outputs (accesses, commands, shadow and clip strobes) are not
    // reset by hresetn, so an asynchronous clear there would change their
    // data between edges. ahb_rst_n asserts asynchronously, so it passes two
    // more flops, and host_down_core changes only at an edge. Only the answer
    // words and the event toggles, which the hclk half alone reads, keep the
    // asynchronous clear.
    wire core_half_rst_n = rst_n & ahb_rst_n;
    wire host_down_core;

    sync_2ff u_host_sync (
        .clk   (clk),
        .rst_n (1'b1),
        .d     (~ahb_rst_n),
        .q     (host_down_core)
    );

    reg  req_seen;
    reg  req_pulse;
    wire req_sync_q2;
    reg  req_sync;

    // The request toggle takes three flops against host_down_core's two. A
    // change of req_toggle that hresetn causes (its clear, or a send that
    // meets the reset and may have loaded part of the words) comes at an
    // hclk edge after hresetn falls, and ahb_rst_n falls a small part of a
    // core period after hresetn, so host_down_core is set by the edge at
    // which req_sync can first show the change, and the strobe stays closed.
    sync_2ff u_req_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (req_toggle),
        .q     (req_sync_q2)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            req_sync <= 1'b0;
        else
            req_sync <= req_sync_q2;
    end

    wire mem_busy = cap_access | fft_access | acc_access | log_access;
    // The core reset closes the strobe itself, so that req_sync and req_seen
    // clearing at different times cannot open it
    wire req_new  = (req_sync ^ req_seen) & ~mem_busy & ~host_down_core & rst_n;

    // Windows by word address bits [11:8]
    wire [3:0] window     = send_addr[11:8];
    wire       is_reg     = (send_addr[11:6] == 6'd1) & (send_addr[5:0] <= 6'd8);
    wire       is_twiddle = (window == 4'd1);
    wire       is_log     = (window == 4'd2) | (window == 4'd3);
    wire       is_acc     = (window == 4'd4) | (window == 4'd5);
    wire       is_cap     = (window >= 4'd6) & (window <= 4'd9);
    wire       is_bank    = (window == 4'd10) | (window == 4'd11);
    wire       is_fft     = is_twiddle | is_bank;
    wire       is_mem     = is_fft | is_log | is_acc | is_cap;

    reg [9:0] unit_addr;

    always @(*) begin
        if (is_twiddle)
            unit_addr = {2'b00, send_addr[7:0]};
        else if (is_bank)
            unit_addr = {1'b1, window[0], send_addr[7:0]};
        else if (is_cap)
            unit_addr = {window[3], send_addr[8:0]};
        else
            unit_addr = {1'b0, send_addr[8:0]};
    end

    // Command checks
    wire        cmd_write   = is_reg & (send_addr[5:0] == 6'd0) & send_write;
    wire [4:0]  cmd_bits    = send_wdata[4:0];
    wire        cmd_multi   = (cmd_bits[0] & cmd_bits[1]) | (cmd_bits[0] & cmd_bits[2]) | (cmd_bits[1] & cmd_bits[2]);
    wire        cmd_in_run  = run_active & (cmd_bits[0] | cmd_bits[1] | cmd_bits[3]);
    wire        cmd_ok      = cmd_write & ~cmd_multi & ~cmd_in_run;
    wire        commit      = cmd_ok & cmd_bits[3];
    wire        load_corr   = commit & cmd_bits[4];
    assign      shadow_load = req_new & commit;
    wire        clear_clip  = req_new & cmd_ok & send_wdata[5];
    wire        cmd_search  = cmd_ok & (cmd_bits[0] | cmd_bits[1] | cmd_bits[2] | load_corr);
    wire        mem_held    = run_active & ~is_log;
    wire        mem_start   = is_mem & ~mem_held;
    wire        answer_err  = (cmd_write & ~cmd_ok) | (is_mem & mem_held) | ~(is_reg | is_mem);

    reg        clipped;
    reg [31:0] reg_rdata;

    always @(*) begin
        case (send_addr[3:0])
            4'd1:    reg_rdata = {27'd0, clipped, core_ready, latched_nb, sel_nb, run_active};
            4'd2:    reg_rdata = {8'd0, corr_wb_beta, 4'd0, corr_wb_tau};
            4'd3:    reg_rdata = {8'd0, corr_nb_beta, 4'd0, corr_nb_tau};
            4'd4:    reg_rdata = res_inband;
            4'd5:    reg_rdata = res_adj;
            4'd6:    reg_rdata = res_spur;
            4'd7:    reg_rdata = {23'd0, res_spur_bin};
            4'd8:    reg_rdata = {trial_count, spectra_count};
            default: reg_rdata = 32'd0;
        endcase
    end

    // -----------------------------------------------------------------------
    // Core half: answers and unit accesses
    // -----------------------------------------------------------------------

    wire mem_done = (cap_access & cap_mem_ack) | (fft_access & fft_mem_ack) | (acc_access & acc_mem_ack) | (log_access & log_mem_ack);

    reg [31:0] mem_rdata;

    always @(*) begin
        if (cap_access)
            mem_rdata = cap_mem_rdata;
        else if (fft_access)
            mem_rdata = fft_mem_rdata;
        else if (acc_access)
            mem_rdata = acc_mem_rdata;
        else
            mem_rdata = log_mem_rdata;
    end

    // Words that load only on a new request or at the end of an access
    wire load_clk;

    clock_gate u_load_gate (
        .clk         (clk),
        .enable      (req_new | mem_done | host_down_core | ~rst_n),
        .test_enable (test_en),
        .gated_clk   (load_clk)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            req_seen   <= 1'b0;
            ack_toggle <= 1'b0;
            req_pulse  <= 1'b0;
        end else if (host_down_core) begin
            req_seen   <= 1'b0;
            ack_toggle <= 1'b0;
            req_pulse  <= 1'b0;
        end else begin
            req_pulse <= 1'b0;
            if (req_new) begin
                req_seen <= ~req_seen;
                if (mem_start)
                    req_pulse <= 1'b1;
                else
                    ack_toggle <= ~ack_toggle;
            end else if (mem_done) begin
                ack_toggle <= ~ack_toggle;
            end
        end
    end

    always @(posedge load_clk or negedge rst_n) begin
        if (!rst_n) begin
            cap_access <= 1'b0;
            fft_access <= 1'b0;
            acc_access <= 1'b0;
            log_access <= 1'b0;
            mem_write  <= 1'b0;
            mem_addr   <= 10'd0;
            mem_wdata  <= 32'd0;
        end else if (host_down_core) begin
            cap_access <= 1'b0;
            fft_access <= 1'b0;
            acc_access <= 1'b0;
            log_access <= 1'b0;
            mem_write  <= 1'b0;
            mem_addr   <= 10'd0;
            mem_wdata  <= 32'd0;
        end else if (req_new) begin
            if (mem_start) begin
                cap_access <= is_cap;
                fft_access <= is_fft;
                acc_access <= is_acc;
                log_access <= is_log;
                mem_write  <= send_write;
                mem_addr   <= unit_addr;
                mem_wdata  <= send_wdata;
            end
        end else if (mem_done) begin
            cap_access <= 1'b0;
            fft_access <= 1'b0;
            acc_access <= 1'b0;
            log_access <= 1'b0;
        end
    end

    assign cap_mem_req = req_pulse & cap_access;
    assign fft_mem_req = req_pulse & fft_access;
    assign acc_mem_req = req_pulse & acc_access;
    assign log_mem_req = req_pulse & log_access;

    // The answer words are reset only by hresetn, so core_rst_n alone
    // never changes them under an hclk half that may be reading them.
    always @(posedge load_clk or negedge ahb_rst_n) begin
        if (!ahb_rst_n) begin
            ans_err   <= 1'b0;
            ans_rdata <= 32'd0;
        end else if (req_new && !mem_start) begin
            ans_err   <= answer_err;
            ans_rdata <= reg_rdata;
        end else if (mem_done) begin
            ans_err   <= 1'b0;
            ans_rdata <= mem_rdata;
        end
    end

    // -----------------------------------------------------------------------
    // Core half: commands and events
    // -----------------------------------------------------------------------

    // STATUS CLIPPED: set by a clamped output word, cleared by CLEAR_CLIP in
    // a CMD that is answered OKAY; a clamp in the cycle of the clear wins.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            clipped <= 1'b0;
        else
            clipped <= clip_set | (clipped & ~clear_clip);
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            cmd_valid <= 1'b0;
        else
            cmd_valid <= req_new & cmd_search;
    end

    // The event toggles are read only by the hclk half, which hresetn holds
    // in reset, so they keep the asynchronous clear of both resets.
    always @(posedge clk or negedge core_half_rst_n) begin
        if (!core_half_rst_n)
            ev_toggle <= 3'd0;
        else
            ev_toggle <= ev_toggle ^ {ev_rate_abort, ev_aborted, ev_done};
    end

    always @(posedge load_clk or negedge rst_n) begin
        if (!rst_n) begin
            cmd_start_cal     <= 1'b0;
            cmd_start_measure <= 1'b0;
            cmd_abort         <= 1'b0;
            cmd_load_corr     <= 1'b0;
        end else if (host_down_core) begin
            cmd_start_cal     <= 1'b0;
            cmd_start_measure <= 1'b0;
            cmd_abort         <= 1'b0;
            cmd_load_corr     <= 1'b0;
        end else if (req_new && cmd_search) begin
            cmd_start_cal     <= cmd_bits[0];
            cmd_start_measure <= cmd_bits[1];
            cmd_abort         <= cmd_bits[2];
            cmd_load_corr     <= load_corr;
        end
    end

    // -----------------------------------------------------------------------
    // Core half: configuration shadows
    // -----------------------------------------------------------------------

    // Shadows keep their values under hresetn alone. They load in the same
    // cycle as cmd_valid, so the search sees the new values with the command.
    always @(posedge load_clk or negedge rst_n) begin
        if (!rst_n) begin
            core_ready          <= 1'b0;
            shadow_src_chirp    <= 1'b0;
            shadow_avg_log2     <= 3'd0;
            shadow_settle       <= 16'd64;
            shadow_start_bin    <= 9'd8;
            shadow_step_bin     <= 9'd1;
            shadow_amp          <= 12'd2000;
            shadow_centre_phase <= 16'd0;
            shadow_inb_lo       <= 9'd0;
            shadow_inb_hi       <= 9'd0;
            shadow_adjl_lo      <= 9'd0;
            shadow_adjl_hi      <= 9'd0;
            shadow_adju_lo      <= 9'd0;
            shadow_adju_hi      <= 9'd0;
            shadow_tau_lo       <= 12'h800;
            shadow_tau_hi       <= 12'h7FF;
            shadow_beta_lo      <= 8'd0;
            shadow_beta_hi      <= 8'd255;
            shadow_coef_a       <= {12'd1024, {(12*M){1'b0}}};
            shadow_coef_b       <= {(12*(M+1)){1'b0}};
        end else if (req_new && commit) begin
            core_ready          <= 1'b1;
            shadow_src_chirp    <= snap_src_chirp;
            shadow_avg_log2     <= snap_avg_log2;
            shadow_settle       <= snap_settle;
            shadow_start_bin    <= snap_start_bin;
            shadow_step_bin     <= snap_step_bin;
            shadow_amp          <= snap_amp;
            shadow_centre_phase <= snap_centre_phase;
            shadow_inb_lo       <= snap_inb_lo;
            shadow_inb_hi       <= snap_inb_hi;
            shadow_adjl_lo      <= snap_adjl_lo;
            shadow_adjl_hi      <= snap_adjl_hi;
            shadow_adju_lo      <= snap_adju_lo;
            shadow_adju_hi      <= snap_adju_hi;
            shadow_tau_lo       <= snap_tau_lo;
            shadow_tau_hi       <= snap_tau_hi;
            shadow_beta_lo      <= snap_beta_lo;
            shadow_beta_hi      <= snap_beta_hi;
            shadow_coef_a       <= snap_coef_a;
            shadow_coef_b       <= snap_coef_b;
        end
    end

    always @(posedge load_clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_wb_tau  <= 12'd0;
            stage_wb_beta <= 8'd0;
            stage_nb_tau  <= 12'd0;
            stage_nb_beta <= 8'd0;
        end else if (req_new && load_corr) begin
            stage_wb_tau  <= snap_corr_wb_tau;
            stage_wb_beta <= snap_corr_wb_beta;
            stage_nb_tau  <= snap_corr_nb_tau;
            stage_nb_beta <= snap_corr_nb_beta;
        end
    end

endmodule
