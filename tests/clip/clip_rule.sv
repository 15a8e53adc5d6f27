// ---------------------------------------------------------------------------
// clip_rule.sv : clip flag's next state inside the bridge
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module clip_rule (
    input wire clk,
    input wire rst_n,
    input wire clip_set,
    input wire clear_clip,
    input wire clipped
);

    int   edges    = 0;
    int   meetings = 0;
    bit   armed    = 0;
    bit   met      = 0;
    logic expected;

    // The bridge's registers load by nonblocking assignment, so the values
    // read at the edge are those before it.
    always @(posedge clk or negedge rst_n) begin
        if (rst_n !== 1'b1) begin
            armed = 0;
        end else begin
            if (armed && clipped !== expected) begin
                if (met)
                    tb_txcal.fail("clamp in the cycle of CLEAR_CLIP",
                                  $sformatf("clipped %b after an edge with clip_set and clear_clip both 1, expected 1", clipped));
                else
                    tb_txcal.fail("CLIPPED next state", $sformatf("clipped %b, expected %b", clipped, expected));
            end
            expected = clip_set | (clipped & ~clear_clip);
            met      = (clip_set === 1'b1 && clear_clip === 1'b1);
            armed    = 1;
            edges++;
            if (met)
                meetings++;
        end
    end

    // The clip run must bring a clamp into the cycle of a clear
    initial begin
        wait (tb_txcal.run_finished);
        if (tb_txcal.test_name == "clip" && meetings == 0)
            tb_txcal.fail("clamp in the cycle of CLEAR_CLIP", "no core edge with clip_set and clear_clip both 1");
        tb_txcal.note($sformatf("clip rule: %0d core edges checked, %0d with clip_set and clear_clip both 1",
                                edges, meetings));
    end

endmodule

bind cdc_bridge clip_rule u_clip_rule (
    .clk        (clk),
    .rst_n      (rst_n),
    .clip_set   (clip_set),
    .clear_clip (clear_clip),
    .clipped    (clipped)
);
