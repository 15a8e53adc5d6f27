// ---------------------------------------------------------------------------
// tb_power.sv : live-path and idle stimulus for the power cases
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module tb_power;

    localparam real WB_PERIOD = 8.680;
    localparam real NB_PERIOD = 13.020;

    localparam int A_ID          = 'h000;
    localparam int A_IRQ_STATUS  = 'h008;
    localparam int A_IRQ_ENABLE  = 'h00C;
    localparam int A_CORR_WB_SET = 'h030;
    localparam int A_CORR_NB_SET = 'h034;
    localparam int A_CFG_STATUS  = 'h038;
    localparam int A_STATUS      = 'h104;
    localparam int A_RUN_COUNT   = 'h120;

    localparam logic [31:0] ID_VALUE = 32'h5458_4341;

    localparam int ST_BUSY       = 1;
    localparam int ST_RATE_NB    = 2;
    localparam int ST_CORE_READY = 8;

    localparam int RESP_OKAY = 0;

    // =======================================================================
    // Case
    // =======================================================================

    string case_name = "";
    bit    narrowband;
    bit    samples_on;
    real   from_ns = 10000.0;
    real   to_ns   = 210000.0;

    initial begin
        if (!$value$plusargs("case=%s", case_name))
            case_name = "none";
        void'($value$plusargs("from_ns=%f", from_ns));
        void'($value$plusargs("to_ns=%f", to_ns));
        narrowband = (case_name == "live_nb" || case_name == "idle_nb");
        samples_on = (case_name == "live_wb" || case_name == "live_nb");
    end

    // =======================================================================
    // Clocks and resets
    // =======================================================================

    // scan_clk stays low, as in a functional system. The narrowband edges sit a
    // quarter of a wideband period after the wideband ones.
    logic clk_wb     = 1'b0;
    logic clk_nb     = 1'b0;
    logic hclk       = 1'b0;
    logic scan_clk   = 1'b0;
    logic core_rst_n = 1'b0;
    logic hresetn    = 1'b0;
    logic rate_nb    = 1'b0;

    initial begin
        forever begin
            #(WB_PERIOD / 2.0);
            clk_wb = ~clk_wb;
        end
    end

    initial begin
        #(WB_PERIOD * 0.75 + NB_PERIOD / 2.0);
        forever begin
            clk_nb = 1'b1;
            #(NB_PERIOD / 2.0);
            clk_nb = 1'b0;
            #(NB_PERIOD / 2.0);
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

    // =======================================================================
    // Design under test
    // =======================================================================

    logic [11:0] mod_amp   = 12'd0;
    logic [15:0] mod_phase = 16'd0;
    logic        mod_valid = 1'b0;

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
        .scan_mode     (1'b0),
        .scan_en       (1'b0),
        .scan_in       (8'd0),
        .scan_out      (scan_out),
        .mod_amp       (mod_amp),
        .mod_phase     (mod_phase),
        .mod_valid     (mod_valid),
        .fb_i          (12'd0),
        .fb_q          (12'd0),
        .fb_valid      (1'b0),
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
        .hready    (ahb_hreadyout),
        .hreadyout (ahb_hreadyout),
        .hresp     (ahb_hresp)
    );

    // =======================================================================
    // Failure reporting
    // =======================================================================

    int fail_count = 0;
    int fail_shown [string];

    function automatic void fail(string check, string detail);
        fail_count++;
        if (!fail_shown.exists(check))
            fail_shown[check] = 0;
        fail_shown[check]++;
        if (fail_shown[check] <= 4)
            $display("FAIL %s: %s: %s (at %0.3f ns)", case_name, check, detail, $realtime);
    endfunction

    // =======================================================================
    // Register access
    // =======================================================================

    task automatic reg_write(int address, logic [31:0] data);
        logic [31:0] rdata;
        int resp;
        bus.transfer(1, address[13:0], data, 3'd2, rdata, resp);
        if (resp != RESP_OKAY)
            fail("ahb write", $sformatf("%h to %h: response %0d", data, address, resp));
    endtask

    task automatic reg_read(int address, output logic [31:0] data);
        int resp;
        bus.transfer(0, address[13:0], 32'd0, 3'd2, data, resp);
        if (resp != RESP_OKAY)
            fail("ahb read", $sformatf("%h: response %0d", address, resp));
    endtask

    // Polls a register until (value & mask) == expected.
    task automatic wait_register(int address, logic [31:0] mask, logic [31:0] expected,
                                 real limit_ns, string check);
        logic [31:0] data;
        realtime start = $realtime;
        forever begin
            reg_read(address, data);
            if ((data & mask) === expected)
                break;
            if ($realtime - start > limit_ns) begin
                fail(check, $sformatf("register %h reads %h, expected %h under mask %h within %0.0f ns",
                     address, data, expected, mask, limit_ns));
                break;
            end
            #200;
        end
    endtask

    // =======================================================================
    // Configuration
    // =======================================================================

    // The live configuration of the model's tau -512 case: filter set C with
    // beta 128, wideband tau -512 and narrowband tau 341, both fractional, so
    // the Farrow stage works at either rate. The list ends with COMMIT and
    // LOAD_CORR.
    localparam string CONFIG_FILE = "tests/cases/live_m512_cfg.hex";

    logic [31:0] cfg_words [0:255];
    int tau_wb = 0;
    int tau_nb = 0;

    task automatic apply_config();
        int index = 0;
        foreach (cfg_words[i]) cfg_words[i] = 32'hEEEE_EEEE;
        $readmemh(CONFIG_FILE, cfg_words);
        while (index < 254 && cfg_words[index] !== 32'hFFFF_FFFF && cfg_words[index] !== 32'hEEEE_EEEE) begin
            if (cfg_words[index] == A_CORR_WB_SET)
                tau_wb = int'(signed'(cfg_words[index + 1][11:0]));
            if (cfg_words[index] == A_CORR_NB_SET)
                tau_nb = int'(signed'(cfg_words[index + 1][11:0]));
            reg_write(cfg_words[index], cfg_words[index + 1]);
            index += 2;
        end
        if (index == 0 || cfg_words[index] !== 32'hFFFF_FFFF)
            fail("configuration", {"no write list ending in FFFFFFFF in ", CONFIG_FILE});
    endtask

    // =======================================================================
    // Samples and checks on the core clock
    // =======================================================================

    // One process runs 1 ns after each rising edge of the core clock. It
    // checks the outputs and drives the modem inputs for the next edge.
    bit  follow_nb   = 0;
    bit  driving     = 0;
    int  edge_count  = 0;
    int  phase_sent [0:255];

    bit  in_window      = 0;
    int  window_edges   = 0;
    int  valid_edges    = 0;
    int  env_changes    = 0;
    int  phase_checked  = 0;
    int  lag            = -1;
    logic [11:0] last_env = 12'd0;

    logic [15:0] tx_phase_log [0:255];

    initial foreach (phase_sent[i]) phase_sent[i] = -1;

    // The phase leaves the block unchanged after an integer delay, so tx_phase
    // must repeat the accepted phase a fixed number of edges later.
    function automatic int find_lag();
        for (int candidate = 1; candidate < 64; candidate++) begin
            bit aligned = 1;
            for (int back = 0; back < 32 && aligned; back++)
                if (phase_sent[(edge_count - back - candidate) & 255] !== int'(tx_phase_log[(edge_count - back) & 255]))
                    aligned = 0;
            if (aligned)
                return candidate;
        end
        return -1;
    endfunction

    task automatic check_edge();
        tx_phase_log[edge_count & 255] = tx_phase;
        if (!in_window)
            return;
        window_edges++;
        if ($isunknown({tx_valid, tx_env, tx_phase}))
            fail("outputs known", $sformatf("tx_valid %b tx_env %h tx_phase %h", tx_valid, tx_env, tx_phase));
        if (ahb_irq !== 1'b0)
            fail("no run", $sformatf("ahb_irq %b in the window", ahb_irq));
        if (samples_on) begin
            if (tx_valid === 1'b1)
                valid_edges++;
            else
                fail("tx_valid", "low with a sample at every edge");
            if (tx_env !== last_env)
                env_changes++;
            last_env = tx_env;
            if (lag > 0) begin
                phase_checked++;
                if (int'(tx_phase) != phase_sent[(edge_count - lag) & 255])
                    fail("phase delay", $sformatf("tx_phase %h, expected %h accepted %0d edges before",
                         tx_phase, phase_sent[(edge_count - lag) & 255][15:0], lag));
            end
        end else if (tx_valid !== 1'b0) begin
            fail("tx_valid", "high with no sample");
        end
    endtask

    task automatic drive_modem();
        int phase = $urandom % 65536;
        if (driving) begin
            mod_amp   = 12'($urandom % 4096);
            mod_phase = phase[15:0];
            mod_valid = 1'b1;
            phase_sent[(edge_count + 1) & 255] = phase;
        end else begin
            mod_amp   = 12'd0;
            mod_phase = 16'd0;
            mod_valid = 1'b0;
            phase_sent[(edge_count + 1) & 255] = -1;
        end
    endtask

    initial begin
        forever begin
            if (follow_nb)
                @(posedge clk_nb);
            else
                @(posedge clk_wb);
            #1;
            edge_count++;
            check_edge();
            drive_modem();
        end
    end

    // =======================================================================
    // Main
    // =======================================================================

    realtime setup_end = 0;
    int expected_lag;

    initial begin
        logic [31:0] data;

        #0.1;
        if (!(case_name inside {"live_wb", "live_nb", "idle", "idle_nb"})) begin
            fail("plusargs", {"unknown case '", case_name, "'"});
            finish_run();
        end
        if (to_ns <= from_ns)
            fail("plusargs", $sformatf("window %0.0f to %0.0f ns is empty", from_ns, to_ns));

        // power-up reset, then the rate of the case
        rate_nb = narrowband;
        #300.0;
        core_rst_n = 1'b1;
        #13.0;
        hresetn = 1'b1;
        bus.align();

        reg_read(A_ID, data);
        if (data !== ID_VALUE)
            fail("ID", $sformatf("read %h, expected %h", data, ID_VALUE));
        wait_register(A_STATUS, ST_CORE_READY, ST_CORE_READY, 5000, "core ready");

        apply_config();
        wait_register(A_CFG_STATUS, 1, 1, 5000, "configuration synced");
        reg_write(A_IRQ_ENABLE, 7);

        // Reset hands the core to clk_wb, and narrowband follows once the mux
        // has changed.
        wait_register(A_STATUS, ST_RATE_NB | ST_BUSY, narrowband ? ST_RATE_NB : 0, 5000, "rate in force");
        wait_register(A_RUN_COUNT, 32'hFFFF_FFFF, 0, 0, "no run");
        wait_register(A_IRQ_STATUS, 32'h7, 0, 0, "no interrupt");
        follow_nb = narrowband;
        repeat (2) @(posedge hclk);
        driving = samples_on;

        // find the phase delay before the window opens
        setup_end = $realtime;
        expected_lag = 12 - ((narrowband ? tau_nb : tau_wb) >>> 10);
        if (samples_on) begin
            repeat (100) @(posedge clk_wb);
            lag = find_lag();
            if (lag != expected_lag)
                fail("phase delay", $sformatf("tx_phase follows the accepted phase after %0d edges, %0d expected for tau %0d",
                     lag, expected_lag, narrowband ? tau_nb : tau_wb));
        end
        if ($realtime >= from_ns) begin
            fail("window", $sformatf("configuration and start ended at %0.0f ns, after the window start %0.0f ns",
                 $realtime, from_ns));
            finish_run();
        end

        #(from_ns - $realtime);
        in_window = 1;
        #(to_ns - $realtime);
        in_window = 0;
        finish_run();
    end

    task automatic finish_run();
        if (samples_on && phase_checked < window_edges - 1)
            fail("phase delay", $sformatf("%0d of %0d window edges compared", phase_checked, window_edges));
        if (samples_on && env_changes < window_edges / 2)
            fail("envelope", $sformatf("tx_env changed on %0d of %0d edges", env_changes, window_edges));
        $display("FIGURE setup_end_ns %0.1f", setup_end);
        $display("FIGURE window_edges %0d", window_edges);
        if (samples_on)
            $display("FIGURE phase_lag %0d", lag);
        if (fail_count == 0) begin
            $display("POWER PASS %s: %0d core edges from %0.0f to %0.0f ns, %0d with tx_valid, %0d envelope changes",
                     case_name, window_edges, from_ns, to_ns, valid_edges, env_changes);
        end else begin
            $display("POWER FAIL %s: %0d checks missed", case_name, fail_count);
            $error("case %s missed %0d checks", case_name, fail_count);
        end
        $finish;
    endtask

    // A transfer that never ends would hold the run past the window.
    initial begin
        #1.0;
        #(to_ns + 10000.0);
        fail("watchdog", "run still going 10 us after the window end");
        finish_run();
    end

endmodule
