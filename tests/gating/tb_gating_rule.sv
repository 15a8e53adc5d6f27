// ---------------------------------------------------------------------------
// tb_gating_rule.sv : gating rule of the root gates, checked inside
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module tb_gating_rule #(
    parameter int TAPS = 9
);

    // =======================================================================
    // Constants
    // =======================================================================

    localparam int M          = (TAPS - 1) / 2;
    localparam int PAD        = (9 - TAPS) / 2;
    localparam int LIVE_DRAIN = 18;
    localparam int NEVER      = 1 << 30;

    // local registers
    localparam int A_CTRL        = 'h004;
    localparam int A_IRQ_STATUS  = 'h008;
    localparam int A_TAU_RANGE   = 'h028;
    localparam int A_BETA_RANGE  = 'h02C;
    localparam int A_CORR_WB_SET = 'h030;
    localparam int A_CORR_NB_SET = 'h034;
    localparam int A_TAPS        = 'h03C;
    localparam int A_COEF_A      = 'h040;
    localparam int A_COEF_B      = 'h060;

    // core registers
    localparam int A_CMD       = 'h100;
    localparam int A_STATUS    = 'h104;
    localparam int A_RUN_COUNT = 'h120;

    localparam int CMD_START_CAL     = 1;
    localparam int CMD_START_MEASURE = 2;
    localparam int CMD_COMMIT        = 8;
    localparam int CMD_LOAD_CORR     = 16;

    localparam int IRQ_DONE    = 1;
    localparam int IRQ_ABORTED = 2;

    localparam int ST_CORE_READY = 8;

    localparam int RESP_OKAY = 0;

    // memory windows and their words
    localparam int WINDOWS = 7;
    localparam int WINDOW_BASE  [WINDOWS] = '{'h0400, 'h0800, 'h1000, 'h1800, 'h2000, 'h2800, 'h2C00};
    localparam int WINDOW_WORDS [WINDOWS] = '{256, 512, 512, 512, 512, 256, 256};

    // =======================================================================
    // Clocks and resets
    // =======================================================================

    logic clk_wb = 1'b0;
    logic clk_nb = 1'b0;
    logic hclk   = 1'b0;

    real wb_period = 8.680;
    real nb_period = 13.020;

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
        #(wb_period * 0.75 + nb_period / 2.0);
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

    logic core_rst_n = 1'b0;
    logic hresetn    = 1'b0;
    logic rate_nb    = 1'b0;

    // =======================================================================
    // Design under test
    // =======================================================================

    logic [11:0] mod_amp   = 12'd0;
    logic [15:0] mod_phase = 16'd0;
    logic        mod_valid = 1'b0;
    logic [11:0] fb_i      = 12'd0;
    logic [11:0] fb_q      = 12'd0;
    logic        fb_valid  = 1'b1;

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
    wire         ahb_hready = ahb_hreadyout;

    txcal #(
        .TAPS (TAPS)
    ) dut (
        .clk_wb        (clk_wb),
        .clk_nb        (clk_nb),
        .rate_nb       (rate_nb),
        .core_rst_n    (core_rst_n),
        .hclk          (hclk),
        .hresetn       (hresetn),
        .scan_clk      (1'b0),
        .scan_mode     (1'b0),
        .scan_en       (1'b0),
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

    int violations   = 0;
    int bench_errors = 0;
    int shown [string];

    function automatic void report(string kind, string check, string detail);
        if (!shown.exists(check))
            shown[check] = 0;
        shown[check]++;
        if (shown[check] <= 8)
            $display("%s %s: %s (at %0.3f ns)", kind, check, detail, $realtime);
        else if (shown[check] == 9)
            $display("%s %s: further misses of this check not shown", kind, check);
    endfunction

    function automatic void violation(string check, string detail);
        violations++;
        report("VIOLATION", check, detail);
    endfunction

    function automatic void bench_error(string check, string detail);
        bench_errors++;
        report("FAIL", check, detail);
    endfunction

    function automatic void note(string text);
        $display("NOTE %s", text);
    endfunction

    // =======================================================================
    // Probes
    // =======================================================================

    wire core_clk      = dut.core_clk;
    wire core_released = dut.core_reset_n;

    // live part
    wire                fir_clk    = dut.u_bw_fir.clk;
    wire                farrow_clk = dut.u_farrow.clk;
    wire                phase_clk  = dut.u_phase_delay.clk;
    wire                live_valid = dut.live_valid;
    wire                snapshot   = dut.shadow_load;
    wire [7:0]          beta       = dut.u_bw_fir.beta;
    wire [12*(M+1)-1:0] coef_a     = dut.u_bw_fir.coef_a;
    wire [12*(M+1)-1:0] coef_b     = dut.u_bw_fir.coef_b;
    wire [12*(M+1)-1:0] coef       = dut.u_bw_fir.coef;

    wire [31:0] fir_pad;

    generate
        if (PAD > 0) begin : pad_probe
            assign fir_pad = 32'(dut.u_bw_fir.gen_pad.pad_line);
        end else begin : no_pad
            assign fir_pad = 32'd0;
        end
    endgenerate

    // every register of the live part except the coefficients and the
    // ring's write slot
    localparam int STATE_REGS = 23;

    wire [255:0] state [STATE_REGS];

    assign state[0]  = {dut.u_bw_fir.delay_line};
    assign state[1]  = {dut.u_bw_fir.products};
    assign state[2]  = {dut.u_bw_fir.sum};
    assign state[3]  = {fir_pad};
    assign state[4]  = {dut.u_bw_fir.valid_line};
    assign state[5]  = {dut.u_farrow.valid_line};
    assign state[6]  = {dut.u_farrow.tap1};
    assign state[7]  = {dut.u_farrow.tap2};
    assign state[8]  = {dut.u_farrow.tap3};
    assign state[9]  = {dut.u_farrow.coef1};
    assign state[10] = {dut.u_farrow.coef2};
    assign state[11] = {dut.u_farrow.coef3};
    assign state[12] = {dut.u_farrow.horner1};
    assign state[13] = {dut.u_farrow.coef1_late};
    assign state[14] = {dut.u_farrow.horner2};
    assign state[15] = {dut.u_farrow.coef0_last};
    assign state[16] = {dut.u_farrow.horner3};
    assign state[17] = {dut.u_farrow.env_out};
    assign state[18] = {dut.u_farrow.env_valid};
    assign state[19] = {dut.u_phase_delay.ring};
    assign state[20] = {dut.u_phase_delay.valid_line};
    assign state[21] = {dut.u_phase_delay.phase_out};
    assign state[22] = {dut.u_phase_delay.phase_valid};

    localparam string STATE_NAMES [STATE_REGS] = '{
        "u_bw_fir.delay_line", "u_bw_fir.products", "u_bw_fir.sum", "u_bw_fir.gen_pad.pad_line",
        "u_bw_fir.valid_line", "u_farrow.valid_line", "u_farrow.tap1", "u_farrow.tap2", "u_farrow.tap3",
        "u_farrow.coef1", "u_farrow.coef2", "u_farrow.coef3", "u_farrow.horner1", "u_farrow.coef1_late",
        "u_farrow.horner2", "u_farrow.coef0_last", "u_farrow.horner3", "u_farrow.env_out",
        "u_farrow.env_valid", "u_phase_delay.ring", "u_phase_delay.valid_line",
        "u_phase_delay.phase_out", "u_phase_delay.phase_valid"
    };

    // calibration part: capture, FFT, accumulator, chirp generator
    localparam int UNITS = 4;
    localparam string UNIT_NAMES [UNITS] = '{"u_capture", "u_fft_ctrl", "u_spectrum_acc", "u_chirp_gen"};

    wire [UNITS-1:0] unit_enable = {dut.u_chirp_gen.enable, dut.u_spectrum_acc.enable,
                                    dut.u_fft_ctrl.enable, dut.u_capture.enable};
    wire [UNITS-1:0] unit_clk    = {dut.u_chirp_gen.clk, dut.u_spectrum_acc.clk,
                                    dut.u_fft_ctrl.clk, dut.u_capture.clk};
    wire             cal_clk     = dut.cal_clk;

    // =======================================================================
    // Gated clock edges
    // =======================================================================

    // Each clock counts its rising edges with their time, so that the check
    // after a core edge can tell a passed edge from a stray one.
    localparam int LIVE_UNITS = 3;
    localparam int CLOCKS     = LIVE_UNITS + 1 + UNITS;
    localparam string CLOCK_NAMES [CLOCKS] = '{"u_bw_fir.clk", "u_farrow.clk", "u_phase_delay.clk", "cal_clk",
                                               "u_capture.clk", "u_fft_ctrl.clk", "u_spectrum_acc.clk",
                                               "u_chirp_gen.clk"};

    wire [CLOCKS-1:0] gated = {unit_clk, cal_clk, phase_clk, farrow_clk, fir_clk};

    int      clock_edges [CLOCKS];
    int      clock_taken [CLOCKS];
    realtime clock_time  [CLOCKS];
    bit      clock_unknown = 0;

    initial
        foreach (clock_edges[i]) begin
            clock_edges[i] = 0;
            clock_taken[i] = 0;
            clock_time[i]  = -1.0;
        end

    generate
        for (genvar c = 0; c < CLOCKS; c++) begin : edge_count
            always @(posedge gated[c]) begin
                clock_edges[c]++;
                clock_time[c] = $realtime;
            end

            always @(gated[c])
                if ($isunknown(gated[c]))
                    clock_unknown = 1;
        end
    endgenerate

    // =======================================================================
    // Reference of the gate enables
    // =======================================================================

    // The enable terms are rebuilt here from the signals they come from,
    // each sampled before the core edge.
    bit       monitor_on   = 0;
    int       since_valid  = NEVER;
    bit       model_snap   = 0;
    bit [7:0] model_beta   = 8'd0;
    bit       model_start  = 0;

    always @(negedge core_released) begin
        since_valid = NEVER;
        model_snap  = 0;
        model_beta  = 8'd0;
        model_start = 0;
    end

    // sampled before the edge
    bit           pending      = 0;
    realtime      edge_time;
    bit           edge_reset;
    bit           want_drain;
    bit           want_snap;
    bit           want_beta;
    bit           want_first;
    logic [255:0] edge_state [STATE_REGS];
    logic [12*(M+1)-1:0] edge_coef_a;
    logic [12*(M+1)-1:0] edge_coef_b;
    logic [12*(M+1)-1:0] edge_coef;
    logic [7:0]   edge_beta;
    logic [UNITS-1:0] edge_enable;

    // =======================================================================
    // Counters
    // =======================================================================

    int edges_checked    = 0;
    int live_blocked     = 0;
    int cal_blocked      = 0;
    int coef_checks      = 0;
    int limit_checks = 0;
    int full_drains      = 0;
    int snap_only        = 0;
    int beta_only        = 0;
    int first_edges      = 0;
    int coef_stopped     = 0;
    int bursts_seen      = 0;
    int invalid_run      = 0;
    int gaps [int];
    int alone [UNITS];
    logic [12*(M+1)-1:0] last_checked_coef = '0;
    bit  coef_seen = 0;

    initial
        foreach (alone[u])
            alone[u] = 0;

    function automatic int sext12(logic [11:0] value);
        return int'(signed'(value));
    endfunction

    function automatic int sat12(int value);
        if (value > 2047)
            return 2047;
        if (value < -2048)
            return -2048;
        return value;
    endfunction

    // =======================================================================
    // Core edge: sample
    // =======================================================================

    always @(posedge core_clk) begin
        if (monitor_on) begin
            pending    = 1;
            edge_time  = $realtime;
            edge_reset = (core_released !== 1'b1);

            if ($isunknown({live_valid, snapshot, beta, core_released, unit_enable}))
                violation("unknown", $sformatf("enable term unknown: live_valid %b snapshot %b beta %h reset %b unit enables %b",
                          live_valid, snapshot, beta, core_released, unit_enable));

            // drain count from the last edge that loaded a valid sample
            if (edge_reset)
                since_valid = NEVER;
            else if (live_valid === 1'b1)
                since_valid = 1;
            else if (since_valid < NEVER)
                since_valid++;

            want_drain = (since_valid <= LIVE_DRAIN);
            want_snap  = model_snap;
            want_beta  = (beta !== model_beta);
            want_first = !model_start;

            model_snap  = !edge_reset && (snapshot === 1'b1);
            model_beta  = edge_reset ? 8'd0 : beta;
            model_start = !edge_reset;

            // invalid runs between valid samples
            if (!edge_reset && live_valid === 1'b1) begin
                if (invalid_run > 0 || bursts_seen == 0) begin
                    bursts_seen++;
                    if (!gaps.exists(invalid_run))
                        gaps[invalid_run] = 0;
                    gaps[invalid_run]++;
                end
                invalid_run = 0;
            end else begin
                invalid_run++;
            end

            foreach (edge_state[i])
                edge_state[i] = state[i];
            edge_coef_a = coef_a;
            edge_coef_b = coef_b;
            edge_coef   = coef;
            edge_beta   = beta;
            edge_enable = unit_enable;
        end
    end

    // =======================================================================
    // Core edge: check
    // =======================================================================

    // Runs at the falling edge of the core clock, after every gated clock
    // has had its rising edge.
    function automatic bit took_edge(int c);
        bit taken = 0;
        int count = clock_edges[c] - clock_taken[c];
        if (count == 1 && clock_time[c] == edge_time)
            taken = 1;
        else if (count != 0)
            violation("stray edge", $sformatf("%s: %0d rising edges since the last core edge, the last at %0.3f ns",
                      CLOCK_NAMES[c], count, clock_time[c]));
        clock_taken[c] = clock_edges[c];
        return taken;
    endfunction

    task automatic check_live(bit passed);
        bit wanted = want_drain | want_snap | want_beta | want_first;

        if (wanted && !passed) begin
            if (want_drain)
                violation("drain", $sformatf("edge %0d after the last valid sample blocked", since_valid));
            else if (want_first)
                violation("first edge", edge_reset ? "edge during reset blocked" : "first edge after reset blocked");
            else if (want_snap)
                violation("snapshot", "edge after a shadow load blocked");
            else
                violation("beta", $sformatf("edge after beta changed to %0d blocked", edge_beta));
        end
        if (passed && !wanted)
            violation("extra edge", since_valid == NEVER ? "edge passed with no valid sample since reset, no term asks for it"
                      : $sformatf("edge passed %0d edges after the last valid sample, no term asks for it", since_valid));

        if (passed && !want_drain && !edge_reset) begin
            if (want_first)
                first_edges++;
            else if (want_snap && !want_beta)
                snap_only++;
            else if (want_beta && !want_snap)
                beta_only++;
        end
        if (passed && want_drain && since_valid == LIVE_DRAIN)
            full_drains++;
    endtask

    task automatic check_stopped();
        string names = "";
        live_blocked++;

        foreach (edge_state[i]) begin
            if ($isunknown(edge_state[i]))
                violation("unknown", $sformatf("%s unknown while the live gate blocks", STATE_NAMES[i]));
            else if (edge_state[i] != 256'd0)
                names = {names, $sformatf(" %s=%0h", STATE_NAMES[i], edge_state[i])};
        end
        if (names != "")
            violation("live state", {"not 0 while the live gate blocks:", names});

        if ($isunknown({edge_coef_a, edge_coef_b, edge_coef, edge_beta})) begin
            violation("unknown", "coefficient or its inputs unknown while the live gate blocks");
            return;
        end
        for (int k = 0; k <= M; k++) begin
            int a        = sext12(edge_coef_a[12*k +: 12]);
            int b        = sext12(edge_coef_b[12*k +: 12]);
            int expected = sat12(a + ((int'(edge_beta) * b) >>> 8));
            int held     = sext12(edge_coef[12*k +: 12]);
            coef_checks++;
            if (expected == 2047 || expected == -2048)
                limit_checks++;
            if (held != expected)
                violation("coefficient", $sformatf("c_%0d holds %0d, a %0d b %0d beta %0d give %0d",
                          k, held, a, b, edge_beta, expected));
        end
        if (coef_seen && edge_coef != last_checked_coef)
            coef_stopped++;
        last_checked_coef = edge_coef;
        coef_seen = 1;
    endtask

    task automatic check_calibration(bit [UNITS-1:0] taken, bit gate_passed);
        if (!gate_passed)
            cal_blocked++;
        for (int u = 0; u < UNITS; u++) begin
            if (taken[u] != gate_passed)
                violation("unit clocks", $sformatf("%s and cal_clk differ at a core edge", CLOCK_NAMES[4 + u]));
            if (edge_enable == (1 << u) && taken[u])
                alone[u]++;
        end
        if (edge_enable != 0 && !gate_passed)
            violation("calibration gate", $sformatf("edge blocked with unit enables %b (%s)", edge_enable,
                      enabled_units(edge_enable)));
    endtask

    function automatic string enabled_units(bit [UNITS-1:0] enables);
        string names = "";
        for (int u = 0; u < UNITS; u++)
            if (enables[u])
                names = {names, names == "" ? "" : " ", UNIT_NAMES[u]};
        return names;
    endfunction

    always @(negedge core_clk) begin
        if (pending) begin
            bit [CLOCKS-1:0] taken;
            pending = 0;
            edges_checked++;
            for (int c = 0; c < CLOCKS; c++)
                taken[c] = took_edge(c);
            if (clock_unknown) begin
                violation("unknown", "a gated clock was unknown");
                clock_unknown = 0;
            end

            if (taken[1] != taken[0] || taken[2] != taken[0])
                violation("unit clocks", $sformatf("live units' clocks differ: u_bw_fir %b u_farrow %b u_phase_delay %b",
                          taken[0], taken[1], taken[2]));
            check_live(taken[0]);
            if (!taken[0])
                check_stopped();
            check_calibration(taken[CLOCKS-1:4], taken[3]);
        end
    end

    // =======================================================================
    // Register access
    // =======================================================================

    int commits         = 0;
    int load_commits    = 0;
    int memory_accesses = 0;
    int hclk_resets     = 0;

    task automatic access(bit write, int address, logic [31:0] wdata, output logic [31:0] rdata, output int resp);
        bus.transfer(write, address[13:0], wdata, 3'd2, rdata, resp);
    endtask

    task automatic write(int address, logic [31:0] data);
        logic [31:0] rdata;
        int resp;
        access(1, address, data, rdata, resp);
    endtask

    task automatic read(int address, output logic [31:0] data, output int resp);
        access(0, address, 32'd0, data, resp);
    endtask

    task automatic commit(bit load_corr);
        write(A_CMD, load_corr ? (CMD_COMMIT | CMD_LOAD_CORR) : CMD_COMMIT);
        commits++;
        if (load_corr)
            load_commits++;
    endtask

    task automatic wait_core_ready(real limit_ns);
        logic [31:0] data;
        int resp;
        realtime start = $realtime;
        forever begin
            read(A_STATUS, data, resp);
            if (resp == RESP_OKAY && (data & ST_CORE_READY) != 0)
                break;
            if ($realtime - start > limit_ns) begin
                bench_error("core ready", $sformatf("STATUS.CORE_READY not seen within %0.0f ns", limit_ns));
                break;
            end
            #200;
        end
    endtask

    // =======================================================================
    // Stimulus: modem bursts
    // =======================================================================

    // The modem follows the core clock itself: each sample is driven 1 ns
    // after a core edge for the next one.
    int run_edges   = 1000000;
    int driven      = 0;
    bit playing     = 0;
    bit stop        = 0;
    int burst_left  = 0;
    int idle_left   = 0;

    function automatic int draw_idle();
        int pick = $urandom_range(99);
        if (pick < 20)
            return 17 + $urandom_range(2);
        if (pick < 45)
            return $urandom_range(16);
        if (pick < 85)
            return $urandom_range(400);
        return 1000 + $urandom_range(4000);
    endfunction

    function automatic int draw_burst();
        int pick = $urandom_range(99);
        if (pick < 15)
            return 1 + $urandom_range(2);
        if (pick < 80)
            return 1 + $urandom_range(60);
        return 60 + $urandom_range(600);
    endfunction

    always @(posedge core_clk) begin
        #1;
        if (playing) begin
            driven++;
            if (driven >= run_edges)
                stop = 1;
            if (burst_left == 0 && idle_left == 0 && !stop)
                burst_left = draw_burst();
            if (burst_left > 0 && !stop) begin
                mod_valid = 1'b1;
                mod_amp   = (($urandom_range(9) == 0) ? 12'hFFF : 12'($urandom));
                mod_phase = 16'($urandom);
                burst_left--;
                if (burst_left == 0)
                    idle_left = draw_idle();
            end else begin
                mod_valid = 1'b0;
                mod_amp   = 12'($urandom);
                mod_phase = 16'($urandom);
                if (idle_left > 0)
                    idle_left--;
            end
            // fb_valid stays 1, so a capture never waits for feedback
            fb_i = 12'($urandom);
            fb_q = 12'($urandom);
        end
    end

    // =======================================================================
    // Stimulus: rate changes and core resets
    // =======================================================================

    // A calibration run asks for quiet, so that it ends with DONE.
    bit quiet        = 0;
    bit disturbing   = 0;
    int to_nb        = 0;
    int to_wb        = 0;
    int core_resets  = 0;

    task automatic wait_quiet_off();
        while (quiet && !stop)
            #1000;
    endtask

    initial begin
        wait (playing);
        while (!stop) begin
            #($urandom_range(120000, 20000));
            wait_quiet_off();
            if (stop)
                break;
            disturbing = 1;
            rate_nb = !rate_nb;
            if (rate_nb)
                to_nb++;
            else
                to_wb++;
            #2000;
            disturbing = 0;
        end
    end

    initial begin
        wait (playing);
        while (!stop) begin
            #($urandom_range(500000, 150000));
            wait_quiet_off();
            if (stop)
                break;
            disturbing = 1;
            @(posedge core_clk);
            #2;
            core_rst_n = 1'b0;
            #($urandom_range(400, 100));
            core_rst_n = 1'b1;
            core_resets++;
            #2000;
            disturbing = 0;
        end
    end

    // =======================================================================
    // Stimulus: register traffic
    // =======================================================================

    int chirp_runs      = 0;
    bit cal_started     = 0;
    bit measure_started = 0;
    int cal_done        = 0;
    int measure_done    = 0;

    function automatic logic [11:0] draw_coef();
        int pick = $urandom_range(9);
        case (pick)
            0: return 12'h7FF;
            1: return 12'h800;
            2: return 12'h000;
            default: return 12'($urandom);
        endcase
    endfunction

    function automatic logic [31:0] draw_set();
        logic [7:0] set_beta;
        int pick = $urandom_range(5);
        set_beta = (pick == 0) ? 8'd0 : (pick == 1) ? 8'd255 : 8'($urandom);
        return {8'd0, set_beta, 4'd0, 12'($urandom)};
    endfunction

    task automatic change_coefficients();
        int words = 1 + $urandom_range(2 * M + 1);
        for (int i = 0; i < words; i++) begin
            int k = $urandom_range(M);
            write(($urandom_range(1) ? A_COEF_A : A_COEF_B) + 4 * k, {20'd0, draw_coef()});
        end
        commit($urandom_range(1));
    endtask

    task automatic change_sets();
        int pick = $urandom_range(2);
        if (pick != 1)
            write(A_CORR_WB_SET, draw_set());
        if (pick != 0)
            write(A_CORR_NB_SET, draw_set());
        commit($urandom_range(4) != 0);
    endtask

    task automatic memory_word();
        logic [31:0] rdata;
        int resp;
        int window = $urandom_range(WINDOWS - 1);
        int address = WINDOW_BASE[window] + 4 * $urandom_range(WINDOW_WORDS[window] - 1);
        access($urandom_range(1), address, $urandom, rdata, resp);
        memory_accesses++;
    endtask

    task automatic chirp_burst();
        write(A_CTRL, 1);
        commit(0);
        chirp_runs++;
        #($urandom_range(30000, 2000));
        write(A_CTRL, 0);
        commit(0);
    endtask

    task automatic host_reset();
        bus.align();
        hresetn = 1'b0;
        #($urandom_range(300, 100));
        bus.align();
        hresetn = 1'b1;
        hclk_resets++;
    endtask

    // Equal range ends make the search take two trials at each end.
    task automatic run_command(bit calibrate);
        logic [31:0] status;
        int resp;
        realtime start;
        logic [11:0] tau_end  = 12'($urandom);
        logic [7:0]  beta_end = 8'($urandom);

        quiet = 1;
        while (disturbing)
            #1000;
        write(A_CTRL, 0);
        write(A_TAU_RANGE, {4'd0, tau_end, 4'd0, tau_end});
        write(A_BETA_RANGE, {8'd0, beta_end, 8'd0, beta_end});
        commit(0);
        write(A_IRQ_STATUS, 32'h7);
        write(A_CMD, calibrate ? CMD_START_CAL : CMD_START_MEASURE);
        start = $realtime;
        forever begin
            #2000;
            read(A_IRQ_STATUS, status, resp);
            if (resp == RESP_OKAY && (status & (IRQ_DONE | IRQ_ABORTED)) != 0)
                break;
            if ($realtime - start > 2.0e6) begin
                bench_error("run end", $sformatf("%s did not end within 2 ms", calibrate ? "START_CAL" : "START_MEASURE"));
                break;
            end
        end
        if ((status & (IRQ_DONE | IRQ_ABORTED)) == IRQ_DONE) begin
            if (calibrate)
                cal_done++;
            else
                measure_done++;
            read(A_RUN_COUNT, status, resp);
            note($sformatf("%s ended DONE after %0.1f us, RUN_COUNT %h", calibrate ? "START_CAL" : "START_MEASURE",
                 ($realtime - start) / 1000.0, status));
        end else begin
            bench_error("run end", $sformatf("%s ended with IRQ_STATUS %h", calibrate ? "START_CAL" : "START_MEASURE", status));
        end
        write(A_IRQ_STATUS, 32'h7);
        write(A_TAU_RANGE, 32'h07FF_0800);
        write(A_BETA_RANGE, 32'h00FF_0000);
        commit(0);
        quiet = 0;
    endtask

    initial begin
        int pick;
        wait (playing);
        while (!stop) begin
            pick = $urandom_range(99);
            if (driven > run_edges / 3 && !cal_started) begin
                cal_started = 1;
                run_command(1);
            end else if (driven > 2 * run_edges / 3 && !measure_started) begin
                measure_started = 1;
                run_command(0);
            end else if (pick < 25)
                change_coefficients();
            else if (pick < 45)
                change_sets();
            else if (pick < 55)
                commit($urandom_range(1));
            else if (pick < 75)
                memory_word();
            else if (pick < 80)
                chirp_burst();
            else if (pick < 83)
                host_reset();
            else
                #($urandom_range(20000));
            #($urandom_range(4000));
        end
    end

    // =======================================================================
    // Coverage of the run
    // =======================================================================

    function automatic int count_of(int table_of [int], int key);
        return table_of.exists(key) ? table_of[key] : 0;
    endfunction

    function automatic void require(string what, int count);
        if (count == 0)
            bench_error("coverage", {"no ", what, " in the run"});
    endfunction

    function automatic void check_coverage();
        int long_gaps = 0;
        foreach (gaps[length])
            if (length > LIVE_DRAIN)
                long_gaps += gaps[length];

        if (driven < run_edges)
            bench_error("run length", $sformatf("%0d of %0d edges driven", driven, run_edges));
        require("blocked edge of the live gate", live_blocked);
        require("blocked edge of the calibration gate", cal_blocked);
        require("gap of 17 invalid samples", count_of(gaps, 17));
        require("gap of 18 invalid samples", count_of(gaps, 18));
        require("gap of 19 invalid samples", count_of(gaps, 19));
        require("gap longer than the drain", long_gaps);
        require("full drain", full_drains);
        require("edge passed by the snapshot alone", snap_only);
        require("edge passed by the beta term alone", beta_only);
        require("first edge after reset", first_edges);
        require("coefficient change while stopped", coef_stopped);
        require("coefficient at a 12-bit limit", limit_checks);
        require("COMMIT", commits - load_commits);
        require("COMMIT with LOAD_CORR", load_commits);
        require("rate change to narrowband", to_nb);
        require("rate change to wideband", to_wb);
        require("core reset", core_resets);
        require("hclk reset", hclk_resets);
        require("SRC_CHIRP burst", chirp_runs);
        require("completed START_CAL", cal_done);
        require("completed START_MEASURE", measure_done);
        foreach (alone[u])
            require({"edge with ", UNIT_NAMES[u], " enabled alone"}, alone[u]);
    endfunction

    // =======================================================================
    // Main
    // =======================================================================

    // every edge at the narrowband period and half as much again, with 5 ms
    // for the two runs
    real watchdog_ns;

    task automatic watchdog();
        watchdog_ns = run_edges * nb_period * 1.5 + 5.0e6;
        #(watchdog_ns);
        bench_error("watchdog", $sformatf("run still going after %0.0f ns", watchdog_ns));
        close_run();
    endtask

    function automatic void close_run();
        string gap_text = "";
        foreach (gaps[length])
            if (length >= 16 && length <= 20)
                gap_text = {gap_text, $sformatf(" %0d:%0d", length, gaps[length])};

        note($sformatf("%0d bursts at the input register, gaps of 16 to 20 invalid samples (length:count)%s",
             bursts_seen, gap_text));
        note($sformatf("live gate: %0d full drains, %0d edges for the snapshot alone, %0d for beta alone, %0d first edges after reset",
             full_drains, snap_only, beta_only, first_edges));
        note($sformatf("coefficients: %0d checks while stopped, %0d at a 12-bit limit, %0d changes seen while stopped",
             coef_checks, limit_checks, coef_stopped));
        note($sformatf("calibration units alone enabled: %s %0d, %s %0d, %s %0d, %s %0d",
             UNIT_NAMES[0], alone[0], UNIT_NAMES[1], alone[1], UNIT_NAMES[2], alone[2], UNIT_NAMES[3], alone[3]));
        note($sformatf("traffic: %0d COMMIT (%0d with LOAD_CORR), %0d SRC_CHIRP bursts, %0d memory accesses, %0d rate changes to nb and %0d to wb, %0d core and %0d hclk resets",
             commits, load_commits, chirp_runs, memory_accesses, to_nb, to_wb, core_resets, hclk_resets));
        $display("GATING RULE taps %0d: %0d core edges checked, live gate blocked %0d, calibration gate blocked %0d, %0d violations, %0d bench errors",
                 TAPS, edges_checked, live_blocked, cal_blocked, violations, bench_errors);
        if (violations == 0 && bench_errors == 0)
            $display("GATING RULE PASS");
        else
            $display("GATING RULE FAIL");
        $finish;
    endfunction

    initial begin
        logic [31:0] data;
        int resp;

        void'($value$plusargs("edges=%d", run_edges));
        fork
            watchdog();
        join_none

        // power-up reset
        #200.0;
        @(posedge core_clk);
        #1;
        foreach (clock_taken[c])
            clock_taken[c] = clock_edges[c];
        clock_unknown = 0;
        monitor_on = 1;
        #100.0;
        core_rst_n = 1'b1;
        #13.0;
        hresetn = 1'b1;
        wait_core_ready(5000);
        bus.align();

        read(A_TAPS, data, resp);
        if (resp != RESP_OKAY || data[3:0] != TAPS)
            bench_error("tap count", $sformatf("TAPS reads %h (response %0d), the bench is built for %0d", data, resp, TAPS));

        playing = 1;
        wait (stop);

        // the last burst drains
        repeat (LIVE_DRAIN + 40)
            @(posedge core_clk);
        @(negedge core_clk);
        #1;
        if (bus.protocol_errors != 0)
            bench_error("ahb protocol", $sformatf("%0d protocol errors", bus.protocol_errors));
        check_coverage();
        close_run();
    end

endmodule
