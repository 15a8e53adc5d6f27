// ---------------------------------------------------------------------------
// spare_group.v : one group of spare cells for metal-only changes
// ---------------------------------------------------------------------------
//
// The block specification, section 8.4, gives the plan: the kinds and counts,
// the pitch at which the layout places the groups, their reach and their
// cost. Every input but the flip-flop's clock is tied low through tie cells
// of at most eight loads each, and every output is left unread; the
// flip-flop's reset is tied high. A metal-only change takes a spare by cutting its inputs from the
// tie net and joining them, and its output, to the logic.
//
// The flip-flop runs on clk, which the top level gives from the free core
// clock, so the tree reaches it from the synthesized netlist on. The layout
// swaps it for its scan twin like every register and stitches it into a
// chain of that clock, and only its data pin stays on the tie net. Once a
// change has taken it, the RTL of that change drops it here (FLOP = 0), since
// the register it became stands in that change's own RTL.

module spare_group #(
    parameter FLOP = 1
) (
    input wire clk
);

    wire [3:0] low;
    wire       high;

    (* keep *) sg13g2_tielo u_tielo_0 (.L_LO(low[0]));
    (* keep *) sg13g2_tielo u_tielo_1 (.L_LO(low[1]));
    (* keep *) sg13g2_tielo u_tielo_2 (.L_LO(low[2]));
    (* keep *) sg13g2_tielo u_tielo_3 (.L_LO(low[3]));
    (* keep *) sg13g2_tiehi u_tiehi   (.L_HI(high));

    // Outputs that nothing reads
    wire [15:0] open_out;
    wire        open_q;
    wire        open_qn;

    // low[0]: eight inputs
    (* keep *) sg13g2_nand2_1 u_nand2_0 (.A(low[0]), .B(low[0]), .Y(open_out[0]));
    (* keep *) sg13g2_nand2_1 u_nand2_1 (.A(low[0]), .B(low[0]), .Y(open_out[1]));
    (* keep *) sg13g2_nor2_1  u_nor2_0  (.A(low[0]), .B(low[0]), .Y(open_out[2]));
    (* keep *) sg13g2_nor2_1  u_nor2_1  (.A(low[0]), .B(low[0]), .Y(open_out[3]));

    // low[1]: eight inputs
    (* keep *) sg13g2_inv_1   u_inv_0   (.A(low[1]), .Y(open_out[4]));
    (* keep *) sg13g2_inv_1   u_inv_1   (.A(low[1]), .Y(open_out[5]));
    (* keep *) sg13g2_nand3_1 u_nand3_0 (.A(low[1]), .B(low[1]), .C(low[1]), .Y(open_out[6]));
    (* keep *) sg13g2_and2_1  u_and2_0  (.A(low[1]), .B(low[1]), .X(open_out[7]));
    (* keep *) sg13g2_buf_4   u_buf_0   (.A(low[1]), .X(open_out[8]));

    // low[2]: eight inputs
    (* keep *) sg13g2_or2_1   u_or2_0   (.A(low[2]), .B(low[2]), .X(open_out[9]));
    (* keep *) sg13g2_a21oi_1 u_a21oi_0 (.A1(low[2]), .A2(low[2]), .B1(low[2]), .Y(open_out[10]));
    (* keep *) sg13g2_o21ai_1 u_o21ai_0 (.A1(low[2]), .A2(low[2]), .B1(low[2]), .Y(open_out[11]));

    // low[3]: six inputs and the flip-flop's data; the delay cell is the one
    // that hold repair uses
    (* keep *) sg13g2_xor2_1       u_xor2_0 (.A(low[3]), .B(low[3]), .X(open_out[12]));
    (* keep *) sg13g2_mux2_1       u_mux2_0 (.A0(low[3]), .A1(low[3]), .S(low[3]), .X(open_out[13]));
    (* keep *) sg13g2_dlygate4sd3_1 u_dly_0 (.A(low[3]), .X(open_out[14]));

    generate
        if (FLOP) begin : g_ff
            (* keep *) sg13g2_dfrbp_1 u_ff (
                .CLK     (clk),
                .D       (low[3]),
                .RESET_B (high),
                .Q       (open_q),
                .Q_N     (open_qn)
            );
        end
    endgenerate

endmodule
