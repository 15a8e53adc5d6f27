// ---------------------------------------------------------------------------
// request_rule.sv : bridge request words against the core's capture
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module request_rule (
    input wire        hclk,
    input wire        hclk_rst_n,
    input wire        hclk_core_rst_n,
    input wire        send,
    input wire        in_flight,
    input wire        req_toggle,
    input wire [11:0] send_addr,
    input wire        send_write,
    input wire [31:0] send_wdata,
    input wire        clk,
    input wire        req_new,
    input wire        mem_start,
    input wire        req_sync,
    input wire        req_seen
);

    localparam [11:0] CMD_WORD = 12'h040;

    // -----------------------------------------------------------------------
    // Counts
    // -----------------------------------------------------------------------

    int changes         = 0;
    int first_loads     = 0;
    int send_edges      = 0;
    int captures        = 0;
    int core_resets     = 0;
    int core_open       = 0;
    int core_pending    = 0;
    int host_resets     = 0;
    int host_open       = 0;
    int host_clear_held = 0;

    // -----------------------------------------------------------------------
    // Edges and strobes
    // -----------------------------------------------------------------------

    // The values read at an edge are those before it, because the bridge's
    // registers load by nonblocking assignment.
    real edge_time = -1.0;
    bit  edge_send = 0;

    always @(posedge hclk) begin
        edge_time = $realtime;
        edge_send = (send === 1'b1);
        if (edge_send)
            send_edges++;
    end

    always @(posedge clk)
        if (req_new === 1'b1)
            captures++;

    // A change of the words and an edge of req_new in one time step are
    // taken as a change under the strobe, whichever the simulator runs
    // first.
    real strobe_time = -1.0;
    real change_time = -1.0;

    always @(req_new) begin
        strobe_time = $realtime;
        if (change_time == $realtime)
            tb_txcal.fail("request word change under req_new",
                          $sformatf("req_new %b in the time step of a change of the request words", req_new));
    end

    // -----------------------------------------------------------------------
    // Word changes
    // -----------------------------------------------------------------------

    logic [11:0] last_addr  = 'x;
    logic        last_write = 'x;
    logic [31:0] last_wdata = 'x;

    function automatic string changed_words();
        string text = "";
        if (send_addr !== last_addr)
            text = $sformatf("send_addr %h -> %h", last_addr, send_addr);
        if (send_write !== last_write)
            text = {text, text == "" ? "" : ", ", $sformatf("send_write %b -> %b", last_write, send_write)};
        if (send_wdata !== last_wdata)
            text = {text, text == "" ? "" : ", ", $sformatf("send_wdata %h -> %h", last_wdata, send_wdata)};
        return text;
    endfunction

    // The words have no reset and start unknown, so a change from an unknown
    // word is their first load and is only counted.
    always @(send_addr or send_write or send_wdata) begin
        if ($isunknown({last_addr, last_write, last_wdata})) begin
            first_loads++;
        end else begin
            changes++;
            if (edge_time != $realtime || !edge_send)
                tb_txcal.fail("request word change outside a send",
                              $sformatf("%s %s", changed_words(),
                                        edge_time == $realtime ? "at an hclk edge with send 0" : "with no hclk edge"));
            if (req_new !== 1'b0 || strobe_time == $realtime)
                tb_txcal.fail("request word change under req_new",
                              $sformatf("%s with req_new %b%s, mem_start %b", changed_words(), req_new,
                                        strobe_time == $realtime ? " (changed in the same time step)" : "", mem_start));
        end
        change_time = $realtime;
        last_addr   = send_addr;
        last_write  = send_write;
        last_wdata  = send_wdata;
    end

    // -----------------------------------------------------------------------
    // Resets
    // -----------------------------------------------------------------------

    // req_new takes the core half's reset as a term, so a request caught by
    // the reset is counted by its toggles, which the reset clears by
    // nonblocking assignment after this block has read them.
    always @(negedge hclk_core_rst_n) begin
        core_resets++;
        if (in_flight === 1'b1)
            core_open++;
        if ((req_sync ^ req_seen) === 1'b1)
            core_pending++;
    end

    // The case of the design review record, release 1.4, R13: CLEAR_CLIP
    // held in the request words and both toggles at 1 when hresetn falls.
    always @(negedge hclk_rst_n) begin
        host_resets++;
        if (in_flight === 1'b1)
            host_open++;
        if (req_toggle === 1'b1 && req_sync === 1'b1 && req_seen === 1'b1
                && send_write === 1'b1 && send_addr === CMD_WORD && send_wdata[5] === 1'b1)
            host_clear_held++;
    end

    // -----------------------------------------------------------------------
    // Summary
    // -----------------------------------------------------------------------

    initial begin
        wait (tb_txcal.run_finished);
        if (tb_txcal.test_name == "reset_core" && core_open == 0)
            tb_txcal.fail("request rule coverage", "no core reset fell during an open bridge transfer");
        if (tb_txcal.test_name == "reset_core" && core_pending == 0)
            tb_txcal.fail("request rule coverage", "no core reset fell with a request pending in the core half");
        if (tb_txcal.test_name == "reset_host" && host_open == 0)
            tb_txcal.fail("request rule coverage", "no host reset fell during an open bridge transfer");
        if (tb_txcal.test_name == "reset_host" && host_clear_held == 0)
            tb_txcal.fail("request rule coverage", "no host reset with CLEAR_CLIP held and the request toggles at 1");
        tb_txcal.note($sformatf("request rule: %0d word changes checked (%0d first loads), %0d hclk edges with send, %0d core edges with req_new",
                                changes, first_loads, send_edges, captures));
        tb_txcal.note($sformatf("request rule: %0d core resets, %0d during an open transfer, %0d with a request pending in the core half; %0d host resets, %0d during an open transfer, %0d with CLEAR_CLIP held and the toggles at 1",
                                core_resets, core_open, core_pending, host_resets, host_open, host_clear_held));
    end

endmodule

bind cdc_bridge request_rule u_request_rule (
    .hclk            (hclk),
    .hclk_rst_n      (hclk_rst_n),
    .hclk_core_rst_n (hclk_core_rst_n),
    .send            (send),
    .in_flight       (in_flight),
    .req_toggle      (req_toggle),
    .send_addr       (send_addr),
    .send_write      (send_write),
    .send_wdata      (send_wdata),
    .clk             (clk),
    .req_new         (req_new),
    .mem_start       (mem_start),
    .req_sync        (req_sync),
    .req_seen        (req_seen)
);
