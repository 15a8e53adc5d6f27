// ---------------------------------------------------------------------------
// core_edge_rule.sv : the bridge's core half changes its outputs at core edges
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

// The units that read the core half's outputs (memory accesses, commands,
// the shadow load and the CLIPPED clear) are reset by core_rst_n alone, so
// those outputs and the request strobe that loads them may change only in
// the time step of a core clock edge, or as the core reset that clears both
// sides changes. hresetn in particular must reach them at a core edge (the
// block specification, section 6.3).
module core_edge_rule (
    input wire        clk,
    input wire        rst_n,
    input wire        ahb_rst_n,
    input wire        req_new,
    input wire        clear_clip,
    input wire        shadow_load,
    input wire        cap_mem_req,
    input wire        fft_mem_req,
    input wire        acc_mem_req,
    input wire        log_mem_req,
    input wire        mem_write,
    input wire [9:0]  mem_addr,
    input wire [31:0] mem_wdata,
    input wire        cmd_valid,
    input wire        cmd_start_cal,
    input wire        cmd_start_measure,
    input wire        cmd_abort,
    input wire        cmd_load_corr
);

    int  checked      = 0;
    int  host_resets  = 0;
    int  host_busy    = 0;
    real edge_time    = -1.0;
    real reset_time   = -1.0;

    always @(posedge clk)
        edge_time = $realtime;

    always @(rst_n)
        reset_time = $realtime;

    // The check runs one picosecond after the change, when the edge or the
    // reset of that time step has been noted whichever the simulator ran
    // first, and no further edge can have come.
    task automatic judge(string name, string values, bit from_unknown);
        real at = $realtime;
        if (from_unknown)
            return;
        fork
            begin
                #0.001;
                checked++;
                if (edge_time != at && reset_time != at)
                    tb_txcal.fail("core half output between edges",
                                  $sformatf("%s changed to %s at %0.3f ns, with no core edge and no change of the core reset; hresetn %b",
                                            name, values, at, ahb_rst_n));
            end
        join_none
    endtask

    logic        last_strobe = 'x;
    logic [3:0]  last_access = 'x;
    logic [42:0] last_words  = 'x;
    logic [4:0]  last_cmd    = 'x;
    logic [1:0]  last_loads  = 'x;

    always @(req_new) begin
        judge("req_new", $sformatf("%b", req_new), $isunknown(last_strobe));
        last_strobe = req_new;
    end

    always @(clear_clip or shadow_load) begin
        judge("clear_clip, shadow_load", $sformatf("%b %b", clear_clip, shadow_load), $isunknown(last_loads));
        last_loads = {clear_clip, shadow_load};
    end

    always @(cap_mem_req or fft_mem_req or acc_mem_req or log_mem_req) begin
        judge("the units' memory requests", $sformatf("%b", {cap_mem_req, fft_mem_req, acc_mem_req, log_mem_req}),
              $isunknown(last_access));
        last_access = {cap_mem_req, fft_mem_req, acc_mem_req, log_mem_req};
    end

    always @(mem_write or mem_addr or mem_wdata) begin
        judge("mem_write, mem_addr, mem_wdata", $sformatf("%b %h %h", mem_write, mem_addr, mem_wdata),
              $isunknown(last_words));
        last_words = {mem_write, mem_addr, mem_wdata};
    end

    always @(cmd_valid or cmd_start_cal or cmd_start_measure or cmd_abort or cmd_load_corr) begin
        judge("the commands", $sformatf("%b", {cmd_valid, cmd_start_cal, cmd_start_measure, cmd_abort, cmd_load_corr}),
              $isunknown(last_cmd));
        last_cmd = {cmd_valid, cmd_start_cal, cmd_start_measure, cmd_abort, cmd_load_corr};
    end

    // Coverage: hresetn alone, with the core half holding an access or a
    // command, or about to take a request
    always @(negedge ahb_rst_n) begin
        if (rst_n === 1'b1) begin
            host_resets++;
            if (({cap_mem_req, fft_mem_req, acc_mem_req, log_mem_req, mem_write, cmd_valid, req_new} != 0)
                    || mem_addr != 0 || mem_wdata != 0)
                host_busy++;
        end
    end

    initial begin
        wait (tb_txcal.run_finished);
        if (tb_txcal.test_name == "reset_host" && host_busy == 0)
            tb_txcal.fail("core edge rule coverage", "no hresetn fell while the core half held an access, a command or a strobe");
        tb_txcal.note($sformatf("core edge rule: %0d output changes checked; %0d hresetn alone, %0d with the core half's outputs not all 0",
                                checked, host_resets, host_busy));
    end

endmodule

bind cdc_bridge core_edge_rule u_core_edge_rule (
    .clk               (clk),
    .rst_n             (rst_n),
    .ahb_rst_n         (ahb_rst_n),
    .req_new           (req_new),
    .clear_clip        (clear_clip),
    .shadow_load       (shadow_load),
    .cap_mem_req       (cap_mem_req),
    .fft_mem_req       (fft_mem_req),
    .acc_mem_req       (acc_mem_req),
    .log_mem_req       (log_mem_req),
    .mem_write         (mem_write),
    .mem_addr          (mem_addr),
    .mem_wdata         (mem_wdata),
    .cmd_valid         (cmd_valid),
    .cmd_start_cal     (cmd_start_cal),
    .cmd_start_measure (cmd_start_measure),
    .cmd_abort         (cmd_abort),
    .cmd_load_corr     (cmd_load_corr)
);
