// ---------------------------------------------------------------------------
// metal_tie.v : one bit set by metal, from a pair of tie cells
// ---------------------------------------------------------------------------
//
// Both polarities stand side by side; VALUE picks the one that drives the
// bit, and the other's output is left unread. A metal-only change moves the
// bit to the other cell (the block specification, section 8.4).

module metal_tie #(
    parameter VALUE = 0
) (
    output wire value
);

    wire high;
    wire low;

    (* keep *) sg13g2_tiehi u_hi (.L_HI(high));
    (* keep *) sg13g2_tielo u_lo (.L_LO(low));

    assign value = VALUE ? high : low;

endmodule
