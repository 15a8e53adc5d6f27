// ---------------------------------------------------------------------------
// gss_search.v : golden-section search, run control and trial log
// ---------------------------------------------------------------------------

module gss_search (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        enable,
    input  wire        test_en,
    input  wire        flush,
    input  wire        sel_nb,
    input  wire        mux_nb,

    input  wire        cmd_valid,
    input  wire        cmd_start_cal,
    input  wire        cmd_start_measure,
    input  wire        cmd_abort,
    input  wire        cmd_load_corr,

    input  wire [11:0] cfg_tau_lo,
    input  wire [11:0] cfg_tau_hi,
    input  wire [7:0]  cfg_beta_lo,
    input  wire [7:0]  cfg_beta_hi,
    input  wire [11:0] stage_wb_tau,
    input  wire [7:0]  stage_wb_beta,
    input  wire [11:0] stage_nb_tau,
    input  wire [7:0]  stage_nb_beta,

    input  wire        metrics_valid,
    input  wire [40:0] inband,
    input  wire [40:0] adj,
    input  wire [31:0] spur_pwr,
    input  wire [8:0]  spur_bin,
    input  wire        spectrum_done,

    output wire        run_active,
    output reg         latched_nb,
    output wire        trial_start,
    output wire        abort,
    output wire        unit_clear,
    output wire [11:0] live_tau,
    output wire [7:0]  live_beta,

    output reg  [11:0] corr_wb_tau,
    output reg  [7:0]  corr_wb_beta,
    output reg  [11:0] corr_nb_tau,
    output reg  [7:0]  corr_nb_beta,
    output reg  [31:0] res_inband,
    output reg  [31:0] res_adj,
    output reg  [31:0] res_spur,
    output reg  [8:0]  res_spur_bin,
    output reg  [15:0] spectra_count,
    output reg  [15:0] trial_count,

    output reg         ev_done,
    output reg         ev_aborted,
    output reg         ev_rate_abort,
    output wire        busy,

    input  wire        mem_req,
    input  wire        mem_write,
    input  wire [9:0]  mem_addr,
    input  wire [31:0] mem_wdata,
    output reg         mem_ack,
    output wire [31:0] mem_rdata
);

    // -----------------------------------------------------------------------
    // Run states
    // -----------------------------------------------------------------------

    localparam [3:0] IDLE   = 4'd0;
    localparam [3:0] SETUP  = 4'd1;
    localparam [3:0] SPAN   = 4'd2;
    localparam [3:0] PROD   = 4'd3;
    localparam [3:0] POINT  = 4'd4;
    localparam [3:0] TRIAL  = 4'd5;
    localparam [3:0] WAIT   = 4'd6;
    localparam [3:0] LOG    = 4'd7;
    localparam [3:0] DECIDE = 4'd8;

    reg  [3:0]  state;
    reg         mode_cal;

    reg         phase;
    reg         first;
    reg         eval_d;
    reg         le;
    reg  [11:0] a;
    reg  [11:0] b;
    reg  [11:0] c;
    reg  [11:0] d;
    reg  [11:0] span;
    reg  [11:0] gap;
    reg  [11:0] tau_res;
    reg  [40:0] f_keep;

    reg  [1:0]  port_step;
    reg         port_write;
    reg         port_hi;
    reg         log_men;
    reg         log_wen;
    reg         log_ren;
    reg  [7:0]  log_addr;
    reg  [63:0] log_data;
    wire [63:0] log_dout;

    // -----------------------------------------------------------------------
    // Commands and abort
    // -----------------------------------------------------------------------

    assign run_active = (state != IDLE);

    wire start = cmd_valid & (cmd_start_cal | cmd_start_measure);

    // A start that lands on the flush cycle is refused at once, because the
    // rate it would latch is already being replaced.
    assign abort = flush & (run_active | start) | cmd_valid & cmd_abort & run_active;

    // -----------------------------------------------------------------------
    // Interval arithmetic
    // -----------------------------------------------------------------------

    // The span and its product take one state each to keep every stage
    // well inside the clock at the slow corner.
    wire [12:0] span_raw  = {b[11], b} - {a[11], a};
    wire        span_wide = |span[11:2];
    wire [21:0] span_prod = span * 10'd633;

    wire [11:0] point = eval_d ? d : c;
    wire [11:0] best  = le ? c : d;

    // Ties go to c, so a new c wins on equality and a new d only when it is
    // strictly lower. The extra bit folds both cases into one comparator.
    wire new_wins = {adj, eval_d} < {f_keep, 1'b1};

    wire port_free = (port_step == 2'd0) & ~mem_req;
    wire log_write = (state == LOG) & mode_cal & port_free;

    wire finish_meas = (state == LOG) & ~mode_cal;
    wire finish_cal  = (state == DECIDE) & ~first & ~span_wide & phase;

    // -----------------------------------------------------------------------
    // Run control
    // -----------------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state         <= IDLE;
            mode_cal      <= 1'b0;
            latched_nb    <= 1'b0;
            ev_done       <= 1'b0;
            ev_aborted    <= 1'b0;
            ev_rate_abort <= 1'b0;
        end else begin
            ev_done       <= (finish_meas | finish_cal) & ~abort;
            ev_aborted    <= abort;
            ev_rate_abort <= abort & flush;

            if (abort) begin
                state <= IDLE;
            end else begin
                case (state)
                    IDLE: begin
                        if (start) begin
                            state      <= SETUP;
                            mode_cal   <= cmd_start_cal;
                            latched_nb <= mux_nb;
                        end
                    end
                    SETUP:  state <= mode_cal ? SPAN : TRIAL;
                    SPAN:   state <= PROD;
                    PROD:   state <= POINT;
                    POINT:  state <= TRIAL;
                    TRIAL:  state <= WAIT;
                    WAIT: begin
                        if (metrics_valid)
                            state <= LOG;
                    end
                    LOG: begin
                        if (!mode_cal)
                            state <= IDLE;
                        else if (port_free)
                            state <= DECIDE;
                    end
                    DECIDE: begin
                        if (first)
                            state <= TRIAL;
                        else if (finish_cal)
                            state <= IDLE;
                        else
                            state <= SPAN;
                    end
                    default: state <= IDLE;
                endcase
            end
        end
    end

    assign trial_start = (state == TRIAL);
    assign unit_clear  = ev_aborted;

    // -----------------------------------------------------------------------
    // Stored correction sets
    // -----------------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            corr_wb_tau  <= 12'd0;
            corr_wb_beta <= 8'd0;
            corr_nb_tau  <= 12'd0;
            corr_nb_beta <= 8'd0;
        end else if (cmd_valid & cmd_load_corr) begin
            corr_wb_tau  <= stage_wb_tau;
            corr_wb_beta <= stage_wb_beta;
            corr_nb_tau  <= stage_nb_tau;
            corr_nb_beta <= stage_nb_beta;
        end else if (finish_cal & ~abort) begin
            if (latched_nb) begin
                corr_nb_tau  <= tau_res;
                corr_nb_beta <= best[7:0];
            end else begin
                corr_wb_tau  <= tau_res;
                corr_wb_beta <= best[7:0];
            end
        end
    end

    // -----------------------------------------------------------------------
    // Live correction set
    // -----------------------------------------------------------------------

    wire        cal_run     = run_active & mode_cal;
    wire        set_nb      = run_active ? latched_nb : sel_nb;
    wire [11:0] stored_tau  = set_nb ? corr_nb_tau : corr_wb_tau;
    wire [7:0]  stored_beta = set_nb ? corr_nb_beta : corr_wb_beta;

    assign live_tau  = cal_run ? (phase ? tau_res : point) : stored_tau;
    assign live_beta = (cal_run & phase) ? point[7:0] : stored_beta;

    // -----------------------------------------------------------------------
    // Search datapath
    // -----------------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase   <= 1'b0;
            first   <= 1'b0;
            eval_d  <= 1'b0;
            le      <= 1'b0;
            a       <= 12'd0;
            b       <= 12'd0;
            c       <= 12'd0;
            d       <= 12'd0;
            span    <= 12'd0;
            gap     <= 12'd0;
            tau_res <= 12'd0;
            f_keep  <= 41'd0;
        end else if (enable) begin
            case (state)
                SETUP: begin
                    a     <= cfg_tau_lo;
                    b     <= cfg_tau_hi;
                    phase <= 1'b0;
                    first <= 1'b1;
                end
                SPAN: begin
                    span <= span_raw[12] ? 12'd0 : span_raw[11:0];
                end
                PROD: begin
                    gap <= span_prod[21:10];
                end
                POINT: begin
                    if (first | le)
                        c <= b - gap;
                    if (first | ~le)
                        d <= a + gap;
                    eval_d <= ~first & ~le;
                end
                WAIT: begin
                    if (metrics_valid) begin
                        le <= new_wins ^ eval_d;
                        if (first | new_wins)
                            f_keep <= adj;
                    end
                end
                DECIDE: begin
                    if (first) begin
                        first  <= 1'b0;
                        eval_d <= 1'b1;
                    end else if (!span_wide) begin
                        tau_res <= best;
                        phase   <= 1'b1;
                        first   <= 1'b1;
                        a       <= {4'd0, cfg_beta_lo};
                        b       <= {4'd0, cfg_beta_hi};
                    end else if (le) begin
                        b <= d;
                        d <= c;
                    end else begin
                        a <= c;
                        c <= d;
                    end
                end
                default: ;
            endcase
        end
    end

    // -----------------------------------------------------------------------
    // Results and counters
    // -----------------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            res_inband    <= 32'd0;
            res_adj       <= 32'd0;
            res_spur      <= 32'd0;
            res_spur_bin  <= 9'd0;
            spectra_count <= 16'd0;
            trial_count   <= 16'd0;
        end else if (enable) begin
            // An abort skips LOG, where the trial is counted and logged, so
            // it also keeps the results of the trial before.
            if ((state == WAIT) & metrics_valid & ~abort) begin
                res_inband   <= inband[40:9];
                res_adj      <= adj[40:9];
                res_spur     <= spur_pwr;
                res_spur_bin <= spur_bin;
            end

            if (state == SETUP)
                spectra_count <= 16'd0;
            else if (spectrum_done & run_active)
                spectra_count <= spectra_count + 16'd1;

            if (state == SETUP)
                trial_count <= 16'd0;
            else if (finish_meas | log_write)
                trial_count <= trial_count + 16'd1;
        end
    end

    // -----------------------------------------------------------------------
    // Trial log port
    // -----------------------------------------------------------------------

    // The macro has no usable bit mask behind the wrapper, so a bridge write
    // of one half reads the entry, merges the other half in log_data and
    // writes all 64 bits back. A search write waits until that sequence is
    // over, so the bridge never waits and the merge stays atomic.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            port_step  <= 2'd0;
            port_write <= 1'b0;
            port_hi    <= 1'b0;
            log_men    <= 1'b0;
            log_wen    <= 1'b0;
            log_ren    <= 1'b0;
            log_addr   <= 8'd0;
            log_data   <= 64'd0;
            mem_ack    <= 1'b0;
        end else if (enable) begin
            log_men <= log_write | mem_req | (port_step == 2'd2) & port_write;
            log_wen <= log_write | (port_step == 2'd2) & port_write;
            log_ren <= mem_req;
            mem_ack <= (port_step == 2'd2) & ~port_write | (port_step == 2'd3);

            if (mem_req) begin
                port_step  <= 2'd1;
                port_write <= mem_write;
                port_hi    <= mem_addr[0];
            end else if (port_step == 2'd2) begin
                port_step <= port_write ? 2'd3 : 2'd0;
            end else if (port_step != 2'd0) begin
                port_step <= port_step + 2'd1;
            end

            if (log_write)
                log_addr <= trial_count[7:0];
            else if (mem_req)
                log_addr <= mem_addr[8:1];

            if (log_write) begin
                log_data <= {res_adj, phase, 3'd0, live_tau, live_beta, trial_count[7:0]};
            end else if (mem_req) begin
                log_data <= {mem_wdata, mem_wdata};
            end else if (port_step == 2'd2) begin
                if (!(port_write & port_hi))
                    log_data[63:32] <= log_dout[63:32];
                if (!(port_write & ~port_hi))
                    log_data[31:0] <= log_dout[31:0];
            end
        end
    end

    assign mem_rdata = port_hi ? log_data[63:32] : log_data[31:0];
    assign busy      = log_men | (port_step != 2'd0) | mem_ack;

    sram_1p_256x64 u_log (
        .clk     (clk),
        .clk_en  (enable),
        .test_en (test_en),
        .a_men   (log_men),
        .a_wen   (log_wen),
        .a_ren   (log_ren),
        .a_addr  (log_addr),
        .a_din   (log_data),
        .a_dout  (log_dout)
    );

endmodule
