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
    localparam int A_REVISION   = 'h054;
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
    localparam int CMD_CLEAR_CLIP    = 32;

    // IRQ bits
    localparam int IRQ_DONE       = 1;
    localparam int IRQ_ABORTED    = 2;
    localparam int IRQ_RATE_ABORT = 4;

    // STATUS bits
    localparam int ST_BUSY       = 1;
    localparam int ST_RATE_NB    = 2;
    localparam int ST_LATCHED_NB = 4;
    localparam int ST_CORE_READY = 8;
    localparam int ST_CLIPPED    = 16;

    localparam logic [31:0] REVISION_VALUE = 32'h0000_0200;

    // transfer results
    localparam int RESP_OKAY  = 0;
    localparam int RESP_ERROR = 1;
    localparam int RESP_RESET = 2;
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

    // Last and next rising edges
    real wb_last_rise = -1.0;
    real nb_last_rise = -1.0;
    real wb_next_rise = 4.340;
    real nb_next_rise = 13.020;

    // clk_nb rises nb_phase_ps after a clk_wb rising edge, modulo its own
    // period. With the default of 8,680 ps every clk_nb rising edge falls on
    // a clk_wb edge, alternately a rising and a falling one, and every clk_nb
    // falling edge lies 2.17 ns from the nearest clk_wb edge. The bench's
    // drive and sample points, 1 ns after an edge, never meet an edge. A
    // phase shift asked for in nb_shift_ps stretches one low phase of clk_nb.
    int nb_phase_ps = 8680;
    int nb_shift_ps = 0;

    initial begin
        real period;
        if ($value$plusargs("period_ns=%f", period))
            wb_period = period;
        wb_next_rise = wb_period / 2.0;
        forever begin
            #(wb_period / 2.0);
            if (clk_wb == 1'b0) begin
                wb_last_rise = $realtime;
                wb_next_rise = $realtime + wb_period;
            end
            clk_wb = ~clk_wb;
        end
    end

    initial begin
        #(wb_period * 0.75 - nb_period / 2.0 + nb_period);
        forever begin
            nb_last_rise = $realtime;
            nb_next_rise = $realtime + nb_period + nb_shift_ps / 1000.0;
            clk_nb = 1'b1;
            #(nb_period / 2.0);
            clk_nb = 1'b0;
            #(nb_period / 2.0);
            if (nb_shift_ps != 0) begin
                #(nb_shift_ps / 1000.0);
                nb_shift_ps = 0;
            end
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

    // ahb_hready follows ahb_hreadyout, as on a bus with this slave alone. On
    // a shared bus another slave answers outside this slave's data phases and
    // holds ahb_hready high there.
    bit          shared_bus = 0;
    wire         ahb_hready = (shared_bus && !bus.data_phase) ? 1'b1 : ahb_hreadyout;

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
        .ahb_hready    (ahb_hready),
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
        .hready    (ahb_hready),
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
    // Port timing
    // =======================================================================

    // Offsets after the edge, 0 wideband and 1 narrowband. The constraints
    // count from the mean clock arrival, so an input changes at edge +
    // latency + input delay and an output is read at edge + latency +
    // period - output delay.
    bit  port_timing = 0;
    real mod_offset [0:1] = '{1.0, 1.0};
    real fb_offset  [0:1] = '{1.0, 1.0};
    real out_offset [0:1] = '{1.0, 1.0};
    real step_span  [0:1] = '{1.0, 1.0};

    function automatic real port_value(string name, int rate);
        real value;
        string suffix = (rate == 1) ? "_nb" : "_wb";
        if ($value$plusargs({name, suffix, "_ns=%f"}, value))
            return value;
        if ($value$plusargs({name, "_ns=%f"}, value))
            return value;
        fail("port timing", {"+port_timing needs +", name, suffix, "_ns or +", name, "_ns"});
        return 0.0;
    endfunction

    task automatic read_port_timing();
        real latency;
        real period;
        port_timing = $test$plusargs("port_timing");
        if (!port_timing)
            return;
        for (int rate = 0; rate < 2; rate++) begin
            period  = (rate == 1) ? nb_period : wb_period;
            if (!$value$plusargs((rate == 1) ? "nb_latency_ns=%f" : "wb_latency_ns=%f", latency)) begin
                fail("port timing", "+port_timing needs +wb_latency_ns and +nb_latency_ns");
                latency = 0.0;
            end
            mod_offset[rate] = latency + port_value("mod_in", rate);
            fb_offset[rate]  = latency + port_value("fb_in", rate);
            out_offset[rate] = latency + period - port_value("tx_out", rate);
            step_span[rate]  = mod_offset[rate];
            if (fb_offset[rate] > step_span[rate])
                step_span[rate] = fb_offset[rate];
            if (out_offset[rate] > step_span[rate])
                step_span[rate] = out_offset[rate];
            if (mod_offset[rate] <= 0.0 || fb_offset[rate] <= 0.0 || out_offset[rate] <= 0.0
                    || step_span[rate] >= period)
                fail("port timing", $sformatf("rate %0d: drive at %0.3f and %0.3f ns, sample at %0.3f ns do not fit the %0.3f ns period",
                     rate, mod_offset[rate], fb_offset[rate], out_offset[rate], period));
        end
        $display("NOTE port timing: wideband mod %0.3f fb %0.3f tx %0.3f ns, narrowband mod %0.3f fb %0.3f tx %0.3f ns after the edge",
                 mod_offset[0], fb_offset[0], out_offset[0], mod_offset[1], fb_offset[1], out_offset[1]);
    endtask

    // =======================================================================
    // Sample-clock process
    // =======================================================================

    // The bench follows the rate it drives on rate_nb. Every step below runs
    // 1 ns after a rising edge of the followed clock: outputs are sampled,
    // checked, and the inputs for the next edge are driven. With
    // +port_timing the three happen at their own points after the edge.

    bit follow_nb  = 0;
    int edge_count = 0;
    event edge_event;

    // modem stimulus
    typedef enum int {MODEM_IDLE, MODEM_FILE, MODEM_TAG, MODEM_CONST, MODEM_RANDOM, MODEM_IMPULSE, MODEM_PATTERN} modem_mode_t;
    modem_mode_t modem_mode = MODEM_IDLE;
    int  file_position   = 0;
    int  tag             = 0;
    int  const_amp       = 2000;
    int  impulse_edge    = -1;
    int  impulse_amp     = 0;

    // Amplitude pattern, repeated, or played once as a burst
    int  pattern_amp [0:31];
    int  pattern_length  = 1;
    bit  pattern_once    = 0;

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

    // Model start at a tag
    bit  model_wake     = 0;
    int  model_wake_tag = 0;
    bit  model_rebuild  = 0;
    bit  step_valid     = 0;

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

    // Tagged samples in this range of edges carry amplitude 0
    int  quiet_from = 1;
    int  quiet_to   = 0;

    // Times and amplitudes of the last modem drives
    bit  drive_log_on = 0;
    int  drive_count  = 0;
    real drive_times [0:63];
    int  drive_amps  [0:63];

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
                amp   = (edge_count + 1 >= quiet_from && edge_count + 1 <= quiet_to) ? 0 : amp_of_tag(tag);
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
            MODEM_PATTERN: begin
                if (!pattern_once || tag < pattern_length) begin
                    valid = 1;
                    phase = tag & 'hFFFF;
                    amp   = pattern_amp[tag % pattern_length];
                end
                tag++;
            end
            default: ;
        endcase
        mod_amp   = amp[11:0];
        mod_phase = phase[15:0];
        mod_valid = valid;
        record_input(edge_count + 1, amp, phase, valid);
        if (drive_log_on) begin
            drive_times[drive_count & 63] = $realtime;
            drive_amps[drive_count & 63]  = amp;
            drive_count++;
        end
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

    // Expected outputs after edge e, and the envelope word before its clamp.
    task automatic model_output(int e, output bit valid, output int phase, output int env, output int rounded);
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
        rounded     = (r3 + 2) >>> 2;
        env   = env_valid ? saturate(rounded, 0, 4095) : 0;
        phase = phase_valid ? hist_phase[(e - delay + 1) & 255] : 0;
        valid = env_valid && phase_valid;
    endtask

    // -----------------------------------------------------------------------
    // Per-edge step
    // -----------------------------------------------------------------------

    // Words compared with the model, by their clamp
    int clip_high   = 0;
    int clip_low    = 0;
    int clip_hidden = 0;
    int clip_shown  = 0;
    int clip_none   = 0;
    int exact_high  = 0;
    int exact_low   = 0;

    task automatic clear_clip_counts();
        clip_high   = 0;
        clip_low    = 0;
        clip_hidden = 0;
        clip_shown  = 0;
        clip_none   = 0;
        exact_high  = 0;
        exact_low   = 0;
    endtask

    bit x_checks_on       = 0;
    bit core_was_released = 0;
    int release_edge      = 0;
    bit debug_on    = 0;

    // On the netlist tx_valid clears through the core's reset synchronizer
    // and the reset tree, which the constraints allow 8.680 ns and one
    // wideband period more, so with +port_timing a sample within two
    // wideband periods of the pin's fall is not held to 0.
    real core_reset_fell = -1.0e9;

    // A reset that falls in the very step of a sample has not cleared the
    // registers in that sample, so the check starts at the next one
    bit core_low_before = 0;

    task automatic check_outputs();
        int index = edge_count & 255;
        bit valid;
        int phase;
        int env;
        int rounded;
        logic [31:0] word;
        logic [31:0] got;

        if (x_checks_on && ($isunknown(tx_valid) || $isunknown(tx_env) || $isunknown(tx_phase)))
            fail("tx outputs known", $sformatf("tx_valid %b tx_phase %h tx_env %h", tx_valid, tx_phase, tx_env));

        if (core_rst_n === 1'b0 && core_low_before && tx_valid !== 1'b0
                && (!port_timing || $realtime - core_reset_fell >= 2.0 * wb_period))
            fail("tx_valid 0 in core reset", $sformatf("tx_valid %b, %0.3f ns after core_rst_n fell",
                 tx_valid, $realtime - core_reset_fell));
        core_low_before = (core_rst_n === 1'b0);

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

        if (model_on && model_wake) begin
            if (tx_valid === 1'b1 && int'(tx_phase) >= model_wake_tag && int'(tx_phase) < model_wake_tag + 4096) begin
                model_wake = 0;
                if (model_rebuild)
                    rebuild_history(tx_phase);
                model_rebuild = 0;
            end
        end

        if (model_on && !model_wake) begin
            if (model_hold > 0) begin
                model_hold--;
            end else begin
                model_output(edge_count, valid, phase, env, rounded);
                model_checked++;
                if (got !== {3'd0, valid, phase[15:0], env[11:0]})
                    fail("live path model", $sformatf("edge %0d: expected valid %b phase %h env %h, got valid %b phase %h env %h",
                         edge_count, valid, phase[15:0], env[11:0], got[28], got[27:12], got[11:0]));

                // A clamped word with tx_valid 0 shows on tx_env when only
                // its phase is invalid.
                if (rounded < 0 || rounded > 4095) begin
                    if (!valid) begin
                        clip_hidden++;
                        if (env != 0)
                            clip_shown++;
                    end else if (rounded > 4095) begin
                        clip_high++;
                    end else begin
                        clip_low++;
                    end
                end else if (valid) begin
                    clip_none++;
                    if (rounded == 4095)
                        exact_high++;
                    if (rounded == 0)
                        exact_low++;
                end
            end
        end

        out_valid[index] = (tx_valid === 1'b1);
        out_phase[index] = tx_phase;
        out_env[index]   = tx_env;
        step_valid       = (tx_valid === 1'b1);
    endtask

    // -----------------------------------------------------------------------
    // Rate-change requests
    // -----------------------------------------------------------------------

    // A run posts the first request time and the gaps to the later ones. The
    // sample process makes each change after its own step and before the
    // next edge of the followed clock, then follows the new clock, so no
    // followed edge is missed or counted twice.
    int  request_count  = 0;
    int  request_next   = 0;
    real request_time   [0:7];
    real request_gap    [0:7];
    bit  request_to_nb  [0:7];
    real request_actual [0:7];
    int  request_edge   [0:7];
    int  request_step   [0:7];
    int  request_tag    [0:7];
    bit  request_valid  [0:7];

    // A rate_nb change is kept 5 ps clear of every rising edge, so that the
    // switch of the followed clock never races one.
    function automatic bit near_rise(real time_ns);
        return (time_ns - wb_last_rise < 0.002 && time_ns - wb_last_rise > -0.002)
            || (wb_next_rise - time_ns < 0.002 && wb_next_rise - time_ns > -0.002)
            || (time_ns - nb_last_rise < 0.002 && time_ns - nb_last_rise > -0.002)
            || (nb_next_rise - time_ns < 0.002 && nb_next_rise - time_ns > -0.002);
    endfunction

    task automatic apply_requests();
        real next_edge;
        while (request_next < request_count) begin
            next_edge = follow_nb ? nb_next_rise : wb_next_rise;
            if (request_time[request_next] > next_edge - 0.010)
                break;
            if (request_time[request_next] > $realtime)
                #(request_time[request_next] - $realtime);
            if (near_rise($realtime))
                #0.005;
            take_request(request_next);
            request_next++;
            if (request_next < request_count)
                request_time[request_next] = $realtime + request_gap[request_next];
        end
    endtask

    // The block takes its inputs on the old clock up to the flush edge, so
    // after a change of rate_nb the bench keeps the old clock's schedule up
    // to the latest flush edge that the specification allows, and follows
    // the new clock from the next edge on. The step of that last old edge
    // is left out, because a drive at it would race the edge.
    bit  handover_pending  = 0;
    bit  handover_to_nb    = 0;
    int  handover_index    = 0;
    real handover_deadline = 0.0;

    task automatic hand_over();
        real next_edge = follow_nb ? nb_next_rise : wb_next_rise;
        if (next_edge + period_of(follow_nb) <= handover_deadline)
            return;
        #(next_edge - $realtime + 0.001);
        follow_nb = handover_to_nb;
        request_tag[handover_index]  = tag - 1;
        request_edge[handover_index] = edge_count;
        model_wake_tag   = tag;
        handover_pending = 0;
    endtask

    // Followed edge times
    real edge_time [0:4095] = '{default: 0.0};

    real step_edge = 0.0;
    bit  restart_pending = 0;
    int  restart_edge    = 0;

    task automatic begin_step();
        edge_count++;
        edge_time[edge_count & 4095] = step_edge;
        if (core_rst_n !== 1'b1)
            clear_history();
        if (core_rst_n === 1'b1 && !core_was_released)
            release_edge = edge_count;
        core_was_released = (core_rst_n === 1'b1);
    endtask

    // Outputs are read first where two points meet.
    task automatic port_step(int rate);
        real times [3];
        int  order [3] = '{2, 0, 1};
        int  swap;
        real now;

        times[0] = mod_offset[rate];
        times[1] = fb_offset[rate];
        times[2] = out_offset[rate];
        for (int i = 0; i < 2; i++)
            for (int k = 0; k < 2 - i; k++)
                if (times[order[k]] > times[order[k + 1]]) begin
                    swap         = order[k];
                    order[k]     = order[k + 1];
                    order[k + 1] = swap;
                end

        now = 0.0;
        for (int i = 0; i < 3; i++) begin
            if (times[order[i]] > now)
                #(times[order[i]] - now);
            now = times[order[i]];
            if (i == 0)
                begin_step();
            case (order[i])
                0: begin
                    drive_modem();
                    if (restart_pending)
                        restart_edge = edge_count + 1;
                    restart_pending = 0;
                end
                1: drive_feedback();
                default: check_outputs();
            endcase
        end
    endtask

    initial begin
        forever begin
            if (follow_nb)
                @(posedge clk_nb);
            else
                @(posedge clk_wb);
            step_edge = $realtime;
            if (port_timing) begin
                port_step(follow_nb);
            end else begin
                #1;
                begin_step();
                check_outputs();
                drive_modem();
                drive_feedback();
            end
            ->edge_event;
            if (request_next < request_count)
                apply_requests();
            if (handover_pending)
                hand_over();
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
            restart_edge = edge_count + 1;
        end
    end

    // With +port_timing the new stream starts at the next drive point, so
    // that the inputs keep their budget, and restart_edge gives its first
    // edge once restart_pending has fallen.
    task automatic modem_restart(modem_mode_t mode, int first_tag);
        modem_mode = mode;
        tag        = first_tag;
        if (port_timing) begin
            restart_pending = 1;
        end else begin
            ->restart_event;
            #0.1;
        end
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
            wait (!restart_pending);
            stream_edge0 = restart_edge;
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
            if (!port_timing)
                #1;
            else if (nb_last_rise == $realtime)
                #(out_offset[1]);
            else
                #(out_offset[0]);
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
        int change_edge;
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
        change_edge    = edge_count;
        modem_restart(MODEM_TAG, new_base + 1);
        delay = 13 - (live_tau() >>> 10);

        for (int i = 1; i <= 60; i++) begin
            wait_edges(1);
            // a deferred restart puts each tag one edge later
            if (first_seen < 0 && tx_phase > new_base && tx_phase <= new_base + 100)
                first_seen = tx_phase - new_base + (restart_edge - change_edge - 1);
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

        run_start_sweep();
        run_metrics_sweep();
    endtask

    // -----------------------------------------------------------------------
    // Helpers of the abort sweeps
    // -----------------------------------------------------------------------

    // The bridge sends a write's request at the hclk edge after the one that
    // takes its address. Where that edge lies midway between two core edges,
    // within 0.75 ns, the request reaches the core at the same core edges
    // every time, well clear of the synchronizer's sampling edges. The task
    // returns at the master's drive point before the taking edge, with the
    // first core edge after that edge.
    task automatic align_to_core(output real taken_at, output real core_at);
        real period = period_of(follow_nb);
        real next_core;
        real ahead;
        forever begin
            @(posedge hclk);
            taken_at  = $realtime + 20.0;
            next_core = follow_nb ? nb_next_rise : wb_next_rise;
            ahead     = next_core - taken_at - 20.0;
            ahead     = ahead - period * $floor(ahead / period);
            if (ahead > 0.5 * period - 0.75 && ahead < 0.5 * period + 0.75)
                break;
        end
        core_at = next_core + period * $ceil((taken_at - next_core) / period);
        #(bus.drive_offset);
    endtask

    // Number that the bench gives an edge of the clock that it followed up
    // to edge reference
    function automatic int edge_number(real at, int reference, bit nb_clock);
        return reference + int'($floor((at - edge_time[reference & 4095]) / period_of(nb_clock) + 0.5));
    endfunction

    // Polls IRQ_STATUS every 100 ns until a bit of mask is set.
    task automatic poll_irq(int mask, int limit_ns, output logic [31:0] status);
        realtime start = $realtime;
        forever begin
            reg_read(A_IRQ_STATUS, status);
            if ((status & mask) != 0 || $realtime - start > limit_ns)
                break;
            #100;
        end
    endtask

    // Lowest and highest tag seen on tx_phase
    bit tag_watch_on = 0;
    int tag_low      = -1;
    int tag_high     = -1;

    task automatic watch_tags(int base, int span);
        tag_low      = -1;
        tag_high     = -1;
        tag_watch_on = 1;
        fork
            while (tag_watch_on) begin
                int value;
                @(edge_event);
                value = int'(tx_phase);
                if (tag_watch_on && value > base && value <= base + span) begin
                    if (tag_low < 0 || value < tag_low)
                        tag_low = value;
                    if (value > tag_high)
                        tag_high = value;
                end
            end
        join_none
    endtask

    // Transmit outputs after every rising edge of either clock
    bit          edge_log_on    = 0;
    int          edge_log_count = 0;
    real         edge_log_time  [0:2047];
    bit          edge_log_nb    [0:2047];
    logic [28:0] edge_log_word  [0:2047];

    task automatic log_edge(bit nb_clock);
        real edge_at = $realtime;
        logic [31:0] word;
        #(port_timing ? out_offset[nb_clock] : 1.0);
        word = {3'd0, tx_valid === 1'b1, tx_phase, tx_env};
        if (edge_log_on && edge_log_count < 2048) begin
            edge_log_time[edge_log_count] = edge_at;
            edge_log_nb[edge_log_count]   = nb_clock;
            edge_log_word[edge_log_count] = word[28:0];
            edge_log_count++;
        end
    endtask

    task automatic start_edge_log();
        edge_log_count = 0;
        edge_log_on    = 1;
    endtask

    // The flush edge is the first edge of the old clock after the change
    // whose output has tx_valid 0 after one with tx_valid 1.
    function automatic int flush_entry(real changed_at, bit old_nb);
        bit valid_seen = 0;
        for (int i = 0; i < edge_log_count; i++) begin
            if (edge_log_nb[i] != old_nb)
                continue;
            if (edge_log_time[i] > changed_at && valid_seen && !edge_log_word[i][28])
                return i;
            valid_seen = edge_log_word[i][28];
        end
        return -1;
    endfunction

    // Stored sets as the sweeps leave them. A miss is reported once, and
    // the sets read become the expected ones.
    logic [31:0] expect_wb_set;
    logic [31:0] expect_nb_set;

    task automatic check_stored_sets(string where);
        logic [31:0] wb_set;
        logic [31:0] nb_set;
        reg_read(A_CORR_WB, wb_set);
        reg_read(A_CORR_NB, nb_set);
        if (wb_set !== expect_wb_set || nb_set !== expect_nb_set)
            fail("stored sets", $sformatf("%s: CORR_WB %h CORR_NB %h, expected %h and %h", where, wb_set, nb_set,
                 expect_wb_set, expect_nb_set));
        expect_wb_set = wb_set;
        expect_nb_set = nb_set;
    endtask

    // -----------------------------------------------------------------------
    // Starts that meet a rate change
    // -----------------------------------------------------------------------

    bit latched_before;

    // Outcomes
    localparam int START_ABORTED    = 0;
    localparam int START_FIRST_EDGE = 1;
    localparam int START_LATER      = 2;
    localparam int START_UNSEEN     = 3;

    // One START taken at a fixed phase of the old clock, with rate_nb
    // toggled delay ns after the first core edge after the address. A tagged
    // stream on the new clock counts the new edges that took a modem sample
    // before the run took the live input, so exactly one shows a start taken
    // on the first new edge. A run is ended with ABORT once STATUS is read,
    // or runs to DONE where complete is set and it started on that edge.
    task automatic start_at_change(int command, bit to_nb, int delay, int base, bit complete, output int outcome);
        logic [31:0] status;
        logic [31:0] irq;
        logic [31:0] count;
        real taken_at;
        real core_at;
        int  samples;
        string name = $sformatf("%s %s, toggle %0d ns after the first core edge", command == CMD_START_CAL ? "START_CAL" : "START_MEASURE",
                                to_nb ? "wb->nb" : "nb->wb", delay);

        align_to_core(taken_at, core_at);
        fork
            reg_write(A_CMD, command);
            begin
                #(core_at + delay - $realtime);
                if (near_rise($realtime))
                    #0.005;
                rate_nb   = to_nb;
                follow_nb = to_nb;
                modem_restart(MODEM_TAG, base + 1);
                watch_tags(base, 'h400);
            end
        join
        wait_edges(20);
        reg_read(A_IRQ_STATUS, irq);
        reg_read(A_STATUS, status);
        tag_watch_on = 0;
        modem_restart(MODEM_IDLE, 0);
        samples = (tag_low < 0) ? 0 : tag_high - tag_low + 1;
        if (debug_on)
            note($sformatf("%s: IRQ_STATUS %h STATUS %h, %0d new samples", name, irq, status, samples));

        if (irq[2:0] == (IRQ_ABORTED | IRQ_RATE_ABORT)) begin
            // latched on the old clock, or not at all
            outcome = START_ABORTED;
            if ((status & (ST_BUSY | ST_RATE_NB)) != (to_nb ? ST_RATE_NB : 0)
                    || (status[2] != !to_nb && status[2] != latched_before))
                fail("start at a rate change", $sformatf("%s: aborted, STATUS %h, LATCHED_NB %0d before", name, status, latched_before));
        end else if (irq[2:0] == 0) begin
            outcome = (samples == 1) ? START_FIRST_EDGE : (samples == 0) ? START_UNSEEN : START_LATER;
            if ((status & (ST_BUSY | ST_RATE_NB | ST_LATCHED_NB)) != (ST_BUSY | (to_nb ? ST_RATE_NB | ST_LATCHED_NB : 0)))
                fail("rate latched by a start", $sformatf("%s: running, %0d new-clock samples before it, STATUS %h, expected BUSY, RATE_NB and LATCHED_NB %0d",
                     name, samples, status, to_nb));
            if (complete && outcome == START_FIRST_EDGE) begin
                poll_irq(IRQ_DONE | IRQ_ABORTED, 400000, irq);
                reg_read(A_RUN_COUNT, count);
                note($sformatf("%s: started on the first new edge, ran to IRQ_STATUS %h with RUN_COUNT %h", name, irq, count));
                if (irq[2:0] != IRQ_DONE)
                    fail("start at a rate change", $sformatf("%s: IRQ_STATUS %h at the end, expected DONE", name, irq));
                if (command == CMD_START_CAL && to_nb)
                    expect_nb_set = corr_word(sext12(bank_tau_range[11:0]), bank_beta_range[7:0]);
                else if (command == CMD_START_CAL)
                    expect_wb_set = corr_word(sext12(bank_tau_range[11:0]), bank_beta_range[7:0]);
            end else begin
                reg_write(A_CMD, CMD_ABORT);
                poll_irq(IRQ_ABORTED, 20000, irq);
                if (irq[2:0] != IRQ_ABORTED)
                    fail("start at a rate change", $sformatf("%s: IRQ_STATUS %h after ABORT, expected ABORTED", name, irq));
            end
        end else begin
            outcome = START_ABORTED;
            fail("start at a rate change", $sformatf("%s: IRQ_STATUS %h, expected 0 or ABORTED and RATE_ABORT", name, irq));
        end
        latched_before = status[2];
        check_stored_sets(name);
        clear_irq();
    endtask

    // START_MEASURE on wb->nb and START_CAL on nb->wb, each over toggles 0 to
    // 48 ns after the first core edge after the address. The first
    // calibration that starts on the first new edge runs to its end, four
    // trials with equal range ends.
    task automatic run_start_sweep();
        logic [31:0] status;
        int outcome;
        int measure_count [0:3] = '{0, 0, 0, 0};
        int cal_count [0:3]     = '{0, 0, 0, 0};

        expect_wb_set = corr_word(300, 77);
        expect_nb_set = corr_word(700, 201);
        reg_write(A_CORR_WB_SET, expect_wb_set);
        reg_write(A_CORR_NB_SET, expect_nb_set);
        reg_write(A_SETTLE, 0);
        reg_write(A_TAU_RANGE, 32'h0040_0040);
        reg_write(A_BETA_RANGE, 32'h0064_0064);
        reg_write(A_CTRL, 0);
        commit(1);
        fb_mode = FB_LOOP;
        reg_read(A_STATUS, status);
        latched_before = status[2];
        if (status[1] !== 1'b0)
            fail("start at a rate change", $sformatf("STATUS %h before the sweep, expected wideband", status));

        for (int delay = 0; delay <= 48; delay++) begin
            start_at_change(CMD_START_MEASURE, 1, delay, 'h3000, 0, outcome);
            measure_count[outcome]++;
            start_at_change(CMD_START_CAL, 0, delay, 'h5000, cal_count[START_FIRST_EDGE] == 0, outcome);
            cal_count[outcome]++;
        end
        note($sformatf("START_MEASURE wb->nb: %0d aborted, %0d started on the first new edge, %0d later, %0d with no new sample seen",
             measure_count[0], measure_count[1], measure_count[2], measure_count[3]));
        note($sformatf("START_CAL nb->wb: %0d aborted, %0d started on the first new edge, %0d later, %0d with no new sample seen",
             cal_count[0], cal_count[1], cal_count[2], cal_count[3]));
        if (measure_count[START_FIRST_EDGE] == 0 || cal_count[START_FIRST_EDGE] == 0)
            fail("start at a rate change", "a sweep without a START taken on the first new edge");
        fb_mode = FB_IDLE;
    endtask

    // -----------------------------------------------------------------------
    // Aborts on the metrics edge
    // -----------------------------------------------------------------------

    // First valid output that opens 20 valid outputs in a row
    task automatic wait_steady_valid(int limit, output int first);
        int run = 0;
        first = -1;
        for (int i = 0; i < limit && run < 20; i++) begin
            wait_edges(1);
            if (tx_valid === 1'b1) begin
                if (run == 0)
                    first = edge_count;
                run++;
            end else begin
                run = 0;
            end
        end
        if (run < 20)
            first = -1;
    endtask

    task automatic read_results(output logic [31:0] results [0:3]);
        reg_read(A_RES_INBAND, results[0]);
        reg_read(A_RES_ADJ, results[1]);
        reg_read(A_RES_SPUR, results[2]);
        reg_read(A_RES_SPUR_BIN, results[3]);
    endtask

    // Outcomes by the flush edge against the metrics edge
    localparam int METRICS_BEFORE = 0;
    localparam int METRICS_ON     = 1;
    localparam int METRICS_AFTER  = 2;
    localparam int METRICS_ENDED  = 3;

    // One trial in wideband with rate_nb toggled so that the flush edge lies
    // near the metrics edge, offset edges after the first output of the
    // restarted chirp. The phase is counted from the falling edge 3.5 periods
    // before the metrics edge, so 0 to one period puts the flush on it.
    task automatic abort_at_metrics(int command, real phase, int offset, output int outcome);
        logic [31:0] previous [0:3];
        logic [31:0] results [0:3];
        logic [31:0] irq;
        logic [31:0] count;
        logic [31:0] entry;
        int  first;
        int  flush_index;
        int  flush_edge;
        int  metrics_edge;
        int  reference;
        real metrics_at;
        real changed_at;
        string name = $sformatf("%s, toggle at phase %0.2f ns", command == CMD_START_CAL ? "START_CAL" : "START_MEASURE", phase);

        outcome = -1;
        read_results(previous);
        clear_irq();
        reg_write(A_CMD, command);
        wait_steady_valid(400, first);
        if (first < 0) begin
            fail("abort on the metrics edge", {name, ": no restarted chirp on tx"});
            reg_write(A_CMD, CMD_ABORT);
            return;
        end
        metrics_edge = first + offset;
        metrics_at   = edge_time[first & 4095] + offset * wb_period;

        // toggle, with the outputs logged from 60 edges before
        wait_edges(offset - 60);
        start_edge_log();
        #(metrics_at - 3.5 * wb_period + phase - $realtime);
        if (near_rise($realtime))
            #0.005;
        changed_at = $realtime;
        reference  = edge_count;
        rate_nb    = 1'b1;
        follow_nb  = 1'b1;
        wait_edges(40);
        edge_log_on = 0;
        poll_irq(IRQ_DONE | IRQ_ABORTED, 20000, irq);
        reg_read(A_RUN_COUNT, count);
        read_results(results);

        flush_index = flush_entry(changed_at, 0);
        if (flush_index < 0) begin
            fail("abort on the metrics edge", {name, ": no flush edge seen"});
        end else begin
            flush_edge = edge_number(edge_log_time[flush_index], reference, 0);
            outcome = (flush_edge < metrics_edge) ? METRICS_BEFORE : (flush_edge == metrics_edge) ? METRICS_ON
                    : (flush_edge == metrics_edge + 1) ? METRICS_AFTER : METRICS_ENDED;
            if (debug_on)
                note($sformatf("%s: flush %0d edges after the metrics edge, IRQ_STATUS %h, RUN_COUNT %h, RES %h %h %h %h, before %h %h %h %h",
                     name, flush_edge - metrics_edge, irq, count, results[0], results[1], results[2], results[3],
                     previous[0], previous[1], previous[2], previous[3]));
            if (irq[2:0] != ((outcome == METRICS_ENDED) ? IRQ_DONE : IRQ_ABORTED | IRQ_RATE_ABORT)
                    || (count[31:16] != 0) != (outcome >= METRICS_AFTER))
                fail("abort on the metrics edge", $sformatf("%s: flush %0d edges after the metrics edge, IRQ_STATUS %h, RUN_COUNT %h",
                     name, flush_edge - metrics_edge, irq, count));
        end

        // RES names the last trial counted
        if (count[31:16] == 0) begin
            if (results != previous)
                fail("RES after an abort", $sformatf("%s: RUN_COUNT %h, RES_INBAND %h RES_ADJ %h RES_SPUR %h RES_SPUR_BIN %h, before the start %h %h %h %h",
                     name, count, results[0], results[1], results[2], results[3], previous[0], previous[1], previous[2], previous[3]));
        end else if (command == CMD_START_CAL) begin
            reg_read(A_LOG + 8 * (count[31:16] - 1) + 4, entry);
            if (results[1] !== entry)
                fail("RES after an abort", $sformatf("%s: RUN_COUNT %h, RES_ADJ %h, log entry %0d holds %h",
                     name, count, results[1], count[31:16] - 1, entry));
        end else if (results == previous) begin
            fail("RES after an abort", $sformatf("%s: RUN_COUNT %h with RES unchanged by the trial", name, count));
        end

        rate_nb   = 1'b0;
        follow_nb = 1'b0;
        wait_edges(40);
        clear_irq();
    endtask

    // A reference measurement gives the metrics edge: the run ends on the
    // edge after it, and the modem stream is taken again from the next one.
    // The counting feedback gives every trial results of its own.
    task automatic run_metrics_sweep();
        logic [31:0] irq;
        int  first;
        int  offset;
        int  tag_edge;
        int  outcome;
        int  counts [0:1][0:3] = '{'{0, 0, 0, 0}, '{0, 0, 0, 0}};
        real phases [0:3]      = '{0.5 * wb_period - 1.0, 0.5 * wb_period, 0.5 * wb_period + 1.0, 1.5 * wb_period};

        // the working set of START_CAL equals the stored wideband set
        expect_wb_set = corr_word(64, 100);
        reg_write(A_CORR_WB_SET, expect_wb_set);
        reg_write(A_CORR_NB_SET, expect_nb_set);
        reg_write(A_TAU_RANGE, 32'h0040_0040);
        reg_write(A_BETA_RANGE, 32'h0064_0064);
        commit(1);
        fb_mode = FB_COUNT;

        // reference
        clear_irq();
        modem_restart(MODEM_IDLE, 0);
        reg_write(A_CMD, CMD_START_MEASURE);
        wait_steady_valid(400, first);
        modem_restart(MODEM_TAG, 'h6001);
        watch_tags('h6000, 'h4000);
        wait_edges(2);
        tag_edge = restart_edge;
        poll_irq(IRQ_DONE | IRQ_ABORTED, 200000, irq);
        wait_edges(30);
        tag_watch_on = 0;
        modem_restart(MODEM_IDLE, 0);
        clear_irq();
        if (irq[2:0] != IRQ_DONE || first < 0 || tag_low < 0) begin
            fail("abort on the metrics edge", $sformatf("reference measurement: IRQ_STATUS %h, first chirp output %0d, first modem tag %h after it",
                 irq, first, tag_low));
            return;
        end
        offset = tag_edge + (tag_low - 'h6001) - 2 - first;
        note($sformatf("reference measurement: metrics edge %0d edges after the first restarted output", offset));

        for (int p = 0; p < 4; p++) begin
            abort_at_metrics(CMD_START_MEASURE, phases[p], offset, outcome);
            if (outcome >= 0)
                counts[0][outcome]++;
            if (p == 1 || p == 3) begin
                abort_at_metrics(CMD_START_CAL, phases[p], offset, outcome);
                if (outcome >= 0)
                    counts[1][outcome]++;
            end
        end
        for (int c = 0; c < 2; c++) begin
            note($sformatf("%s: flush before the metrics edge %0d, on it %0d, one edge after it %0d, after the run %0d",
                 c == 0 ? "START_MEASURE" : "START_CAL", counts[c][0], counts[c][1], counts[c][2], counts[c][3]));
            if (counts[c][METRICS_ON] == 0)
                fail("abort on the metrics edge", $sformatf("%s: no flush on the metrics edge", c == 0 ? "START_MEASURE" : "START_CAL"));
        end
        check_stored_sets("after the aborts on the metrics edge");
        fb_mode = FB_IDLE;
    endtask

    // =======================================================================
    // Run: rate_random
    // =======================================================================

    // Own generator, so that the simulator's reseeding of $urandom leaves
    // the draw of a seed unchanged
    bit [63:0] draw_state = 64'd0;

    function automatic bit [63:0] draw_next();
        bit [63:0] value;
        draw_state = draw_state + 64'h9E37_79B9_7F4A_7C15;
        value = draw_state;
        value = (value ^ (value >> 30)) * 64'hBF58_476D_1CE4_E5B9;
        value = (value ^ (value >> 27)) * 64'h94D0_49BB_1331_11EB;
        return value ^ (value >> 31);
    endfunction

    function automatic int draw(int count);
        return int'(draw_next() % 64'(count));
    endfunction

    function automatic int draw_between(int low, int high);
        return low + draw(high - low + 1);
    endfunction

    // Burst kinds
    localparam int BURST_OUTSIDE = 0;
    localparam int BURST_BELOW   = 1;
    localparam int BURST_MEASURE = 2;

    // Minimum spacing, first tag
    localparam int SPACING_MIN_PS = 70000;
    localparam int FIRST_TAG      = 'h100;

    // Output log
    bit  change_log_on    = 0;
    int  change_log_count = 0;
    real change_log_time  [0:4095];
    bit  change_log_nb    [0:4095];
    bit  change_log_valid [0:4095];
    int  change_log_phase [0:4095];

    bit  random_run    = 0;
    bit  burst_below   = 0;
    bit  burst_rebuild = 0;
    int  run_worst     = 0;

    // With the port budgets the outputs hold still only around the sampling
    // point of the clock in force. A sample of the other clock can fall in
    // the outputs' transition after a core edge, so it is not logged then.
    task automatic log_change_outputs(bit nb_clock);
        real edge_at = $realtime;
        bit  followed = (nb_clock == follow_nb);
        #(port_timing ? out_offset[nb_clock] : 1.0);
        if (x_checks_on && core_rst_n === 1'b1 && ($isunknown(tx_valid) || $isunknown(tx_env) || $isunknown(tx_phase)))
            fail("tx outputs known", $sformatf("tx_valid %b tx_phase %h tx_env %h after a %s edge",
                 tx_valid, tx_phase, tx_env, nb_clock ? "clk_nb" : "clk_wb"));
        if (change_log_on && (followed || !port_timing) && change_log_count < 4096) begin
            change_log_time[change_log_count]  = edge_at;
            change_log_nb[change_log_count]    = nb_clock;
            change_log_valid[change_log_count] = (tx_valid === 1'b1);
            change_log_phase[change_log_count] = tx_phase;
            change_log_count++;
        end
    endtask

    function automatic real period_of(bit nb_clock);
        return nb_clock ? nb_period : wb_period;
    endfunction

    // The specification counts ideal edges at the pins and allows 1.2 ns for
    // the mux's own delays in each hand-over. The limits of the routed netlist
    // take that allowance; the RTL has no such delays and is held to the pins.
    localparam real MUX_ALLOWANCE_NS = 1.2;
    real mux_allowance = MUX_ALLOWANCE_NS;

    function automatic real allowance(int handovers);
        return port_timing ? handovers * mux_allowance : 0.0;
    endfunction

    // Limits on the first new edge
    function automatic real settled_limit(bit to_nb);
        return 4.0 * period_of(!to_nb) + 3.5 * period_of(to_nb) + allowance(1);
    endfunction

    // A burst limit covers a hand-over that runs to its end and one back
    function automatic real burst_limit(bit to_nb);
        return 5.0 * period_of(!to_nb) + 6.5 * period_of(to_nb) + allowance(2);
    endfunction

    // Latest flush edge after a change of rate_nb, from the old clock. The
    // schedule takes the allowance in every run, since an old edge after
    // the flush reaches no register.
    function automatic real latest_flush(bit old_nb);
        return 3.5 * period_of(old_nb) + mux_allowance;
    endfunction

    function automatic int resume_specified(bit nb_clock);
        int tau   = nb_clock ? set_nb_tau : set_wb_tau;
        int delay = 13 - (tau >>> 10);
        return delay > 13 ? delay : 13;
    endfunction

    // New edge that took the first sample of a resumed stream, from the tag
    // on tx_phase at the first valid output. For tau >= 1024 the phase runs
    // one edge ahead of the envelope, so that tag is the second sample.
    function automatic int first_new_edge(int first_tag, int index);
        int tau = request_to_nb[index] ? set_nb_tau : set_wb_tau;
        return first_tag - request_tag[index] + 1 - ((tau >>> 10) > 0 ? (tau >>> 10) : 0);
    endfunction

    // The tag and edge of a change are those of the hand-over, and stay
    // those of the request where rate_nb returns to the followed clock
    // before it.
    task automatic take_request(int index);
        request_actual[index] = $realtime;
        request_step[index]   = edge_count;
        request_edge[index]   = edge_count;
        request_tag[index]    = tag - 1;
        request_valid[index]  = step_valid;
        rate_nb = request_to_nb[index];
        handover_pending  = (request_to_nb[index] != follow_nb);
        handover_to_nb    = request_to_nb[index];
        handover_index    = index;
        handover_deadline = $realtime + latest_flush(!request_to_nb[index]);
        if (burst_below) begin
            model_on = 0;
        end else begin
            model_on       = 1;
            model_hold     = 0;
            model_wake     = 1;
            model_wake_tag = request_tag[index] + 1;
            model_rebuild  = burst_rebuild;
        end
    endtask

    // mod_amp at a given time
    function automatic int amp_driven_at(real time_ns);
        int newest = -1;
        for (int i = (drive_count > 64 ? drive_count - 64 : 0); i < drive_count; i++) begin
            if (drive_times[i & 63] > time_ns - 0.0005 && drive_times[i & 63] < time_ns + 0.0005)
                fail("bench drive timing", $sformatf("mod_amp changed on an old-clock edge at %0.3f ns", time_ns));
            if (drive_times[i & 63] < time_ns)
                newest = i;
        end
        if (newest < 0) begin
            fail("bench drive timing", $sformatf("no modem drive recorded before %0.3f ns", time_ns));
            return 0;
        end
        return drive_amps[newest & 63];
    endfunction

    // The flush clears valid bits only, so the filter still holds what the
    // old clock took up to the flush edge, which the bench drove on the old
    // clock's schedule. Before the first new sample the model is given,
    // newest first: the flushed sample as zero, then the samples of the old
    // edges before it. Each must be the amplitude on the port at its edge.
    task automatic rebuild_history(int first_tag);
        int  base      = request_edge[0];
        int  first     = first_new_edge(first_tag, 0);
        bit  old_nb    = !request_to_nb[0];
        real flush_at  = -1.0;
        int  flush_edge;
        int  old_count = 0;
        int  values [0:5];

        for (int e = 0; e < change_log_count && flush_at < 0.0; e++) begin
            if (change_log_nb[e] != old_nb || change_log_time[e] <= request_actual[0])
                continue;
            old_count++;
            if (!change_log_valid[e])
                flush_at = change_log_time[e];
        end
        if (flush_at < 0.0) begin
            fail("tx_valid drops on a rate change", "no edge of the old clock after the request read tx_valid 0");
            return;
        end

        // The latest flush edge has no step of its own and follows the last old one
        flush_edge = base + 1;
        for (int e = request_step[0] + 1; e <= base; e++)
            if (edge_time[e & 4095] > flush_at - 0.0005 && edge_time[e & 4095] < flush_at + 0.0005)
                flush_edge = e;
        if (flush_edge == base + 1 && !(flush_at > edge_time[base & 4095] + 0.0005
                                        && flush_at < edge_time[base & 4095] + period_of(old_nb) + 0.0005)) begin
            fail("bench drive timing", $sformatf("flush edge at %0.3f ns is no edge of the old clock's schedule", flush_at));
            return;
        end

        values[0] = 0;
        for (int q = 1; q < 6; q++) begin
            values[q] = hist_amp[(flush_edge - q) & 255];
            if (flush_edge - q > request_step[0] && amp_driven_at(edge_time[(flush_edge - q) & 4095]) != values[q])
                fail("bench drive timing", $sformatf("mod_amp at the old edge %0.3f ns is not the amplitude recorded for it",
                     edge_time[(flush_edge - q) & 4095]));
        end
        for (int q = 0; q < 6; q++) begin
            hist_amp[(base + first - 1 - q) & 255]   = values[q];
            hist_phase[(base + first - 1 - q) & 255] = 0;
            hist_valid[(base + first - 1 - q) & 255] = 0;
        end
        note($sformatf("filter history at the first new sample: %0d edges of the old clock after the request, the last the flush at %0.3f ns",
             old_count, flush_at));
    endtask

    // -----------------------------------------------------------------------
    // Checks of one burst from the output log
    // -----------------------------------------------------------------------

    // The tags driven while the bench followed one clock form an interval.
    // Interval 0 is the stream before the burst (the chirp of a measurement),
    // interval k the stream after change k. On the edges of its own clock an
    // interval's valid samples must follow each other, none may appear once
    // tx_valid has fallen after it, nor after a later interval has appeared.
    task automatic check_burst(int kind, int count, bit before_nb, string where, output int worst);
        int  low [0:8];
        int  high [0:8];
        bit  on_nb [0:8];
        bit  started [0:8];
        bit  ended [0:8];
        bit  counted [0:8];
        int  last_tag [0:8];
        int  first_entry [0:8];
        int  newest = -1;
        int  interval;
        int  sample;
        int  first;
        int  resume;
        int  expected;
        bit  fell;
        real sample_edge;
        real delay;
        real limit;
        real gap;
        real gap_low;
        real gap_high;
        string direction;

        worst = 0;
        low[0]   = FIRST_TAG;
        high[0]  = request_tag[0];
        on_nb[0] = before_nb;
        for (int i = 0; i < count; i++) begin
            low[i + 1]   = request_tag[i] + 1;
            high[i + 1]  = (i + 1 < count) ? request_tag[i + 1] : 'h7FFF;
            on_nb[i + 1] = request_to_nb[i];
        end
        for (int k = 0; k <= count; k++) begin
            started[k]     = 0;
            ended[k]       = 0;
            counted[k]     = 0;
            last_tag[k]    = 0;
            first_entry[k] = -1;
        end

        for (int e = 0; e < change_log_count; e++) begin
            if (kind == BURST_BELOW && change_log_time[e] > request_actual[0])
                break;
            if (!change_log_valid[e]) begin
                for (int k = 0; k <= count; k++)
                    if (started[k])
                        ended[k] = 1;
                continue;
            end
            sample   = change_log_phase[e];
            interval = -1;
            for (int k = 0; k <= count; k++)
                if (sample >= low[k] && sample <= high[k])
                    interval = k;
            if (interval < 0 && kind == BURST_MEASURE)
                interval = 0;
            if (interval < 0) begin
                fail("sample on tx", $sformatf("%s: valid tx_phase %h is no sample of this burst", where, sample));
                continue;
            end
            if (interval < newest)
                fail("no old sample after a newer one", $sformatf("%s: sample %h of interval %0d after one of interval %0d at %0.3f ns",
                     where, sample, interval, newest, change_log_time[e]));
            if (ended[interval])
                fail("no old sample after a rate change", $sformatf("%s: sample %h valid again after tx_valid fell, at %0.3f ns",
                     where, sample, change_log_time[e]));
            if (change_log_nb[e] == on_nb[interval] && !(kind == BURST_MEASURE && interval == 0)) begin
                if (counted[interval] && sample != last_tag[interval] + 1)
                    fail("no sample taken twice or lost", $sformatf("%s: %s edge at %0.3f ns shows sample %h after %h",
                         where, on_nb[interval] ? "clk_nb" : "clk_wb", change_log_time[e], sample, last_tag[interval]));
                counted[interval]  = 1;
                last_tag[interval] = sample;
                if (first_entry[interval] < 0)
                    first_entry[interval] = e;
            end
            started[interval] = 1;
            if (interval > newest)
                newest = interval;
        end

        if (kind == BURST_BELOW)
            return;

        for (int i = 0; i < count; i++) begin
            direction = request_to_nb[i] ? "wb->nb" : "nb->wb";
            first = first_entry[i + 1];
            if (first < 0 && started[i + 1])
                fail("sample on tx", $sformatf("%s change %0d %s: samples of this change valid only on edges of the other clock",
                     where, i + 1, direction));
            if (first < 0) begin
                if (i == count - 1)
                    fail("rate resume", $sformatf("%s change %0d %s: tx_valid did not return", where, i + 1, direction));
                else if (request_gap[i + 1] >= 400.0)
                    fail("rate resume", $sformatf("%s change %0d %s: tx_valid did not return within %0.3f ns",
                         where, i + 1, direction, request_gap[i + 1]));
                continue;
            end

            if (request_valid[i]) begin
                fell = 0;
                for (int e = 0; e < first; e++)
                    if (change_log_time[e] > request_actual[i] && !change_log_valid[e])
                        fell = 1;
                if (!fell)
                    fail("tx_valid drops on a rate change", $sformatf("%s change %0d %s: tx_valid never fell", where, i + 1, direction));
            end

            sample = first_new_edge(change_log_phase[first], i);
            if (sample < 1 || (i + 1 < count && request_edge[i] + sample > request_edge[i + 1])) begin
                fail("first new sample", $sformatf("%s change %0d %s: first valid sample %h is not one driven on the new clock",
                     where, i + 1, direction, change_log_phase[first]));
                continue;
            end
            sample_edge = edge_time[(request_edge[i] + sample) & 4095];
            delay    = sample_edge - request_actual[i];

            // From a valid stream the flush is the first edge of the old
            // clock to read tx_valid 0, and the new gate must open between
            // 2.5 and 3.5 new periods after the old one closes.
            gap = -1.0;
            if (request_valid[i]) begin
                for (int e = 0; e < first && gap < 0.0; e++)
                    if (change_log_time[e] > request_actual[i] && change_log_nb[e] != request_to_nb[i] && !change_log_valid[e])
                        gap = sample_edge - change_log_time[e];
                gap_low  = 0.5 * period_of(!request_to_nb[i]) + 2.5 * period_of(request_to_nb[i]) - 0.001;
                gap_high = 0.5 * period_of(!request_to_nb[i]) + 3.5 * period_of(request_to_nb[i]) + allowance(1) + 0.001;
                if (gap < gap_low || gap > gap_high)
                    fail("gap of the core clock", $sformatf("%s change %0d %s: first new edge %0.3f ns after the flush edge, specified %0.3f to %0.3f ns",
                         where, i + 1, direction, gap, gap_low, gap_high));
            end
            limit    = request_valid[i] ? settled_limit(request_to_nb[i]) : burst_limit(request_to_nb[i]);
            resume   = int'($floor((change_log_time[first] - sample_edge) / period_of(request_to_nb[i]) + 0.5)) + 1;
            expected = resume_specified(request_to_nb[i]);
            if (gap >= 0.0)
                note($sformatf("%s change %0d %s: first new sample on new edge %0d, %0.3f ns after the request (limit %0.3f) and %0.3f ns after the flush edge, resume %0d cycles (%0d specified)",
                     where, i + 1, direction, sample, delay, limit, gap, resume, expected));
            else
                note($sformatf("%s change %0d %s: first new sample on new edge %0d, %0.3f ns after the request (limit %0.3f), resume %0d cycles (%0d specified)",
                     where, i + 1, direction, sample, delay, limit, resume, expected));
            if (delay > limit)
                fail("first new sample in time", $sformatf("%s change %0d %s: %0.3f ns after the request, limit %0.3f ns",
                     where, i + 1, direction, delay, limit));
            if (resume > 16)
                fail("resume cycles", $sformatf("%s change %0d %s: %0d cycles, above 16", where, i + 1, direction, resume));
            else if (resume != expected)
                fail("resume cycles", $sformatf("%s change %0d %s: %0d cycles, %0d specified", where, i + 1, direction, resume, expected));
            if (resume > worst)
                worst = resume;
        end
    endtask

    // -----------------------------------------------------------------------
    // One burst of rate changes
    // -----------------------------------------------------------------------

    task automatic change_burst(string where, int kind, int count, int steady, int spacing [0:3], int offset,
                                output int worst);
        bit  before_nb = follow_nb;
        bit  quiet     = (kind != BURST_OUTSIDE || count > 1);
        int  checked_before = model_checked;
        bit  final_nb;
        int  last_edge;
        int  previous;
        int  settle;
        real window_start;
        real window;
        real limit;
        logic [31:0] status;
        logic [31:0] wb_stored;
        logic [31:0] nb_stored;

        if (kind == BURST_MEASURE) begin
            fb_mode  = FB_IDLE;
            model_on = 0;
            reg_read(A_CORR_WB, wb_stored);
            reg_read(A_CORR_NB, nb_stored);
            reg_write(A_CMD, CMD_START_MEASURE);
            reg_check(A_STATUS, ST_BUSY, ST_BUSY, {where, ": measurement running"});
        end

        wait_edges(steady - 8);
        if (quiet) begin
            quiet_from = edge_count + 1;
            quiet_to   = 1 << 30;
        end
        change_log_count = 0;
        change_log_on    = 1;
        drive_count      = 0;
        drive_log_on     = 1;
        wait_edges(8);

        // request times
        burst_below   = (kind == BURST_BELOW);
        burst_rebuild = !quiet;
        window_start  = (follow_nb ? nb_next_rise : wb_next_rise) + step_span[follow_nb];
        window        = period_of(follow_nb) - step_span[follow_nb] - 0.020;
        for (int i = 0; i < count; i++) begin
            request_to_nb[i] = (i % 2 == 0) ? !before_nb : before_nb;
            request_gap[i]   = spacing[i] / 1000.0;
        end
        request_time[0] = window_start + window * offset / 1000000.0;
        request_next    = 0;
        request_count   = count;
        wait (request_next == request_count);
        wait (!handover_pending);
        request_count = 0;
        request_next  = 0;

        final_nb  = request_to_nb[count - 1];
        last_edge = request_edge[count - 1];
        limit     = burst_limit(final_nb);
        if (quiet)
            quiet_to = last_edge + int'($ceil(limit / period_of(final_nb))) + 2;

        if (kind == BURST_BELOW) begin
            // final side
            settle = last_edge + int'($ceil(limit / period_of(final_nb))) + 20;
            while (edge_count < settle)
                wait_edges(1);
            model_on   = 1;
            model_wake = 0;
            model_hold = 0;
            previous   = -1;
            for (int i = 0; i < 40; i++) begin
                wait_edges(1);
                if (tx_valid !== 1'b1)
                    fail("rate_nb stable", $sformatf("%s: tx_valid %b %0d edges after the last change", where, tx_valid,
                         edge_count - last_edge));
                else if (previous >= 0 && tx_phase != previous + 1)
                    fail("rate_nb stable", $sformatf("%s: sample %h after %h %0d edges after the last change", where,
                         tx_phase, previous, edge_count - last_edge));
                previous = tx_phase;
            end
        end else if (kind == BURST_MEASURE) begin
            fork
                wait_edges(int'($ceil(limit / period_of(final_nb))) + 56);
                begin
                    wait_irq(IRQ_DONE | IRQ_ABORTED, 20000, status);
                    if (status[2:0] != (IRQ_ABORTED | IRQ_RATE_ABORT))
                        fail("rate change during a measurement", $sformatf("%s: IRQ_STATUS %h, expected ABORTED and RATE_ABORT", where, status));
                    if (ahb_irq !== 1'b1)
                        fail("rate change during a measurement", $sformatf("%s: ahb_irq %b with IRQ_ENABLE 7", where, ahb_irq));
                    reg_check(A_STATUS, final_nb ? ST_RATE_NB : 0, ST_BUSY | ST_RATE_NB, {where, ": status after the abort"});
                    reg_check(A_CORR_WB, wb_stored, 32'hFFFF_FFFF, {where, ": stored set after the abort"});
                    reg_check(A_CORR_NB, nb_stored, 32'hFFFF_FFFF, {where, ": stored set after the abort"});
                    check_results_zero({where, ", an aborted measurement"});
                    clear_irq();
                end
            join
        end else begin
            wait_edges(int'($ceil(limit / period_of(final_nb))) + 56);
        end
        change_log_on = 0;
        drive_log_on  = 0;

        check_burst(kind, count, before_nb, where, worst);
        note($sformatf("%s: %0d words compared with the bench model, %0d output samples logged", where,
             model_checked - checked_before, change_log_count));
        reg_check(A_IRQ_STATUS, 0, 32'h7, {where, ": IRQ_STATUS after the burst"});
        reg_check(A_STATUS, final_nb ? ST_RATE_NB : 0, ST_BUSY | ST_RATE_NB, {where, ": rate in force"});
    endtask

    // -----------------------------------------------------------------------
    // One seed
    // -----------------------------------------------------------------------

    // A phase at which a drive or step end of one clock meets a rising edge
    // of the other is moved by 5 ps. Phases repeat every 4.34 ns against
    // clk_wb's edges.
    function automatic int clear_phase(int phase);
        int offsets [4];
        bit moved = 1;
        offsets[0] = int'(mod_offset[0] * 1000.0 + 0.5);
        offsets[1] = int'(step_span[0] * 1000.0 + 0.5);
        offsets[2] = 4340 * 4 - int'(mod_offset[1] * 1000.0 + 0.5);
        offsets[3] = 4340 * 4 - int'(step_span[1] * 1000.0 + 0.5);
        while (moved) begin
            moved = 0;
            foreach (offsets[i])
                if ((phase - offsets[i] + 4340 * 8 + 2) % 4340 <= 4) begin
                    phase = (phase + 5) % 13020;
                    moved = 1;
                end
        end
        return phase;
    endfunction

    // Signed distance to a clk_wb edge
    function automatic int edge_distance(int phase);
        int remainder = phase % 4340;
        return remainder > 2170 ? remainder - 4340 : remainder;
    endfunction

    task automatic reset_and_phase(int phase);
        model_on = 0;
        fb_mode  = FB_IDLE;
        modem_restart(MODEM_IDLE, 0);
        quiet_from = 1;
        quiet_to   = 0;

        core_rst_n  = 1'b0;
        hresetn     = 1'b0;
        rate_nb     = 1'b0;
        follow_nb   = 1'b0;
        nb_shift_ps = (phase - nb_phase_ps + 13020) % 13020;
        #200.0;
        nb_phase_ps = phase;
        core_rst_n  = 1'b1;
        bus.align();
        hresetn = 1'b1;
        wait_core_ready(5000);

        bank_defaults();
        model_defaults();
        set_wb_tau  = 0;
        set_wb_beta = 0;
        set_nb_tau  = 0;
        set_nb_beta = 0;
    endtask

    task automatic rate_seed(int seed);
        int  misses = fail_count;
        bit  near   = (seed % 2) == 0;
        int  phase;
        int  wb_tau;
        int  wb_beta;
        int  nb_tau;
        int  nb_beta;
        int  a [0:M];
        int  b [0:M];
        int  bursts;
        int  measure_at;
        int  below_at;
        int  kinds   [0:3];
        int  counts  [0:3];
        int  steadies [0:3];
        int  offsets [0:3];
        int  spacings [0:3][0:3];
        int  worst = 0;
        int  burst_worst;
        int  changes = 0;
        int  closest = 0;
        int  closest_below = 0;
        bit  side_nb = 0;
        string text;
        string phase_kind;

        draw_state = 64'(seed) * 64'hD1B5_4A32_D192_ED03;

        // clocks and sets
        // one draw a statement, since the order of calls within an
        // expression differs between simulators
        if (near) begin
            phase = 2170 * draw(6);
            phase = (phase + draw_between(-50, 50) + 13020) % 13020;
        end else
            phase = clear_phase(draw(13020));
        wb_tau  = draw_between(-2048, 2047);
        wb_beta = draw(256);
        nb_tau  = draw_between(-2048, 2047);
        nb_beta = draw(256);
        for (int k = 0; k <= M; k++) begin
            a[k] = (k == M) ? draw_between(640, 1200) : draw_between(-160, 160);
            b[k] = draw_between(-512, 511);
        end

        // bursts
        bursts     = 3;
        measure_at = -1;
        below_at   = -1;
        if (seed % 3 == 0) begin
            bursts     = 4;
            measure_at = draw(4);
        end
        if (seed % 4 == 1)
            do
                below_at = draw(bursts);
            while (below_at == measure_at);
        for (int i = 0; i < bursts; i++) begin
            kinds[i] = (i == measure_at) ? BURST_MEASURE : (i == below_at) ? BURST_BELOW : BURST_OUTSIDE;
            counts[i]   = (kinds[i] == BURST_MEASURE) ? 1 : (kinds[i] == BURST_BELOW) ? draw_between(2, 4) : draw_between(1, 4);
            steadies[i] = (kinds[i] == BURST_MEASURE) ? draw_between(30, 300) : draw_between(40, 140);
            offsets[i]  = draw(1000000);
            spacings[i][0] = 0;
            for (int k = 1; k < 4; k++) begin
                case (kinds[i] == BURST_BELOW ? 4 : draw(4))
                    0, 1:    spacings[i][k] = draw_between(SPACING_MIN_PS, 139999);
                    2:       spacings[i][k] = draw_between(140000, 399999);
                    3:       spacings[i][k] = draw_between(400000, 800000);
                    default: spacings[i][k] = draw_between(4000, SPACING_MIN_PS - 1);
                endcase
            end
        end

        phase_kind = near ? "near a coincidence" : "uniform";
        note($sformatf("seed %0d: clk_nb phase %0d ps (%s), rising edges %0d ps and falling edges %0d ps from the nearest clk_wb edge",
             seed, phase, phase_kind, edge_distance(phase), edge_distance(phase + 6510)));
        note($sformatf("seed %0d: wideband set tau %0d beta %0d, narrowband set tau %0d beta %0d, a %0d %0d %0d %0d %0d, b %0d %0d %0d %0d %0d",
             seed, wb_tau, wb_beta, nb_tau, nb_beta, a[0], a[1], a[2], a[3], a[4], b[0], b[1], b[2], b[3], b[4]));

        reset_and_phase(phase);
        write_coefficients(a, b);
        reg_write(A_CORR_WB_SET, corr_word(wb_tau, wb_beta));
        reg_write(A_CORR_NB_SET, corr_word(nb_tau, nb_beta));
        reg_write(A_CHIRP, 0);
        reg_write(A_IRQ_ENABLE, 7);
        commit(1);
        reg_check(A_CORR_WB, corr_word(wb_tau, wb_beta), 32'hFFFF_FFFF, "stored set");
        reg_check(A_CORR_NB, corr_word(nb_tau, nb_beta), 32'hFFFF_FFFF, "stored set");
        modem_restart(MODEM_TAG, FIRST_TAG);
        model_on   = 1;
        model_wake = 0;
        model_hold = 40;

        for (int i = 0; i < bursts; i++) begin
            text = side_nb ? "nb" : "wb";
            for (int k = 0; k < counts[i]; k++)
                text = {text, ((k % 2 == 0) != side_nb) ? "->nb" : "->wb"};
            text = {text, $sformatf(", first after %0d edges", steadies[i])};
            for (int k = 1; k < counts[i]; k++) begin
                if (k == 1)
                    text = {text, ", spacing"};
                text = {text, $sformatf(" %0.3f", spacings[i][k] / 1000.0)};
                if (kinds[i] == BURST_BELOW && (closest_below == 0 || spacings[i][k] < closest_below))
                    closest_below = spacings[i][k];
                if (kinds[i] != BURST_BELOW && (closest == 0 || spacings[i][k] < closest))
                    closest = spacings[i][k];
            end
            if (counts[i] > 1)
                text = {text, " ns"};
            if (kinds[i] == BURST_MEASURE)
                text = {"during START_MEASURE, ", text};
            else if (kinds[i] == BURST_BELOW)
                text = {"below the minimum spacing, ", text};
            note($sformatf("seed %0d burst %0d: %s", seed, i + 1, text));
            change_burst($sformatf("seed %0d burst %0d", seed, i + 1), kinds[i], counts[i], steadies[i], spacings[i], offsets[i],
                         burst_worst);
            if (burst_worst > worst)
                worst = burst_worst;
            changes += counts[i];
            if (counts[i] % 2 == 1)
                side_nb = !side_nb;
        end

        model_on = 0;
        reg_check(A_CORR_WB, corr_word(wb_tau, wb_beta), 32'hFFFF_FFFF, "stored set after the rate changes");
        reg_check(A_CORR_NB, corr_word(nb_tau, nb_beta), 32'hFFFF_FFFF, "stored set after the rate changes");
        reg_check(A_STATUS, side_nb ? ST_RATE_NB : 0, ST_BUSY | ST_RATE_NB, "rate in force after the rate changes");
        #1;
        if (worst > run_worst)
            run_worst = worst;
        $display("SEED %0d resume_cycles %0d changes %0d phase_ps %0d closest_spacing_ps %0d below_spacing_ps %0d",
                 seed, worst, changes, phase, closest, closest_below);
        if (fail_count == misses)
            $display("SEED %0d PASS", seed);
        else
            $display("SEED %0d FAIL %0d misses", seed, fail_count - misses);
    endtask

    task automatic run_rate_random();
        int first_seed = 1;
        int seeds      = 1;
        if (!$value$plusargs("seed=%d", first_seed))
            fail("plusargs", "rate_random needs +seed=S");
        void'($value$plusargs("seeds=%d", seeds));
        if ($value$plusargs("mux_allowance_ns=%f", mux_allowance))
            note($sformatf("allowance for the mux's own delays %0.3f ns", mux_allowance));
        if (wb_period < 8.6795 || wb_period > 8.6805) begin
            fail("plusargs", $sformatf("rate_random draws its phases for clk_wb at 8.680 ns, not %0.3f ns", wb_period));
            return;
        end
        for (int seed = first_seed; seed < first_seed + seeds; seed++)
            rate_seed(seed);
        $display("FIGURE resume_cycles %0d", run_worst);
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

    // Compares the outputs logged after edge e with the bench model under
    // taps a, every b_k 0 and the wideband set tau, beta. The model's own
    // configuration is put back afterwards.
    task automatic output_matches(int e, int a [0:M], int tau, int beta, output bit same);
        int saved_a [0:M];
        int saved_b [0:M];
        int saved_tau;
        int saved_beta;
        bit valid;
        int phase;
        int env;
        int rounded;

        saved_a    = model_a;
        saved_b    = model_b;
        saved_tau  = set_wb_tau;
        saved_beta = set_wb_beta;
        model_a = a;
        foreach (model_b[k])
            model_b[k] = 0;
        set_wb_tau  = tau;
        set_wb_beta = beta;
        model_output(e, valid, phase, env, rounded);
        same = out_valid[e & 255] == valid && out_phase[e & 255] == (phase & 'hFFFF) && out_env[e & 255] == (env & 'hFFF);
        model_a     = saved_a;
        model_b     = saved_b;
        set_wb_tau  = saved_tau;
        set_wb_beta = saved_beta;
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
                // hresetn rises at the AHB drive point with +port_timing
                #(offset * 20.0 + (port_timing ? 0.0 : 4.0));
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
    // Core reset sweep
    // =======================================================================

    localparam int SWEEP_READ   = 0;
    localparam int SWEEP_MEMORY = 1;
    localparam int SWEEP_CMD    = 2;
    localparam int SWEEP_WORD   = A_BANK0 + 4 * 45;

    localparam logic [31:0] SWEEP_STATUS_MASK = ST_BUSY | ST_RATE_NB | ST_LATCHED_NB | ST_CORE_READY | ST_CLIPPED;

    task automatic sweep_transfer(int kind, logic [31:0] value, output int resp, output logic [31:0] rdata);
        case (kind)
            SWEEP_READ:   ahb_transfer(0, A_STATUS, 32'd0, 2, rdata, resp);
            SWEEP_MEMORY: ahb_transfer(1, SWEEP_WORD, value, 2, rdata, resp);
            default:      ahb_transfer(1, A_CMD, CMD_COMMIT | CMD_LOAD_CORR, 2, rdata, resp);
        endcase
    endtask

    // Fails on a response other than OKAY or a value other than the one
    // expected under mask, naming the step in the detail.
    task automatic read_expect(int address, logic [31:0] expected, logic [31:0] mask, string check, string where);
        logic [31:0] data;
        int resp;
        ahb_transfer(0, address, 32'd0, 2, data, resp);
        if (resp != RESP_OKAY || (data & mask) !== (expected & mask))
            fail(check, $sformatf("%s: read %h gave %h with response %0d, expected %h under mask %h",
                 where, address, data, resp, expected & mask, mask));
    endtask

    // core_rst_n falls at every quarter of a core period from the drive
    // point of one transfer into the core until a cycle after its answer, is
    // held for the specified 100 ns and released. The answer's edge follows
    // from the wait states, since the address phase has none.
    task automatic core_reset_sweep(int kind, string name);
        logic [31:0] rdata;
        logic [31:0] data;
        logic [31:0] previous;
        logic [31:0] value;
        int  answer;
        int  resp;
        int  length;
        int  points   = 0;
        int  errors   = 0;
        int  landed   = 0;
        int  quarter;
        int  quarters [4] = '{0, 0, 0, 0};
        real step     = wb_period / 4.0;
        real start;
        real asserted;
        real answer_edge;
        real usual_edge;
        real okay_margin;
        string where;

        // The hclk half takes core_rst_n at the first hclk edge after its
        // synchronizer clears, so an answer that is already in that half
        // completes OKAY up to one hclk period after the pin. On the netlist
        // the clear takes up to 5 ns more. Both checks of an OKAY allow that.
        okay_margin = 20.0 + (port_timing ? 5.0 : 0.0);

        value = 32'h0F0F_F0F0;
        sweep_transfer(kind, value, answer, rdata);
        length = bus.last_waits + 2;
        previous = value;

        for (int j = 0; j * step <= (length + 1) * 20.0; j++) begin
            value = {4'h6, 12'(j), 4'h9, 12'(~j)};
            where = $sformatf("%s, core_rst_n %0.2f ns after the drive point", name, j * step);
            bus.align();
            start = $realtime;
            fork
                sweep_transfer(kind, value, answer, rdata);
                begin
                    #(j * step);
                    core_rst_n = 1'b0;
                    asserted   = $realtime;
                    quarter    = int'($floor((asserted - wb_last_rise) / wb_period * 4.0));
                    #100.0;
                    core_rst_n = 1'b1;
                end
            join
            points++;
            quarters[quarter < 0 ? 0 : quarter > 3 ? 3 : quarter]++;

            // response and its edge
            answer_edge = start - bus.drive_offset + 20.0 * (1 + bus.last_waits);
            usual_edge  = start - bus.drive_offset + 20.0 * (length - 1);
            if (answer != RESP_OKAY && answer != RESP_ERROR)
                fail("transfer under core reset", $sformatf("%s: response %0d", where, answer));
            if (bus.address_waits != 0)
                fail("transfer under core reset", $sformatf("%s: %0d address wait states", where, bus.address_waits));
            if (answer == RESP_OKAY && answer_edge > asserted + okay_margin)
                fail("transfer under core reset", $sformatf("%s: OKAY at the hclk edge %0.2f ns after core_rst_n fell",
                     where, answer_edge - asserted));
            if (answer == RESP_ERROR && (answer_edge < asserted || answer_edge > asserted + 60.0 + okay_margin - 20.0))
                fail("transfer under core reset", $sformatf("%s: ERROR at the hclk edge %0.2f ns after core_rst_n fell, expected 0 to %0.0f ns",
                     where, answer_edge - asserted, 60.0 + okay_margin - 20.0));
            if (asserted + okay_margin < usual_edge - 20.0 && answer != RESP_ERROR)
                fail("transfer under core reset", $sformatf("%s: response %0d to a reset a cycle before the usual answer, expected ERROR",
                     where, answer));
            if (asserted > usual_edge + 20.0 && answer != RESP_OKAY)
                fail("transfer under core reset", $sformatf("%s: response %0d to a reset a cycle after the usual answer, expected OKAY",
                     where, answer));
            if (kind == SWEEP_READ && answer == RESP_OKAY && (rdata & SWEEP_STATUS_MASK) !== ST_CORE_READY)
                fail("transfer under core reset", $sformatf("%s: STATUS read OKAY with %h", where, rdata));
            if (answer == RESP_ERROR)
                errors++;

            // the resend, then the state that it leaves
            wait_core_ready(5000);
            read_expect(A_STATUS, ST_CORE_READY, SWEEP_STATUS_MASK, "status after the resend", where);
            read_expect(A_CFG_STATUS, 1, 1, "SYNCED after the resend", where);
            read_expect(A_IRQ_STATUS, 0, 32'h7, "no event after core reset", where);
            if (kind == SWEEP_CMD) begin
                read_expect(A_CORR_WB, 0, 32'hFFFF_FFFF, "stored sets after core reset", where);
                read_expect(A_CORR_NB, 0, 32'hFFFF_FFFF, "stored sets after core reset", where);
            end
            if (kind == SWEEP_MEMORY) begin
                ahb_transfer(0, SWEEP_WORD, 32'd0, 2, data, resp);
                if (resp != RESP_OKAY)
                    fail("write under core reset", $sformatf("%s: read back: response %0d", where, resp));
                else if (answer == RESP_OKAY && data !== value)
                    fail("write under core reset", $sformatf("%s: OKAY but the word holds %h, expected %h", where, data, value));
                else if (data !== value && data !== previous)
                    fail("write under core reset", $sformatf("%s: the word holds %h, neither the old %h nor the new %h",
                         where, data, previous, value));
                if (resp == RESP_OKAY && answer == RESP_ERROR && data === value)
                    landed++;
                if (resp == RESP_OKAY)
                    previous = data;
            end
        end

        if (quarters[0] == 0 || quarters[1] == 0 || quarters[2] == 0 || quarters[3] == 0)
            fail("core reset sweep", $sformatf("%s: assertions by quarter of the core period %0d %0d %0d %0d, expected some in each",
                 name, quarters[0], quarters[1], quarters[2], quarters[3]));
        note($sformatf("core reset sweep, %s: %0d hclk cycles undisturbed, %0d points, %0d ERROR, %0d OKAY, by quarter of the core period %0d %0d %0d %0d%s",
             name, length, points, errors, points - errors, quarters[0], quarters[1], quarters[2], quarters[3],
             kind == SWEEP_MEMORY ? $sformatf(", %0d writes answered ERROR that landed whole", landed) : ""));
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

        // reset swept in quarter core periods over a core register read, a
        // memory write and COMMIT with LOAD_CORR, whose staged sets must not
        // survive the reset
        modem_restart(MODEM_CONST, 'h2000);
        const_amp = 2000;
        bound_env = 1001;
        wait_edges(40);
        bound_on = 1;
        core_reset_sweep(SWEEP_READ, "STATUS read");
        core_reset_sweep(SWEEP_MEMORY, "u_bank0 write");
        reg_write(A_CORR_WB_SET, corr_word(321, 17));
        reg_write(A_CORR_NB_SET, corr_word(-123, 45));
        core_reset_sweep(SWEEP_CMD, "COMMIT with LOAD_CORR");
        reg_write(A_CORR_WB_SET, 0);
        reg_write(A_CORR_NB_SET, 0);
        set_wb_tau  = 0;
        set_wb_beta = 0;
        set_nb_tau  = 0;
        set_nb_beta = 0;
        bound_on = 0;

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

    // RES_INBAND, RES_ADJ, RES_SPUR, RES_SPUR_BIN and RUN_COUNT read 0 after core_rst_n.
    task automatic check_results_zero(string where);
        int results [5] = '{A_RES_INBAND, A_RES_ADJ, A_RES_SPUR, A_RES_SPUR_BIN, A_RUN_COUNT};
        foreach (results[i])
            reg_check(results[i], 0, 32'hFFFF_FFFF, {"result register ", where});
    endtask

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
        reg_check(A_REVISION,   REVISION_VALUE, 32'hFFFF_FFFF, {"REVISION ", where});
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

    // A transfer that starts as hresetn rises, 1 ns after an hclk edge, is
    // served at once: its address phase is taken by the next edge, it ends
    // OKAY, and a local register answers with no wait state.
    task automatic first_cycle_access(bit write, int address, logic [31:0] wdata, logic [31:0] expected, string what);
        logic [31:0] rdata;
        int  resp;
        bit  local_register = address < A_CMD;
        string bus_kind = shared_bus ? "ahb_hready held high" : "ahb_hready following ahb_hreadyout";
        bus.align();
        host_reset_pulse();
        ahb_transfer(write, address, wdata, 2, rdata, resp);
        if (resp != RESP_OKAY || bus.address_waits != 0 || (local_register && bus.last_waits != 0))
            fail("first cycle after host reset", $sformatf("%s, %s %h: response %0d after %0d address and %0d data wait states, expected OKAY%s",
                 bus_kind, what, address, resp, bus.address_waits, bus.last_waits, local_register ? " at once" : ""));
        else if (!write && rdata !== expected)
            fail("first cycle after host reset", $sformatf("%s, %s %h: read %h, expected %h", bus_kind, what, address, rdata, expected));
    endtask

    task automatic first_cycle_accesses(bit shared, logic [31:0] stored_wb);
        shared_bus = shared;
        first_cycle_access(1, A_SETTLE, 32'h1234, 0, "local write");
        reg_check(A_SETTLE, 32'h1234, 32'hFFFF_FFFF, "local write in the first cycle after host reset");
        first_cycle_access(0, A_SETTLE, 0, 64, "local read");
        first_cycle_access(0, A_CORR_WB, 0, stored_wb, "core read");
        shared_bus = 0;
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
        #(port_timing ? 0.0 : 7.0);
        host_reset_pulse();
        reg_check(A_ID, 32'h5458_4341, 32'hFFFF_FFFF, "ID read in the first cycle after host reset");
        reg_check(A_CORR_WB, corr_word(-300, 90), 32'hFFFF_FFFF, "core read right after host reset");
        check_local_reset_values("after host reset");
        reg_check(A_CFG_STATUS, 0, 1, "SYNCED after host reset");
        reg_check(A_IRQ_STATUS, 0, 32'hFFFF_FFFF, "IRQ_STATUS after host reset");
        if (ahb_irq !== 1'b0)
            fail("ahb_irq after host reset", $sformatf("ahb_irq %b", ahb_irq));
        bank_defaults();
        reg_check(A_CORR_NB, corr_word(600, 30), 32'hFFFF_FFFF, "stored set kept over host reset");
        reg_check(A_STATUS, ST_CORE_READY, 32'hF, "status kept over host reset");
        wait_edges(500);

        // transfers in the first cycle after hresetn, on both kinds of bus
        first_cycle_accesses(0, corr_word(-300, 90));
        first_cycle_accesses(1, corr_word(-300, 90));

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

        clear_held_resets();
        model_on = 0;

        commit_cut_sweep();
    endtask

    // hresetn alone while CLEAR_CLIP stays in the bridge's request words and
    // both request toggles are 1 (the design review record, release 1.4,
    // R13). Each pass starts from hresetn, so the toggles start at 0, makes
    // three bridge requests with CMD last, and lets clamped words set CLIPPED
    // with no request after it. hresetn then falls alone, an eighth of a core
    // period later in each pass. Odd passes add COMMIT to CMD, so a strobe
    // opened by the reset would also reload the shadows from the bank, which
    // hresetn has just put back to its reset values.
    task automatic clear_held_resets();
        int sharp_a [0:M] = '{0, 0, 0, -512, 2047};
        int zero_b  [0:M] = '{0, 0, 0, 0, 0};
        logic [31:0] command;
        logic [31:0] count;
        int requests;
        string step;

        write_coefficients(sharp_a, zero_b);
        reg_write(A_CORR_WB_SET, corr_word(-2048, 0));
        commit(1);
        model_on   = 1;
        model_hold = 40;
        play_levels(1500, 1500, 1);
        wait_edges(45);

        for (int pass = 0; pass < 8; pass++) begin
            command = (pass % 2 == 0) ? CMD_CLEAR_CLIP : (CMD_COMMIT | CMD_CLEAR_CLIP);
            step    = $sformatf("hresetn with CMD %h held, %0d/8 core period after an edge", command, pass);

            bus.align();
            host_reset_pulse();
            bank_defaults();
            if (command[3])
                write_coefficients(sharp_a, zero_b);
            requests = 0;
            reg_read(A_RUN_COUNT, count);
            requests++;
            read_expect(A_STATUS, ST_CORE_READY, ST_BUSY | ST_CORE_READY, "status before hresetn with CMD held", step);
            requests++;
            post(1, A_CMD, command, 2, EXPECT_OKAY, 0, 0, "CMD before hresetn with CMD held");
            requests++;
            if (requests % 2 == 0)
                fail("bridge requests before hresetn", $sformatf("%s: %0d requests, the toggles would be 0", step, requests));

            play_counted(1500, 3500, 4, 48, 1500);
            expect_clamps(step, 1, 0);

            @(posedge clk_wb);
            #(pass * wb_period / 8.0);
            hresetn = 1'b0;
            #100.0;
            bus.align();
            hresetn = 1'b1;
            bank_defaults();

            read_expect(A_STATUS, ST_CORE_READY | ST_CLIPPED, SWEEP_STATUS_MASK, "CLIPPED kept over hresetn with CMD held", step);
            read_expect(A_RUN_COUNT, count, 32'hFFFF_FFFF, "no run after hresetn with CMD held", step);
            read_expect(A_IRQ_STATUS, 0, 32'hFFFF_FFFF, "no event after hresetn with CMD held", step);
            read_expect(A_CFG_STATUS, 0, 1, "SYNCED after hresetn with CMD held", step);
            if (ahb_irq !== 1'b0)
                fail("ahb_irq after host reset", $sformatf("%s: ahb_irq %b", step, ahb_irq));
            note($sformatf("%s: %0d bridge requests since the previous hresetn", step, requests));
        end

        // The shadows still hold the pre-emphasis, which the reset bank's
        // unit filter would not clamp with.
        play_counted(1500, 3500, 4, 48, 1500);
        expect_clamps("shadows kept over hresetn with CMD held", 1, 0);
    endtask

    localparam real COMMIT_CUT_FIRST_NS = 21.5;
    localparam int  COMMIT_CUT_POINTS   = 31;

    // COMMIT with LOAD_CORR, and hresetn swept over it from its address phase
    // in 3 ns steps. Each round writes the one of the two configurations
    // below that the core does not hold, so the stored sets and the live path
    // show whether the COMMIT was taken. The taps below M - 1 and every b_k
    // keep their reset value of 0.
    task automatic commit_cut_sweep();
        int top     [2] = '{840, 700};
        int next    [2] = '{120, 200};
        int wb_tau  [2] = '{300, -500};
        int wb_beta [2] = '{20, 40};
        int nb_tau  [2] = '{-700, 900};
        int nb_beta [2] = '{60, 10};
        int taps    [0:1][0:M];
        int unit    [0:M];
        int held = 1;
        int offered;
        int resp;
        int fall_edge;
        int misses;
        int answered = 0;
        int cut_taken = 0;
        int cut_kept = 0;
        int missed = 0;
        bit same;
        bit stored_new;
        bit stored_old;
        bit live_new;
        bit live_old;
        bit live_unit;
        logic [31:0] rdata;
        logic [31:0] wb;
        logic [31:0] nb;
        real offset;
        string where;

        foreach (taps[w, k])
            taps[w][k] = (k == M) ? top[w] : (k == M - 1) ? next[w] : 0;
        foreach (unit[k])
            unit[k] = (k == M) ? 1024 : 0;

        modem_restart(MODEM_TAG, 'h3000);
        model_on = 0;
        bus.align();
        host_reset_pulse();
        bank_defaults();
        write_cut_config(top[held], next[held], corr_word(wb_tau[held], wb_beta[held]), corr_word(nb_tau[held], nb_beta[held]));
        commit(1);

        for (int j = 0; j < COMMIT_CUT_POINTS; j++) begin
            offset  = COMMIT_CUT_FIRST_NS + 3.0 * j;
            offered = 1 - held;
            where   = $sformatf("hresetn %0.1f ns after the address phase of COMMIT with LOAD_CORR", offset);
            misses  = fail_count;

            write_cut_config(top[offered], next[offered], corr_word(wb_tau[offered], wb_beta[offered]),
                             corr_word(nb_tau[offered], nb_beta[offered]));
            bus.align();
            fork
                ahb_transfer(1, A_CMD, CMD_COMMIT | CMD_LOAD_CORR, 2, rdata, resp);
                begin
                    #(offset);
                    hresetn   = 1'b0;
                    fall_edge = edge_count;
                    #100.0;
                    bus.align();
                    hresetn = 1'b1;
                end
            join
            bank_defaults();
            if (resp != RESP_OKAY && resp != RESP_RESET)
                fail("COMMIT cut by hresetn", $sformatf("%s: response %0d", where, resp));

            // stored sets, then SYNCED
            reg_read(A_CORR_WB, wb);
            reg_read(A_CORR_NB, nb);
            stored_new = wb === corr_word(wb_tau[offered], wb_beta[offered]) && nb === corr_word(nb_tau[offered], nb_beta[offered]);
            stored_old = wb === corr_word(wb_tau[held], wb_beta[held]) && nb === corr_word(nb_tau[held], nb_beta[held]);
            if (!stored_new && !stored_old)
                fail("stored sets after COMMIT cut by hresetn", $sformatf("%s: CORR_WB %h, CORR_NB %h, expected %h, %h (taken) or %h, %h (not taken)",
                     where, wb, nb, corr_word(wb_tau[offered], wb_beta[offered]), corr_word(nb_tau[offered], nb_beta[offered]),
                     corr_word(wb_tau[held], wb_beta[held]), corr_word(nb_tau[held], nb_beta[held])));
            read_expect(A_CFG_STATUS, 0, 1, "SYNCED after COMMIT cut by hresetn", where);

            // live path, from 40 edges after the fall, up to the last edge
            // whose outputs have been logged
            wait_edges(edge_count < fall_edge + 56 ? fall_edge + 56 - edge_count : 1);
            live_new  = 1;
            live_old  = 1;
            live_unit = 1;
            for (int e = fall_edge + 40; e <= edge_count; e++) begin
                output_matches(e, taps[offered], wb_tau[offered], wb_beta[offered], same);
                live_new &= same;
                output_matches(e, taps[held], wb_tau[held], wb_beta[held], same);
                live_old &= same;
                output_matches(e, unit, 0, 0, same);
                live_unit &= same;
            end
            if (!live_new && !live_old)
                fail("live path after COMMIT cut by hresetn", $sformatf("%s: edges %0d to %0d follow neither the filter and set of the COMMIT (a_M %0d, tau %0d) nor those before it (a_M %0d, tau %0d)%s",
                     where, fall_edge + 40, edge_count, top[offered], wb_tau[offered], top[held], wb_tau[held],
                     live_unit ? ", but the reset bank's unit filter at tau 0" : ""));
            else if ((stored_new || stored_old) && live_new != stored_new)
                fail("COMMIT cut by hresetn taken whole", $sformatf("%s: the stored sets show the COMMIT %s, the live path %s",
                     where, stored_new ? "taken" : "not taken", live_new ? "taken" : "not taken"));
            if (resp == RESP_OKAY && !(stored_new && live_new))
                fail("COMMIT cut by hresetn", $sformatf("%s: answered OKAY but not taken", where));

            if (debug_on)
                note($sformatf("%s: response %0d, stored new %b old %b, live new %b old %b unit %b", where, resp, stored_new, stored_old, live_new, live_old, live_unit));

            // a missed round is followed by a COMMIT that is answered, so the
            // next round starts from a known configuration
            if (fail_count != misses) begin
                missed++;
                write_cut_config(top[offered], next[offered], corr_word(wb_tau[offered], wb_beta[offered]),
                                 corr_word(nb_tau[offered], nb_beta[offered]));
                commit(1);
                held = offered;
            end else if (stored_new) begin
                held = offered;
                if (resp == RESP_OKAY)
                    answered++;
                else
                    cut_taken++;
            end else begin
                cut_kept++;
            end
        end

        if (cut_taken == 0 || cut_kept == 0)
            fail("COMMIT cut by hresetn coverage", $sformatf("%0d rounds cut and taken, %0d cut and not taken, expected some of each",
                 cut_taken, cut_kept));
        note($sformatf("COMMIT cut by hresetn: %0d rounds, %0d answered OKAY, %0d cut and taken, %0d cut and not taken, %0d with misses",
             COMMIT_CUT_POINTS, answered, cut_taken, cut_kept, missed));
    endtask

    task automatic write_cut_config(int top, int next, logic [31:0] wb, logic [31:0] nb);
        reg_write(A_COEF_A + 4 * M, top);
        reg_write(A_COEF_A + 4 * (M - 1), next);
        reg_write(A_CORR_WB_SET, wb);
        reg_write(A_CORR_NB_SET, nb);
    endtask

    // =======================================================================
    // Run: reset_both
    // =======================================================================

    localparam real RESEND_CUT_FIRST_NS = 50.0;
    localparam int  RESEND_CUT_POINTS   = 31;

    // core_rst_n for 100 ns, then hresetn swept across the resend of the
    // committed filter that follows, in 5 ns steps from the release. A resend
    // that lands keeps that filter with SYNCED 0. One that hresetn cuts is
    // sent again after it with the reset bank, and SYNCED reads 1.
    task automatic resend_cut_sweep();
        int committed [0:M];
        int unit      [0:M];
        int start_edge;
        int first_valid;
        int lead;
        int tail;
        int misses;
        int kept = 0;
        int met = 0;
        int resent = 0;
        int missed = 0;
        bit as_committed;
        bit as_unit;
        bit same;
        real delay;
        real fell;
        real rose;
        real landed;
        logic [31:0] data;
        string where;

        foreach (committed[k]) begin
            committed[k] = (k == M) ? 700 : (k == M - 1) ? 200 : 0;
            unit[k]      = (k == M) ? 1024 : 0;
        end

        // the core reset before left both stored sets at 0
        modem_restart(MODEM_TAG, 'h5000);
        model_on    = 0;
        set_wb_tau  = 0;
        set_wb_beta = 0;

        for (int j = 0; j < RESEND_CUT_POINTS; j++) begin
            delay  = RESEND_CUT_FIRST_NS + 5.0 * j;
            where  = $sformatf("hresetn %0.0f ns after core_rst_n rose", delay);
            misses = fail_count;

            reg_write(A_COEF_A + 4 * M, committed[M]);
            reg_write(A_COEF_A + 4 * (M - 1), committed[M - 1]);
            commit(0);

            bus.align();
            core_rst_n = 1'b0;
            #100.0;
            core_rst_n = 1'b1;
            start_edge = edge_count;
            #(delay);
            hresetn = 1'b0;
            fell    = $realtime;
            #100.0;
            bus.align();
            hresetn = 1'b1;
            rose    = $realtime;
            bank_defaults();

            // a second snapshot would land within about 150 ns
            #300.0;
            read_expect(A_STATUS, ST_CORE_READY, ST_BUSY | ST_CORE_READY, "status after hresetn across the resend", where);
            reg_read(A_CFG_STATUS, data);
            wait_edges(1);

            first_valid = -1;
            for (int e = start_edge + 1; e <= edge_count && first_valid < 0; e++)
                if (out_valid[e & 255])
                    first_valid = e;

            if (first_valid < 0) begin
                fail("tx_valid after hresetn across the resend", $sformatf("%s: tx_valid still 0 %0.0f ns after hresetn rose",
                     where, $realtime - rose));
            end else begin
                // Samples before the first snapshot landed entered the filter
                // as zero, so the model is given zeros ahead of the first valid one.
                for (int q = 1; q <= 8; q++) begin
                    hist_amp[(first_valid - 12 - q) & 255]   = 0;
                    hist_phase[(first_valid - 12 - q) & 255] = 0;
                    hist_valid[(first_valid - 12 - q) & 255] = 0;
                end

                // the whole stream after the reset follows one filter
                as_committed = 1;
                as_unit      = 1;
                lead         = 0;
                tail         = 0;
                for (int e = first_valid; e <= edge_count; e++) begin
                    output_matches(e, committed, 0, 0, same);
                    as_committed &= same;
                    if (as_committed)
                        lead++;
                    output_matches(e, unit, 0, 0, same);
                    as_unit &= same;
                    tail = same ? tail + 1 : 0;
                end

                // The snapshot that opened the live path loaded core_ready at
                // the edge 13 before the first valid sample. Its answer needs
                // two hclk periods at least to reach the hclk half.
                landed = edge_time[(first_valid - 13) & 4095];
                if (landed < rose && fell < landed + 40.0)
                    met++;
                if (as_committed) begin
                    if (data[0] !== 1'b0)
                        fail("SYNCED after hresetn across the resend", $sformatf("%s: the committed filter stayed, SYNCED %b, expected 0",
                             where, data[0]));
                    kept++;
                end else if (as_unit) begin
                    if (data[0] !== 1'b1)
                        fail("SYNCED after hresetn across the resend", $sformatf("%s: the reset filter from the first valid sample, SYNCED %b, expected 1",
                             where, data[0]));
                    if (landed < rose)
                        fail("reset filter only from a snapshot after hresetn", $sformatf("%s: the reset filter came from a snapshot that landed %0.1f ns before hresetn rose",
                             where, rose - landed));
                    resent++;
                end else begin
                    fail("live path after hresetn across the resend", $sformatf("%s: of the %0d samples from edge %0d, the first %0d follow the committed filter and the last %0d the reset filter, expected one filter throughout (SYNCED %b)",
                         where, edge_count - first_valid + 1, first_valid, lead, tail, data[0]));
                end
                if (debug_on)
                    note($sformatf("%s: snapshot landed %0.1f ns after hresetn fell, committed %b unit %b SYNCED %b",
                         where, landed - fell, as_committed, as_unit, data[0]));
            end
            if (fail_count != misses)
                missed++;
        end

        if (met == 0 || kept == 0 || resent == 0)
            fail("hresetn across the resend coverage", $sformatf("%0d rounds with hresetn before the answer of a landed snapshot, %0d kept the resent filter, %0d sent the reset bank, expected some of each",
                 met, kept, resent));
        note($sformatf("hresetn across the resend: %0d rounds, %0d with hresetn before the answer of a landed snapshot, %0d kept the resent filter, %0d sent the reset bank, %0d with misses",
             RESEND_CUT_POINTS, met, kept, resent, missed));
    endtask

    task automatic run_reset_both();
        int a [0:M];
        int b [0:M];
        int results [5] = '{A_RES_INBAND, A_RES_ADJ, A_RES_SPUR, A_RES_SPUR_BIN, A_RUN_COUNT};
        logic [31:0] kept [5];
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

        // both resets at the minimum length, hresetn released just after an
        // hclk edge as the fabric releases it
        model_on   = 0;
        fb_mode    = FB_IDLE;
        core_rst_n = 1'b0;
        hresetn    = 1'b0;
        #100.0;
        core_rst_n = 1'b1;
        bus.align();
        hresetn    = 1'b1;
        reg_check(A_SETTLE, 64, 32'hFFFF_FFFF, "local read in the first cycle after both resets");

        // a local write waits while the configuration is resent, then lands
        reg_write(A_SETTLE, 32'h1234);
        note($sformatf("local write after both resets: %0d wait states", bus.last_waits));
        reg_check(A_SETTLE, 32'h1234, 32'hFFFF_FFFF, "local write during the resend after both resets");
        reg_write(A_SETTLE, 64);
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
        load_twiddles(0);
        reg_write(A_BAND_INB, 32'h0010_0000);
        reg_write(A_BAND_ADJL, 32'h01FF_01F0);
        commit(0);
        reg_write(A_IRQ_ENABLE, 7);
        reg_write(A_CMD, CMD_START_MEASURE);
        wait_irq(IRQ_DONE | IRQ_ABORTED, 100000, status);
        if (status[2:0] != IRQ_DONE)
            fail("measure after both resets", $sformatf("IRQ_STATUS %h", status));
        reg_check(A_RUN_COUNT, 32'h0001_0001, 32'hFFFF_FFFF, "measure after both resets");
        clear_irq();
        fb_mode = FB_IDLE;

        // result registers kept over hresetn alone, cleared by core_rst_n
        foreach (results[i])
            reg_read(results[i], kept[i]);
        note($sformatf("results before the single resets: %h %h %h %h %h", kept[0], kept[1], kept[2], kept[3], kept[4]));
        bus.align();
        host_reset_pulse();
        foreach (results[i])
            reg_check(results[i], kept[i], 32'hFFFF_FFFF, "result register kept over host reset");
        core_rst_n = 1'b0;
        #100.0;
        core_rst_n = 1'b1;
        wait_core_ready(5000);
        check_results_zero("after core reset");

        resend_cut_sweep();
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

    // A write to a read-only local register is OKAY and ignored.
    task automatic check_read_only(int address, logic [31:0] value, string name);
        post(1, address, ~value, 2, EXPECT_OKAY, 0, 0, {name, " read-only write"});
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
        for (int address = 'h058; address <= 'h05C; address += 4) begin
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
        check_results_zero("at power-up");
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

        // u_log takes writes too, one word of an entry at a time
        check_memory(A_LOG, 512, "u_log");
        reg_write(A_LOG + 8 * 200, 32'h0BAD_F00D);
        reg_write(A_LOG + 8 * 200 + 4, 32'h2468_ACE0);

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
        reg_write(A_LOG + 8 * 200, 32'h1357_9BDF);
        reg_check(A_LOG + 8 * 200, 32'h1357_9BDF, 32'hFFFF_FFFF, "u_log write during a run");
        reg_check(A_LOG + 8 * 200 + 4, 32'h2468_ACE0, 32'hFFFF_FFFF, "u_log write keeps the other word");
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
    // live path). Frame 0 begins at edge R + S, so exactly S - 31 edges after
    // the first restarted output. The chirp steps on the edge after the last
    // sample of frame 0, and frame 1, whose buffer is free, begins S edges
    // after that step.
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
        else if (first[0] - restart != needed - 31)
            fail("settle before frame 0", $sformatf("SETTLE %0d: frame 0 begins at edge %0d, %0d edges after the first restarted output at edge %0d, expected %0d",
                 settle, first[0], first[0] - restart, restart, needed - 31));
        if (first[1] - (first[0] + 511) != needed + 1)
            fail("settle between frames", $sformatf("SETTLE %0d: frame 1 begins %0d edges after the last sample of frame 0, expected %0d",
                 settle, first[1] - (first[0] + 511), needed + 1));
        note($sformatf("SETTLE %0d: frame 0 begins %0d edges after the first restarted output, frame 1 %0d edges after frame 0, %0d words differ",
             settle, first[0] - restart, first[1] - (first[0] + 511), misses));
    endtask

    // Waits for the first valid output after SRC_CHIRP rises in the shadows,
    // which must be the sweep from theta 0 at START_BIN, word 0 of the case.
    task automatic chirp_first_output(string where, output bit found);
        int first = -1;
        logic [27:0] got;
        found = 0;
        for (int i = 0; i < 2000 && first < 0; i++) begin
            wait_edges(1);
            if (tx_valid === 1'b1)
                first = edge_count;
        end
        if (first < 0) begin
            fail("chirp", {where, ": tx_valid never set with SRC_CHIRP"});
            return;
        end
        got = {tx_phase, tx_env};
        if (got !== exp_words[0][27:0])
            fail("chirp restart when SRC_CHIRP rises", $sformatf("%s: first output %h, expected %h, the sweep from theta 0",
                 where, got, exp_words[0][27:0]));
        found = 1;
    endtask

    task automatic run_chirp();
        int compared = 0;
        bit found;
        logic [27:0] got;

        load_case("chirp", 0, 1);
        if (exp_length != 512)
            fail("case file", $sformatf("chirp_exp: %0d words, expected 512", exp_length));
        modem_restart(MODEM_IDLE, 0);
        apply_cfg();
        chirp_first_output("SRC_CHIRP set", found);
        if (!found)
            return;

        // A COMMIT that leaves SRC_CHIRP at 1 must not restart the sweep.
        modem_restart(MODEM_RANDOM, 0);
        for (int k = 1; k < 1100; k++) begin
            if (k == 200)
                fork
                    commit(0);
                join_none
            wait_edges(1);
            got = {tx_phase, tx_env};
            compared++;
            if (tx_valid !== 1'b1 || got !== exp_words[k % 512][27:0])
                fail("chirp", $sformatf("word %0d: expected %h valid, got %h valid %b", k % 512,
                     exp_words[k % 512][27:0], got, tx_valid));
        end
        note($sformatf("%0d chirp outputs compared, a COMMIT with SRC_CHIRP kept at 1 among them", compared));

        // back to the modem
        reg_write(A_CTRL, 0);
        commit(0);
        modem_restart(MODEM_RANDOM, 0);
        model_on   = 1;
        model_hold = 40;
        wait_edges(200);
        model_on = 0;

        // SRC_CHIRP rising again restarts the held generator
        modem_restart(MODEM_IDLE, 0);
        wait_edges(40);
        reg_write(A_CTRL, 1);
        commit(0);
        chirp_first_output("SRC_CHIRP set again", found);
        reg_write(A_CTRL, 0);
        commit(0);

        // settle count of a measurement
        settle_trial(0);
        settle_trial(23);

        run_chirp_aborts();
    endtask

    // -----------------------------------------------------------------------
    // Chirp across an abort
    // -----------------------------------------------------------------------

    // After k edges at START_BIN from theta 0 the generator holds turn
    // k * START_BIN (modulo 512), and the case holds its output as word k.
    // With START_BIN odd every turn is a word of the case, so the sweep is
    // followed as an index into the case, which a bin advances by
    // bin / START_BIN (modulo 512) each edge.
    localparam int CHIRP_START_BIN = 37;
    localparam int CHIRP_STEP_BIN  = 201;

    function automatic int index_step(int bin);
        int inverse = 0;
        for (int x = 1; x < 512; x += 2)
            if (((x * CHIRP_START_BIN) & 511) == 1)
                inverse = x;
        return (bin * inverse) & 511;
    endfunction

    // Generator timeline by core edge from an anchor edge of known index and
    // bin: the index after each edge, and whether the input register takes a
    // valid chirp sample at it (not at a restart nor in the 18 edges after).
    int chirp_anchor = 0;
    int chirp_index [0:1023];
    bit chirp_taken [0:1023];

    task automatic chirp_timeline(int anchor, int index, int bin, int restart_at, int step_at, int last);
        chirp_anchor = anchor;
        for (int k = anchor; k <= last && k - anchor < 1024; k++) begin
            if (k > anchor) begin
                if (k == restart_at) begin
                    index = 0;
                    bin   = CHIRP_START_BIN;
                end else begin
                    index = (index + index_step(bin)) & 511;
                    if (k == step_at)
                        bin = (bin + CHIRP_STEP_BIN) & 511;
                end
            end
            chirp_index[k - anchor] = index;
            chirp_taken[k - anchor] = !(restart_at >= 0 && k >= restart_at && k <= restart_at + 18);
        end
    endtask

    // Output after core edge n, from the theta of edge n - 31 and the sample
    // taken at edge n - 12. The flush clears every sample taken up to it.
    function automatic logic [28:0] chirp_expected(int n, int flush_edge);
        if (n - 31 < chirp_anchor || n - chirp_anchor >= 1024)
            return 29'h1FFF_FFFF;
        if (n >= flush_edge && n - 12 <= flush_edge)
            return 29'd0;
        if (!chirp_taken[n - 12 - chirp_anchor])
            return 29'd0;
        return {1'b1, exp_words[chirp_index[n - 31 - chirp_anchor]][27:0]};
    endfunction

    // The first new edge lies 0.5 old and 2.5 to 3.5 new periods after the
    // flush edge (block specification, section 6.2).
    function automatic int first_new_entry(int flush_index, bit new_nb);
        real low   = edge_log_time[flush_index] + 0.5 * period_of(!new_nb) + 2.5 * period_of(new_nb);
        real high  = low + period_of(new_nb) + allowance(1);
        int  found = -1;
        for (int i = flush_index; i < edge_log_count; i++)
            if (edge_log_nb[i] == new_nb && edge_log_time[i] > low - 0.0005 && edge_log_time[i] < high + 0.0005) begin
                if (found >= 0)
                    return -1;
                found = i;
            end
        return found;
    endfunction

    // Compares the outputs logged on the old clock from edge first_old
    // through the flush edge, and on new_count new edges from the first one,
    // with the timeline. The new edges are numbered on from the flush edge.
    // Returns the words that differ, and reports the first.
    task automatic compare_chirp(string check, string name, int flush_index, int first_index, int reference,
                                 int first_old, int new_count, output int misses);
        int flush_edge = edge_number(edge_log_time[flush_index], reference, 0);
        int new_seen   = 0;
        int compared   = 0;
        int n;
        string first_miss;
        logic [28:0] expected;

        misses = 0;
        for (int i = 0; i < edge_log_count; i++) begin
            if (!edge_log_nb[i] && i <= flush_index) begin
                n = edge_number(edge_log_time[i], reference, 0);
                if (n < first_old)
                    continue;
            end else if (edge_log_nb[i] && i >= first_index && new_seen < new_count) begin
                n = flush_edge + 1 + new_seen;
                new_seen++;
            end else begin
                continue;
            end
            compared++;
            expected = chirp_expected(n, flush_edge);
            if (edge_log_word[i] !== expected) begin
                if (misses == 0)
                    first_miss = $sformatf("first at core edge %0d, %0d after the flush edge: expected %h, got %h", n, n - flush_edge,
                                           expected, edge_log_word[i]);
                misses++;
            end
        end
        if (misses != 0)
            fail(check, $sformatf("%s: %0d of %0d words differ, %s (valid, phase, env in [28], [27:12], [11:0])",
                 name, misses, compared, first_miss));
    endtask

    // A change with the bench on the old clock's schedule up to the latest
    // flush edge allowed, as in rate_random, so that the feedback count
    // stays the number of the core edge up to the flush.
    task automatic change_rate(bit to_nb);
        if (near_rise($realtime))
            #0.005;
        rate_nb           = to_nb;
        handover_to_nb    = to_nb;
        handover_index    = 0;
        handover_deadline = $realtime + latest_flush(!to_nb);
        handover_pending  = 1;
    endtask

    task automatic back_to_wideband();
        wait (!handover_pending);
        wait_edges(20);
        change_rate(0);
        wait (!handover_pending);
        wait_edges(40);
        clear_irq();
    endtask

    // First output of a restarted sweep: word 0 of the case after an
    // invalid word
    task automatic wait_restarted(int limit, output int first);
        bit was_valid = 1;
        first = -1;
        for (int i = 0; i < limit && first < 0; i++) begin
            wait_edges(1);
            if (!was_valid && tx_valid === 1'b1 && {tx_phase, tx_env} === exp_words[0][27:0])
                first = edge_count;
            was_valid = (tx_valid === 1'b1);
        end
    endtask

    // Outcomes by the flush edge against the edge of interest
    localparam int FLUSH_BEFORE = 0;
    localparam int FLUSH_ON     = 1;
    localparam int FLUSH_AFTER  = 2;

    // START_MEASURE with rate_nb toggled so that the flush edge lies near
    // the edge that takes the frame's last sample. That edge comes exactly
    // 520 edges after the first restarted output (edge R + 40 + 511, where
    // theta 0 of R leaves after R + 31), and the sample that it takes
    // carries its number into word 511 of u_cap0. A step that capture
    // registers on the flush edge must be dropped. The phase is counted
    // from the falling edge 3.5 periods before the last sample's edge.
    task automatic step_at_flush(real phase, output int outcome);
        logic [31:0] irq;
        logic [31:0] word;
        int  first;
        int  last_edge;
        int  flush_index;
        int  first_index;
        int  flush_edge;
        int  reference;
        int  misses;
        real last_at;
        real changed_at;
        string name = $sformatf("step case, toggle at phase %0.2f ns", phase);

        outcome = -1;
        clear_irq();
        fb_mode = FB_COUNT;
        reg_write(A_CMD, CMD_START_MEASURE);
        wait_restarted(200, first);
        if (first < 0) begin
            fail("chirp step at an abort", {name, ": no restarted sweep on tx"});
            reg_write(A_CMD, CMD_ABORT);
            return;
        end
        last_edge = first + 520;
        last_at   = edge_time[first & 4095] + 520 * wb_period;

        wait_edges(520 - 40);
        start_edge_log();
        #(last_at - 3.5 * wb_period + phase - $realtime);
        changed_at = $realtime;
        reference  = edge_count;
        change_rate(1);
        wait (!handover_pending);
        wait_edges(75);
        edge_log_on = 0;
        fb_mode     = FB_IDLE;
        reg_read(A_IRQ_STATUS, irq);
        if (irq[2:0] != (IRQ_ABORTED | IRQ_RATE_ABORT))
            fail("chirp step at an abort", $sformatf("%s: IRQ_STATUS %h, expected ABORTED and RATE_ABORT", name, irq));

        flush_index = flush_entry(changed_at, 0);
        first_index = (flush_index < 0) ? -1 : first_new_entry(flush_index, 1);
        if (flush_index < 0 || first_index < 0) begin
            fail("chirp step at an abort", $sformatf("%s: flush entry %0d, first new edge entry %0d", name, flush_index, first_index));
        end else begin
            flush_edge = edge_number(edge_log_time[flush_index], reference, 0);
            outcome = (flush_edge < last_edge) ? FLUSH_BEFORE : (flush_edge == last_edge) ? FLUSH_ON : FLUSH_AFTER;
            chirp_timeline(first - 31, 0, CHIRP_START_BIN, -1, (flush_edge > last_edge) ? last_edge + 1 : -1, flush_edge + 80);
            compare_chirp("chirp step at an abort", name, flush_index, first_index, reference, first, 12 + 48, misses);

            // the frame up to the flush
            reg_read(A_CAP0, word);
            if (word !== count_word(first + 9))
                fail("chirp step at an abort", $sformatf("%s: u_cap0 word 0 %h, expected %h", name, word, count_word(first + 9)));
            reg_read(A_CAP0 + 4 * 511, word);
            if ((word === count_word(last_edge)) != (outcome != FLUSH_BEFORE))
                fail("chirp step at an abort", $sformatf("%s: flush %0d edges after the last sample's edge, u_cap0 word 511 %h",
                     name, flush_edge - last_edge, word));
            if (debug_on)
                note($sformatf("%s: flush %0d edges after the last sample's edge, %0d words differ", name, flush_edge - last_edge, misses));
        end
        back_to_wideband();
    endtask

    // Index of the case word that six outputs in a row follow, or -1
    function automatic int case_index(logic [28:0] words [0:5]);
        int found = -1;
        for (int j = 0; j < 512; j++) begin
            bit match = 1;
            for (int k = 0; k < 6; k++)
                if (words[k] !== {1'b1, exp_words[(j + k) & 511][27:0]})
                    match = 0;
            if (match) begin
                if (found >= 0)
                    return -1;
                found = j;
            end
        end
        return found;
    endfunction

    // START_MEASURE taken at a fixed phase of the core clock, with rate_nb
    // toggled so that the flush edge lies near edge T, at which capture
    // takes trial_start. T lies trial_offset edges after the first core edge
    // after the address, as a reference start at the same phase showed. The
    // generator's theta before the flush comes from the last six outputs on
    // the old clock. A restart that capture registers on the flush edge must
    // be dropped.
    task automatic restart_at_flush(real phase, int trial_offset, output int outcome);
        logic [31:0] irq;
        logic [28:0] words [0:5];
        int  reference;
        int  trial_edge;
        int  flush_index;
        int  first_index;
        int  flush_edge;
        int  last_old;
        int  index;
        int  misses;
        int  found;
        real taken_at;
        real core_at;
        real changed_at;
        string name = $sformatf("restart case, toggle at phase %0.2f ns", phase);

        outcome = -1;
        clear_irq();
        align_to_core(taken_at, core_at);
        reference  = edge_count;
        trial_edge = edge_number(core_at, reference, 0) + trial_offset;
        start_edge_log();
        fork
            reg_write(A_CMD, CMD_START_MEASURE);
            begin
                #(core_at + (trial_offset - 3.5) * wb_period + phase - $realtime);
                changed_at = $realtime;
                change_rate(1);
            end
        join
        wait (!handover_pending);
        wait_edges(75);
        edge_log_on = 0;
        reg_read(A_IRQ_STATUS, irq);
        if (irq[2:0] != (IRQ_ABORTED | IRQ_RATE_ABORT))
            fail("chirp restart at an abort", $sformatf("%s: IRQ_STATUS %h, expected ABORTED and RATE_ABORT", name, irq));

        flush_index = flush_entry(changed_at, 0);
        first_index = (flush_index < 0) ? -1 : first_new_entry(flush_index, 1);
        found = 0;
        for (int i = flush_index - 1; i >= 0 && found < 6; i--)
            if (!edge_log_nb[i]) begin
                words[5 - found] = edge_log_word[i];
                if (found == 0)
                    last_old = edge_number(edge_log_time[i], reference, 0);
                found++;
            end
        index = (found == 6) ? case_index(words) : -1;
        if (flush_index < 0 || first_index < 0 || index < 0) begin
            fail("chirp restart at an abort", $sformatf("%s: flush entry %0d, first new edge entry %0d, sweep index before the flush %0d",
                 name, flush_index, first_index, index));
        end else begin
            flush_edge = edge_number(edge_log_time[flush_index], reference, 0);
            outcome = (flush_edge < trial_edge) ? FLUSH_BEFORE : (flush_edge == trial_edge) ? FLUSH_ON : FLUSH_AFTER;
            chirp_timeline(last_old - 5 - 31, index, CHIRP_START_BIN, (flush_edge > trial_edge) ? trial_edge + 1 : -1, -1,
                           flush_edge + 80);
            compare_chirp("chirp restart at an abort", name, flush_index, first_index, reference, last_old - 5, 12 + 48, misses);
            if (debug_on)
                note($sformatf("%s: flush %0d edges after the trial_start edge, %0d words differ", name, flush_edge - trial_edge, misses));
        end
        back_to_wideband();
    endtask

    // Steps and restarts that meet the flush of a rate change, each over
    // twelve toggles 1 ns apart around the edge
    task automatic run_chirp_aborts();
        logic [31:0] irq;
        real taken_at;
        real core_at;
        int  reference;
        int  first;
        int  trial_offset;
        int  outcome;
        int  step_count [0:2]    = '{0, 0, 0};
        int  restart_count [0:2] = '{0, 0, 0};

        reg_write(A_SETTLE, 0);
        reg_write(A_SWEEP, (CHIRP_STEP_BIN << 16) | CHIRP_START_BIN);
        reg_write(A_CTRL, 1);
        commit(0);
        wait_edges(60);
        for (int p = 0; p < 12; p++) begin
            step_at_flush(p - 1.5, outcome);
            if (outcome >= 0)
                step_count[outcome]++;
        end
        note($sformatf("step case: flush before the last sample's edge %0d, on it %0d, after it %0d",
             step_count[0], step_count[1], step_count[2]));
        if (step_count[FLUSH_ON] == 0)
            fail("chirp step at an abort", "no flush on the edge of the last sample");

        // SRC_CHIRP raised again, so the generator runs at START_BIN
        reg_write(A_CTRL, 0);
        commit(0);
        reg_write(A_CTRL, 1);
        commit(0);
        wait_edges(60);

        // reference start, ended by ABORT before its frame
        clear_irq();
        align_to_core(taken_at, core_at);
        reference = edge_count;
        reg_write(A_CMD, CMD_START_MEASURE);
        wait_restarted(200, first);
        reg_write(A_CMD, CMD_ABORT);
        wait_irq(IRQ_ABORTED, 20000, irq);
        clear_irq();
        if (first < 0) begin
            fail("chirp restart at an abort", "no restarted sweep after the reference start");
            return;
        end
        trial_offset = first - 32 - edge_number(core_at, reference, 0);
        note($sformatf("restart case: trial_start taken %0d core edges after the first core edge after the address", trial_offset));

        for (int p = 0; p < 12; p++) begin
            restart_at_flush(p - 1.5, trial_offset, outcome);
            if (outcome >= 0)
                restart_count[outcome]++;
        end
        note($sformatf("restart case: flush before the trial_start edge %0d, on it %0d, after it %0d",
             restart_count[0], restart_count[1], restart_count[2]));
        if (restart_count[FLUSH_ON] == 0)
            fail("chirp restart at an abort", "no flush on the trial_start edge");
        reg_write(A_CTRL, 0);
        commit(0);
    endtask

    // =======================================================================
    // Run: revision
    // =======================================================================

    task automatic run_revision();
        reg_check(A_REVISION, REVISION_VALUE, 32'hFFFF_FFFF, "REVISION");
        check_read_only(A_REVISION, REVISION_VALUE, "REVISION");
        check_local_reset_values("after a write to REVISION");
        for (int address = 'h058; address <= 'h05C; address += 4) begin
            expect_error(0, address, 0, 2, "address naming no register");
            expect_error(1, address, 32'hFFFF_FFFF, 2, "address naming no register");
        end
        bus.align();
        host_reset_pulse();
        reg_check(A_REVISION, REVISION_VALUE, 32'hFFFF_FFFF, "REVISION after host reset");
        reg_check(A_CFG_STATUS, 0, 1, "SYNCED after host reset");

        // CMD bit 5 beside a live stream, which must not see it
        modem_restart(MODEM_RANDOM, 0);
        model_on   = 1;
        model_hold = 40;
        wait_edges(60);
        reg_check(A_STATUS, ST_CORE_READY, ST_CLIPPED | 32'hF, "STATUS before CMD bit 5");
        post(1, A_CMD, CMD_CLEAR_CLIP, 2, EXPECT_OKAY, 0, 0, "CMD bit 5 alone");
        post(1, A_CMD, CMD_CLEAR_CLIP | CMD_ABORT, 2, EXPECT_OKAY, 0, 0, "CMD bit 5 with an idle ABORT");
        expect_error(1, A_CMD, CMD_CLEAR_CLIP | CMD_START_CAL | CMD_START_MEASURE, 2, "CMD bit 5 with two start bits");
        wait_edges(100);
        reg_check(A_STATUS, ST_CORE_READY, ST_CLIPPED | 32'hF, "STATUS after CMD bit 5");
        reg_check(A_IRQ_STATUS, 0, 32'hFFFF_FFFF, "no event from CMD bit 5");
        post(1, A_CMD, CMD_CLEAR_CLIP | CMD_COMMIT, 2, EXPECT_OKAY, 0, 0, "CMD bit 5 with COMMIT");
        reg_check(A_CFG_STATUS, 1, 1, "SYNCED after COMMIT with CMD bit 5");
        wait_edges(100);
        model_on = 0;
        reg_check(A_STATUS, ST_CORE_READY, ST_CLIPPED | 32'hF, "STATUS after COMMIT with CMD bit 5");
        if (ahb_irq !== 1'b0)
            fail("no event from CMD bit 5", $sformatf("ahb_irq %b", ahb_irq));
        note($sformatf("REVISION %h, %0d words compared with the bench model", REVISION_VALUE, model_checked));
        modem_restart(MODEM_IDLE, 0);
    endtask

    // =======================================================================
    // Run: clip
    // =======================================================================

    task automatic check_clipped(bit set, string step);
        reg_check(A_STATUS, set ? ST_CLIPPED : 0, ST_CLIPPED, {"CLIPPED ", step});
    endtask

    task automatic clear_clipped(string step);
        post(1, A_CMD, CMD_CLEAR_CLIP, 2, EXPECT_OKAY, 0, 0, {"CLEAR_CLIP ", step});
    endtask

    // Two levels, half words each, repeated. The restart waits for a step,
    // so that the model puts the first sample on the edge that takes it.
    task automatic play_levels(int first, int second, int half);
        pattern_length = 2 * half;
        pattern_once   = 0;
        for (int i = 0; i < 2 * half; i++)
            pattern_amp[i] = (i < half) ? first : second;
        wait_edges(1);
        modem_restart(MODEM_PATTERN, 0);
    endtask

    // A stream under the model, then a steady level (0 for idle) until its
    // last words are out
    task automatic play_counted(int first, int second, int half, int edges, int rest);
        clear_clip_counts();
        play_levels(first, second, half);
        wait_edges(edges);
        if (rest == 0) begin
            wait_edges(1);
            modem_restart(MODEM_IDLE, 0);
        end else begin
            play_levels(rest, rest, 1);
        end
        wait_edges(20);
    endtask

    task automatic expect_clamps(string step, bit high, bit low);
        if ((clip_high > 0) != high || (clip_low > 0) != low)
            fail("clamped words", $sformatf("%s: %0d valid words clamped to 4095 and %0d to 0, expected %s and %s",
                 step, clip_high, clip_low, high ? "some" : "none", low ? "some" : "none"));
        note($sformatf("%s: %0d valid words clamped to 4095, %0d to 0, %0d clamped words with tx_valid 0, %0d valid words not clamped",
             step, clip_high, clip_low, clip_hidden, clip_none));
    endtask

    task automatic run_clip();
        // Pre-emphasis of 2 at the centre and -0.5 at each neighbour, a DC
        // gain of 1. A step of the amplitude overshoots by half its height
        // on both sides, which drives the words past 4095 and below 0.
        int sharp_a [0:M] = '{0, 0, 0, -512, 2047};
        int unity_a [0:M] = '{0, 0, 0, 0, 1024};
        int zero_b  [0:M] = '{0, 0, 0, 0, 0};
        logic [31:0] status;

        check_clipped(0, "at power-up");

        // exact end values
        write_coefficients(unity_a, zero_b);
        reg_write(A_CORR_WB_SET, corr_word(-2048, 0));
        reg_write(A_CORR_NB_SET, corr_word(-2048, 0));
        commit(1);
        model_on   = 1;
        wait_edges(45);
        play_counted(4095, 0, 4, 48, 0);
        expect_clamps("exact 0 and 4095", 0, 0);
        if (exact_high == 0 || exact_low == 0)
            fail("exact words", $sformatf("%0d valid words exactly 4095 and %0d exactly 0 without a clamp, expected some of each",
                 exact_high, exact_low));
        check_clipped(0, "after words exactly 0 and 4095");

        // At tau -2048 the phase takes 15 cycles and the envelope 13, so the
        // first two words of a burst carry their envelope on tx_env beside an
        // invalid phase, and tx_valid stays 0. The words either side of the
        // burst have an invalid centre and the undershoot of its edges.
        write_coefficients(sharp_a, zero_b);
        commit(0);
        wait_edges(45);
        clear_clip_counts();
        pattern_length = 32;
        pattern_once   = 1;
        foreach (pattern_amp[i])
            pattern_amp[i] = (i < 2) ? 4095 : 2000;
        modem_restart(MODEM_PATTERN, 0);
        wait_edges(60);
        expect_clamps("burst at tau -2048", 0, 0);
        if (clip_shown < 2 || clip_hidden - clip_shown < 2)
            fail("clamped words with tx_valid 0", $sformatf("%0d on tx_env with an invalid phase and %0d with an invalid centre, expected 2 of each",
                 clip_shown, clip_hidden - clip_shown));
        check_clipped(0, "after clamped words with tx_valid 0");

        // both ends at tau -2048
        play_counted(1500, 3500, 4, 48, 1500);
        expect_clamps("high clamp at tau -2048", 1, 0);
        check_clipped(1, "after clamps to 4095 at tau -2048");
        clear_clipped("after clamps to 4095");
        check_clipped(0, "after CLEAR_CLIP");
        play_counted(200, 2000, 4, 48, 0);
        expect_clamps("low clamp at tau -2048", 0, 1);
        check_clipped(1, "after clamps to 0 at tau -2048");

        // The live gate closes 18 edges after the last valid sample, and
        // CLEAR_CLIP opens no gate.
        wait_edges(40);
        clear_clipped("with the live clock stopped");
        check_clipped(0, "after CLEAR_CLIP with the live clock stopped");

        // Both ends at tau 2047. Near mu = 1 a word takes the FIR output of
        // the sample before its centre, so the first word of a burst shows
        // the undershoot of the idle ahead of it. The clamp to 4095 is
        // therefore played from a steady level.
        reg_write(A_CORR_WB_SET, corr_word(2047, 0));
        commit(1);
        wait_edges(45);
        play_counted(200, 2000, 4, 48, 1500);
        expect_clamps("low clamp at tau 2047", 0, 1);
        check_clipped(1, "after clamps to 0 at tau 2047");
        clear_clipped("after clamps to 0 at tau 2047");
        check_clipped(0, "after CLEAR_CLIP");
        play_counted(1500, 3500, 4, 48, 1500);
        expect_clamps("high clamp at tau 2047", 1, 0);
        check_clipped(1, "after clamps to 4095 at tau 2047");

        // A clear while every word clamps, so that a clamp falls in the cycle
        // of the clear. The next word sets the flag again, so the ports cannot
        // show whether the clear won for one cycle. tests/clip/clip_rule.sv
        // checks that inside the bridge.
        play_levels(4095, 0, 1);
        wait_edges(16);
        clear_clip_counts();
        wait_edges(14);
        clear_clipped("while every word clamps");
        check_clipped(1, "after CLEAR_CLIP while every word clamps");
        wait_edges(1);
        modem_restart(MODEM_IDLE, 0);
        wait_edges(20);
        if (clip_none != 0 || clip_high == 0 || clip_low == 0)
            fail("clamped words", $sformatf("clear while clamping: %0d valid words not clamped, %0d to 4095, %0d to 0",
                 clip_none, clip_high, clip_low));

        // commands answered ERROR and COMMIT
        expect_error(1, A_CMD, CMD_START_CAL | CMD_START_MEASURE | CMD_CLEAR_CLIP, 2, "CLEAR_CLIP with two start bits");
        check_clipped(1, "after CLEAR_CLIP in a CMD answered ERROR");
        reg_check(A_STATUS, 0, ST_BUSY, "nothing started by a refused CMD");

        // During a run the live path carries the chirp, here at amplitude 0
        // after an idle modem, so no word of the run clamps. No feedback
        // comes, and the run waits for its first frame until ABORT.
        model_on = 0;
        reg_write(A_CHIRP, 0);
        commit(0);
        check_clipped(1, "after a COMMIT without CLEAR_CLIP");
        reg_write(A_CMD, CMD_START_MEASURE);
        reg_check(A_STATUS, ST_BUSY, ST_BUSY, "measurement running");
        expect_error(1, A_CMD, CMD_COMMIT | CMD_CLEAR_CLIP, 2, "CLEAR_CLIP with COMMIT during a run");
        check_clipped(1, "after CLEAR_CLIP with COMMIT during a run");
        clear_clipped("during a run");
        check_clipped(0, "after CLEAR_CLIP during a run");
        reg_check(A_STATUS, ST_BUSY, ST_BUSY, "run going on after CLEAR_CLIP");
        reg_write(A_CMD, CMD_ABORT);
        wait_irq(IRQ_ABORTED, 20000, status);
        clear_irq();
        model_on   = 1;
        model_hold = 40;
        play_counted(1500, 3500, 4, 48, 1500);
        check_clipped(1, "set again after the run");

        reg_write(A_CORR_WB_SET, corr_word(-2048, 0));
        post(1, A_CMD, CMD_COMMIT | CMD_LOAD_CORR | CMD_CLEAR_CLIP, 2, EXPECT_OKAY, 0, 0, "CLEAR_CLIP with COMMIT");
        check_clipped(0, "after CLEAR_CLIP with COMMIT");
        reg_check(A_CORR_WB, corr_word(-2048, 0), 32'hFFFF_FFFF, "stored set after CLEAR_CLIP with COMMIT");
        wait_edges(45);

        // The four samples before the change clamp at both ends. Their words
        // would reach tx_env 13 edges after they enter, and the flush comes
        // at most 3.5 old periods after the change and clears their valid
        // bits, so the new clock computes them with tx_valid 0.
        clear_clip_counts();
        play_levels(2000, 2000, 1);
        wait_edges(60);
        expect_clamps("steady stream before the rate change", 0, 0);
        clear_clipped("before the rate change");
        check_clipped(0, "before the rate change");
        model_on = 0;
        play_levels(4095, 0, 1);
        wait_edges(4);
        rate_nb   = 1'b1;
        follow_nb = 1'b1;
        pattern_amp[0] = 2000;
        pattern_amp[1] = 2000;
        modem_restart(MODEM_PATTERN, 0);
        wait_edges(40);
        clear_clip_counts();
        model_on   = 1;
        model_hold = 20;
        wait_edges(60);
        expect_clamps("after the rate change", 0, 0);
        if (clip_none == 0)
            fail("clamped words", "no valid word compared after the rate change");
        check_clipped(0, "after a rate change that flushed clamped words");
        reg_check(A_STATUS, ST_RATE_NB, ST_RATE_NB, "rate in force");

        // kept over a rate change
        play_counted(1500, 3500, 4, 48, 2000);
        expect_clamps("high clamp at narrowband", 1, 0);
        check_clipped(1, "after clamps to 4095 at narrowband");
        model_on  = 0;
        rate_nb   = 1'b0;
        follow_nb = 1'b0;
        wait_edges(60);
        check_clipped(1, "after a rate change");
        reg_check(A_STATUS, 0, ST_RATE_NB, "rate in force");

        // resets
        modem_restart(MODEM_IDLE, 0);
        bus.align();
        host_reset_pulse();
        bank_defaults();
        check_clipped(1, "after hresetn alone");
        wait_edges(20);
        core_rst_n = 1'b0;
        #100.0;
        core_rst_n = 1'b1;
        wait_core_ready(5000);
        check_clipped(0, "after core_rst_n");
        model_defaults();
        set_wb_tau  = 0;
        set_wb_beta = 0;
        set_nb_tau  = 0;
        set_nb_beta = 0;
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
    initial begin wait (run_id == 7);  run_revision(); run_ahb(); run_finished = 1; end
    initial begin wait (run_id == 8);  run_fft();        run_finished = 1; end
    initial begin wait (run_id == 9);  run_search();     run_finished = 1; end
    initial begin wait (run_id == 10); run_chirp();      run_finished = 1; end
    initial begin wait (run_id == 11); run_rate_random(); run_finished = 1; end
    initial begin wait (run_id == 13); run_clip();       run_finished = 1; end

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
        int seeds;
        if (!$value$plusargs("test=%s", test_name))
            test_name = "none";
        debug_on      = $test$plusargs("debug");
        scan_clk_idle = (test_name == "rate" || test_name == "rate_random");
        random_run    = (test_name == "rate_random");
        case (test_name)
            "workload":    watchdog_ns = 3.0e6;
            "search":      watchdog_ns = 8.0e6;
            "fft":         watchdog_ns = 4.0e6;
            "rate_random": begin
                seeds = 1;
                void'($value$plusargs("seeds=%d", seeds));
                watchdog_ns = 1.0e6 + seeds * 2.0e5;
            end
            default:       watchdog_ns = 2.0e6;
        endcase
        read_port_timing();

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
            "rate_random": run_id = 11;
            "clip":       run_id = 13;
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

    // Output log of rate_random, at every edge of either clock. These
    // processes stand last, so that the earlier ones keep their $urandom
    // streams.
    initial begin
        wait (random_run);
        forever begin
            @(posedge clk_wb);
            log_change_outputs(0);
        end
    end

    initial begin
        wait (random_run);
        forever begin
            @(posedge clk_nb);
            log_change_outputs(1);
        end
    end

    // Fall of core_rst_n for the check of tx_valid in reset. It stands last
    // for the same reason as the log above.
    always @(negedge core_rst_n)
        core_reset_fell = $realtime;

    // Output log of the abort sweeps
    initial forever begin
        @(posedge clk_wb);
        log_edge(0);
    end

    initial forever begin
        @(posedge clk_nb);
        log_edge(1);
    end

endmodule
