// ---------------------------------------------------------------------------
// txcal.v : amplitude-phase delay calibration engine, top level
// ---------------------------------------------------------------------------

module txcal #(
    parameter TAPS = 9
) (
    input  wire        clk_wb,
    input  wire        clk_nb,
    input  wire        rate_nb,
    input  wire        core_rst_n,
    input  wire        hclk,
    input  wire        hresetn,

    input  wire        scan_clk,
    input  wire        scan_mode,
    input  wire        scan_en,
    input  wire [7:0]  scan_in,
    output wire [7:0]  scan_out,

    input  wire [11:0] mod_amp,
    input  wire [15:0] mod_phase,
    input  wire        mod_valid,
    input  wire [11:0] fb_i,
    input  wire [11:0] fb_q,
    input  wire        fb_valid,
    output wire [11:0] tx_env,
    output wire [15:0] tx_phase,
    output wire        tx_valid,

    input  wire        ahb_hsel,
    input  wire [13:0] ahb_haddr,
    input  wire [1:0]  ahb_htrans,
    input  wire        ahb_hwrite,
    input  wire [2:0]  ahb_hsize,
    input  wire [2:0]  ahb_hburst,
    input  wire [3:0]  ahb_hprot,
    input  wire [31:0] ahb_hwdata,
    input  wire        ahb_hready,
    output wire [31:0] ahb_hrdata,
    output wire        ahb_hreadyout,
    output wire        ahb_hresp,
    output wire        ahb_irq
);

    localparam M  = (TAPS - 1) / 2;
    localparam CW = 12 * (M + 1);

    // Chains are stitched after placement.
    assign scan_out = 8'd0;

    // -----------------------------------------------------------------------
    // Clocks
    // -----------------------------------------------------------------------

    wire core_clk;
    wire hclk_root;
    wire flush;
    wire sel_nb;

    clock_mux u_clock_mux (
        .clk_wb    (clk_wb),
        .clk_nb    (clk_nb),
        .rate_nb   (rate_nb),
        .rst_n     (core_rst_n),
        .scan_clk  (scan_clk),
        .scan_mode (scan_mode),
        .core_clk  (core_clk),
        .flush     (flush),
        .sel_nb    (sel_nb)
    );

    test_clock_mux u_hclk_test_mux (
        .func_clk  (hclk),
        .test_clk  (scan_clk),
        .test_mode (scan_mode),
        .clk_out   (hclk_root)
    );

    // -----------------------------------------------------------------------
    // Resets
    // -----------------------------------------------------------------------

    wire core_reset_n;
    wire core_reset_hclk_n;
    wire ahb_reset_n;
    wire ahb_reset_core_n;

    reset_sync u_core_rst_sync (
        .clk       (core_clk),
        .rst_in_n  (core_rst_n),
        .scan_mode (scan_mode),
        .rst_out_n (core_reset_n)
    );

    reset_sync u_core_rst_hclk_sync (
        .clk       (hclk_root),
        .rst_in_n  (core_rst_n),
        .scan_mode (scan_mode),
        .rst_out_n (core_reset_hclk_n)
    );

    // The fabric releases hresetn synchronously to hclk, so the slave side
    // takes it without a synchronizer and can serve a transfer in the first
    // cycle after it. Its release is timed by recovery and removal on hclk.
    // Scan mode holds it released, as the synchronizers do.
    assign ahb_reset_n = hresetn | scan_mode;

    reset_sync u_ahb_rst_core_sync (
        .clk       (core_clk),
        .rst_in_n  (hresetn),
        .scan_mode (scan_mode),
        .rst_out_n (ahb_reset_core_n)
    );

    // -----------------------------------------------------------------------
    // Rate in force
    // -----------------------------------------------------------------------

    // The mux's select flops run on the falling edge of their clock, so the
    // select is retimed into the core before it steers the correction set.
    // It only changes while the core clock is stopped, so the one-edge lag
    // falls on flushed samples. A start can be taken on the first edge of
    // the new clock, so the search latches the select itself.
    reg rate_nb_core;

    always @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n)
            rate_nb_core <= 1'b0;
        else
            rate_nb_core <= sel_nb;
    end

    // -----------------------------------------------------------------------
    // AHB slave and local registers
    // -----------------------------------------------------------------------

    wire        reg_write;
    wire [5:0]  reg_index;
    wire [31:0] reg_wdata;
    wire [31:0] reg_rdata;
    wire        cfg_hold;
    wire        core_req;
    wire [11:0] core_addr;
    wire        core_write;
    wire [31:0] core_wdata;
    wire        core_done;
    wire        core_err;
    wire [31:0] core_rdata;
    wire        link_down;
    wire        synced_set;
    wire        irq_done;
    wire        irq_aborted;
    wire        irq_rate_abort;

    ahb_slave u_ahb_slave (
        .hclk       (hclk_root),
        .hresetn    (ahb_reset_n),
        .hsel       (ahb_hsel),
        .haddr      (ahb_haddr),
        .htrans     (ahb_htrans),
        .hwrite     (ahb_hwrite),
        .hsize      (ahb_hsize),
        .hready     (ahb_hready),
        .hwdata     (ahb_hwdata),
        .hrdata     (ahb_hrdata),
        .hreadyout  (ahb_hreadyout),
        .hresp      (ahb_hresp),
        .reg_write  (reg_write),
        .reg_index  (reg_index),
        .reg_wdata  (reg_wdata),
        .reg_rdata  (reg_rdata),
        .reg_hold   (cfg_hold),
        .core_req   (core_req),
        .core_addr  (core_addr),
        .core_write (core_write),
        .core_wdata (core_wdata),
        .core_done  (core_done),
        .core_err   (core_err),
        .core_rdata (core_rdata),
        .core_down  (link_down)
    );

    wire          cfg_src_chirp;
    wire [2:0]    cfg_avg_log2;
    wire [15:0]   cfg_settle;
    wire [8:0]    cfg_start_bin;
    wire [8:0]    cfg_step_bin;
    wire [11:0]   cfg_amp;
    wire [15:0]   cfg_centre_phase;
    wire [8:0]    cfg_inb_lo;
    wire [8:0]    cfg_inb_hi;
    wire [8:0]    cfg_adjl_lo;
    wire [8:0]    cfg_adjl_hi;
    wire [8:0]    cfg_adju_lo;
    wire [8:0]    cfg_adju_hi;
    wire [11:0]   cfg_tau_lo;
    wire [11:0]   cfg_tau_hi;
    wire [7:0]    cfg_beta_lo;
    wire [7:0]    cfg_beta_hi;
    wire [11:0]   cfg_corr_wb_tau;
    wire [7:0]    cfg_corr_wb_beta;
    wire [11:0]   cfg_corr_nb_tau;
    wire [7:0]    cfg_corr_nb_beta;
    wire [CW-1:0] cfg_coef_a;
    wire [CW-1:0] cfg_coef_b;

    reg_bank #(
        .TAPS (TAPS)
    ) u_reg_bank (
        .hclk          (hclk_root),
        .hresetn       (ahb_reset_n),
        .test_en       (scan_en),
        .write         (reg_write),
        .index         (reg_index),
        .wdata         (reg_wdata),
        .rdata         (reg_rdata),
        .ev_done       (irq_done),
        .ev_aborted    (irq_aborted),
        .ev_rate_abort (irq_rate_abort),
        .synced_set    (synced_set),
        .irq           (ahb_irq),
        .src_chirp     (cfg_src_chirp),
        .avg_log2      (cfg_avg_log2),
        .settle        (cfg_settle),
        .start_bin     (cfg_start_bin),
        .step_bin      (cfg_step_bin),
        .amp           (cfg_amp),
        .centre_phase  (cfg_centre_phase),
        .inb_lo        (cfg_inb_lo),
        .inb_hi        (cfg_inb_hi),
        .adjl_lo       (cfg_adjl_lo),
        .adjl_hi       (cfg_adjl_hi),
        .adju_lo       (cfg_adju_lo),
        .adju_hi       (cfg_adju_hi),
        .tau_lo        (cfg_tau_lo),
        .tau_hi        (cfg_tau_hi),
        .beta_lo       (cfg_beta_lo),
        .beta_hi       (cfg_beta_hi),
        .corr_wb_tau   (cfg_corr_wb_tau),
        .corr_wb_beta  (cfg_corr_wb_beta),
        .corr_nb_tau   (cfg_corr_nb_tau),
        .corr_nb_beta  (cfg_corr_nb_beta),
        .coef_a        (cfg_coef_a),
        .coef_b        (cfg_coef_b)
    );

    // -----------------------------------------------------------------------
    // Clock-domain bridge
    // -----------------------------------------------------------------------

    wire          run_active;
    wire          latched_nb;
    wire [11:0]   corr_wb_tau;
    wire [7:0]    corr_wb_beta;
    wire [11:0]   corr_nb_tau;
    wire [7:0]    corr_nb_beta;
    wire [31:0]   res_inband;
    wire [31:0]   res_adj;
    wire [31:0]   res_spur;
    wire [8:0]    res_spur_bin;
    wire [15:0]   spectra_count;
    wire [15:0]   trial_count;
    wire          ev_done;
    wire          ev_aborted;
    wire          ev_rate_abort;
    wire          cmd_valid;
    wire          clip_set;
    wire          cmd_start_cal;
    wire          cmd_start_measure;
    wire          cmd_abort;
    wire          cmd_load_corr;
    wire          shadow_load;
    wire          core_ready;
    wire          src_chirp;
    wire [2:0]    avg_log2;
    wire [15:0]   settle;
    wire [8:0]    start_bin;
    wire [8:0]    step_bin;
    wire [11:0]   amp;
    wire [15:0]   centre_phase;
    wire [8:0]    inb_lo;
    wire [8:0]    inb_hi;
    wire [8:0]    adjl_lo;
    wire [8:0]    adjl_hi;
    wire [8:0]    adju_lo;
    wire [8:0]    adju_hi;
    wire [11:0]   tau_lo;
    wire [11:0]   tau_hi;
    wire [7:0]    beta_lo;
    wire [7:0]    beta_hi;
    wire [11:0]   stage_wb_tau;
    wire [7:0]    stage_wb_beta;
    wire [11:0]   stage_nb_tau;
    wire [7:0]    stage_nb_beta;
    wire [CW-1:0] coef_a;
    wire [CW-1:0] coef_b;
    wire          cap_access;
    wire          fft_access;
    wire          acc_access;
    wire          log_access;
    wire          cap_mem_req;
    wire          fft_mem_req;
    wire          acc_mem_req;
    wire          log_mem_req;
    wire          mem_write;
    wire [9:0]    mem_addr;
    wire [31:0]   mem_wdata;
    wire          cap_mem_ack;
    wire          fft_mem_ack;
    wire          acc_mem_ack;
    wire          log_mem_ack;
    wire [31:0]   cap_mem_rdata;
    wire [31:0]   fft_mem_rdata;
    wire [31:0]   acc_mem_rdata;
    wire [31:0]   log_mem_rdata;

    cdc_bridge #(
        .TAPS (TAPS)
    ) u_cdc_bridge (
        .test_en             (scan_en),
        .hclk                (hclk_root),
        .hclk_rst_n          (ahb_reset_n),
        .hclk_core_rst_n     (core_reset_hclk_n),
        .req                 (core_req),
        .req_addr            (core_addr),
        .req_write           (core_write),
        .req_wdata           (core_wdata),
        .resp_valid          (core_done),
        .resp_err            (core_err),
        .resp_rdata          (core_rdata),
        .link_down           (link_down),
        .cfg_hold            (cfg_hold),
        .synced_set          (synced_set),
        .irq_done            (irq_done),
        .irq_aborted         (irq_aborted),
        .irq_rate_abort      (irq_rate_abort),
        .cfg_src_chirp       (cfg_src_chirp),
        .cfg_avg_log2        (cfg_avg_log2),
        .cfg_settle          (cfg_settle),
        .cfg_start_bin       (cfg_start_bin),
        .cfg_step_bin        (cfg_step_bin),
        .cfg_amp             (cfg_amp),
        .cfg_centre_phase    (cfg_centre_phase),
        .cfg_inb_lo          (cfg_inb_lo),
        .cfg_inb_hi          (cfg_inb_hi),
        .cfg_adjl_lo         (cfg_adjl_lo),
        .cfg_adjl_hi         (cfg_adjl_hi),
        .cfg_adju_lo         (cfg_adju_lo),
        .cfg_adju_hi         (cfg_adju_hi),
        .cfg_tau_lo          (cfg_tau_lo),
        .cfg_tau_hi          (cfg_tau_hi),
        .cfg_beta_lo         (cfg_beta_lo),
        .cfg_beta_hi         (cfg_beta_hi),
        .cfg_corr_wb_tau     (cfg_corr_wb_tau),
        .cfg_corr_wb_beta    (cfg_corr_wb_beta),
        .cfg_corr_nb_tau     (cfg_corr_nb_tau),
        .cfg_corr_nb_beta    (cfg_corr_nb_beta),
        .cfg_coef_a          (cfg_coef_a),
        .cfg_coef_b          (cfg_coef_b),
        .clk                 (core_clk),
        .rst_n               (core_reset_n),
        .ahb_rst_n           (ahb_reset_core_n),
        .run_active          (run_active),
        .sel_nb              (rate_nb_core),
        .latched_nb          (latched_nb),
        .corr_wb_tau         (corr_wb_tau),
        .corr_wb_beta        (corr_wb_beta),
        .corr_nb_tau         (corr_nb_tau),
        .corr_nb_beta        (corr_nb_beta),
        .res_inband          (res_inband),
        .res_adj             (res_adj),
        .res_spur            (res_spur),
        .res_spur_bin        (res_spur_bin),
        .spectra_count       (spectra_count),
        .trial_count         (trial_count),
        .ev_done             (ev_done),
        .ev_aborted          (ev_aborted),
        .ev_rate_abort       (ev_rate_abort),
        .clip_set            (clip_set),
        .cmd_valid           (cmd_valid),
        .cmd_start_cal       (cmd_start_cal),
        .cmd_start_measure   (cmd_start_measure),
        .cmd_abort           (cmd_abort),
        .cmd_load_corr       (cmd_load_corr),
        .core_ready          (core_ready),
        .shadow_src_chirp    (src_chirp),
        .shadow_avg_log2     (avg_log2),
        .shadow_settle       (settle),
        .shadow_start_bin    (start_bin),
        .shadow_step_bin     (step_bin),
        .shadow_amp          (amp),
        .shadow_centre_phase (centre_phase),
        .shadow_inb_lo       (inb_lo),
        .shadow_inb_hi       (inb_hi),
        .shadow_adjl_lo      (adjl_lo),
        .shadow_adjl_hi      (adjl_hi),
        .shadow_adju_lo      (adju_lo),
        .shadow_adju_hi      (adju_hi),
        .shadow_tau_lo       (tau_lo),
        .shadow_tau_hi       (tau_hi),
        .shadow_beta_lo      (beta_lo),
        .shadow_beta_hi      (beta_hi),
        .stage_wb_tau        (stage_wb_tau),
        .stage_wb_beta       (stage_wb_beta),
        .stage_nb_tau        (stage_nb_tau),
        .stage_nb_beta       (stage_nb_beta),
        .shadow_coef_a       (coef_a),
        .shadow_coef_b       (coef_b),
        .shadow_load         (shadow_load),
        .cap_access          (cap_access),
        .fft_access          (fft_access),
        .acc_access          (acc_access),
        .log_access          (log_access),
        .cap_mem_req         (cap_mem_req),
        .fft_mem_req         (fft_mem_req),
        .acc_mem_req         (acc_mem_req),
        .log_mem_req         (log_mem_req),
        .mem_write           (mem_write),
        .mem_addr            (mem_addr),
        .mem_wdata           (mem_wdata),
        .cap_mem_ack         (cap_mem_ack),
        .fft_mem_ack         (fft_mem_ack),
        .acc_mem_ack         (acc_mem_ack),
        .log_mem_ack         (log_mem_ack),
        .cap_mem_rdata       (cap_mem_rdata),
        .fft_mem_rdata       (fft_mem_rdata),
        .acc_mem_rdata       (acc_mem_rdata),
        .log_mem_rdata       (log_mem_rdata)
    );

    // -----------------------------------------------------------------------
    // Live path
    // -----------------------------------------------------------------------

    wire        chirp_busy;
    wire [11:0] chirp_env;
    wire [15:0] chirp_phase;
    wire        chirp_valid;
    wire        chirp_taken_valid;
    wire        chirp_restart;
    wire        chirp_step;
    wire [11:0] live_tau;
    wire [7:0]  live_beta;
    wire [11:0] live_amp;
    wire [15:0] live_phase;
    wire        live_valid;
    wire [15:0] fir_out;
    wire        fir_valid;
    wire        env_valid;
    wire        env_clamp;
    wire        phase_valid;

    // The live path also stays flushed until the configuration has landed
    // after a core reset, so no sample filtered with reset coefficients is
    // ever marked valid.
    wire live_flush = flush | ~core_ready;

    live_input u_live_input (
        .clk         (core_clk),
        .rst_n       (core_reset_n),
        .flush       (live_flush),
        .src_chirp   (run_active | src_chirp),
        .mod_amp     (mod_amp),
        .mod_phase   (mod_phase),
        .mod_valid   (mod_valid),
        .chirp_env   (chirp_env),
        .chirp_phase (chirp_phase),
        .chirp_valid (chirp_taken_valid),
        .amp_out     (live_amp),
        .phase_out   (live_phase),
        .valid_out   (live_valid)
    );

    // The FIR, the Farrow and the phase delay stop once the last valid sample
    // has left every register, and restart on the edge after the input
    // register takes a valid sample. They also take one edge after any change
    // of a, b or beta, so that the registered coefficients follow it, and the
    // first edge after reset.
    localparam LIVE_DRAIN = 18;

    reg  [4:0] drain_left;
    reg        snapshot_q;
    reg  [7:0] beta_q;
    reg        started_q;
    wire       live_clk;

    always @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            drain_left <= 5'd0;
            snapshot_q <= 1'b0;
            beta_q     <= 8'd0;
            started_q  <= 1'b0;
        end else begin
            if (live_valid)
                drain_left <= LIVE_DRAIN - 1;
            else if (drain_left != 5'd0)
                drain_left <= drain_left - 5'd1;
            snapshot_q <= shadow_load;
            beta_q     <= live_beta;
            started_q  <= 1'b1;
        end
    end

    wire live_en = live_valid | (drain_left != 5'd0) | snapshot_q | (live_beta != beta_q) | ~started_q;

    clock_gate u_live_gate (
        .clk         (core_clk),
        .enable      (live_en),
        .test_enable (scan_en),
        .gated_clk   (live_clk)
    );

    bw_fir #(
        .TAPS (TAPS)
    ) u_bw_fir (
        .clk       (live_clk),
        .rst_n     (core_reset_n),
        .flush     (live_flush),
        .amp_in    (live_amp),
        .valid_in  (live_valid),
        .coef_a    (coef_a),
        .coef_b    (coef_b),
        .beta      (live_beta),
        .fir_out   (fir_out),
        .valid_out (fir_valid)
    );

    farrow u_farrow (
        .clk       (live_clk),
        .rst_n     (core_reset_n),
        .flush     (live_flush),
        .fir_in    (fir_out),
        .valid_in  (fir_valid),
        .mu        (live_tau[9:0]),
        .env_out   (tx_env),
        .env_valid (env_valid),
        .env_clamp (env_clamp)
    );

    phase_delay u_phase_delay (
        .clk         (live_clk),
        .rst_n       (core_reset_n),
        .flush       (live_flush),
        .phase_in    (live_phase),
        .valid_in    (live_valid),
        .int_delay   (live_tau[11:10]),
        .phase_out   (tx_phase),
        .phase_valid (phase_valid)
    );

    assign tx_valid = env_valid & phase_valid;

    // STATUS CLIPPED (the block specification, section 2.7). env_clip_q loads
    // beside env_out on the live clock, so it belongs to the word on tx_env;
    // the flag itself is in the bridge, on the free core clock.
    reg env_clip_q;

    always @(posedge live_clk or negedge core_reset_n) begin
        if (!core_reset_n)
            env_clip_q <= 1'b0;
        else
            env_clip_q <= env_clamp;
    end

    assign clip_set = env_clip_q & tx_valid;

    // -----------------------------------------------------------------------
    // Stimulus and capture
    // -----------------------------------------------------------------------

    wire        trial_start;
    wire        run_abort;
    wire        unit_clear;
    wire        cap_busy;
    wire        fft_busy;
    wire        acc_busy;
    wire        search_busy;
    wire [1:0]  buf_full;
    wire [1:0]  buf_release;
    wire        fft_rd_en;
    wire        fft_rd_buf;
    wire [8:0]  fft_rd_addr_a;
    wire [8:0]  fft_rd_addr_b;
    wire [31:0] fft_rd_data_a;
    wire [31:0] fft_rd_data_b;

    // The capture, FFT, accumulator and chirp units load only under their own
    // enables, so they share one gate that opens when any of these is 1.
    wire cap_en   = run_active | cap_access | cap_busy;
    wire fft_en   = run_active | fft_access | fft_busy;
    wire acc_en   = run_active | acc_access | acc_busy;
    wire chirp_en = run_active | src_chirp | chirp_busy;
    wire cal_clk;

    clock_gate u_cal_gate (
        .clk         (core_clk),
        .enable      (cap_en | fft_en | acc_en | chirp_en),
        .test_enable (scan_en),
        .gated_clk   (cal_clk)
    );

    // A chirp selected outside a run starts from theta 0 at START_BIN.
    reg src_chirp_q;

    always @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n)
            src_chirp_q <= 1'b0;
        else
            src_chirp_q <= src_chirp;
    end

    wire chirp_start = chirp_restart | (src_chirp & ~src_chirp_q);

    // A generator that ran before holds its last output while it is not
    // selected. The input register would take that sample as valid on the
    // edge of the restart, so it is masked there.
    assign chirp_taken_valid = chirp_valid & ~chirp_start;

    chirp_gen u_chirp_gen (
        .clk          (cal_clk),
        .rst_n        (core_reset_n),
        .enable       (chirp_en),
        .restart      (chirp_start),
        .step         (chirp_step),
        .start_bin    (start_bin),
        .step_bin     (step_bin),
        .amp          (amp),
        .centre_phase (centre_phase),
        .env_out      (chirp_env),
        .phase_out    (chirp_phase),
        .valid_out    (chirp_valid),
        .busy         (chirp_busy)
    );

    capture u_capture (
        .clk           (cal_clk),
        .rst_n         (core_reset_n),
        .enable        (cap_en),
        .test_en       (scan_en),
        .clear         (unit_clear),
        .abort         (run_abort),
        .trial_start   (trial_start),
        .avg_log2      (avg_log2),
        .settle        (settle),
        .fb_i          (fb_i),
        .fb_q          (fb_q),
        .fb_valid      (fb_valid),
        .chirp_restart (chirp_restart),
        .chirp_step    (chirp_step),
        .buf_full      (buf_full),
        .buf_release   (buf_release),
        .fft_rd_en     (fft_rd_en),
        .fft_rd_buf    (fft_rd_buf),
        .fft_rd_addr_a (fft_rd_addr_a),
        .fft_rd_addr_b (fft_rd_addr_b),
        .fft_rd_data_a (fft_rd_data_a),
        .fft_rd_data_b (fft_rd_data_b),
        .mem_req       (cap_mem_req),
        .mem_write     (mem_write),
        .mem_addr      (mem_addr),
        .mem_wdata     (mem_wdata),
        .mem_ack       (cap_mem_ack),
        .mem_rdata     (cap_mem_rdata),
        .busy          (cap_busy)
    );

    // -----------------------------------------------------------------------
    // Spectrum
    // -----------------------------------------------------------------------

    wire        bin_valid;
    wire [8:0]  bin_index;
    wire [15:0] bin_re;
    wire [15:0] bin_im;
    wire        metrics_valid;
    wire [40:0] inband;
    wire [40:0] adj;
    wire [31:0] spur_pwr;
    wire [8:0]  spur_bin;
    wire        spectrum_done;

    fft_ctrl u_fft_ctrl (
        .clk           (cal_clk),
        .rst_n         (core_reset_n),
        .enable        (fft_en),
        .test_en       (scan_en),
        .clear         (unit_clear),
        .buf_full      (buf_full),
        .buf_release   (buf_release),
        .fft_rd_en     (fft_rd_en),
        .fft_rd_buf    (fft_rd_buf),
        .fft_rd_addr_a (fft_rd_addr_a),
        .fft_rd_addr_b (fft_rd_addr_b),
        .fft_rd_data_a (fft_rd_data_a),
        .fft_rd_data_b (fft_rd_data_b),
        .bin_valid     (bin_valid),
        .bin_index     (bin_index),
        .bin_re        (bin_re),
        .bin_im        (bin_im),
        .mem_req       (fft_mem_req),
        .mem_write     (mem_write),
        .mem_addr      (mem_addr),
        .mem_wdata     (mem_wdata),
        .mem_ack       (fft_mem_ack),
        .mem_rdata     (fft_mem_rdata),
        .busy          (fft_busy)
    );

    spectrum_acc u_spectrum_acc (
        .clk           (cal_clk),
        .rst_n         (core_reset_n),
        .enable        (acc_en),
        .test_en       (scan_en),
        .clear         (unit_clear),
        .trial_start   (trial_start),
        .avg_log2      (avg_log2),
        .bin_valid     (bin_valid),
        .bin_index     (bin_index),
        .bin_re        (bin_re),
        .bin_im        (bin_im),
        .inb_lo        (inb_lo),
        .inb_hi        (inb_hi),
        .adjl_lo       (adjl_lo),
        .adjl_hi       (adjl_hi),
        .adju_lo       (adju_lo),
        .adju_hi       (adju_hi),
        .metrics_valid (metrics_valid),
        .inband        (inband),
        .adj           (adj),
        .spur_pwr      (spur_pwr),
        .spur_bin      (spur_bin),
        .spectrum_done (spectrum_done),
        .mem_req       (acc_mem_req),
        .mem_write     (mem_write),
        .mem_addr      (mem_addr),
        .mem_wdata     (mem_wdata),
        .mem_ack       (acc_mem_ack),
        .mem_rdata     (acc_mem_rdata),
        .busy          (acc_busy)
    );

    // -----------------------------------------------------------------------
    // Search and run control
    // -----------------------------------------------------------------------

    gss_search u_gss_search (
        .clk               (core_clk),
        .rst_n             (core_reset_n),
        .enable            (run_active | log_access | search_busy),
        .test_en           (scan_en),
        .flush             (flush),
        .sel_nb            (rate_nb_core),
        .mux_nb            (sel_nb),
        .cmd_valid         (cmd_valid),
        .cmd_start_cal     (cmd_start_cal),
        .cmd_start_measure (cmd_start_measure),
        .cmd_abort         (cmd_abort),
        .cmd_load_corr     (cmd_load_corr),
        .cfg_tau_lo        (tau_lo),
        .cfg_tau_hi        (tau_hi),
        .cfg_beta_lo       (beta_lo),
        .cfg_beta_hi       (beta_hi),
        .stage_wb_tau      (stage_wb_tau),
        .stage_wb_beta     (stage_wb_beta),
        .stage_nb_tau      (stage_nb_tau),
        .stage_nb_beta     (stage_nb_beta),
        .metrics_valid     (metrics_valid),
        .inband            (inband),
        .adj               (adj),
        .spur_pwr          (spur_pwr),
        .spur_bin          (spur_bin),
        .spectrum_done     (spectrum_done),
        .run_active        (run_active),
        .latched_nb        (latched_nb),
        .trial_start       (trial_start),
        .abort             (run_abort),
        .unit_clear        (unit_clear),
        .live_tau          (live_tau),
        .live_beta         (live_beta),
        .corr_wb_tau       (corr_wb_tau),
        .corr_wb_beta      (corr_wb_beta),
        .corr_nb_tau       (corr_nb_tau),
        .corr_nb_beta      (corr_nb_beta),
        .res_inband        (res_inband),
        .res_adj           (res_adj),
        .res_spur          (res_spur),
        .res_spur_bin      (res_spur_bin),
        .spectra_count     (spectra_count),
        .trial_count       (trial_count),
        .ev_done           (ev_done),
        .ev_aborted        (ev_aborted),
        .ev_rate_abort     (ev_rate_abort),
        .busy              (search_busy),
        .mem_req           (log_mem_req),
        .mem_write         (mem_write),
        .mem_addr          (mem_addr),
        .mem_wdata         (mem_wdata),
        .mem_ack           (log_mem_ack),
        .mem_rdata         (log_mem_rdata)
    );

    // -----------------------------------------------------------------------
    // Spare cells
    // -----------------------------------------------------------------------

    // Groups of spare cells for metal-only changes (the block specification,
    // section 8.4). The layout places group k in column k % 7 and row k / 7
    // of a grid over the core. Every spare flip-flop runs on the free core
    // clock, the clock of CLIPPED, and a change that needs another clock for
    // one moves its clock pin in metal. A bit of SPARE_FLOPS_TAKEN marks a
    // group whose flip-flop a metal-only change has made into a register of
    // its own.
    localparam SPARE_GROUPS = 28;
    localparam [SPARE_GROUPS-1:0] SPARE_FLOPS_TAKEN = 28'd0;

    genvar s;
    generate
        for (s = 0; s < SPARE_GROUPS; s = s + 1) begin : g_spare
            spare_group #(
                .FLOP (!SPARE_FLOPS_TAKEN[s])
            ) u_group (
                .clk (core_clk)
            );
        end
    endgenerate

endmodule
