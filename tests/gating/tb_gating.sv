// ---------------------------------------------------------------------------
// tb_gating.sv : testbench of the live path around stopped clocks
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

// ===========================================================================
// Probes in the live gate and the FFT banks
// ===========================================================================

// The probes are bound to the kit's cells by type and find their instance by
// name. Hierarchical paths from the bench would not resolve in a flattened
// netlist, where u_live_gate.u_icg is one escaped instance name.
package gating_probes;

    int live_gates     = 0;
    int live_passed    = 0;
    bit live_recording = 0;
    bit live_history [$];

    int bank_probes [2] = '{0, 0};
    int bank_reads  [2] = '{0, 0};

    function automatic bit has_part(string path, string part);
        for (int i = 0; i + part.len() <= path.len(); i++)
            if (path.substr(i, i + part.len() - 1) == part)
                return 1;
        return 0;
    endfunction

endpackage

// one history entry a core edge, 1 where the gate passed it
module live_gate_probe (
    input wire clock,
    input wire gated_clock
);

    bit live = 0;
    int passed_before = 0;

    initial begin
        live = gating_probes::has_part($sformatf("%m"), "u_live_gate.");
        if (live)
            gating_probes::live_gates++;
    end

    always @(posedge gated_clock)
        if (live)
            gating_probes::live_passed++;

    always @(negedge clock)
        if (live) begin
            if (gating_probes::live_recording)
                gating_probes::live_history.push_back(gating_probes::live_passed != passed_before);
            passed_before = gating_probes::live_passed;
        end

endmodule

// reads on port A, counted at its clock
module bank_probe (
    input wire clock,
    input wire enable,
    input wire write,
    input wire read
);

    int bank = -1;

    initial begin
        string path = $sformatf("%m");
        if (gating_probes::has_part(path, "u_bank0."))
            bank = 0;
        else if (gating_probes::has_part(path, "u_bank1."))
            bank = 1;
        if (bank >= 0)
            gating_probes::bank_probes[bank]++;
    end

    always @(posedge clock)
        if (bank >= 0 && enable === 1'b1 && read === 1'b1 && write !== 1'b1)
            gating_probes::bank_reads[bank]++;

endmodule

bind sg13g2_slgcp_1 live_gate_probe u_live_probe (.clock(CLK), .gated_clock(GCLK));
bind RM_IHPSG13_2P_256x32_c2_bm_bist bank_probe u_bank_probe (.clock(A_CLK), .enable(A_MEN), .write(A_WEN), .read(A_REN));

module tb_gating;

    // =======================================================================
    // Constants
    // =======================================================================

    // local registers
    localparam int A_CTRL        = 'h004;
    localparam int A_IRQ_STATUS  = 'h008;
    localparam int A_SETTLE      = 'h010;
    localparam int A_TAU_RANGE   = 'h028;
    localparam int A_BETA_RANGE  = 'h02C;
    localparam int A_CORR_WB_SET = 'h030;
    localparam int A_CORR_NB_SET = 'h034;
    localparam int A_CFG_STATUS  = 'h038;

    // core registers
    localparam int A_CMD       = 'h100;
    localparam int A_STATUS    = 'h104;
    localparam int A_CORR_WB   = 'h108;
    localparam int A_CORR_NB   = 'h10C;
    localparam int A_RUN_COUNT = 'h120;

    // memory windows
    localparam int A_TWIDDLE = 'h400;
    localparam int A_BANK0   = 'h2800;
    localparam int A_BANK1   = 'h2C00;

    localparam int CMD_START_CAL     = 1;
    localparam int CMD_START_MEASURE = 2;
    localparam int CMD_COMMIT        = 8;

    localparam int IRQ_DONE    = 1;
    localparam int IRQ_ABORTED = 2;

    localparam int ST_BUSY       = 1;
    localparam int ST_RATE_NB    = 2;
    localparam int ST_CORE_READY = 8;

    localparam int RESP_OKAY  = 0;
    localparam int RESP_ERROR = 1;

    localparam logic [31:0] EMPTY = 32'hEEEE_EEEE;

    // =======================================================================
    // Clocks and resets
    // =======================================================================

    logic clk_wb   = 1'b0;
    logic clk_nb   = 1'b0;
    logic hclk     = 1'b0;
    logic scan_clk = 1'b0;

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

    // clk_nb rises on a clk_wb edge, so no drive or sample point meets an edge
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

    // scan_clk stays low in the rate run, so that a change completes on the
    // sample clocks alone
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
    wire         ahb_hready = ahb_hreadyout;

    txcal dut (
        .clk_wb        (clk_wb),
        .clk_nb        (clk_nb),
        .rate_nb       (rate_nb),
        .core_rst_n    (core_rst_n),
        .hclk          (hclk),
        .hresetn       (hresetn),
        .scan_clk      (scan_clk),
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

    string test_name  = "";
    int    fail_count = 0;
    int    fail_seen [string];

    function automatic void fail(string check, string detail);
        fail_count++;
        if (!fail_seen.exists(check))
            fail_seen[check] = 0;
        fail_seen[check]++;
        if (fail_seen[check] <= 8)
            $display("FAIL %s: %s: %s (at %0.3f ns)", test_name, check, detail, $realtime);
        else if (fail_seen[check] == 9)
            $display("FAIL %s: %s: further misses of this check not shown", test_name, check);
    endfunction

    function automatic void note(string text);
        $display("NOTE %s: %s (at %0.3f ns)", test_name, text, $realtime);
    endfunction

    // =======================================================================
    // Port timing
    // =======================================================================

    // Offsets after the edge, 0 wideband and 1 narrowband. With +port_timing
    // the live ports follow the budgets of the constraints, counted from the
    // mean clock arrival at the registers: an input changes at edge +
    // latency + input delay and an output is read at edge + latency +
    // period - output delay. Without it all three happen 1 ns after the edge.
    bit  port_timing = 0;
    real mod_offset [0:1] = '{1.0, 1.0};
    real fb_offset  [0:1] = '{1.0, 1.0};
    real out_offset [0:1] = '{1.0, 1.0};

    // allowance for the rate mux's own delays in each handover
    real mux_allowance = 1.2;

    function automatic real port_budget(string name, int rate);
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
        real wideband = wb_period;
        port_timing = $test$plusargs("port_timing");
        if (!port_timing)
            return;
        void'($value$plusargs("period_ns=%f", wideband));
        for (int rate = 0; rate < 2; rate++) begin
            period = (rate == 1) ? nb_period : wideband;
            if (!$value$plusargs((rate == 1) ? "nb_latency_ns=%f" : "wb_latency_ns=%f", latency)) begin
                fail("port timing", "+port_timing needs +wb_latency_ns and +nb_latency_ns");
                latency = 0.0;
            end
            mod_offset[rate] = latency + port_budget("mod_in", rate);
            fb_offset[rate]  = latency + port_budget("fb_in", rate);
            out_offset[rate] = latency + period - port_budget("tx_out", rate);
            if (mod_offset[rate] <= 0.0 || fb_offset[rate] <= 0.0 || out_offset[rate] <= 0.0
                    || mod_offset[rate] >= period || fb_offset[rate] >= period || out_offset[rate] >= period)
                fail("port timing", $sformatf("rate %0d: drive at %0.3f and %0.3f ns, sample at %0.3f ns do not fit the %0.3f ns period",
                     rate, mod_offset[rate], fb_offset[rate], out_offset[rate], period));
        end
        void'($value$plusargs("mux_allowance_ns=%f", mux_allowance));
        $display("NOTE port timing: wideband mod %0.3f fb %0.3f tx %0.3f ns, narrowband mod %0.3f fb %0.3f tx %0.3f ns after the edge, mux allowance %0.3f ns",
                 mod_offset[0], fb_offset[0], out_offset[0], mod_offset[1], fb_offset[1], out_offset[1], mux_allowance);
    endtask

    // =======================================================================
    // Unknown outputs
    // =======================================================================

    // Every output is read 1 ns after each rising edge of clk_wb, clk_nb and
    // hclk, from the moment both resets have acted. ahb_hrdata is read where
    // AHB-Lite defines it, in the last cycle of a read that ends OKAY: during
    // a memory write it carries the macro model's unknown read port. With
    // +port_timing the outputs are read at the sampling points instead, those
    // of the followed clock and of the AHB master.
    bit x_checks_on = 0;
    bit read_phase  = 0;

    initial begin
        #50.0;
        x_checks_on = 1;
    end

    function automatic void check_known();
        if (x_checks_on && $isunknown({tx_valid, tx_phase, tx_env, scan_out, ahb_hreadyout, ahb_hresp, ahb_irq}))
            fail("outputs known", $sformatf("tx_valid %b tx_phase %h tx_env %h scan_out %h ahb_hreadyout %b ahb_hresp %b ahb_irq %b",
                 tx_valid, tx_phase, tx_env, scan_out, ahb_hreadyout, ahb_hresp, ahb_irq));
    endfunction

    initial begin
        forever begin
            @(posedge clk_wb or posedge clk_nb or posedge hclk);
            #1;
            if (!port_timing)
                check_known();
        end
    end

    initial begin
        forever begin
            @(posedge hclk);
            if (hresetn !== 1'b1)
                read_phase = 0;
            else if (ahb_hready === 1'b1)
                read_phase = (ahb_hsel === 1'b1 && ahb_htrans[1] === 1'b1 && ahb_hwrite === 1'b0);
        end
    end

    initial begin
        forever begin
            if (port_timing) begin
                @(posedge hclk);
                #(bus.sample_offset);
                check_known();
            end else begin
                @(negedge hclk);
            end
            if (x_checks_on && read_phase && ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0 && $isunknown(ahb_hrdata))
                fail("outputs known", $sformatf("ahb_hrdata %h at the end of a read", ahb_hrdata));
        end
    end

    // =======================================================================
    // Case files
    // =======================================================================

    // sample words, runs and holds, as the test case list gives them
    localparam logic [1:0] WORD_RUN  = 2'b10;
    localparam logic [1:0] WORD_HOLD = 2'b11;

    logic [31:0] cfg_words  [0:1023];
    logic [31:0] in_words   [0:4095];
    logic [31:0] exp_words  [0:4095];
    logic [31:0] lat_words  [0:255];
    logic [31:0] chirp_words [0:511];
    logic [31:0] twiddle_words [0:255];
    int          in_length  = 0;
    int          exp_length = 0;
    int          lat_length = 0;
    int          list_start [0:63];
    int          list_count = 0;

    function automatic int loaded(ref logic [31:0] words [0:4095]);
        int count = 0;
        while (count < 4096 && words[count] !== EMPTY)
            count++;
        return count;
    endfunction

    task automatic load_case(string name);
        string base = {"tests/cases/gating_", name};
        foreach (cfg_words[i]) cfg_words[i] = EMPTY;
        foreach (in_words[i])  in_words[i]  = EMPTY;
        foreach (exp_words[i]) exp_words[i] = EMPTY;
        foreach (lat_words[i]) lat_words[i] = EMPTY;
        $readmemh({base, "_cfg.hex"}, cfg_words);
        $readmemh({base, "_in.hex"}, in_words);
        $readmemh({base, "_exp.hex"}, exp_words);
        $readmemh({base, "_lat.hex"}, lat_words);
        in_length  = loaded(in_words);
        exp_length = loaded(exp_words);
        lat_length = 0;
        while (lat_length < 256 && lat_words[lat_length] !== EMPTY)
            lat_length++;
        if (in_length == 0 || exp_length == 0 || lat_length == 0)
            fail("case file", {"no stimulus, expected words or latencies in ", base, "_*.hex"});
        if (in_length == 4096 || exp_length == 4096 || lat_length == 256 || cfg_words[1023] !== EMPTY)
            fail("case file", {"a file of ", base, "_*.hex fills its whole array"});

        // write lists, each ended by FFFFFFFF
        list_count = 0;
        for (int i = 0; i < 1022 && cfg_words[i] !== EMPTY && list_count < 64; i += 2) begin
            if (i == 0 || cfg_words[i - 2] === 32'hFFFF_FFFF) begin
                list_start[list_count] = i;
                list_count++;
            end
        end
        if (list_count == 0)
            fail("case file", {"no write list in ", base, "_cfg.hex"});
    endtask

    // The firmware writes the twiddles at boot (specification, section 5).
    // Without them the FFT of a calibration run works on unknown words, which
    // the netlist keeps unknown where the RTL's branches turn them into
    // values.
    task automatic load_twiddles();
        foreach (twiddle_words[i]) twiddle_words[i] = EMPTY;
        $readmemh("tests/cases/twiddle.hex", twiddle_words);
        if (twiddle_words[255] === EMPTY)
            fail("case file", "tests/cases/twiddle.hex holds fewer than 256 words");
        for (int k = 0; k < 256; k++)
            reg_write(A_TWIDDLE + 4 * k, twiddle_words[k]);
    endtask

    task automatic load_chirp();
        foreach (chirp_words[i]) chirp_words[i] = EMPTY;
        $readmemh("tests/cases/chirp_exp.hex", chirp_words);
        if (chirp_words[511] === EMPTY)
            fail("case file", "tests/cases/chirp_exp.hex holds fewer than 512 words");
    endtask

    // =======================================================================
    // Faults
    // =======================================================================

    // +fault=word flips bit 0 of the expected first valid word of the last
    // measured burst, and +fault=latency expects it one cycle later. Either
    // must make the run fail.
    string fault_name    = "";
    bit    fault_word    = 0;
    bit    fault_latency = 0;

    // =======================================================================
    // Sample-clock process
    // =======================================================================

    // One step runs 1 ns after each rising edge of the clock of the rate in
    // force: the outputs are checked, then the modem and feedback inputs are
    // driven for the next edge. With +port_timing each of the three happens
    // at its own point after the edge.
    bit   follow_nb  = 0;
    int   edge_count = 0;
    event edge_event;

    // stream readers
    int in_position  = 0;
    int in_run_left  = 0;
    int exp_position = 0;
    int exp_run_left = 0;

    typedef enum int {DROVE_NOTHING, DROVE_CYCLE, DROVE_HOLD, DROVE_HOLD_FIRST, DROVE_END_FIRST} drove_t;
    drove_t drove       = DROVE_NOTHING;
    int     drove_hold  = 0;

    // The output check reads the drive of the step before, kept here because
    // a drive point ahead of the sample point overwrites it.
    drove_t taken         = DROVE_NOTHING;
    int     taken_hold    = 0;
    int     taken_holding = -1;

    bit playing       = 0;
    bit stream_done   = 0;
    int holding       = -1;
    int hold_reached  = 0;
    int hold_released = 0;
    bit zero_check    = 1;
    bit last_valid    = 0;
    int idle_count    = 0;

    // bursts: each sample with mod_valid 1 after one with mod_valid 0
    int  burst_count     = 0;
    int  last_measured   = -1;
    int  words_compared  = 0;
    int  latency_checked = 0;
    int  flip_edge       = -1;
    int  check_take   [$];
    int  check_cycles [$];
    int  latency_seen [int];

    bit  fb_counting = 0;

    function automatic logic [28:0] output_word();
        return {tx_valid, tx_phase, tx_env};
    endfunction

    // Next cycle of the stimulus: 0 idle, 1 sample, 2 hold, 3 end.
    function automatic int next_in(output logic [31:0] word);
        word = 32'd0;
        if (in_run_left > 0) begin
            in_run_left--;
            return 0;
        end
        if (in_position >= in_length)
            return 3;
        word = in_words[in_position];
        in_position++;
        if (word[31:30] == WORD_RUN) begin
            in_run_left = int'(word[23:0]) - 1;
            return 0;
        end
        if (word[31:30] == WORD_HOLD)
            return 2;
        return 1;
    endfunction

    // Next expected cycle, in the same codes.
    function automatic int next_exp(output logic [31:0] word);
        word = 32'd0;
        if (exp_run_left > 0) begin
            exp_run_left--;
            return 0;
        end
        if (exp_position >= exp_length)
            return 3;
        word = exp_words[exp_position];
        exp_position++;
        if (word[31:30] == WORD_RUN) begin
            exp_run_left = int'(word[23:0]) - 1;
            word = 32'd0;
            return 0;
        end
        if (word[31:30] == WORD_HOLD)
            return 2;
        return 1;
    endfunction

    function automatic void check_zero(string where);
        if (zero_check && output_word() !== 29'd0)
            fail("idle outputs", $sformatf("%s: tx_valid %b tx_phase %h tx_env %h, expected all 0",
                 where, tx_valid, tx_phase, tx_env));
    endfunction

    task automatic check_outputs();
        logic [31:0] word;
        logic [28:0] expected;
        int kind;

        case (taken)
            DROVE_CYCLE: begin
                kind = next_exp(word);
                if (kind > 1) begin
                    fail("case file", $sformatf("expected stream has code %0d where the stimulus has a cycle", kind));
                end else begin
                    expected = word[28:0];
                    if (edge_count == flip_edge)
                        expected[0] = ~expected[0];
                    words_compared++;
                    if (output_word() !== expected)
                        fail("output word", $sformatf("edge %0d, expected word %0d: expected valid %b phase %h env %h, got valid %b phase %h env %h",
                             edge_count, exp_position - 1, expected[28], expected[27:12], expected[11:0],
                             tx_valid, tx_phase, tx_env));
                end
            end
            DROVE_HOLD_FIRST, DROVE_END_FIRST: begin
                kind = next_exp(word);
                if (taken == DROVE_HOLD_FIRST && (kind != 2 || word[7:0] != taken_hold[7:0]))
                    fail("case file", $sformatf("expected stream is not at hold %0d with the stimulus", taken_hold));
                if (taken == DROVE_END_FIRST && kind != 3)
                    fail("case file", "expected stream goes on past the end of the stimulus");
                check_zero(taken == DROVE_END_FIRST ? "after the stream" : $sformatf("hold %0d", taken_hold));
            end
            default:
                check_zero(playing ? $sformatf("hold %0d", taken_holding) : "outside the stream");
        endcase

        // exact latency of each measured burst, from its first edge on
        for (int i = check_take.size() - 1; i >= 0; i--) begin
            if (check_take[i] > edge_count)
                continue;
            if (edge_count < check_take[i] + check_cycles[i] - 1 && tx_valid === 1'b1) begin
                fail("latency", $sformatf("burst taken at edge %0d: tx_valid after %0d cycles, %0d specified",
                     check_take[i], edge_count - check_take[i] + 1, check_cycles[i]));
                check_take.delete(i);
                check_cycles.delete(i);
            end else if (edge_count == check_take[i] + check_cycles[i] - 1) begin
                if (tx_valid !== 1'b1) begin
                    fail("latency", $sformatf("burst taken at edge %0d: tx_valid %b after %0d cycles, specified",
                         check_take[i], tx_valid, check_cycles[i]));
                end else begin
                    latency_checked++;
                    if (!latency_seen.exists(check_cycles[i]))
                        latency_seen[check_cycles[i]] = 0;
                    latency_seen[check_cycles[i]]++;
                end
                check_take.delete(i);
                check_cycles.delete(i);
            end
        end
    endtask

    task automatic drive_idle();
        idle_count++;
        mod_valid = 1'b0;
        mod_amp   = idle_count[11:0];
        mod_phase = ~idle_count[15:0];
    endtask

    task automatic start_burst();
        int cycles;
        if (burst_count >= lat_length) begin
            fail("case file", $sformatf("burst %0d has no latency word", burst_count));
            burst_count++;
            return;
        end
        cycles = int'(lat_words[burst_count]);
        if (cycles != 0) begin
            if (burst_count == last_measured && fault_latency)
                cycles++;
            if (burst_count == last_measured && fault_word)
                flip_edge = edge_count + cycles;
            check_take.push_back(edge_count + 1);
            check_cycles.push_back(cycles);
        end
        burst_count++;
    endtask

    task automatic drive_modem();
        logic [31:0] word;
        int kind;

        if (!playing || stream_done) begin
            drive_idle();
            drove = DROVE_NOTHING;
            return;
        end
        if (holding >= 0) begin
            if (hold_released != holding) begin
                drive_idle();
                drove = DROVE_HOLD;
                return;
            end
            holding = -1;
        end

        kind = next_in(word);
        case (kind)
            0: begin
                drive_idle();
                drove      = DROVE_CYCLE;
                last_valid = 0;
            end
            1: begin
                mod_valid = word[28];
                mod_phase = word[27:12];
                mod_amp   = word[11:0];
                if (word[28] && !last_valid)
                    start_burst();
                last_valid = word[28];
                drove      = DROVE_CYCLE;
            end
            2: begin
                drive_idle();
                holding      = int'(word[7:0]);
                drove_hold   = holding;
                hold_reached = holding;
                drove        = DROVE_HOLD_FIRST;
                last_valid   = 0;
            end
            default: begin
                drive_idle();
                stream_done = 1;
                drove       = DROVE_END_FIRST;
            end
        endcase
    endtask

    // every feedback sample carries the number of the edge that takes it
    task automatic drive_feedback();
        int edge_number = edge_count + 1;
        fb_valid = fb_counting;
        fb_i     = fb_counting ? edge_number[11:0] : 12'd0;
        fb_q     = fb_counting ? edge_number[23:12] : 12'd0;
    endtask

    task automatic begin_step();
        edge_count++;
        taken      = drove;
        taken_hold = drove_hold;
        taken_holding = holding;
    endtask

    task automatic sample_step();
        check_known();
        if (x_checks_on)
            check_outputs();
    endtask

    // Points in time order; the outputs are read first where two meet.
    task automatic port_step(int rate);
        real times [3];
        int  order [3] = '{2, 0, 1};
        int  swap;
        real now = 0.0;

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

        for (int i = 0; i < 3; i++) begin
            if (times[order[i]] > now)
                #(times[order[i]] - now);
            now = times[order[i]];
            if (i == 0)
                begin_step();
            case (order[i])
                0:       drive_modem();
                1:       drive_feedback();
                default: sample_step();
            endcase
        end
    endtask

    initial begin
        forever begin
            if (follow_nb)
                @(posedge clk_nb);
            else
                @(posedge clk_wb);
            if (port_timing) begin
                port_step(follow_nb);
            end else begin
                #1;
                begin_step();
                if (x_checks_on)
                    check_outputs();
                drive_modem();
                drive_feedback();
            end
            ->edge_event;
        end
    end

    task automatic wait_edges(int count);
        int target = edge_count + count;
        while (edge_count < target)
            @(edge_event);
    endtask

    // =======================================================================
    // Register access
    // =======================================================================

    // bench copy of the bank, the shadows' stored sets and the memory words
    logic [31:0] bank_corr_wb    = 32'd0;
    logic [31:0] bank_corr_nb    = 32'd0;
    logic [31:0] bank_tau_range  = 32'h07FF_0800;
    logic [31:0] bank_beta_range = 32'h00FF_0000;
    logic [31:0] stored_wb       = 32'd0;
    logic [31:0] stored_nb       = 32'd0;
    logic [31:0] memory_words [int];

    function automatic void track_write(int address, logic [31:0] data);
        if (address == A_CORR_WB_SET)
            bank_corr_wb = data & 32'h00FF_0FFF;
        if (address == A_CORR_NB_SET)
            bank_corr_nb = data & 32'h00FF_0FFF;
        if (address == A_TAU_RANGE)
            bank_tau_range = data & 32'h0FFF_0FFF;
        if (address == A_BETA_RANGE)
            bank_beta_range = data & 32'h00FF_00FF;
        if (address == A_CMD && data[3] && data[4]) begin
            stored_wb = bank_corr_wb;
            stored_nb = bank_corr_nb;
        end
        if (address >= 'h400)
            memory_words[address] = data;
    endfunction

    task automatic transfer(bit write, int address, logic [31:0] wdata, output logic [31:0] rdata, output int resp);
        bus.transfer(write, address[13:0], wdata, 3'd2, rdata, resp);
        if (write && resp == RESP_OKAY)
            track_write(address, wdata);
    endtask

    task automatic reg_write(int address, logic [31:0] data);
        logic [31:0] rdata;
        int resp;
        transfer(1, address, data, rdata, resp);
        if (resp != RESP_OKAY)
            fail("ahb write", $sformatf("write %h at %h: response %0d, expected OKAY", data, address, resp));
    endtask

    task automatic reg_read(int address, output logic [31:0] data);
        int resp;
        transfer(0, address, 32'd0, data, resp);
        if (resp != RESP_OKAY)
            fail("ahb read", $sformatf("read %h: response %0d, expected OKAY", address, resp));
    endtask

    task automatic reg_check(int address, logic [31:0] expected, logic [31:0] mask, string check);
        logic [31:0] data;
        reg_read(address, data);
        if ((data & mask) !== (expected & mask))
            fail(check, $sformatf("register %h: expected %h, got %h (mask %h)", address, expected & mask, data & mask, mask));
    endtask

    // Applies write list k of the case file.
    task automatic apply_list(int number);
        int index;
        if (number >= list_count) begin
            fail("case file", $sformatf("no write list %0d", number));
            return;
        end
        index = list_start[number];
        while (index < 1022 && cfg_words[index] !== 32'hFFFF_FFFF && cfg_words[index] !== EMPTY) begin
            reg_write(cfg_words[index], cfg_words[index + 1]);
            index += 2;
        end
    endtask

    task automatic check_stored_sets(string where);
        reg_check(A_CORR_WB, stored_wb, 32'hFFFF_FFFF, {"stored wideband set ", where});
        reg_check(A_CORR_NB, stored_nb, 32'hFFFF_FFFF, {"stored narrowband set ", where});
    endtask

    task automatic wait_core_ready(int limit_ns);
        logic [31:0] data;
        int resp;
        realtime start = $realtime;
        forever begin
            transfer(0, A_STATUS, 32'd0, data, resp);
            if (resp == RESP_OKAY && data[3])
                break;
            if ($realtime - start > limit_ns) begin
                fail("core ready", $sformatf("STATUS.CORE_READY not seen within %0d ns (last %h, response %0d)",
                     limit_ns, data, resp));
                break;
            end
            #200;
        end
    endtask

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

    // =======================================================================
    // Stream control
    // =======================================================================

    task automatic start_case(string name);
        load_case(name);
        last_measured = -1;
        for (int i = 0; i < lat_length; i++)
            if (lat_words[i] != 0)
                last_measured = i;
        apply_list(0);
        wait_edges(40);
        check_stored_sets("after list 0");
        playing = 1;
    endtask

    task automatic wait_hold(int number);
        while (hold_reached != number && !stream_done)
            @(edge_event);
        if (hold_reached != number)
            fail("case file", $sformatf("stream ended before hold %0d", number));
    endtask

    task automatic release_hold(int number);
        hold_released = number;
        while (holding == number)
            @(edge_event);
    endtask

    // Applies list k, gives the snapshot time to land, and goes on.
    task automatic pass_hold(int number);
        wait_hold(number);
        apply_list(number);
        wait_edges(40);
        check_stored_sets($sformatf("at hold %0d", number));
        release_hold(number);
    endtask

    task automatic finish_case();
        while (!stream_done)
            @(edge_event);
        wait_edges(4);
        if (exp_position != exp_length || exp_run_left != 0)
            fail("case file", $sformatf("%0d of %0d expected words read", exp_position, exp_length));
        if (burst_count != lat_length)
            fail("bursts", $sformatf("%0d bursts played, %0d latency words", burst_count, lat_length));
        if (check_take.size() != 0)
            fail("latency", $sformatf("%0d latency checks never completed", check_take.size()));
        foreach (latency_seen[cycles])
            note($sformatf("%0d bursts valid after exactly %0d cycles", latency_seen[cycles], cycles));
        note($sformatf("%0d output words compared with the case, %0d of %0d bursts timed",
             words_compared, latency_checked, burst_count));
    endtask

    // =======================================================================
    // Run: gate_idle
    // =======================================================================

    task automatic run_idle();
        start_case("idle");
        pass_hold(1);
        finish_case();
    endtask

    // =======================================================================
    // Run: gate_commit
    // =======================================================================

    task automatic run_commit();
        start_case("commit");
        for (int k = 1; k < list_count; k++)
            pass_hold(k);
        finish_case();
    endtask

    // =======================================================================
    // Run: gate_rate
    // =======================================================================

    // rate_nb to the first new edge is at most 82.5 ns and twice the mux
    // allowance, so the bench moves to the new clock 150 ns after the change.
    // With +port_timing it follows the new clock from the latest flush edge,
    // 3.5 old periods and one allowance after the change, because the core
    // takes the inputs on the new clock from there and the netlist checks
    // their timing.
    task automatic change_rate(int number);
        bit  to_nb    = !rate_nb;
        real flush_ns = 3.5 * (rate_nb ? nb_period : wb_period) + mux_allowance;

        wait_hold(number);
        rate_nb = to_nb;
        if (port_timing) begin
            #(flush_ns);
            follow_nb = to_nb;
            #(150.0 - flush_ns);
        end else begin
            #150.0;
            follow_nb = to_nb;
        end
        wait_edges(20);
        reg_check(A_STATUS, to_nb ? (ST_RATE_NB | ST_CORE_READY) : ST_CORE_READY, ST_BUSY | ST_RATE_NB | ST_CORE_READY,
                  $sformatf("status after change %0d", number));
        reg_check(A_IRQ_STATUS, 0, 32'h7, $sformatf("no interrupt after change %0d", number));
        check_stored_sets($sformatf("after change %0d", number));
        release_hold(number);
    endtask

    task automatic run_rate();
        start_case("rate");
        for (int k = 1; k < list_count; k++)
            change_rate(k);
        finish_case();
    endtask

    // =======================================================================
    // Run: gate_chirp
    // =======================================================================

    // SRC_CHIRP rises: the first valid word must be the sweep from theta 0,
    // and the sweep goes on across a COMMIT that drops SRC_CHIRP. The words
    // stay valid up to the last chirp sample, and all 0 from the first word
    // that is not.
    task automatic chirp_source();
        int  first = -1;
        int  index = 0;
        bit  ended = 0;
        int  limit;

        wait_hold(1);
        apply_list(1);
        zero_check = 0;
        fork
            begin
                reg_write(A_CTRL, 1);
                reg_write(A_CMD, CMD_COMMIT);
            end
        join_none
        for (int i = 0; i < 2000 && first < 0; i++) begin
            wait_edges(1);
            if (tx_valid === 1'b1)
                first = edge_count;
            else if (output_word() !== 29'd0)
                fail("chirp start", $sformatf("tx_valid 0 with tx_phase %h tx_env %h", tx_phase, tx_env));
        end
        if (first < 0) begin
            fail("chirp start", "tx_valid never set with SRC_CHIRP");
            zero_check = 1;
            release_hold(1);
            return;
        end

        // 1,100 words, then SRC_CHIRP falls
        limit = 1 << 30;
        for (int i = 0; !ended; i++) begin
            if (i == 1100)
                fork
                    begin
                        reg_write(A_CTRL, 0);
                        reg_write(A_CMD, CMD_COMMIT);
                        limit = edge_count + 40;
                    end
                join_none
            if (i > 0)
                wait_edges(1);
            if (tx_valid === 1'b1) begin
                if (output_word() !== {1'b1, chirp_words[index % 512][27:0]})
                    fail("chirp word", $sformatf("word %0d: expected %h, got valid %b %h", index,
                         chirp_words[index % 512][27:0], tx_valid, output_word()));
                index++;
            end else begin
                ended = 1;
            end
            if (edge_count > limit) begin
                fail("chirp end", "tx_valid still 1 40 cycles after the COMMIT that drops SRC_CHIRP");
                ended = 1;
            end
        end
        zero_check = 1;
        check_zero("first word after the chirp");
        note($sformatf("%0d chirp words compared, SRC_CHIRP dropped after 1,100", index));
        wait_edges(60);
        release_hold(1);
    endtask

    logic [28:0] run_record [0:1023];

    // A trial restarts the sweep at theta 0 for its first frame, so 512
    // chirp words appear in order. Held samples of the generator may come
    // first.
    task automatic measure_trial();
        logic [31:0] status;
        int restart = -1;
        bit fresh;

        wait_hold(2);
        apply_list(2);
        zero_check = 0;
        foreach (run_record[i])
            run_record[i] = 29'd0;
        fork
            for (int i = 0; i < 1024; i++) begin
                wait_edges(1);
                run_record[i] = output_word();
            end
        join_none
        reg_write(A_CMD, CMD_START_MEASURE);
        wait_irq(IRQ_DONE | IRQ_ABORTED, 200000, status);
        if (status[2:0] != IRQ_DONE)
            fail("measure end", $sformatf("IRQ_STATUS %h, expected DONE", status));
        reg_write(A_IRQ_STATUS, 32'h7);
        reg_check(A_STATUS, 0, ST_BUSY, "measure busy");

        for (int j = 1; j + 512 <= 1024 && restart < 0; j++) begin
            fresh = (run_record[j - 1][28] !== 1'b1);
            for (int k = 0; k < 512 && fresh; k++)
                fresh = (run_record[j + k] === {1'b1, chirp_words[k][27:0]});
            if (fresh)
                restart = j;
        end
        if (restart < 0)
            fail("measure sweep", "no 512 chirp words from theta 0 in the first 1,024 edges after START_MEASURE");
        else
            note($sformatf("START_MEASURE: sweep from theta 0 on tx %0d edges after the command", restart));

        wait_edges(40);
        zero_check = 1;
        wait_edges(60);
        release_hold(2);
    endtask

    // Equal range ends make both searches take two trials at that point, so
    // the stored set becomes (TAU_RANGE.LO, BETA_RANGE.LO).
    task automatic calibration_run();
        logic [31:0] status;
        logic [31:0] result;

        wait_hold(3);
        apply_list(3);
        wait_edges(40);
        zero_check = 0;
        reg_write(A_CMD, CMD_START_CAL);
        wait_irq(IRQ_DONE | IRQ_ABORTED, 1000000, status);
        if (status[2:0] != IRQ_DONE)
            fail("calibration end", $sformatf("IRQ_STATUS %h, expected DONE", status));
        reg_write(A_IRQ_STATUS, 32'h7);
        result = {8'd0, bank_beta_range[7:0], 4'd0, bank_tau_range[11:0]};
        reg_check(A_CORR_WB, result, 32'hFFFF_FFFF, "calibration result");
        reg_check(A_RUN_COUNT, 32'h0004_0004, 32'hFFFF_FFFF, "calibration trials and spectra");
        reg_check(A_STATUS, 0, ST_BUSY, "calibration busy");
        stored_wb = result;
        wait_edges(40);
        zero_check = 1;
        wait_edges(60);
        release_hold(3);
    endtask

    task automatic run_chirp();
        load_twiddles();
        load_chirp();
        fb_counting = 1;
        start_case("chirp");
        chirp_source();
        measure_trial();
        calibration_run();
        finish_case();
    endtask

    // =======================================================================
    // Run: gate_reset
    // =======================================================================

    typedef enum int {ACCESS_MEMORY_READ, ACCESS_MEMORY_WRITE, ACCESS_CORE_READ, ACCESS_LOCAL_READ,
                      ACCESS_LOCAL_WRITE} access_t;

    int          memory_address [0:3];
    logic [31:0] settle_value = 32'd64;

    // Both resets are asserted and released 1 ns after an hclk edge, where
    // the transfer then starts, so its address phase is taken by the first
    // edge after the reset ends.
    task automatic first_access(bit core, access_t kind, int memory);
        logic [31:0] rdata;
        logic [31:0] wdata = 32'h5A00_0000 | (kind << 8) | memory;
        int  address;
        int  resp;
        bit  write;
        bit  local_register;
        string name;
        string reset_name = core ? "core reset" : "host reset";

        case (kind)
            ACCESS_MEMORY_READ:  begin address = memory_address[memory]; write = 0; name = "memory read"; end
            ACCESS_MEMORY_WRITE: begin address = memory_address[memory]; write = 1; name = "memory write"; end
            ACCESS_CORE_READ:    begin address = A_CORR_WB; write = 0; name = "core register read"; end
            ACCESS_LOCAL_READ:   begin address = A_SETTLE; write = 0; name = "local read"; end
            default:             begin address = A_SETTLE; write = 1; wdata = 32'h00C0 | memory; name = "local write"; end
        endcase
        local_register = (address < A_CMD);

        bus.align();
        if (core)
            core_rst_n = 1'b0;
        else
            hresetn = 1'b0;
        #100.0;
        if (core)
            core_rst_n = 1'b1;
        else
            hresetn = 1'b1;
        bus.transfer(write, address[13:0], wdata, 3'd2, rdata, resp);

        if (bus.address_waits != 0)
            fail("first cycle after reset", $sformatf("%s, %s %h: %0d address wait states", reset_name, name, address, bus.address_waits));
        if (core && !local_register) begin
            // core side on or being released into hclk
            if (resp != RESP_ERROR)
                fail("first cycle after reset", $sformatf("%s, %s %h: response %0d, expected ERROR", reset_name, name, address, resp));
        end else begin
            if (resp != RESP_OKAY)
                fail("first cycle after reset", $sformatf("%s, %s %h: response %0d, expected OKAY", reset_name, name, address, resp));
            if (local_register && !(core && write) && bus.last_waits != 0)
                fail("first cycle after reset", $sformatf("%s, %s %h: %0d wait states, expected none", reset_name, name, address, bus.last_waits));
            if (resp == RESP_OKAY && write)
                track_write(address, wdata);
        end
        if (!write && resp == RESP_OKAY) begin
            logic [31:0] expected;
            case (kind)
                ACCESS_MEMORY_READ: expected = memory_words[address];
                ACCESS_CORE_READ:   expected = stored_wb;
                default:            expected = core ? settle_value : 32'd64;
            endcase
            if (rdata !== expected)
                fail("first cycle after reset", $sformatf("%s, %s %h: read %h, expected %h", reset_name, name, address, rdata, expected));
        end

        if (core) begin
            stored_wb = 32'd0;
            stored_nb = 32'd0;
            wait_core_ready(5000);
        end else begin
            settle_value    = 32'd64;
            bank_corr_wb    = 32'd0;
            bank_corr_nb    = 32'd0;
            bank_tau_range  = 32'h07FF_0800;
            bank_beta_range = 32'h00FF_0000;
        end
        if (write && address == A_SETTLE && resp == RESP_OKAY)
            settle_value = wdata;
        reg_check(A_SETTLE, settle_value, 32'hFFFF_FFFF, {"SETTLE after the ", reset_name});
        check_memories({"after the ", reset_name, " and ", name});
        wait_edges(30);
    endtask

    task automatic check_memories(string where);
        logic [31:0] data;
        foreach (memory_address[m]) begin
            reg_read(memory_address[m], data);
            if (data !== memory_words[memory_address[m]])
                fail("memory word", $sformatf("%s: word %h holds %h, expected %h", where, memory_address[m],
                     data, memory_words[memory_address[m]]));
        end
    endtask

    // Live gate across a core reset of the stopped path. The gate passes the
    // two edges that release the core's synchronizer and the first edge
    // after it, blocks the fourth, and passes one more edge, the one after
    // the configuration resend. The reset falls and rises three quarters of
    // a period after a clk_wb edge, clear of the core's rising edges and of
    // the rate mux's falling-edge flops, so that the count also holds with
    // the netlist's clock delays.
    task automatic live_gate_reset();
        bit history [$];
        int first  = 0;
        int resend = 0;

        if (follow_nb) begin
            fail("live gate", "the core reset check needs the wideband clock");
            return;
        end
        wait_edges(40);
        @(posedge clk_wb);
        #(wb_period * 0.75);
        core_rst_n = 1'b0;
        repeat (12) @(posedge clk_wb);
        #(wb_period * 0.75);
        core_rst_n = 1'b1;
        gating_probes::live_history.delete();
        gating_probes::live_recording = 1;
        stored_wb = 32'd0;
        stored_nb = 32'd0;

        wait_core_ready(5000);
        wait_edges(40);
        gating_probes::live_recording = 0;
        history = gating_probes::live_history;

        if (history.size() < 40) begin
            fail("live gate", $sformatf("%0d core edges seen after the reset", history.size()));
            return;
        end
        while (history[first])
            first++;
        for (int i = 0; i < 3; i++)
            if (!history[i])
                fail("live gate", $sformatf("edge %0d after the core reset blocked", i + 1));
        if (history[3])
            fail("live gate", "edge 4 after the core reset passed, no term asks for it");
        for (int i = 4; i < history.size(); i++)
            resend += history[i];
        if (resend != 1)
            fail("live gate", $sformatf("%0d later edges passed in %0d edges of the stopped path, 1 expected for the configuration resend",
                 resend, history.size() - 4));
        note($sformatf("live gate after the core reset: %0d edges passed in a row, then %0d of the next %0d",
             first, resend, history.size() - 4));
    endtask

    // A bridge read of a bank word reads that bank alone.
    task automatic bank_reads();
        int          address [2] = '{A_BANK0 + 'h30, A_BANK1 + 'h30};
        int          earlier [2];
        int          reads;
        logic [31:0] data;

        reg_write(address[0], 32'h0F0F_3C3C);
        reg_write(address[1], 32'hC3C3_F0F0);
        for (int b = 0; b < 2; b++) begin
            earlier = gating_probes::bank_reads;
            reg_read(address[b], data);
            if (data !== memory_words[address[b]])
                fail("memory word", $sformatf("bank %0d word %h holds %h, expected %h", b, address[b], data,
                     memory_words[address[b]]));
            for (int k = 0; k < 2; k++) begin
                reads = gating_probes::bank_reads[k] - earlier[k];
                if (reads != int'(k == b))
                    fail("bank reads", $sformatf("read of %h: %0d reads of bank %0d, expected %0d", address[b], reads, k,
                         int'(k == b)));
            end
        end
    endtask

    task automatic run_reset();
        int index;
        start_case("reset");

        // core reset alone
        wait_hold(1);
        apply_list(1);
        index = list_start[1];
        for (int m = 0; m < 4; m++)
            memory_address[m] = cfg_words[index + 2 * m];
        check_memories("before the resets");
        for (int k = 0; k < 5; k++)
            first_access(1, access_t'(k), k % 4);
        live_gate_reset();
        bank_reads();
        reg_check(A_CFG_STATUS, 1, 1, "SYNCED after the core resets");
        check_stored_sets("after the core resets");
        release_hold(1);

        // hclk reset alone
        wait_hold(2);
        apply_list(2);
        wait_edges(40);
        check_stored_sets("before the host resets");
        for (int k = 0; k < 5; k++)
            first_access(0, access_t'(k), (k + 2) % 4);
        reg_check(A_CFG_STATUS, 0, 1, "SYNCED after the host resets");
        reg_check(A_STATUS, ST_CORE_READY, ST_BUSY | ST_RATE_NB | ST_CORE_READY, "status after the host resets");
        check_stored_sets("after the host resets");
        release_hold(2);
        finish_case();
    endtask

    // =======================================================================
    // Main
    // =======================================================================

    real watchdog_ns = 2.0e6;
    int  run_id       = 0;
    bit  run_finished = 0;

    initial begin wait (run_id == 1); run_idle();   run_finished = 1; end
    initial begin wait (run_id == 2); run_commit(); run_finished = 1; end
    initial begin wait (run_id == 3); run_rate();   run_finished = 1; end
    initial begin wait (run_id == 4); run_chirp();  run_finished = 1; end
    initial begin wait (run_id == 5); run_reset();  run_finished = 1; end

    initial begin
        #0.5;
        #(watchdog_ns);
        fail("watchdog", $sformatf("run still going after %0.0f ns", watchdog_ns));
        $display("BENCH FAIL");
        $finish;
    end

    initial begin
        if (!$value$plusargs("test=%s", test_name))
            test_name = "none";
        scan_clk_idle = (test_name == "gate_rate");
        read_port_timing();
        if ($value$plusargs("fault=%s", fault_name)) begin
            fault_word    = (fault_name == "word");
            fault_latency = (fault_name == "latency");
            note({"fault ", fault_name, " planted"});
        end

        // probes in the design
        #1.0;
        if (gating_probes::live_gates != 1)
            fail("probes", $sformatf("%0d live gate probes, 1 expected", gating_probes::live_gates));
        if (gating_probes::bank_probes[0] != 1 || gating_probes::bank_probes[1] != 1)
            fail("probes", $sformatf("bank probes %0d and %0d, 1 each expected", gating_probes::bank_probes[0],
                 gating_probes::bank_probes[1]));

        // power-up reset
        #299.0;
        core_rst_n = 1'b1;
        #13.0;
        hresetn = 1'b1;
        wait_core_ready(5000);
        bus.align();

        case (test_name)
            "gate_idle":   run_id = 1;
            "gate_commit": run_id = 2;
            "gate_rate":   run_id = 3;
            "gate_chirp":  run_id = 4;
            "gate_reset":  run_id = 5;
            default:       fail("plusargs", {"unknown run '", test_name, "'"});
        endcase
        if (run_id != 0)
            wait (run_finished);
        if (fault_name != "" && !fault_word && !fault_latency)
            fail("plusargs", {"unknown fault '", fault_name, "'"});

        if (bus.protocol_errors != 0)
            fail("ahb protocol", $sformatf("%0d protocol errors", bus.protocol_errors));
        #1;
        if (fail_count == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("%0d checks missed in run %s", fail_count, test_name);
            $display("BENCH FAIL");
        end
        $finish;
    end

endmodule
