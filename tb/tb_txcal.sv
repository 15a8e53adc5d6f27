// ---------------------------------------------------------------------------
// tb_txcal.sv : self-checking top-level testbench of txcal
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module tb_txcal;

    // =======================================================================
    // Constants
    // =======================================================================

    localparam int TAPS = 9;
    localparam int M    = (TAPS - 1) / 2;

    // local registers
    localparam int A_ID         = 'h000;
    localparam int A_CTRL       = 'h004;
    localparam int A_IRQ_STATUS = 'h008;
    localparam int A_IRQ_ENABLE = 'h00C;
    localparam int A_SETTLE     = 'h010;
    localparam int A_SWEEP      = 'h014;
    localparam int A_CHIRP      = 'h018;
    localparam int A_BAND_INB   = 'h01C;
    localparam int A_BAND_ADJL  = 'h020;
    localparam int A_BAND_ADJU  = 'h024;
    localparam int A_TAU_RANGE  = 'h028;
    localparam int A_BETA_RANGE = 'h02C;
    localparam int A_CORR_WB_SET = 'h030;
    localparam int A_CORR_NB_SET = 'h034;
    localparam int A_CFG_STATUS = 'h038;
    localparam int A_TAPS       = 'h03C;
    localparam int A_COEF_A     = 'h040;
    localparam int A_COEF_B     = 'h060;

    // core registers
    localparam int A_CMD          = 'h100;
    localparam int A_STATUS       = 'h104;
    localparam int A_CORR_WB      = 'h108;
    localparam int A_CORR_NB      = 'h10C;
    localparam int A_RES_INBAND   = 'h110;
    localparam int A_RES_ADJ      = 'h114;
    localparam int A_RES_SPUR     = 'h118;
    localparam int A_RES_SPUR_BIN = 'h11C;
    localparam int A_RUN_COUNT    = 'h120;

    // memory windows
    localparam int A_TWIDDLE = 'h0400;
    localparam int A_LOG     = 'h0800;
    localparam int A_ACC     = 'h1000;
    localparam int A_CAP0    = 'h1800;
    localparam int A_CAP1    = 'h2000;
    localparam int A_BANK0   = 'h2800;
    localparam int A_BANK1   = 'h2C00;

    // CMD bits
    localparam int CMD_START_CAL     = 1;
    localparam int CMD_START_MEASURE = 2;
    localparam int CMD_ABORT         = 4;
    localparam int CMD_COMMIT        = 8;
    localparam int CMD_LOAD_CORR     = 16;

    // IRQ bits
    localparam int IRQ_DONE       = 1;
    localparam int IRQ_ABORTED    = 2;
    localparam int IRQ_RATE_ABORT = 4;

    // STATUS bits
    localparam int ST_BUSY       = 1;
    localparam int ST_RATE_NB    = 2;
    localparam int ST_LATCHED_NB = 4;
    localparam int ST_CORE_READY = 8;

    // transfer results
    localparam int RESP_OKAY  = 0;
    localparam int RESP_ERROR = 1;
    localparam int RESP_HANG  = 3;

    localparam real PI = 3.141592653589793;

    // =======================================================================
    // Clocks and resets
    // =======================================================================

    logic clk_wb   = 1'b0;
    logic clk_nb   = 1'b0;
    logic hclk     = 1'b0;
    logic scan_clk = 1'b0;

    real wb_period = 8.680;
    real nb_period = 13.020;

    // The narrowband edges sit a quarter of a wideband period off the
    // wideband ones, so bench drive and sample points never meet an edge.
    initial begin
        real period;
        if ($value$plusargs("period_ns=%f", period))
            wb_period = period;
        forever begin
            #(wb_period / 2.0);
            clk_wb = ~clk_wb;
        end
    end

    initial begin
        #(wb_period * 0.75 - nb_period / 2.0 + nb_period);
        forever begin
            clk_nb = 1'b1;
            #(nb_period / 2.0);
            clk_nb = 1'b0;
            #(nb_period / 2.0);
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

    // scan_clk is idle in a functional system. The rate run holds it low, so a
    // rate change must complete on clk_wb and clk_nb alone.
    bit scan_clk_idle = 0;

    initial begin
        forever begin
            #20.0;
            scan_clk = scan_clk_idle ? 1'b0 : ~scan_clk;
        end
    end

    logic core_rst_n = 1'b0;
    logic hresetn    = 1'b0;
    logic rate_nb    = 1'b0;
    logic scan_mode  = 1'b0;
    logic scan_en    = 1'b0;

    // =======================================================================
    // Design under test
    // =======================================================================

    logic [11:0] mod_amp   = 12'd0;
    logic [15:0] mod_phase = 16'd0;
    logic        mod_valid = 1'b0;
    logic [11:0] fb_i      = 12'd0;
    logic [11:0] fb_q      = 12'd0;
    logic        fb_valid  = 1'b0;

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
        .rate_nb       (rate_nb),
        .core_rst_n    (core_rst_n),
        .hclk          (hclk),
        .hresetn       (hresetn),
        .scan_clk      (scan_clk),
        .scan_mode     (scan_mode),
        .scan_en       (scan_en),
        .scan_in       (8'd0),
        .scan_out      (scan_out),
        .mod_amp       (mod_amp),
        .mod_phase     (mod_phase),
        .mod_valid     (mod_valid),
        .fb_i          (fb_i),
        .fb_q          (fb_q),
        .fb_valid      (fb_valid),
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
        .hreadyout (ahb_hreadyout),
        .hresp     (ahb_hresp)
    );

    // =======================================================================
    // Failure reporting
    // =======================================================================

    string test_name   = "";
    int    fail_count  = 0;
    int    fail_seen [string];

    // Misses are queued and printed by one process, at most eight of each check.
    string miss_checks  [$];
    string miss_details [$];
    real   miss_times   [$];

    function automatic void fail(string check, string detail);
        fail_count++;
        miss_checks.push_back(check);
        miss_details.push_back(detail);
        miss_times.push_back($realtime);
    endfunction

    initial begin
        string check;
        forever begin
            wait (miss_checks.size() != 0);
            check = miss_checks.pop_front();
            if (!fail_seen.exists(check))
                fail_seen[check] = 0;
            fail_seen[check]++;
            if (fail_seen[check] <= 8)
                $display("FAIL %s: %s: %s (at %0.3f ns)", test_name, check, miss_details[0], miss_times[0]);
            else if (fail_seen[check] == 9)
                $display("FAIL %s: %s: further misses of this check not shown", test_name, check);
            void'(miss_details.pop_front());
            void'(miss_times.pop_front());
        end
    end

    function automatic void note(string text);
        $display("NOTE %s: %s (at %0.3f ns)", test_name, text, $realtime);
    endfunction

    // =======================================================================
    // Case files
    // =======================================================================

    localparam logic [31:0] EMPTY = 32'hEEEE_EEEE;

    logic [31:0] cfg_words  [0:255];
    logic [31:0] in_words   [0:2047];
    logic [31:0] exp_words  [0:2047];
    logic [31:0] twiddle_words [0:255];
    int          in_length  = 0;
    int          exp_length = 0;

    task automatic clear_words();
        foreach (cfg_words[i]) cfg_words[i] = EMPTY;
        foreach (in_words[i])  in_words[i]  = EMPTY;
        foreach (exp_words[i]) exp_words[i] = EMPTY;
    endtask

    function automatic int words_loaded(ref logic [31:0] words [0:2047]);
        int count = 0;
        while (count < 2048 && words[count] !== EMPTY)
            count++;
        return count;
    endfunction

    // Reads NAME_cfg, NAME_in and NAME_exp where present; a missing file fails.
    task automatic load_case(string name, bit with_in, bit with_exp);
        clear_words();
        $readmemh({"tests/cases/", name, "_cfg.hex"}, cfg_words);
        if (cfg_words[0] === EMPTY)
            fail("case file", {"no configuration in tests/cases/", name, "_cfg.hex"});
        if (with_in) begin
            $readmemh({"tests/cases/", name, "_in.hex"}, in_words);
            in_length = words_loaded(in_words);
            if (in_length == 0)
                fail("case file", {"no stimulus in tests/cases/", name, "_in.hex"});
        end
        if (with_exp) begin
            $readmemh({"tests/cases/", name, "_exp.hex"}, exp_words);
            exp_length = words_loaded(exp_words);
            if (exp_length == 0)
                fail("case file", {"no expected words in tests/cases/", name, "_exp.hex"});
        end
    endtask

    task automatic load_twiddle_file();
        foreach (twiddle_words[i]) twiddle_words[i] = EMPTY;
        $readmemh("tests/cases/twiddle.hex", twiddle_words);
        if (twiddle_words[255] === EMPTY)
            fail("case file", "tests/cases/twiddle.hex holds fewer than 256 words");
    endtask

    // =======================================================================
    // Sample-clock process
    // =======================================================================

    // The bench follows the rate it drives on rate_nb. Every step below runs
    // 1 ns after a rising edge of the followed clock: outputs are sampled,
    // checked, and the inputs for the next edge are driven.

    bit follow_nb  = 0;
    int edge_count = 0;
    event edge_event;

    // modem stimulus
    typedef enum int {MODEM_IDLE, MODEM_FILE, MODEM_TAG, MODEM_CONST, MODEM_RANDOM, MODEM_IMPULSE} modem_mode_t;
    modem_mode_t modem_mode = MODEM_IDLE;
    int  file_position   = 0;
    int  tag             = 0;
    int  const_amp       = 2000;
    int  impulse_edge    = -1;
    int  impulse_amp     = 0;

    // feedback stimulus
    typedef enum int {FB_IDLE, FB_LOOP, FB_FRAMES, FB_COUNT} fb_mode_t;
    fb_mode_t fb_mode = FB_IDLE;
    logic [31:0] frame_words [0:1023];
    int  frame_file_count = 1;
    int  frame_total      = 0;
    int  frame_gap        = 300;
    int  frame_done       = 0;
    int  frame_position   = 0;
    int  gap_left         = 0;

    // history of accepted inputs and of outputs, by edge number
    int  hist_amp   [0:255];
    int  hist_phase [0:255];
    bit  hist_valid [0:255];
    int  out_env    [0:255];
    int  out_phase  [0:255];
    bit  out_valid  [0:255];

    initial begin
        foreach (hist_amp[i]) begin
            hist_amp[i]   = 0;
            hist_phase[i] = 0;
            hist_valid[i] = 0;
            out_env[i]    = 0;
            out_phase[i]  = 0;
            out_valid[i]  = 0;
        end
        foreach (frame_words[i])
            frame_words[i] = 32'd0;
    end

    // exact model check
    bit  model_on      = 0;
    int  model_hold    = 0;
    int  model_checked = 0;

    // expected-stream compare (live cases)
    bit  stream_on      = 0;
    int  stream_edge0   = 0;
    int  stream_checked = 0;

    // envelope bound after a core reset
    bit  bound_on  = 0;
    int  bound_env = 4095;

    // transmit outputs by edge, for the settle check
    bit          tx_record_on    = 0;
    int          tx_record_edge0 = 0;
    logic [28:0] tx_record [0:2047];

    function automatic int amp_of_tag(int value);
        return (value * 1237 + 99) & 'hFFF;
    endfunction

    task automatic record_input(int edge_number, int amp, int phase, bit valid);
        int index = edge_number & 255;
        hist_amp[index]   = valid ? amp : 0;
        hist_phase[index] = valid ? phase : 0;
        hist_valid[index] = valid;
    endtask

    task automatic clear_history();
        foreach (hist_amp[i]) begin
            hist_amp[i]   = 0;
            hist_phase[i] = 0;
            hist_valid[i] = 0;
        end
    endtask

    // Drives the modem value for edge edge_count + 1.
    task automatic drive_modem();
        int  amp;
        int  phase;
        bit  valid;
        logic [31:0] word;

        amp   = 0;
        phase = 0;
        valid = 0;
        case (modem_mode)
            MODEM_FILE: begin
                if (file_position < in_length) begin
                    word  = in_words[file_position];
                    valid = word[28];
                    phase = word[27:12];
                    amp   = word[11:0];
                    file_position++;
                end
            end
            MODEM_TAG: begin
                valid = 1;
                phase = tag & 'hFFFF;
                amp   = amp_of_tag(tag);
                tag++;
            end
            MODEM_CONST: begin
                valid = 1;
                phase = tag & 'hFFFF;
                amp   = const_amp;
                tag++;
            end
            MODEM_RANDOM: begin
                valid = ($urandom % 16) != 0;
                phase = tag & 'hFFFF;
                amp   = $urandom % 4096;
                tag++;
            end
            MODEM_IMPULSE: begin
                valid = 1;
                phase = tag & 'hFFFF;
                amp   = (edge_count + 1 == impulse_edge) ? impulse_amp : 0;
                tag++;
            end
            default: ;
        endcase
        mod_amp   = amp[11:0];
        mod_phase = phase[15:0];
        mod_valid = valid;
        record_input(edge_count + 1, amp, phase, valid);
    endtask

    function automatic int round_away(real value);
        if (value >= 0.0)
            return int'($floor(value + 0.5));
        return -int'($floor(-value + 0.5));
    endfunction

    function automatic int limit12(int value);
        if (value > 2047)
            return 2047;
        if (value < -2048)
            return -2048;
        return value;
    endfunction

    // Drives the feedback value for edge edge_count + 1.
    task automatic drive_feedback();
        int   newest;
        int   older;
        real  env_d;
        real  angle;
        int   value_i;
        int   value_q;
        int   edge_number;
        logic [31:0] word;

        case (fb_mode)
            FB_LOOP: begin
                // sampled by edge n + 6 from the outputs after edge n
                newest  = (edge_count - 5) & 255;
                older   = (edge_count - 6) & 255;
                env_d   = 0.7 * out_env[newest] + 0.3 * out_env[older];
                angle   = 2.0 * PI * out_phase[newest] / 65536.0;
                value_i = limit12(round_away(0.5 * env_d * $cos(angle)));
                value_q = limit12(round_away(0.5 * env_d * $sin(angle)));
                fb_i     = value_i[11:0];
                fb_q     = value_q[11:0];
                fb_valid = out_valid[newest];
            end
            FB_FRAMES: begin
                if (frame_done >= frame_total) begin
                    fb_valid = 1'b0;
                    fb_i     = 12'd0;
                    fb_q     = 12'd0;
                end else if (gap_left > 0) begin
                    gap_left--;
                    fb_valid = 1'b0;
                    fb_i     = 12'd0;
                    fb_q     = 12'd0;
                end else begin
                    word     = frame_words[(frame_done % frame_file_count) * 512 + frame_position];
                    fb_i     = word[11:0];
                    fb_q     = word[23:12];
                    fb_valid = 1'b1;
                    frame_position++;
                    if (frame_position == 512) begin
                        frame_position = 0;
                        frame_done++;
                        gap_left = frame_gap;
                    end
                end
            end
            FB_COUNT: begin
                // every sample carries the number of the edge that takes it
                edge_number = edge_count + 1;
                fb_i     = edge_number[11:0];
                fb_q     = edge_number[23:12];
                fb_valid = 1'b1;
            end
            default: begin
                fb_valid = 1'b0;
                fb_i     = 12'd0;
                fb_q     = 12'd0;
            end
        endcase
    endtask

    // -----------------------------------------------------------------------
    // Live path model
    // -----------------------------------------------------------------------

    // configuration in force in the core
    int model_a [0:M];
    int model_b [0:M];
    int set_wb_tau  = 0;
    int set_wb_beta = 0;
    int set_nb_tau  = 0;
    int set_nb_beta = 0;

    // configuration staged in the register bank
    int bank_a [0:M];
    int bank_b [0:M];
    logic [31:0] bank_corr_wb = 32'd0;
    logic [31:0] bank_corr_nb = 32'd0;
    logic [31:0] bank_tau_range  = 32'h07FF_0800;
    logic [31:0] bank_beta_range = 32'h00FF_0000;

    task automatic model_defaults();
        for (int k = 0; k <= M; k++) begin
            model_a[k] = (k == M) ? 1024 : 0;
            model_b[k] = 0;
        end
    endtask

    task automatic bank_defaults();
        for (int k = 0; k <= M; k++) begin
            bank_a[k] = (k == M) ? 1024 : 0;
            bank_b[k] = 0;
        end
        bank_corr_wb = 32'd0;
        bank_corr_nb = 32'd0;
        bank_tau_range  = 32'h07FF_0800;
        bank_beta_range = 32'h00FF_0000;
    endtask

    initial begin
        model_defaults();
        bank_defaults();
    end

    function automatic int sext12(logic [11:0] value);
        return int'(signed'(value));
    endfunction

    function automatic int saturate(int value, int low, int high);
        if (value > high)
            return high;
        if (value < low)
            return low;
        return value;
    endfunction

    function automatic int live_tau();
        return follow_nb ? set_nb_tau : set_wb_tau;
    endfunction

    function automatic int live_beta();
        return follow_nb ? set_nb_beta : set_wb_beta;
    endfunction

    function automatic int coefficient(int k);
        int product = live_beta() * model_b[k];
        return saturate(model_a[k] + (product >>> 8), -2048, 2047);
    endfunction

    function automatic int x_at(int edge_number);
        return hist_amp[edge_number & 255];
    endfunction

    // FIR sum for the sample at centre edge c
    function automatic int fir_sum(int c);
        int sum = 0;
        for (int k = 0; k < M; k++)
            sum += (x_at(c + M - k) + x_at(c - M + k)) * coefficient(k);
        sum += x_at(c) * coefficient(M);
        return saturate((sum + 128) >>> 8, -32768, 32767);
    endfunction

    function automatic int sixth(int value);
        return (value * 10923) >>> 16;
    endfunction

    // Expected outputs after edge e.
    task automatic model_output(int e, output bit valid, output int phase, output int env);
        int tau;
        int mu;
        int delay;
        int p0, p1, p2, p3;
        int c0, c1, c2, c3;
        int r1, r2, r3;
        int centre;
        bit env_valid;
        bit phase_valid;

        tau    = live_tau();
        mu     = tau & 'h3FF;
        delay  = 13 - (tau >>> 10);
        centre = e - 12;

        p0 = fir_sum(centre + 1);
        p1 = fir_sum(centre);
        p2 = fir_sum(centre - 1);
        p3 = fir_sum(centre - 2);
        c0 = p1;
        c1 = p2 - (p1 >>> 1) - sixth(2 * p0 + p3);
        c2 = ((p0 + p2) >>> 1) - p1;
        c3 = sixth(p3 - p0) + ((p1 - p2) >>> 1);
        r1 = c2 + ((c3 * mu) >>> 10);
        r2 = c1 + ((r1 * mu) >>> 10);
        r3 = c0 + ((r2 * mu) >>> 10);

        env_valid   = hist_valid[centre & 255];
        phase_valid = hist_valid[(e - delay + 1) & 255];
        env   = env_valid ? saturate((r3 + 2) >>> 2, 0, 4095) : 0;
        phase = phase_valid ? hist_phase[(e - delay + 1) & 255] : 0;
        valid = env_valid && phase_valid;
    endtask

    // -----------------------------------------------------------------------
    // Per-edge step
    // -----------------------------------------------------------------------

    bit x_checks_on       = 0;
    bit core_was_released = 0;
    int release_edge      = 0;
    bit debug_on    = 0;

    task automatic check_outputs();
        int index = edge_count & 255;
        bit valid;
        int phase;
        int env;
        logic [31:0] word;
        logic [31:0] got;

        if (x_checks_on && ($isunknown(tx_valid) || $isunknown(tx_env) || $isunknown(tx_phase)))
            fail("tx outputs known", $sformatf("tx_valid %b tx_phase %h tx_env %h", tx_valid, tx_phase, tx_env));

        if (core_rst_n === 1'b0 && tx_valid !== 1'b0)
            fail("tx_valid 0 in core reset", $sformatf("tx_valid %b", tx_valid));

        if (debug_on && bound_on)
            note($sformatf("edge %0d core_rst_n %b tx_valid %b env %0d phase %h", edge_count, core_rst_n, tx_valid, tx_env, tx_phase));
        if (bound_on && tx_valid === 1'b1 && tx_env > bound_env)
            fail("configuration before tx_valid", $sformatf("tx_env %0d above %0d, the largest value the configured filter gives, %0d cycles after core_rst_n rose",
                 tx_env, bound_env, edge_count - release_edge));

        got = {3'd0, tx_valid, tx_phase, tx_env};
        if (tx_record_on && edge_count - tx_record_edge0 < 2048)
            tx_record[edge_count - tx_record_edge0] = got[28:0];

        if (stream_on && edge_count >= stream_edge0 && edge_count - stream_edge0 < exp_length) begin
            word = exp_words[edge_count - stream_edge0];
            stream_checked++;
            if (got !== word)
                fail("live case", $sformatf("word %0d: expected %h, got %h (valid, phase, env in [28], [27:12], [11:0])",
                     edge_count - stream_edge0, word, got));
        end

        if (model_on) begin
            if (model_hold > 0) begin
                model_hold--;
            end else begin
                model_output(edge_count, valid, phase, env);
                model_checked++;
                if (got !== {3'd0, valid, phase[15:0], env[11:0]})
                    fail("live path model", $sformatf("edge %0d: expected valid %b phase %h env %h, got valid %b phase %h env %h",
                         edge_count, valid, phase[15:0], env[11:0], got[28], got[27:12], got[11:0]));
            end
        end

        out_valid[index] = (tx_valid === 1'b1);
        out_phase[index] = tx_phase;
        out_env[index]   = tx_env;
    endtask

    initial begin
        forever begin
            if (follow_nb)
                @(posedge clk_nb);
            else
                @(posedge clk_wb);
            #1;
            edge_count++;
            if (core_rst_n !== 1'b1)
                clear_history();
            if (core_rst_n === 1'b1 && !core_was_released)
                release_edge = edge_count;
            core_was_released = (core_rst_n === 1'b1);
            check_outputs();
            drive_modem();
            drive_feedback();
            ->edge_event;
        end
    end

    task automatic wait_edges(int count);
        int target = edge_count + count;
        while (edge_count < target)
            @(edge_event);
    endtask

    // Restarts the modem stream so that the value for the next edge is driven now.
    event restart_event;

    initial begin
        forever begin
            @(restart_event);
            drive_modem();
        end
    end

    task automatic modem_restart(modem_mode_t mode, int first_tag);
        modem_mode = mode;
        tag        = first_tag;
        ->restart_event;
        #0.1;
    endtask

    // =======================================================================
    // Register access
    // =======================================================================

    // One process makes every transfer and its checks, and the tasks below only
    // post requests to it, so that the many call sites stay small.
    typedef enum int {EXPECT_NONE, EXPECT_OKAY, EXPECT_ERROR, EXPECT_VALUE} expect_t;

    bit          request       = 0;
    bit          request_write = 0;
    int          request_address = 0;
    logic [31:0] request_wdata = 32'd0;
    int          request_size  = 2;
    expect_t     request_expect = EXPECT_NONE;
    logic [31:0] request_value = 32'd0;
    logic [31:0] request_mask  = 32'd0;
    string       request_check = "";
    logic [31:0] answer_data   = 32'd0;
    int          answer_resp   = 0;

    // Keeps the bench's copy of the staged and committed configuration.
    function automatic void track_write(int address, logic [31:0] data);
        if (address >= A_COEF_A && address <= A_COEF_A + 4 * M)
            bank_a[(address - A_COEF_A) / 4] = sext12(data[11:0]);
        if (address >= A_COEF_B && address <= A_COEF_B + 4 * M)
            bank_b[(address - A_COEF_B) / 4] = sext12(data[11:0]);
        if (address == A_CORR_WB_SET)
            bank_corr_wb = data & 32'h00FF_0FFF;
        if (address == A_CORR_NB_SET)
            bank_corr_nb = data & 32'h00FF_0FFF;
        if (address == A_TAU_RANGE)
            bank_tau_range = data & 32'h0FFF_0FFF;
        if (address == A_BETA_RANGE)
            bank_beta_range = data & 32'h00FF_00FF;
        if (address == A_CMD && data[3]) begin
            model_a = bank_a;
            model_b = bank_b;
            if (data[4]) begin
                set_wb_tau  = sext12(bank_corr_wb[11:0]);
                set_wb_beta = bank_corr_wb[23:16];
                set_nb_tau  = sext12(bank_corr_nb[11:0]);
                set_nb_beta = bank_corr_nb[23:16];
            end
        end
    endfunction

    initial begin
        logic [31:0] rdata;
        int resp;
        bit commit_write;
        forever begin
            wait (request);
            commit_write = request_write && request_address == A_CMD && request_wdata[3];

            // The core can take a new configuration before the answer is back.
            if (commit_write)
                model_hold = 1 << 30;
            bus.transfer(request_write, request_address[13:0], request_wdata, request_size[2:0], rdata, resp);
            if (commit_write)
                model_hold = 40;
            if (request_write && resp == RESP_OKAY)
                track_write(request_address, request_wdata);

            case (request_expect)
                EXPECT_OKAY:
                    if (resp != RESP_OKAY)
                        fail(request_check, $sformatf("%s %h at %h: response %0d, expected OKAY",
                             request_write ? "write" : "read", request_wdata, request_address, resp));
                EXPECT_ERROR:
                    if (resp != RESP_ERROR)
                        fail(request_check, $sformatf("%s %h (hsize %0d): response %0d, expected ERROR",
                             request_write ? "write" : "read", request_address, request_size, resp));
                EXPECT_VALUE:
                    if (resp != RESP_OKAY)
                        fail(request_check, $sformatf("read %h: response %0d, expected OKAY", request_address, resp));
                    else if ((rdata & request_mask) !== (request_value & request_mask))
                        fail(request_check, $sformatf("register %h: expected %h, got %h (mask %h)", request_address,
                             request_value & request_mask, rdata & request_mask, request_mask));
                default: ;
            endcase
            answer_data = rdata;
            answer_resp = resp;
            request     = 0;
        end
    end

    task automatic post(bit write, int address, logic [31:0] wdata, int size, expect_t expectation,
                        logic [31:0] value, logic [31:0] mask, string check);
        request_write   = write;
        request_address = address;
        request_wdata   = wdata;
        request_size    = size;
        request_expect  = expectation;
        request_value   = value;
        request_mask    = mask;
        request_check   = check;
        request         = 1;
        wait (!request);
    endtask

    task automatic ahb_transfer(bit write, int address, logic [31:0] wdata, int size,
                                output logic [31:0] rdata, output int resp);
        post(write, address, wdata, size, EXPECT_NONE, 0, 0, "");
        rdata = answer_data;
        resp  = answer_resp;
    endtask

    task automatic reg_write(int address, logic [31:0] data);
        post(1, address, data, 2, EXPECT_OKAY, 0, 0, "ahb write");
    endtask

    task automatic reg_read(int address, output logic [31:0] data);
        post(0, address, 0, 2, EXPECT_OKAY, 0, 0, "ahb read");
        data = answer_data;
    endtask

    task automatic reg_check(int address, logic [31:0] expected, logic [31:0] mask, string check);
        post(0, address, 0, 2, EXPECT_VALUE, expected, mask, check);
    endtask

    task automatic expect_error(bit write, int address, logic [31:0] wdata, int size, string check);
        post(write, address, wdata, size, EXPECT_ERROR, 0, 0, check);
    endtask

    // Applies the AHB writes of cfg_words.
    task automatic apply_cfg();
        int index = 0;
        while (index < 254 && cfg_words[index] !== 32'hFFFF_FFFF && cfg_words[index] !== EMPTY) begin
            reg_write(cfg_words[index], cfg_words[index + 1]);
            index += 2;
        end
        if (cfg_words[index] !== 32'hFFFF_FFFF)
            fail("case file", "configuration list does not end with FFFFFFFF");
    endtask

    task automatic commit(bit load_corr);
        reg_write(A_CMD, load_corr ? (CMD_COMMIT | CMD_LOAD_CORR) : CMD_COMMIT);
    endtask

    task automatic write_coefficients(int a [0:M], int b [0:M]);
        for (int k = 0; k <= M; k++) begin
            reg_write(A_COEF_A + 4 * k, a[k] & 'hFFF);
            reg_write(A_COEF_B + 4 * k, b[k] & 'hFFF);
        end
    endtask

    function automatic logic [31:0] corr_word(int tau, int beta);
        return {8'd0, beta[7:0], 4'd0, tau[11:0]};
    endfunction

    task automatic wait_core_ready(int limit_ns);
        logic [31:0] data;
        int resp;
        realtime start = $realtime;
        forever begin
            ahb_transfer(0, A_STATUS, 32'd0, 2, data, resp);
            if (resp == RESP_OKAY && data[3])
                break;
            if ($realtime - start > limit_ns) begin
                fail("core ready", $sformatf("STATUS.CORE_READY not seen within %0d ns (last %h, response %0d)", limit_ns, data, resp));
                break;
            end
            #200;
        end
    endtask

    // Polls IRQ_STATUS until one of the bits in mask is set; returns the status.
    task automatic wait_irq(int mask, int limit_ns, output logic [31:0] status);
        realtime start = $realtime;
        forever begin
            reg_read(A_IRQ_STATUS, status);
            if ((status & mask) != 0)
                break;
            if ($realtime - start > limit_ns) begin
                fail("run end", $sformatf("IRQ_STATUS %h: none of %h within %0d ns", status, mask, limit_ns));
                break;
            end
            #1000;
        end
    endtask

    task automatic clear_irq();
        reg_write(A_IRQ_STATUS, 32'h7);
    endtask

    task automatic load_twiddles(bit read_back);
        logic [31:0] data;
        load_twiddle_file();
        for (int k = 0; k < 256; k++)
            reg_write(A_TWIDDLE + 4 * k, twiddle_words[k]);
        if (read_back) begin
            for (int k = 0; k < 256; k++) begin
                reg_read(A_TWIDDLE + 4 * k, data);
                if (data !== twiddle_words[k])
                    fail("twiddle readback", $sformatf("word %0d: expected %h, got %h", k, twiddle_words[k], data));
            end
        end
    endtask

    task automatic start_frames(int file_frames, int total, int gap);
        frame_file_count = file_frames;
        frame_total      = total;
        frame_gap        = gap;
        frame_done       = 0;
        frame_position   = 0;
        gap_left         = 0;
        fb_mode          = FB_FRAMES;
    endtask

    task automatic load_frames(string file, int words);
        foreach (frame_words[i]) frame_words[i] = EMPTY;
        $readmemh(file, frame_words);
        if (frame_words[words - 1] === EMPTY)
            fail("case file", {file, " holds fewer words than expected"});
    endtask

    // =======================================================================
    // Run: workload
    // =======================================================================

    task automatic run_workload();
        logic [31:0] count;
        logic [31:0] status;
        int  first_spectra   = -1;
        int  first_edge      = 0;
        int  last_spectra    = -1;
        int  last_edge       = 0;
        int  previous        = -1;
        real cycles;

        load_twiddles(0);
        reg_write(A_SETTLE, 64);
        reg_write(A_SWEEP, 32'h0003_0018);
        reg_write(A_CHIRP, 2000);
        reg_write(A_BAND_INB, 32'h0020_01E0);
        reg_write(A_BAND_ADJL, 32'h01DF_0190);
        reg_write(A_BAND_ADJU, 32'h0070_0021);
        reg_write(A_CTRL, 6 << 1);
        reg_write(A_IRQ_ENABLE, 7);
        commit(0);
        fb_mode = FB_LOOP;
        modem_restart(MODEM_RANDOM, 0);
        wait_edges(50);
        reg_write(A_CMD, CMD_START_MEASURE);

        // spectrum completion times, polled back to back
        forever begin
            reg_read(A_RUN_COUNT, count);
            if (count[15:0] != previous) begin
                previous = count[15:0];
                if (previous >= 4 && first_spectra < 0) begin
                    first_spectra = previous;
                    first_edge    = edge_count;
                end
                if (previous >= 4) begin
                    last_spectra = previous;
                    last_edge    = edge_count;
                end
            end
            if (previous >= 60 || ahb_irq === 1'b1)
                break;
        end
        if (last_spectra - first_spectra < 16) begin
            fail("workload", $sformatf("only %0d spectra seen in steady state", last_spectra - first_spectra));
        end else begin
            cycles = real'(last_edge - first_edge) / real'(last_spectra - first_spectra);
            $display("FIGURE spectrum_cycles %0d", int'(cycles + 0.5));
            note($sformatf("spectra %0d to %0d took %0d cycles", first_spectra, last_spectra, last_edge - first_edge));
            if (cycles > 2450.0)
                fail("spectrum cycles", $sformatf("%0.1f cycles a spectrum, above 2450", cycles));
        end

        wait_irq(IRQ_DONE | IRQ_ABORTED, 400000, status);
        if (status[2:0] != 3'b001)
            fail("workload end", $sformatf("IRQ_STATUS %h, expected DONE alone", status));
        reg_check(A_RUN_COUNT, 32'h0001_0040, 32'hFFFF_FFFF, "workload run count");
        reg_check(A_STATUS, 0, ST_BUSY, "workload busy");
        clear_irq();
    endtask

    // =======================================================================
    // Run: live
    // =======================================================================

    task automatic run_live();
        string tags [4] = '{"m2048", "m512", "zero", "p2047"};
        int found;
        int latency;
        int a [0:M];
        int b [0:M];

        reg_check(A_TAPS, TAPS, 32'hFFFF_FFFF, "TAPS");

        foreach (tags[t]) begin
            load_case({"live_", tags[t]}, 1, 1);
            if (exp_length != in_length + 20)
                fail("case file", $sformatf("live_%s: %0d expected words for %0d inputs", tags[t], exp_length, in_length));
            modem_restart(MODEM_IDLE, 0);
            apply_cfg();
            wait_core_ready(5000);
            wait_edges(30);

            // word 0 is sampled by the next edge
            stream_checked = 0;
            model_checked  = 0;
            file_position  = 0;
            modem_restart(MODEM_FILE, 0);
            stream_edge0 = edge_count + 1;
            stream_on    = 1;
            model_on     = 1;
            model_hold   = 0;
            wait_edges(exp_length + 2);
            stream_on = 0;
            model_on  = 0;
            if (stream_checked != exp_length)
                fail("live case", $sformatf("live_%s: %0d of %0d words compared", tags[t], stream_checked, exp_length));
            note($sformatf("live_%s: %0d words compared with the case, %0d with the bench model", tags[t], stream_checked, model_checked));
        end

        // impulse at default settings
        for (int k = 0; k <= M; k++) begin
            a[k] = (k == M) ? 1024 : 0;
            b[k] = 0;
        end
        write_coefficients(a, b);
        reg_write(A_CORR_WB_SET, 0);
        reg_write(A_CORR_NB_SET, 0);
        commit(1);
        modem_restart(MODEM_IMPULSE, 1);
        impulse_amp  = 3001;
        impulse_edge = edge_count + 30;
        model_on     = 1;
        model_hold   = 20;
        found = -1;
        for (int i = 0; i < 60; i++) begin
            wait_edges(1);
            if (found < 0 && tx_valid === 1'b1 && tx_env == 3001)
                found = edge_count;
        end
        model_on = 0;
        if (found < 0) begin
            fail("latency", "impulse never seen on tx_env");
        end else begin
            latency = found - impulse_edge + 1;
            $display("FIGURE latency_cycles %0d", latency);
            if (latency > 15)
                fail("latency", $sformatf("%0d cycles, above 15", latency));
            if (latency != 13)
                fail("latency", $sformatf("%0d cycles, 13 specified", latency));
        end
        modem_restart(MODEM_IDLE, 0);
    endtask

    // =======================================================================
    // Run: rate
    // =======================================================================

    // Rate-change log: every edge of either clock, 1 ns later.
    bit  rate_log_on = 0;
    int  rate_log_count = 0;
    bit  rate_log_valid [0:1023];
    int  rate_log_phase [0:1023];

    initial begin
        forever begin
            @(posedge clk_wb or posedge clk_nb);
            #1;
            if (rate_log_on && rate_log_count < 1024) begin
                rate_log_valid[rate_log_count] = (tx_valid === 1'b1);
                rate_log_phase[rate_log_count] = tx_phase;
                rate_log_count++;
            end
        end
    end

    // One mid-stream change to the other rate; returns resume cycles.
    task automatic rate_change(bit to_nb, int old_base, int new_base, output int resume);
        int first_seen   = -1;
        int first_valid  = -1;
        int expect_tag   = -1;
        int delay;
        int dropped      = -1;
        int old_after    = 0;
        string direction = to_nb ? "wb->nb" : "nb->wb";

        resume = 99;

        // steady stream on the old rate
        modem_restart(MODEM_TAG, old_base);
        model_on   = 1;
        model_hold = 30;
        wait_edges(120);

        // change
        rate_log_count = 0;
        rate_log_on    = 1;
        model_on       = 0;
        rate_nb        = to_nb;
        follow_nb      = to_nb;
        modem_restart(MODEM_TAG, new_base + 1);
        delay = 13 - (live_tau() >>> 10);

        for (int i = 1; i <= 60; i++) begin
            wait_edges(1);
            if (first_seen < 0 && tx_phase > new_base && tx_phase <= new_base + 100)
                first_seen = tx_phase - new_base;
            if (tx_valid === 1'b1 && tx_phase > new_base && tx_phase <= new_base + 100) begin
                if (first_valid < 0) begin
                    first_valid = i;
                    expect_tag  = tx_phase;
                end
                if (tx_phase != expect_tag)
                    fail("rate resume data", $sformatf("%s: new edge %0d: tx_phase %h, expected %h", direction, i, tx_phase, expect_tag));
                if (tx_env != amp_of_tag(tx_phase + delay - 13))
                    fail("rate resume data", $sformatf("%s: new edge %0d: tx_env %h, expected %h for phase %h at phase delay %0d",
                         direction, i, tx_env, amp_of_tag(tx_phase + delay - 13), tx_phase, delay));
                expect_tag++;
            end
        end
        rate_log_on = 0;

        // old samples must stop with the drop, and nothing old follows it
        for (int i = 0; i < rate_log_count; i++) begin
            bit is_new = rate_log_phase[i] > new_base && rate_log_phase[i] <= new_base + 100;
            if (dropped < 0 && !rate_log_valid[i])
                dropped = i;
            if (rate_log_valid[i] && !is_new && dropped >= 0)
                old_after++;
            if (rate_log_valid[i] && is_new && dropped < 0)
                fail("tx_valid drops on a rate change", $sformatf("%s: new sample %h valid before tx_valid fell", direction, rate_log_phase[i]));
        end
        if (dropped < 0)
            fail("tx_valid drops on a rate change", $sformatf("%s: tx_valid never fell", direction));
        if (old_after > 0)
            fail("no old sample after a rate change", $sformatf("%s: %0d old-rate samples valid after tx_valid fell", direction, old_after));

        if (first_valid < 0 || first_seen < 0) begin
            fail("rate resume", $sformatf("%s: tx_valid did not return within 60 cycles", direction));
        end else begin
            resume = first_valid - first_seen + 1;
            note($sformatf("%s: resume %0d cycles (first sample on new edge %0d, tx_valid after new edge %0d)",
                 direction, resume, first_seen, first_valid));
            if (resume > 16)
                fail("resume cycles", $sformatf("%s: %0d cycles, above 16", direction, resume));
        end

        // exact model on the new rate
        model_on   = 1;
        model_hold = 20;
        wait_edges(150);
        model_on = 0;
    endtask

    task automatic rate_abort(bit to_nb);
        logic [31:0] status;
        logic [31:0] count;
        logic [31:0] wb_before;
        logic [31:0] nb_before;
        string direction = to_nb ? "wb->nb" : "nb->wb";
        realtime start;

        reg_read(A_CORR_WB, wb_before);
        reg_read(A_CORR_NB, nb_before);
        clear_irq();
        fb_mode = FB_LOOP;
        reg_write(A_CMD, CMD_START_CAL);

        // one trial done, the next on a trial value
        start = $realtime;
        forever begin
            reg_read(A_RUN_COUNT, count);
            if (count[31:16] >= 1 || $realtime - start > 200000)
                break;
            #500;
        end
        if (count[31:16] < 1)
            fail("rate abort", $sformatf("%s: no trial completed before the change (RUN_COUNT %h)", direction, count));
        reg_check(A_STATUS, ST_BUSY | (to_nb ? 0 : ST_LATCHED_NB), ST_BUSY | ST_LATCHED_NB, "rate abort busy");
        wait_edges(700);

        rate_nb   = to_nb;
        follow_nb = to_nb;
        modem_restart(MODEM_RANDOM, 0);
        wait_irq(IRQ_DONE | IRQ_ABORTED, 20000, status);
        if (status[2:0] != (IRQ_ABORTED | IRQ_RATE_ABORT))
            fail("rate abort", $sformatf("%s: IRQ_STATUS %h, expected ABORTED and RATE_ABORT", direction, status));
        if (ahb_irq !== 1'b1)
            fail("rate abort", $sformatf("%s: ahb_irq %b with IRQ_ENABLE 7", direction, ahb_irq));
        reg_check(A_STATUS, to_nb ? ST_RATE_NB : 0, ST_BUSY | ST_RATE_NB, "rate abort status");
        reg_check(A_CORR_WB, wb_before, 32'hFFFF_FFFF, "stored set after abort");
        reg_check(A_CORR_NB, nb_before, 32'hFFFF_FFFF, "stored set after abort");
        clear_irq();
        fb_mode = FB_IDLE;

        // live path back on the stored set of the new rate
        model_on   = 1;
        model_hold = 40;
        wait_edges(300);
        model_on = 0;
    endtask

    task automatic run_rate();
        int resume_up;
        int resume_down;
        int a [0:M];
        int b [0:M];
        logic [31:0] status;

        // both stored sets loaded to different values
        for (int k = 0; k <= M; k++) begin
            a[k] = (k == M) ? 1024 : 0;
            b[k] = 0;
        end
        write_coefficients(a, b);
        reg_write(A_CORR_WB_SET, corr_word(-2048, 77));
        reg_write(A_CORR_NB_SET, corr_word(1024, 201));
        reg_write(A_IRQ_ENABLE, 7);
        commit(1);
        reg_check(A_CORR_WB, corr_word(-2048, 77), 32'hFFFF_FFFF, "stored set");
        reg_check(A_CORR_NB, corr_word(1024, 201), 32'hFFFF_FFFF, "stored set");

        rate_change(1, 'h1000, 'h8000, resume_up);
        reg_check(A_STATUS, ST_RATE_NB, ST_RATE_NB | ST_BUSY, "rate in force");
        rate_change(0, 'h2000, 'hA000, resume_down);
        reg_check(A_STATUS, 0, ST_RATE_NB | ST_BUSY, "rate in force");
        $display("FIGURE resume_cycles %0d", resume_up > resume_down ? resume_up : resume_down);

        reg_check(A_CORR_WB, corr_word(-2048, 77), 32'hFFFF_FFFF, "stored set after rate changes");
        reg_check(A_CORR_NB, corr_word(1024, 201), 32'hFFFF_FFFF, "stored set after rate changes");

        // calibration cut by a rate change, both directions
        load_twiddles(0);
        reg_write(A_CTRL, 0);
        commit(0);
        rate_abort(1);
        rate_abort(0);
        reg_check(A_CORR_WB, corr_word(-2048, 77), 32'hFFFF_FFFF, "stored set at end");
        reg_check(A_CORR_NB, corr_word(1024, 201), 32'hFFFF_FFFF, "stored set at end");
        reg_read(A_IRQ_STATUS, status);
        if (status[2:0] != 0)
            fail("irq clear", $sformatf("IRQ_STATUS %h after clearing", status));
    endtask

    // =======================================================================
    // Resets
    // =======================================================================

    // Positive taps with a DC gain of 0.5, so that any window gives at most half the input.
    task automatic half_gain_coefficients();
        int a [0:M] = '{16, 32, 48, 96, 128};
        int b [0:M] = '{0, 0, 0, 0, 0};
        write_coefficients(a, b);
    endtask

    // Waits for tx_valid after a core reset, then returns to the exact model.
    task automatic core_recovery(string where);
        int waited = 0;
        while (tx_valid !== 1'b1 && waited < 2000) begin
            wait_edges(1);
            waited++;
        end
        if (tx_valid !== 1'b1)
            fail("tx_valid after core reset", $sformatf("%s: tx_valid not back within 2000 cycles", where));
        if (debug_on)
            note($sformatf("%s: tx_valid back after %0d cycles", where, waited));
        wait_edges(40);
        bound_on   = 0;
        model_on   = 1;
        model_hold = 0;
    endtask

    // Accesses in the first hclk cycle after a reset ends: ERROR, or the right answer.
    task automatic first_access_core(int address, logic [31:0] expected, string where);
        logic [31:0] data;
        int resp;
        int tries = 0;
        forever begin
            ahb_transfer(0, address, 32'd0, 2, data, resp);
            if (resp == RESP_OKAY) begin
                if (data !== expected)
                    fail("access after reset", $sformatf("%s: read %h gave %h, expected %h (try %0d)", where, address, data, expected, tries));
                break;
            end
            if (resp != RESP_ERROR) begin
                fail("access after reset", $sformatf("%s: read %h: response %0d", where, address, resp));
                break;
            end
            tries++;
            if (tries > 200) begin
                fail("access after reset", $sformatf("%s: read %h still ERROR after 200 tries", where, address));
                break;
            end
        end
    endtask

    // One transfer of kind 0 (core register read), 1 (memory write) or 2 (START_MEASURE)
    // with a reset of 100 ns asserted at hclk cycle offset of the transfer.
    task automatic transfer_under_reset(int kind, bit core, int offset, logic [31:0] value, output int resp,
                                        output logic [31:0] rdata);
        int address = (kind == 0) ? A_CORR_NB : (kind == 1) ? A_TWIDDLE + 4 * 77 : A_CMD;
        logic [31:0] wdata = (kind == 1) ? value : CMD_START_MEASURE;
        bus.align();
        fork
            ahb_transfer(kind != 0, address, wdata, 2, rdata, resp);
            begin
                #(offset * 20.0 + 4.0);
                if (core)
                    core_rst_n = 1'b0;
                else
                    hresetn = 1'b0;
                #100.0;
                if (core)
                    core_rst_n = 1'b1;
                else
                    hresetn = 1'b1;
            end
        join
    endtask

    // Length in hclk cycles of an undisturbed transfer of each kind.
    task automatic transfer_length(int kind, output int cycles);
        logic [31:0] data;
        int resp;
        int address = (kind == 0) ? A_CORR_NB : A_TWIDDLE + 4 * 77;
        ahb_transfer(kind != 0, address, 32'h1234_5678, 2, data, resp);
        cycles = bus.last_waits + 2;
    endtask

    // =======================================================================
    // Run: reset_core
    // =======================================================================

    task automatic run_reset_core();
        logic [31:0] rdata;
        logic [31:0] data;
        logic [31:0] previous;
        int resp;
        int length;

        reg_write(A_SETTLE, 300);
        half_gain_coefficients();
        reg_write(A_IRQ_ENABLE, 7);
        commit(1);
        modem_restart(MODEM_RANDOM, 0);
        model_on   = 1;
        model_hold = 40;
        wait_edges(300);

        // mid-traffic reset, then an access in the first hclk cycle after it
        modem_restart(MODEM_CONST, 'h100);
        const_amp = 2000;
        bound_env = 1001;
        wait_edges(40);
        bus.align();
        #3.0;
        model_on   = 0;
        bound_on   = 1;
        core_rst_n = 1'b0;
        #100.0;
        core_rst_n = 1'b1;
        first_access_core(A_CORR_WB, 32'd0, "core reset mid-traffic");
        reg_check(A_SETTLE, 300, 32'hFFFF_FFFF, "local register kept over core reset");
        core_recovery("mid-traffic");
        modem_restart(MODEM_RANDOM, 'h400);
        wait_edges(300);
        reg_check(A_STATUS, ST_CORE_READY, 32'hF, "status after core reset");

        // reset swept over every cycle of a core register read
        model_on = 0;
        modem_restart(MODEM_CONST, 'h800);
        wait_edges(40);
        bound_on = 1;
        transfer_length(0, length);
        note($sformatf("core register read takes %0d hclk cycles", length));
        for (int offset = 0; offset <= length + 1; offset++) begin
            bound_on = 1;
            model_on = 0;
            transfer_under_reset(0, 1, offset, 0, resp, rdata);
            if (resp == RESP_OKAY && rdata !== 32'd0)
                fail("read under core reset", $sformatf("offset %0d: OKAY with %h, expected 0", offset, rdata));
            if (resp != RESP_OKAY && resp != RESP_ERROR)
                fail("read under core reset", $sformatf("offset %0d: response %0d", offset, resp));
            first_access_core(A_CORR_NB, 32'd0, $sformatf("read sweep offset %0d", offset));
            core_recovery($sformatf("read sweep offset %0d", offset));
        end

        // reset swept over every cycle of a memory write
        model_on = 0;
        transfer_length(1, length);
        reg_read(A_TWIDDLE + 4 * 77, previous);
        for (int offset = 0; offset <= length + 1; offset++) begin
            logic [31:0] value = 32'hC0DE_0000 | offset;
            bound_on = 1;
            model_on = 0;
            transfer_under_reset(1, 1, offset, value, resp, rdata);
            first_access_core(A_CORR_NB, 32'd0, $sformatf("write sweep offset %0d", offset));
            reg_read(A_TWIDDLE + 4 * 77, data);
            if (resp == RESP_OKAY && data !== value)
                fail("write under core reset", $sformatf("offset %0d: OKAY but memory holds %h, expected %h", offset, data, value));
            if (resp == RESP_ERROR && data !== value && data !== previous)
                fail("write under core reset", $sformatf("offset %0d: ERROR and memory holds %h (old %h, new %h)", offset, data, previous, value));
            if (resp != RESP_OKAY && resp != RESP_ERROR)
                fail("write under core reset", $sformatf("offset %0d: response %0d", offset, resp));
            previous = data;
            core_recovery($sformatf("write sweep offset %0d", offset));
        end

        // a start cut by the reset must not run afterwards
        model_on = 0;
        for (int offset = 0; offset <= length + 1; offset++) begin
            bound_on = 0;
            model_on = 0;
            transfer_under_reset(2, 1, offset, 0, resp, rdata);
            wait_core_ready(5000);
            wait_edges(200);
            reg_check(A_STATUS, ST_CORE_READY, ST_BUSY | ST_CORE_READY, $sformatf("no start after core reset (offset %0d)", offset));
            reg_write(A_CMD, CMD_ABORT);
            clear_irq();
        end

        // configuration in force at the end
        modem_restart(MODEM_RANDOM, 'h1000);
        wait_edges(20);
        model_on   = 1;
        model_hold = 30;
        wait_edges(400);
        model_on = 0;
    endtask

    // =======================================================================
    // Run: reset_host
    // =======================================================================

    task automatic check_local_reset_values(string where);
        reg_check(A_ID,         32'h5458_4341, 32'hFFFF_FFFF, {"ID ", where});
        reg_check(A_CTRL,       32'h0,         32'hFFFF_FFFF, {"CTRL reset ", where});
        reg_check(A_IRQ_ENABLE, 32'h0,         32'hFFFF_FFFF, {"IRQ_ENABLE reset ", where});
        reg_check(A_SETTLE,     32'd64,        32'hFFFF_FFFF, {"SETTLE reset ", where});
        reg_check(A_SWEEP,      32'h0001_0008, 32'hFFFF_FFFF, {"SWEEP reset ", where});
        reg_check(A_CHIRP,      32'h0000_07D0, 32'hFFFF_FFFF, {"CHIRP reset ", where});
        reg_check(A_BAND_INB,   32'h0,         32'hFFFF_FFFF, {"BAND_INB reset ", where});
        reg_check(A_BAND_ADJL,  32'h0,         32'hFFFF_FFFF, {"BAND_ADJL reset ", where});
        reg_check(A_BAND_ADJU,  32'h0,         32'hFFFF_FFFF, {"BAND_ADJU reset ", where});
        reg_check(A_TAU_RANGE,  32'h07FF_0800, 32'hFFFF_FFFF, {"TAU_RANGE reset ", where});
        reg_check(A_BETA_RANGE, 32'h00FF_0000, 32'hFFFF_FFFF, {"BETA_RANGE reset ", where});
        reg_check(A_CORR_WB_SET, 32'h0,        32'hFFFF_FFFF, {"CORR_WB_SET reset ", where});
        reg_check(A_CORR_NB_SET, 32'h0,        32'hFFFF_FFFF, {"CORR_NB_SET reset ", where});
        reg_check(A_TAPS,       TAPS,          32'hFFFF_FFFF, {"TAPS ", where});
        for (int k = 0; k <= M; k++) begin
            reg_check(A_COEF_A + 4 * k, (k == M) ? 1024 : 0, 32'hFFFF_FFFF, {"COEF_A reset ", where});
            reg_check(A_COEF_B + 4 * k, 0, 32'hFFFF_FFFF, {"COEF_B reset ", where});
        end
    endtask

    task automatic host_reset_pulse();
        hresetn = 1'b0;
        #100.0;
        hresetn = 1'b1;
    endtask

    task automatic run_reset_host();
        int a [0:M] = '{24, -40, 90, -200, 1400};
        int b [0:M] = '{-10, 20, -60, 100, -300};
        logic [31:0] rdata;
        logic [31:0] data;
        logic [31:0] previous;
        int resp;
        int length;

        write_coefficients(a, b);
        reg_write(A_CORR_WB_SET, corr_word(-300, 90));
        reg_write(A_CORR_NB_SET, corr_word(600, 30));
        reg_write(A_SETTLE, 500);
        reg_write(A_CTRL, 6);
        reg_write(A_IRQ_ENABLE, 5);
        reg_write(A_BAND_INB, 32'h0033_0011);
        commit(1);
        reg_check(A_CFG_STATUS, 1, 1, "SYNCED after COMMIT");
        modem_restart(MODEM_RANDOM, 0);
        model_on   = 1;
        model_hold = 40;
        wait_edges(300);

        // mid-traffic host reset: the live path keeps its shadows
        bus.align();
        #7.0;
        host_reset_pulse();
        begin
            logic [31:0] id;
            ahb_transfer(0, A_ID, 0, 2, id, resp);
            if (!(resp == RESP_ERROR || (resp == RESP_OKAY && id == 32'h5458_4341)))
                fail("access after host reset", $sformatf("ID read in the first cycle: response %0d, data %h", resp, id));
        end
        first_access_core(A_CORR_WB, corr_word(-300, 90), "host reset mid-traffic");
        check_local_reset_values("after host reset");
        reg_check(A_CFG_STATUS, 0, 1, "SYNCED after host reset");
        reg_check(A_IRQ_STATUS, 0, 32'hFFFF_FFFF, "IRQ_STATUS after host reset");
        if (ahb_irq !== 1'b0)
            fail("ahb_irq after host reset", $sformatf("ahb_irq %b", ahb_irq));
        bank_defaults();
        reg_check(A_CORR_NB, corr_word(600, 30), 32'hFFFF_FFFF, "stored set kept over host reset");
        reg_check(A_STATUS, ST_CORE_READY, 32'hF, "status kept over host reset");
        wait_edges(500);

        // a write in the first cycle after the reset lands fully or not at all
        bus.align();
        #5.0;
        host_reset_pulse();
        ahb_transfer(1, A_SETTLE, 32'h1234, 2, rdata, resp);
        if (resp == RESP_OKAY)
            reg_check(A_SETTLE, 32'h1234, 32'hFFFF_FFFF, "write after host reset");
        else if (resp == RESP_ERROR)
            reg_check(A_SETTLE, 64, 32'hFFFF_FFFF, "write after host reset");
        else
            fail("write after host reset", $sformatf("response %0d", resp));
        reg_write(A_SETTLE, 64);

        // host reset swept over a core register read and a memory write
        transfer_length(0, length);
        note($sformatf("core register read takes %0d hclk cycles", length));
        for (int offset = 0; offset <= length + 1; offset++) begin
            transfer_under_reset(0, 0, offset, 0, resp, rdata);
            if (resp == RESP_OKAY && rdata !== corr_word(600, 30))
                fail("read under host reset", $sformatf("offset %0d: OKAY with %h", offset, rdata));
            if (resp == RESP_HANG)
                fail("read under host reset", $sformatf("offset %0d: no response", offset));
            first_access_core(A_CORR_NB, corr_word(600, 30), $sformatf("host read sweep offset %0d", offset));
        end
        reg_read(A_TWIDDLE + 4 * 77, previous);
        for (int offset = 0; offset <= length + 1; offset++) begin
            logic [31:0] value = 32'hB0B0_0000 | offset;
            transfer_under_reset(1, 0, offset, value, resp, rdata);
            first_access_core(A_CORR_NB, corr_word(600, 30), $sformatf("host write sweep offset %0d", offset));
            reg_read(A_TWIDDLE + 4 * 77, data);
            if (resp == RESP_OKAY && data !== value)
                fail("write under host reset", $sformatf("offset %0d: OKAY but memory holds %h", offset, data));
            if (resp != RESP_OKAY && data !== value && data !== previous)
                fail("write under host reset", $sformatf("offset %0d: memory holds %h (old %h, new %h)", offset, data, previous, value));
            if (resp == RESP_HANG)
                fail("write under host reset", $sformatf("offset %0d: no response", offset));
            previous = data;
        end
        reg_check(A_CFG_STATUS, 0, 1, "SYNCED before COMMIT");
        wait_edges(300);

        // COMMIT brings the reset configuration in, the stored sets stay
        commit(0);
        reg_check(A_CFG_STATUS, 1, 1, "SYNCED after COMMIT");
        wait_edges(300);
        reg_check(A_CORR_WB, corr_word(-300, 90), 32'hFFFF_FFFF, "stored set after COMMIT");
        commit(1);
        wait_edges(300);
        reg_check(A_CORR_WB, 0, 32'hFFFF_FFFF, "stored set after LOAD_CORR");
        reg_check(A_CORR_NB, 0, 32'hFFFF_FFFF, "stored set after LOAD_CORR");
        model_on = 0;
    endtask

    // =======================================================================
    // Run: reset_both
    // =======================================================================

    task automatic run_reset_both();
        int a [0:M];
        int b [0:M];
        logic [31:0] status;
        int seed_value;
        int wait_ns;

        if ($value$plusargs("seed=%d", seed_value))
            void'($urandom(seed_value));

        // random start state
        for (int k = 0; k <= M; k++) begin
            a[k] = int'($urandom % 4096) - 2048;
            b[k] = int'($urandom % 4096) - 2048;
        end
        write_coefficients(a, b);
        reg_write(A_CORR_WB_SET, $urandom);
        reg_write(A_CORR_NB_SET, $urandom);
        reg_write(A_SETTLE, $urandom % 1000);
        reg_write(A_SWEEP, $urandom);
        reg_write(A_CHIRP, $urandom & 32'hFFFF_07FF);
        reg_write(A_BAND_INB, $urandom);
        reg_write(A_BAND_ADJL, $urandom);
        reg_write(A_BAND_ADJU, $urandom);
        reg_write(A_IRQ_ENABLE, $urandom);
        reg_write(A_CTRL, $urandom & 32'h3);
        commit(1);
        modem_restart(MODEM_RANDOM, $urandom);
        fb_mode = FB_LOOP;
        if (($urandom % 2) != 0)
            reg_write(A_CMD, CMD_START_MEASURE);
        wait_ns = 200 + $urandom % 8000;
        #(wait_ns * 1.0);
        #($urandom % 20);
        note($sformatf("both resets after %0d ns of random traffic", wait_ns));

        // both resets at the minimum length
        model_on   = 0;
        fb_mode    = FB_IDLE;
        core_rst_n = 1'b0;
        hresetn    = 1'b0;
        #100.0;
        core_rst_n = 1'b1;
        hresetn    = 1'b1;
        first_access_core(A_CORR_WB, 0, "both resets");

        check_local_reset_values("after both resets");
        wait_core_ready(5000);
        reg_check(A_STATUS, ST_CORE_READY, ST_BUSY | ST_RATE_NB | ST_CORE_READY, "status after both resets");
        reg_check(A_CORR_WB, 0, 32'hFFFF_FFFF, "CORR_WB after both resets");
        reg_check(A_CORR_NB, 0, 32'hFFFF_FFFF, "CORR_NB after both resets");
        reg_check(A_CFG_STATUS, 1, 1, "SYNCED after the automatic resend");
        reg_check(A_IRQ_STATUS, 0, 32'hFFFF_FFFF, "IRQ_STATUS after both resets");
        if (ahb_irq !== 1'b0)
            fail("ahb_irq after both resets", $sformatf("ahb_irq %b", ahb_irq));

        // working from the reset configuration
        bank_defaults();
        model_defaults();
        set_wb_tau  = 0;
        set_wb_beta = 0;
        set_nb_tau  = 0;
        set_nb_beta = 0;
        model_on   = 1;
        model_hold = 40;
        wait_edges(400);
        model_on = 0;
        fb_mode  = FB_LOOP;
        reg_write(A_IRQ_ENABLE, 7);
        reg_write(A_CMD, CMD_START_MEASURE);
        wait_irq(IRQ_DONE | IRQ_ABORTED, 100000, status);
        if (status[2:0] != IRQ_DONE)
            fail("measure after both resets", $sformatf("IRQ_STATUS %h", status));
        reg_check(A_RUN_COUNT, 32'h0001_0001, 32'hFFFF_FFFF, "measure after both resets");
        clear_irq();
        fb_mode = FB_IDLE;
    endtask

    // =======================================================================
    // Run: ahb
    // =======================================================================

    task automatic check_rw(int address, logic [31:0] mask, logic [31:0] reset_value, string name);
        logic [31:0] patterns [4] = '{32'hFFFF_FFFF, 32'h5555_5555, 32'hAAAA_AAAA, 32'h0000_0000};
        foreach (patterns[i]) begin
            reg_write(address, patterns[i]);
            reg_check(address, patterns[i] & mask, 32'hFFFF_FFFF, {name, " write and read"});
        end
        reg_write(address, reset_value);
    endtask

    task automatic check_read_only(int address, logic [31:0] value, string name);
        logic [31:0] rdata;
        int resp;
        ahb_transfer(1, address, ~value, 2, rdata, resp);
        if (resp != RESP_OKAY && resp != RESP_ERROR)
            fail("read-only write", $sformatf("%s: response %0d", name, resp));
        reg_check(address, value, 32'hFFFF_FFFF, {name, " read-only"});
    endtask

    task automatic check_memory(int base, int words, string name);
        int indexes [4] = '{0, 1, words / 2 + 3, words - 1};
        logic [31:0] value;
        foreach (indexes[i]) begin
            value = {base[15:0] ^ 16'h5A5A, 16'(indexes[i] * 613)};
            reg_write(base + 4 * indexes[i], value);
        end
        foreach (indexes[i]) begin
            value = {base[15:0] ^ 16'h5A5A, 16'(indexes[i] * 613)};
            reg_check(base + 4 * indexes[i], value, 32'hFFFF_FFFF, {name, " memory"});
            reg_write(base + 4 * indexes[i], ~value);
            reg_check(base + 4 * indexes[i], ~value, 32'hFFFF_FFFF, {name, " memory"});
        end
    endtask

    task automatic run_ahb();
        logic [31:0] rdata;
        logic [31:0] status;
        logic [31:0] count;
        logic [31:0] entry_low;
        logic [31:0] entry_high;
        int resp;
        realtime start;

        // local registers
        check_local_reset_values("at power-up");
        reg_check(A_IRQ_STATUS, 0, 32'hFFFF_FFFF, "IRQ_STATUS reset");
        reg_check(A_CFG_STATUS, 1, 32'hFFFF_FFFF, "CFG_STATUS after the automatic resend");
        check_rw(A_CTRL,        32'h0000_000F, 0,             "CTRL");
        check_rw(A_IRQ_ENABLE,  32'h0000_0007, 0,             "IRQ_ENABLE");
        check_rw(A_SETTLE,      32'h0000_FFFF, 64,            "SETTLE");
        check_rw(A_SWEEP,       32'h01FF_01FF, 32'h0001_0008, "SWEEP");
        check_rw(A_CHIRP,       32'hFFFF_0FFF, 32'h0000_07D0, "CHIRP");
        check_rw(A_BAND_INB,    32'h01FF_01FF, 0,             "BAND_INB");
        check_rw(A_BAND_ADJL,   32'h01FF_01FF, 0,             "BAND_ADJL");
        check_rw(A_BAND_ADJU,   32'h01FF_01FF, 0,             "BAND_ADJU");
        check_rw(A_TAU_RANGE,   32'h0FFF_0FFF, 32'h07FF_0800, "TAU_RANGE");
        check_rw(A_BETA_RANGE,  32'h00FF_00FF, 32'h00FF_0000, "BETA_RANGE");
        check_rw(A_CORR_WB_SET, 32'h00FF_0FFF, 0,             "CORR_WB_SET");
        check_rw(A_CORR_NB_SET, 32'h00FF_0FFF, 0,             "CORR_NB_SET");
        for (int k = 0; k <= M; k++) begin
            check_rw(A_COEF_A + 4 * k, 32'h0000_0FFF, (k == M) ? 1024 : 0, "COEF_A");
            check_rw(A_COEF_B + 4 * k, 32'h0000_0FFF, 0, "COEF_B");
        end
        check_read_only(A_ID, 32'h5458_4341, "ID");
        check_read_only(A_TAPS, TAPS, "TAPS");
        check_read_only(A_CFG_STATUS, 1, "CFG_STATUS");
        reg_write(A_IRQ_STATUS, 32'hFFFF_FFFF);
        reg_check(A_IRQ_STATUS, 0, 32'hFFFF_FFFF, "IRQ_STATUS write of ones when clear");
        bank_defaults();

        // transfer errors and non-transfers
        expect_error(0, A_SETTLE, 0, 0, "byte access");
        expect_error(1, A_SETTLE, 32'h99, 0, "byte access");
        expect_error(1, A_SETTLE, 32'h99, 1, "halfword access");
        expect_error(0, A_SETTLE + 2, 0, 2, "unaligned access");
        expect_error(1, A_STATUS, 0, 1, "halfword core access");
        expect_error(0, A_TWIDDLE, 0, 3, "doubleword access");
        expect_error(0, 'h0200, 0, 2, "unmapped address");
        expect_error(1, 'h03FC, 0, 2, "unmapped address");
        expect_error(0, 'h3000, 0, 2, "unmapped address");
        expect_error(0, 'h3FFC, 0, 2, "unmapped address");

        // words of the local and core ranges that name no register
        for (int address = 'h054; address <= 'h05C; address += 4) begin
            expect_error(0, address, 0, 2, "address naming no register");
            expect_error(1, address, 32'hFFFF_FFFF, 2, "address naming no register");
        end
        for (int address = 'h074; address <= 'h0FC; address += 4) begin
            expect_error(0, address, 0, 2, "address naming no register");
            expect_error(1, address, 32'hFFFF_FFFF, 2, "address naming no register");
        end
        for (int address = 'h124; address <= 'h1FC; address += 4) begin
            expect_error(0, address, 0, 2, "address naming no register");
            expect_error(1, address, 32'hFFFF_FFFF, 2, "address naming no register");
        end
        check_local_reset_values("after writes to unmapped words");
        reg_check(A_IRQ_STATUS, 0, 32'hFFFF_FFFF, "IRQ_STATUS after writes to unmapped words");
        reg_check(A_SETTLE, 64, 32'hFFFF_FFFF, "no write by an ERROR transfer");
        bus.hburst_next = 3'b011;
        bus.hprot_next  = 4'b1110;
        reg_write(A_SETTLE, 77);
        reg_check(A_SETTLE, 77, 32'hFFFF_FFFF, "hburst and hprot ignored");
        bus.hburst_next = 3'b000;
        bus.hprot_next  = 4'b0011;
        bus.idle_transfer(1, A_SETTLE, 32'h1111, 2'b00, resp);
        if (resp != RESP_OKAY)
            fail("IDLE transfer", $sformatf("response %0d", resp));
        bus.idle_transfer(1, A_SETTLE, 32'h2222, 2'b01, resp);
        if (resp != RESP_OKAY)
            fail("BUSY transfer", $sformatf("response %0d", resp));
        reg_check(A_SETTLE, 77, 32'hFFFF_FFFF, "IDLE and BUSY do nothing");
        reg_write(A_SETTLE, 64);

        // core registers
        reg_check(A_CMD, 0, 32'hFFFF_FFFF, "CMD reads 0");
        reg_check(A_STATUS, ST_CORE_READY, 32'hF, "STATUS at power-up");
        reg_check(A_CORR_WB, 0, 32'hFFFF_FFFF, "CORR_WB at power-up");
        reg_check(A_CORR_NB, 0, 32'hFFFF_FFFF, "CORR_NB at power-up");
        reg_read(A_RES_INBAND, rdata);
        reg_read(A_RES_ADJ, rdata);
        reg_read(A_RES_SPUR, rdata);
        reg_read(A_RES_SPUR_BIN, rdata);
        if (rdata[31:9] != 0)
            fail("RES_SPUR_BIN reserved bits", $sformatf("read %h", rdata));
        reg_read(A_RUN_COUNT, rdata);
        reg_write(A_CORR_WB_SET, 32'hFFFF_FFFF);
        reg_write(A_CORR_NB_SET, corr_word(-1000, 33));
        commit(1);
        reg_check(A_CORR_WB, 32'h00FF_0FFF, 32'hFFFF_FFFF, "CORR_WB after LOAD_CORR");
        reg_check(A_CORR_NB, corr_word(-1000, 33), 32'hFFFF_FFFF, "CORR_NB after LOAD_CORR");
        reg_write(A_CORR_WB, 0);
        reg_write(A_CORR_NB, 0);
        reg_write(A_STATUS, 32'hFFFF_FFFF);
        reg_write(A_RUN_COUNT, 32'hFFFF_FFFF);
        reg_check(A_CORR_WB, 32'h00FF_0FFF, 32'hFFFF_FFFF, "write to a read-only core register");
        reg_check(A_CORR_NB, corr_word(-1000, 33), 32'hFFFF_FFFF, "write to a read-only core register");
        reg_check(A_STATUS, ST_CORE_READY, 32'hF, "write to STATUS ignored");
        expect_error(1, A_CMD, CMD_START_CAL | CMD_START_MEASURE, 2, "CMD with two start bits");
        expect_error(1, A_CMD, CMD_START_CAL | CMD_ABORT, 2, "CMD with two start bits");
        expect_error(1, A_CMD, CMD_START_MEASURE | CMD_ABORT, 2, "CMD with two start bits");
        expect_error(1, A_CMD, 7, 2, "CMD with two start bits");
        reg_write(A_CMD, CMD_ABORT);
        wait_edges(100);
        reg_check(A_STATUS, ST_CORE_READY, 32'hF, "nothing started by refused commands");
        reg_check(A_IRQ_STATUS, 0, 32'hFFFF_FFFF, "no event from an idle ABORT");

        // memory windows with no run, twiddles last
        check_memory(A_ACC,   512, "u_acc");
        check_memory(A_CAP0,  512, "u_cap0");
        check_memory(A_CAP1,  512, "u_cap1");
        check_memory(A_BANK0, 256, "u_bank0");
        check_memory(A_BANK1, 256, "u_bank1");
        check_memory(A_TWIDDLE, 256, "u_twiddle");
        load_twiddles(1);

        // a calibration holds the memories
        reg_write(A_CORR_WB_SET, corr_word(100, 60));
        reg_write(A_IRQ_ENABLE, 0);
        commit(1);
        fb_mode = FB_LOOP;
        reg_write(A_CMD, CMD_START_CAL);
        reg_check(A_STATUS, ST_BUSY | ST_CORE_READY, 32'hF, "STATUS during a calibration");
        expect_error(1, A_CMD, CMD_START_MEASURE, 2, "START while running");
        expect_error(1, A_CMD, CMD_START_CAL, 2, "START while running");
        expect_error(1, A_CMD, CMD_COMMIT, 2, "COMMIT while running");
        expect_error(0, A_TWIDDLE + 4 * 5, 0, 2, "memory held by a run");
        expect_error(1, A_TWIDDLE + 4 * 5, 32'h1, 2, "memory held by a run");
        expect_error(0, A_ACC + 4 * 9, 0, 2, "memory held by a run");
        expect_error(0, A_CAP0 + 4 * 100, 0, 2, "memory held by a run");
        expect_error(1, A_CAP1 + 4 * 100, 32'h5, 2, "memory held by a run");
        expect_error(0, A_BANK0 + 4 * 7, 0, 2, "memory held by a run");
        expect_error(0, A_BANK1 + 4 * 200, 0, 2, "memory held by a run");
        start = $realtime;
        forever begin
            reg_read(A_RUN_COUNT, count);
            if (count[31:16] >= 2 || $realtime - start > 200000)
                break;
            #500;
        end
        if (count[31:16] < 2)
            fail("trial log during a run", $sformatf("RUN_COUNT %h after 200 us", count));
        for (int t = 0; t < 2; t++) begin
            reg_read(A_LOG + 8 * t, entry_low);
            reg_read(A_LOG + 8 * t + 4, entry_high);
            if (entry_low[7:0] != t || entry_low[31] != 0 || entry_low[15:8] != 60 || entry_low[30:28] != 0)
                fail("trial log during a run", $sformatf("entry %0d: low word %h", t, entry_low));
        end
        reg_read(A_IRQ_STATUS, status);
        if (status != 0 || ahb_irq !== 1'b0)
            fail("IRQ during a calibration", $sformatf("IRQ_STATUS %h, ahb_irq %b", status, ahb_irq));
        reg_write(A_CMD, CMD_ABORT);
        wait_irq(IRQ_ABORTED, 20000, status);
        if (status[2:0] != IRQ_ABORTED)
            fail("ABORT event", $sformatf("IRQ_STATUS %h, expected ABORTED alone", status));
        if (ahb_irq !== 1'b0)
            fail("ahb_irq with IRQ_ENABLE 0", $sformatf("ahb_irq %b", ahb_irq));
        reg_check(A_CORR_WB, corr_word(100, 60), 32'hFFFF_FFFF, "stored set after ABORT");
        reg_check(A_STATUS, ST_CORE_READY, 32'hF, "STATUS after ABORT");
        for (int k = 0; k < 256; k += 51)
            reg_check(A_TWIDDLE + 4 * k, twiddle_words[k], 32'hFFFF_FFFF, "twiddle kept through a run");
        reg_read(A_ACC + 4 * 9, rdata);
        reg_read(A_LOG, entry_low);
        if (entry_low[7:0] != 0)
            fail("trial log after a run", $sformatf("entry 0: low word %h", entry_low));

        // interrupt line
        reg_write(A_IRQ_ENABLE, IRQ_DONE);
        bus.align();
        bus.align();
        if (ahb_irq !== 1'b0)
            fail("ahb_irq enable", "ahb_irq set with ABORTED pending and only DONE enabled");
        reg_write(A_IRQ_ENABLE, IRQ_ABORTED);
        bus.align();
        bus.align();
        if (ahb_irq !== 1'b1)
            fail("ahb_irq enable", "ahb_irq clear with ABORTED pending and enabled");
        reg_write(A_IRQ_STATUS, IRQ_DONE | IRQ_RATE_ABORT);
        bus.align();
        bus.align();
        if (ahb_irq !== 1'b1)
            fail("IRQ_STATUS write one to clear", "clearing other bits removed ABORTED");
        reg_write(A_IRQ_STATUS, IRQ_ABORTED);
        bus.align();
        bus.align();
        if (ahb_irq !== 1'b0)
            fail("IRQ_STATUS write one to clear", "ahb_irq still set after clearing ABORTED");
        reg_check(A_IRQ_STATUS, 0, 32'hFFFF_FFFF, "IRQ_STATUS after clear");

        reg_write(A_IRQ_ENABLE, IRQ_DONE);
        reg_write(A_CMD, CMD_START_MEASURE);
        start = $realtime;
        while (ahb_irq !== 1'b1 && $realtime - start < 100000)
            #100;
        reg_read(A_IRQ_STATUS, status);
        if (ahb_irq !== 1'b1 || status[2:0] != IRQ_DONE)
            fail("DONE interrupt", $sformatf("ahb_irq %b, IRQ_STATUS %h", ahb_irq, status));
        reg_check(A_RUN_COUNT, 32'h0001_0001, 32'hFFFF_FFFF, "RUN_COUNT after a measurement");
        clear_irq();
        bus.align();
        bus.align();
        if (ahb_irq !== 1'b0)
            fail("DONE interrupt", "ahb_irq still set after clearing");
        fb_mode = FB_IDLE;
    endtask

    // =======================================================================
    // Run: fft
    // =======================================================================

    task automatic spectrum_case(string name, int file_frames, int frames, int gap);
        logic [31:0] status;
        logic [31:0] data;
        int results [4] = '{A_RES_INBAND, A_RES_ADJ, A_RES_SPUR, A_RES_SPUR_BIN};
        string result_names [4] = '{"RES_INBAND", "RES_ADJ", "RES_SPUR", "RES_SPUR_BIN"};
        int misses = 0;

        load_case(name, 0, 1);
        if (exp_length != 516)
            fail("case file", $sformatf("%s_exp: %0d words, expected 516", name, exp_length));
        load_frames({"tests/cases/", name, "_in.hex"}, 512 * file_frames);
        clear_irq();
        apply_cfg();
        wait_edges(3000);
        start_frames(file_frames, frames, gap);
        wait_irq(IRQ_DONE | IRQ_ABORTED, frames * (512 + gap + 2600) * 9 + 100000, status);
        if (status[2:0] != IRQ_DONE)
            fail({name, " case end"}, $sformatf("IRQ_STATUS %h, expected DONE", status));
        if (frame_done != frames)
            fail({name, " case frames"}, $sformatf("%0d of %0d frames sent when DONE came", frame_done, frames));
        fb_mode = FB_IDLE;

        for (int j = 0; j < 512; j++) begin
            reg_read(A_ACC + 4 * j, data);
            if (data !== exp_words[j]) begin
                misses++;
                fail({name, " accumulator"}, $sformatf("bin %0d: expected %h, got %h", j, exp_words[j], data));
            end
        end
        foreach (results[i])
            reg_check(results[i], exp_words[512 + i], 32'hFFFF_FFFF, {name, " ", result_names[i]});
        reg_check(A_RUN_COUNT, {16'd1, 16'(frames)}, 32'hFFFF_FFFF, {name, " run count"});
        note($sformatf("%s case: %0d of 512 bins differ", name, misses));
        clear_irq();
    endtask

    task automatic run_fft();
        load_twiddles(0);
        spectrum_case("fft", 2, 2, 400);
        spectrum_case("tone", 1, 64, 2600);

        // wrapping in-band and upper adjacent ranges
        spectrum_case("band_dc", 1, 1, 300);
        spectrum_case("band_top", 1, 1, 300);
    endtask

    // =======================================================================
    // Run: search
    // =======================================================================

    logic [63:0] log_entries [0:255];

    function automatic int golden(int span);
        return (span * 633) >>> 10;
    endfunction

    // Reads the trial log and checks it against the golden-section rule. Logged
    // results carry adj[40:9] only, so where two are equal either branch is taken
    // and the next logged point decides.
    task automatic check_trial_log(int trials, int start_beta, int stored_tau, int stored_beta);
        logic [31:0] low;
        logic [31:0] high;
        int tau_low   = sext12(bank_tau_range[11:0]);
        int tau_high  = sext12(bank_tau_range[27:16]);
        int beta_low  = bank_beta_range[7:0];
        int beta_high = bank_beta_range[23:16];
        int t = 0;
        int a;
        int b;
        int c;
        int d;
        longint fc;
        longint fd;
        int value;
        int tau_w = 0;
        int result;

        for (int i = 0; i < trials && i < 256; i++) begin
            reg_read(A_LOG + 8 * i, low);
            reg_read(A_LOG + 8 * i + 4, high);
            log_entries[i] = {high, low};
            if (debug_on)
                note($sformatf("log %0d: adj %h phase %0d tau %0d beta %0d", i, high, low[31], sext12(low[27:16]), low[15:8]));
            if (low[7:0] != i[7:0] || low[30:28] != 0)
                fail("trial log", $sformatf("entry %0d: trial %0d, bits 30:28 %0d", i, low[7:0], low[30:28]));
        end

        for (int phase = 0; phase < 2; phase++) begin
            int low_limit  = (phase == 0) ? tau_low : beta_low;
            int high_limit = (phase == 0) ? tau_high : beta_high;
            a = low_limit;
            b = high_limit;
            c = b - golden(b - a);
            d = a + golden(b - a);
            fc = 0;
            fd = 0;
            for (int step = 0; ; step++) begin
                int point;
                bit which_d;
                if (step == 0) begin
                    point   = c;
                    which_d = 0;
                end else if (step == 1) begin
                    point   = d;
                    which_d = 1;
                end else begin
                    bit left;
                    int left_point;
                    int right_point;
                    if (b - a < 4)
                        break;
                    left_point  = d - golden(d - a);
                    right_point = c + golden(b - c);
                    if (fc != fd) begin
                        left = fc < fd;
                    end else begin
                        int next_value = 0;
                        if (t < trials)
                            next_value = (phase == 0) ? sext12(log_entries[t][27:16]) : log_entries[t][15:8];
                        left = (next_value == left_point) || (next_value != right_point);
                    end
                    if (left) begin
                        b  = d;
                        d  = c;
                        fd = fc;
                        c  = left_point;
                        point   = c;
                        which_d = 0;
                    end else begin
                        a  = c;
                        c  = d;
                        fc = fd;
                        d  = right_point;
                        point   = d;
                        which_d = 1;
                    end
                end
                if (t >= trials) begin
                    fail("trial log", $sformatf("the search needs more than the %0d trials run", trials));
                    return;
                end
                low   = log_entries[t][31:0];
                value = (phase == 0) ? sext12(low[27:16]) : low[15:8];
                if (low[31] != phase || value != point)
                    fail("trial log", $sformatf("entry %0d: phase %0d value %0d, golden section expects phase %0d value %0d",
                         t, low[31], value, phase, point));
                if (phase == 0 && low[15:8] != start_beta)
                    fail("trial log", $sformatf("entry %0d: beta %0d in the delay phase, expected %0d", t, low[15:8], start_beta));
                if (phase == 1 && sext12(low[27:16]) != tau_w)
                    fail("trial log", $sformatf("entry %0d: tau %0d in the bandwidth phase, expected %0d", t, sext12(low[27:16]), tau_w));
                if (value < low_limit || value > high_limit)
                    fail("trial log", $sformatf("entry %0d: value %0d outside %0d..%0d", t, value, low_limit, high_limit));
                if (which_d)
                    fd = log_entries[t][63:32];
                else
                    fc = log_entries[t][63:32];
                t++;
            end

            // equal logged results allow either end point
            if (fc != fd)
                result = (fc < fd) ? c : d;
            else
                result = (phase == 0) ? ((stored_tau == d) ? d : c) : ((stored_beta == d) ? d : c);
            if (phase == 0)
                tau_w = result;
            else if (result != stored_beta)
                fail("search result", $sformatf("stored beta %0d, the logged trials give %0d", stored_beta, result));
        end
        if (tau_w != stored_tau)
            fail("search result", $sformatf("stored tau %0d, the logged trials give %0d", stored_tau, tau_w));
        if (t != trials)
            fail("trial log", $sformatf("the logged search ends after %0d trials, RUN_COUNT says %0d", t, trials));
    endtask

    // A measurement at a logged trial's settings must reproduce its result, so every
    // trial was scored on its own frames.
    task automatic measure_logged_trial(int t);
        logic [31:0] status;
        logic [31:0] adj;
        int tau  = sext12(log_entries[t][27:16]);
        int beta = log_entries[t][15:8];
        reg_write(A_CORR_WB_SET, corr_word(tau, beta));
        commit(1);
        clear_irq();
        reg_write(A_CMD, CMD_START_MEASURE);
        wait_irq(IRQ_DONE | IRQ_ABORTED, 200000, status);
        reg_read(A_RES_ADJ, adj);
        if (adj !== log_entries[t][63:32])
            fail("trial scored on its own frames", $sformatf("trial %0d (tau %0d, beta %0d) logged adj %h, a measurement there gives %h",
                 t, tau, beta, log_entries[t][63:32], adj));
        clear_irq();
    endtask

    task automatic run_search();
        logic [31:0] expected [0:6];
        logic [31:0] status;
        logic [31:0] corr;
        logic [31:0] count;
        logic [31:0] nb_set;
        logic [63:0] first_entry;
        int exp_tau;
        int exp_beta;
        int got_tau;
        int got_beta;
        int trials;
        logic [31:0] start_set;
        realtime start;

        foreach (expected[i]) expected[i] = EMPTY;
        $readmemh("tests/cases/search_exp.hex", expected);
        if (expected[6] === EMPTY)
            fail("case file", "tests/cases/search_exp.hex holds fewer than 7 words");
        exp_tau  = sext12(expected[0][11:0]);
        exp_beta = expected[0][23:16];

        load_twiddles(0);
        load_case("search", 0, 0);
        fb_mode = FB_LOOP;
        modem_restart(MODEM_RANDOM, 0);
        clear_irq();
        apply_cfg();
        start_set = bank_corr_wb;
        reg_read(A_CORR_NB, nb_set);

        // full calibration
        wait_irq(IRQ_DONE | IRQ_ABORTED, 3000000, status);
        if (status[2:0] != IRQ_DONE)
            fail("search end", $sformatf("IRQ_STATUS %h, expected DONE", status));
        reg_read(A_CORR_WB, corr);
        got_tau  = sext12(corr[11:0]);
        got_beta = corr[23:16];
        note($sformatf("search result tau %0d beta %0d, model tau %0d beta %0d", got_tau, got_beta, exp_tau, exp_beta));
        if (got_tau - exp_tau > int'(expected[1]) || exp_tau - got_tau > int'(expected[1]))
            fail("search result", $sformatf("tau %0d, model %0d, tolerance %0d", got_tau, exp_tau, expected[1]));
        if (got_beta - exp_beta > int'(expected[2]) || exp_beta - got_beta > int'(expected[2]))
            fail("search result", $sformatf("beta %0d, model %0d, tolerance %0d", got_beta, exp_beta, expected[2]));
        reg_read(A_RUN_COUNT, count);
        trials = count[31:16];
        note($sformatf("search took %0d trials and %0d spectra, the model %0d and %0d", count[31:16], count[15:0],
             expected[3][31:16], expected[3][15:0]));
        if (trials < expected[5] || trials > expected[6])
            fail("search run count", $sformatf("%0d trials, outside %0d..%0d", trials, expected[5], expected[6]));
        if (count[15:0] != 2 * trials)
            fail("search run count", $sformatf("%0d spectra for %0d trials at AVG_LOG2 1", count[15:0], trials));
        reg_check(A_CORR_NB, expected[4], 32'hFFFF_FFFF, "narrowband set after a wideband search");
        reg_check(A_STATUS, ST_CORE_READY, 32'hF, "STATUS after the search");
        check_trial_log(trials, start_set[23:16], got_tau, got_beta);
        first_entry = log_entries[0];
        clear_irq();

        // ABORT in the middle of the first FFT, then a clean restart
        reg_write(A_CORR_WB_SET, start_set);
        commit(1);
        reg_write(A_CMD, CMD_START_CAL);
        wait_edges(104 + 512 + 1200);
        reg_write(A_CMD, CMD_ABORT);
        wait_irq(IRQ_DONE | IRQ_ABORTED, 20000, status);
        if (status[2:0] != IRQ_ABORTED)
            fail("ABORT mid-FFT", $sformatf("IRQ_STATUS %h, expected ABORTED alone", status));
        reg_check(A_CORR_WB, start_set, 32'hFFFF_FFFF, "stored set after ABORT");
        reg_check(A_CORR_NB, nb_set, 32'hFFFF_FFFF, "stored set after ABORT");
        reg_check(A_STATUS, ST_CORE_READY, 32'hF, "STATUS after ABORT");
        clear_irq();
        reg_write(A_CMD, CMD_START_CAL);
        start = $realtime;
        forever begin
            reg_read(A_RUN_COUNT, count);
            if (count[31:16] >= 1 || $realtime - start > 300000)
                break;
            #1000;
        end
        reg_read(A_LOG, corr);
        reg_read(A_LOG + 4, count);
        if ({count, corr} !== first_entry)
            fail("clean restart after ABORT", $sformatf("first trial logs %h, the first search logged %h", {count, corr}, first_entry));
        reg_write(A_CMD, CMD_ABORT);
        wait_irq(IRQ_ABORTED, 20000, status);
        clear_irq();

        // the same search averaging one spectrum a trial
        reg_write(A_CTRL, 0);
        commit(1);
        reg_write(A_CMD, CMD_START_CAL);
        wait_irq(IRQ_DONE | IRQ_ABORTED, 3000000, status);
        if (status[2:0] != IRQ_DONE)
            fail("search at AVG_LOG2 0", $sformatf("IRQ_STATUS %h, expected DONE", status));
        reg_read(A_CORR_WB, corr);
        got_tau  = sext12(corr[11:0]);
        got_beta = corr[23:16];
        note($sformatf("search at AVG_LOG2 0: tau %0d beta %0d", got_tau, got_beta));
        if (got_tau - exp_tau > int'(expected[1]) || exp_tau - got_tau > int'(expected[1]))
            fail("search at AVG_LOG2 0", $sformatf("tau %0d, model %0d, tolerance %0d", got_tau, exp_tau, expected[1]));
        reg_read(A_RUN_COUNT, count);
        trials = count[31:16];
        if (count[15:0] != trials)
            fail("search at AVG_LOG2 0", $sformatf("%0d spectra for %0d trials", count[15:0], trials));
        check_trial_log(trials, start_set[23:16], got_tau, got_beta);
        clear_irq();
        measure_logged_trial(3);
        measure_logged_trial(trials - 1);
        fb_mode = FB_IDLE;
    endtask

    // =======================================================================
    // Run: chirp
    // =======================================================================

    localparam int SETTLE_INT = 40;

    function automatic logic [31:0] count_word(int edge_number);
        logic [11:0] value_i = edge_number[11:0];
        logic [11:0] value_q = edge_number[23:12];
        return {{4{value_q[11]}}, value_q, {4{value_i[11]}}, value_i};
    endfunction

    // One START_MEASURE at AVG_LOG2 1 with a counting feedback. At tau 0 and
    // the reset taps, the theta that the generator holds after edge R leaves
    // tx after edge R + 31 (18 in the generator, one input register, 12 in the
    // live path). The trial start may come one edge before R, so frame 0 may
    // begin S - 32 edges after the first restarted output, no earlier.
    task automatic settle_trial(int settle);
        logic [31:0] status;
        logic [31:0] frames [0:1][0:511];
        int first [0:1];
        int restart = -1;
        int needed  = SETTLE_INT + settle;
        int misses  = 0;
        bit fresh;

        reg_write(A_SETTLE, settle);
        reg_write(A_CTRL, 1 << 1);
        commit(0);
        clear_irq();
        foreach (tx_record[i])
            tx_record[i] = 29'd0;
        tx_record_edge0 = edge_count + 1;
        tx_record_on    = 1;
        fb_mode         = FB_COUNT;
        reg_write(A_CMD, CMD_START_MEASURE);
        wait_irq(IRQ_DONE | IRQ_ABORTED, 200000, status);
        tx_record_on = 0;
        fb_mode      = FB_IDLE;
        if (status[2:0] != IRQ_DONE)
            fail("settle trial end", $sformatf("SETTLE %0d: IRQ_STATUS %h, expected DONE", settle, status));
        clear_irq();

        // frames, one sample an edge
        for (int f = 0; f < 2; f++) begin
            for (int k = 0; k < 512; k++)
                reg_read((f == 0 ? A_CAP0 : A_CAP1) + 4 * k, frames[f][k]);
            first[f] = {frames[f][0][27:16], frames[f][0][11:0]};
            for (int k = 0; k < 512; k++) begin
                if (frames[f][k] !== count_word(first[f] + k)) begin
                    misses++;
                    fail("settle frame words", $sformatf("SETTLE %0d, frame %0d word %0d: expected %h, got %h",
                         settle, f, k, count_word(first[f] + k), frames[f][k]));
                end
            end
        end

        // restarted sweep on the tx outputs
        for (int j = 1; j + 256 <= 2048; j++) begin
            fresh = !(tx_record[j - 1][28] && tx_record[j - 1][27:0] == exp_words[511][27:0]);
            for (int k = 0; k < 256 && fresh; k++)
                fresh = (tx_record[j + k] === {1'b1, exp_words[k][27:0]});
            if (fresh)
                restart = tx_record_edge0 + j;
        end

        if (restart < 0)
            fail("chirp restart at trial start", $sformatf("SETTLE %0d: no sweep from theta 0 on the tx outputs", settle));
        else if (first[0] - restart < needed - 32)
            fail("settle before frame 0", $sformatf("SETTLE %0d: frame 0 begins at edge %0d, %0d edges after the first restarted output at edge %0d, expected at least %0d",
                 settle, first[0], first[0] - restart, restart, needed - 32));
        if (first[1] - (first[0] + 511) < needed)
            fail("settle between frames", $sformatf("SETTLE %0d: frame 1 begins %0d edges after the last sample of frame 0, expected at least %0d",
                 settle, first[1] - (first[0] + 511), needed));
        note($sformatf("SETTLE %0d: frame 0 begins %0d edges after the first restarted output, frame 1 %0d edges after frame 0, %0d words differ",
             settle, first[0] - restart, first[1] - (first[0] + 511), misses));
    endtask

    task automatic run_chirp();
        int first = -1;
        int offset = -1;
        int compared = 0;
        logic [27:0] got;

        load_case("chirp", 0, 1);
        if (exp_length != 512)
            fail("case file", $sformatf("chirp_exp: %0d words, expected 512", exp_length));
        modem_restart(MODEM_IDLE, 0);
        apply_cfg();

        // align on the first valid output
        for (int i = 0; i < 2000 && first < 0; i++) begin
            wait_edges(1);
            if (tx_valid === 1'b1)
                first = edge_count;
        end
        if (first < 0) begin
            fail("chirp", "tx_valid never set with SRC_CHIRP");
            return;
        end
        got = {tx_phase, tx_env};
        for (int k = 0; k < 512 && offset < 0; k++)
            if (exp_words[k][27:0] === got)
                offset = k;
        if (offset < 0) begin
            fail("chirp", $sformatf("first output %h is not in the case", got));
            return;
        end
        if (offset != 0)
            note($sformatf("first chirp output matches word %0d", offset));
        modem_restart(MODEM_RANDOM, 0);
        for (int k = 1; k < 1100; k++) begin
            wait_edges(1);
            got = {tx_phase, tx_env};
            compared++;
            if (tx_valid !== 1'b1 || got !== exp_words[(offset + k) % 512][27:0])
                fail("chirp", $sformatf("word %0d: expected %h valid, got %h valid %b", (offset + k) % 512,
                     exp_words[(offset + k) % 512][27:0], got, tx_valid));
        end
        note($sformatf("%0d chirp outputs compared", compared));

        // back to the modem
        reg_write(A_CTRL, 0);
        commit(0);
        modem_restart(MODEM_RANDOM, 0);
        model_on   = 1;
        model_hold = 40;
        wait_edges(200);
        model_on = 0;

        // settle count of a measurement
        modem_restart(MODEM_IDLE, 0);
        settle_trial(0);
        settle_trial(23);
    endtask

    // =======================================================================
    // Main
    // =======================================================================

    real watchdog_ns = 2.0e6;
    int  run_id       = 0;
    bit  run_finished = 0;

    // Each run is a process of its own, which keeps the compiled bench small.
    initial begin wait (run_id == 1);  run_workload();   run_finished = 1; end
    initial begin wait (run_id == 2);  run_live();       run_finished = 1; end
    initial begin wait (run_id == 3);  run_rate();       run_finished = 1; end
    initial begin wait (run_id == 4);  run_reset_core(); run_finished = 1; end
    initial begin wait (run_id == 5);  run_reset_host(); run_finished = 1; end
    initial begin wait (run_id == 6);  run_reset_both(); run_finished = 1; end
    initial begin wait (run_id == 7);  run_ahb();        run_finished = 1; end
    initial begin wait (run_id == 8);  run_fft();        run_finished = 1; end
    initial begin wait (run_id == 9);  run_search();     run_finished = 1; end
    initial begin wait (run_id == 10); run_chirp();      run_finished = 1; end

    initial begin
        #0.5;
        #(watchdog_ns);
        fail("watchdog", $sformatf("run still going after %0.0f ns", watchdog_ns));
        #1;
        $display("BENCH FAIL");
        $error("watchdog in run %s", test_name);
        $finish;
    end

    initial begin
        if (!$value$plusargs("test=%s", test_name))
            test_name = "none";
        debug_on      = $test$plusargs("debug");
        scan_clk_idle = (test_name == "rate");
        case (test_name)
            "workload":   watchdog_ns = 3.0e6;
            "search":     watchdog_ns = 8.0e6;
            "fft":        watchdog_ns = 4.0e6;
            default:      watchdog_ns = 2.0e6;
        endcase

        // power-up reset
        #300.0;
        core_rst_n = 1'b1;
        #13.0;
        hresetn = 1'b1;
        wait_core_ready(5000);
        x_checks_on = 1;
        bus.align();

        case (test_name)
            "workload":   run_id = 1;
            "live":       run_id = 2;
            "rate":       run_id = 3;
            "reset_core": run_id = 4;
            "reset_host": run_id = 5;
            "reset_both": run_id = 6;
            "ahb":        run_id = 7;
            "fft":        run_id = 8;
            "search":     run_id = 9;
            "chirp":      run_id = 10;
            default:      fail("plusargs", {"unknown run '", test_name, "'"});
        endcase
        if (run_id != 0)
            wait (run_finished);

        if (bus.protocol_errors != 0)
            fail("ahb protocol", $sformatf("%0d protocol errors", bus.protocol_errors));
        #1;
        if (fail_count == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("%0d checks missed in run %s", fail_count, test_name);
            $display("BENCH FAIL");
            $error("run %s missed %0d checks", test_name, fail_count);
        end
        $finish;
    end

endmodule
