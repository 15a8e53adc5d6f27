// ---------------------------------------------------------------------------
// clock_monitor.sv : pulse checks at the routed netlist's clock roots
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

// top of the bench that runs
`ifndef TSIM_BENCH
`define TSIM_BENCH tb_txcal
`endif

module pulse_watch #(
    parameter string NAME    = "root",
    parameter bit    SELECTS = 0,
    parameter bit    GATED   = 0
) (
    input wire node,
    input wire select_wb,
    input wire select_nb
);

    real mpw_high;
    real mpw_low;
    real floor;
    real allowance;
    real from_ns   = 20.0;
    real window_ns = 40.0;

    int  pulses;
    int  misses;
    int  changes;
    real shortest_high = 1.0e9;
    real shortest_low  = 1.0e9;
    real near_high     = 1.0e9;
    real near_low      = 1.0e9;

    realtime last_edge   = -1.0;
    realtime last_change = -1.0e9;
    logic    last_level  = 1'bx;

    function automatic void miss(string text);
        misses++;
        if (misses <= 20)
            $display("TSIM FAIL %s: %s (at %0.3f ns)", NAME, text, $realtime);
        else if (misses == 21)
            $display("TSIM FAIL %s: further misses not shown", NAME);
    endfunction

    function automatic real setting(string key);
        real value;
        if (!$value$plusargs({"tsim_", key, "=%f"}, value)) begin
            miss({"no plusarg +tsim_", key});
            value = 0.0;
        end
        return value;
    endfunction

    initial begin
        real value;
        mpw_high  = setting({NAME, "_mpw_high_ns"});
        mpw_low   = setting({NAME, "_mpw_low_ns"});
        floor     = setting({NAME, "_floor_ns"});
        allowance = setting("allowance_ns");
        if ($value$plusargs("tsim_from_ns=%f", value))
            from_ns = value;
        if ($value$plusargs("tsim_window_ns=%f", value))
            window_ns = value;
    end

    // Selection changes of the rate mux
    always @(select_wb or select_nb) begin
        if (SELECTS && $realtime >= from_ns) begin
            changes++;
            last_change = $realtime;
            $display("TSIM SELECT %0.3f", $realtime);
        end
    end

    // Pulses are timed between known edges from from_ns on. The root sees
    // the pulse before the tree's duty-cycle distortion, so the Liberty
    // minimum is held with the allowance on top.
    always @(node) begin
        if ($realtime >= from_ns) begin
            if (node !== 1'b0 && node !== 1'b1) begin
                miss($sformatf("root at %b", node));
                last_edge = -1.0;
            end else if (last_edge < 0.0) begin
                last_edge = $realtime;
            end else if (node !== last_level) begin
                real width;
                bit  high;
                width = $realtime - last_edge;
                high  = (last_level == 1'b1);
                pulses++;
                if (high && width < shortest_high)
                    shortest_high = width;
                if (!high && width < shortest_low)
                    shortest_low = width;
                if ($realtime - last_change <= window_ns) begin
                    if (high && width < near_high)
                        near_high = width;
                    if (!high && width < near_low)
                        near_low = width;
                end
                if (width < (high ? mpw_high : mpw_low) + allowance)
                    miss($sformatf("%s pulse of %0.4f ns, below the Liberty minimum %0.4f ns and allowance %0.4f ns",
                                   high ? "high" : "low", width, high ? mpw_high : mpw_low, allowance));
                else if (width < floor)
                    miss($sformatf("%s pulse of %0.4f ns, a glitch below the floor %0.4f ns",
                                   high ? "high" : "low", width, floor));
                last_edge = $realtime;
            end
            last_level = node;
        end
    end

    function automatic string width_text(real width);
        return (width < 1.0e8) ? $sformatf("%0.4f", width) : "none";
    endfunction

    // A root behind a clock gate may stay low through a whole run.
    final begin
        if (pulses == 0 && !GATED)
            miss("no pulse seen");
        if (SELECTS)
            $display("TSIM CHANGES %s changes %0d near_high_ns %s near_low_ns %s window_ns %0.1f",
                     NAME, changes, width_text(near_high), width_text(near_low), window_ns);
        $display("TSIM ROOT %s pulses %0d high_ns %s low_ns %s floor_ns %0.4f mpw_high_ns %0.4f mpw_low_ns %0.4f misses %0d",
                 NAME, pulses, width_text(shortest_high), width_text(shortest_low), floor, mpw_high, mpw_low, misses);
    end

endmodule

module clock_monitor;

    // rate requests and reset assertions at the ports, for the windows of
    // explained.txt
    always @(`TSIM_BENCH.rate_nb)
        $display("TSIM REQUEST %0.3f", $realtime);

    always @(negedge `TSIM_BENCH.core_rst_n)
        $display("TSIM RESET %0.3f", $realtime);

    // The scan-shift bench ties hresetn at the block's port.
    always @(negedge `TSIM_BENCH.dut.hresetn)
        $display("TSIM HOST RESET %0.3f", $realtime);

    // sample clock of the core, behind the rate mux
    pulse_watch #(.NAME("rate_mux"), .SELECTS(1)) rate_mux (
        .node      (`TSIM_BENCH.dut.\u_clock_mux.u_core_test_mux.u_mux .X),
        .select_wb (`TSIM_BENCH.dut.\u_clock_mux.u_wb_gate .GATE),
        .select_nb (`TSIM_BENCH.dut.\u_clock_mux.u_nb_gate .GATE)
    );

    // falling-edge control clocks of the rate mux
    pulse_watch #(.NAME("wb_control")) wb_control (
        .node      (`TSIM_BENCH.dut.\u_clock_mux.u_wb_test_mux.u_mux .X),
        .select_wb (1'b0),
        .select_nb (1'b0)
    );

    pulse_watch #(.NAME("nb_control")) nb_control (
        .node      (`TSIM_BENCH.dut.\u_clock_mux.u_nb_test_mux.u_mux .X),
        .select_wb (1'b0),
        .select_nb (1'b0)
    );

    // clocks of the live and calibration parts, behind the gates at the root
    pulse_watch #(.NAME("live_clk"), .GATED(1)) live_clk (
        .node      (`TSIM_BENCH.dut.\u_live_gate.u_icg .GCLK),
        .select_wb (1'b0),
        .select_nb (1'b0)
    );

    pulse_watch #(.NAME("cal_clk"), .GATED(1)) cal_clk (
        .node      (`TSIM_BENCH.dut.\u_cal_gate.u_icg .GCLK),
        .select_wb (1'b0),
        .select_nb (1'b0)
    );

    // fabric clock
    pulse_watch #(.NAME("fabric")) fabric (
        .node      (`TSIM_BENCH.dut.\u_hclk_test_mux.u_mux .X),
        .select_wb (1'b0),
        .select_nb (1'b0)
    );

endmodule
