// ---------------------------------------------------------------------------
// cordic.v : pipelined rotation CORDIC, cosine of a phase
// ---------------------------------------------------------------------------

module cordic (
    input  wire               clk,
    input  wire               rst_n,
    input  wire               enable,
    input  wire               clear,
    input  wire               valid_in,
    input  wire        [15:0] theta,
    input  wire        [11:0] amp,
    output wire signed [17:0] x_out,
    output wire               valid_out
);

    localparam STAGES = 16;

    // round(atan(2^-i) * 2^20 / (2 pi)), stage 0 in the low bits
    localparam [20*STAGES-1:0] ANGLES = {
        20'd5,     20'd10,    20'd20,    20'd41,
        20'd81,    20'd163,   20'd326,   20'd652,
        20'd1304,  20'd2607,  20'd5213,  20'd10417,
        20'd20753, 20'd40884, 20'd77376, 20'd131072
    };

    // -----------------------------------------------------------------------
    // Quadrant fold
    // -----------------------------------------------------------------------

    // Angles beyond +-pi/2 are turned by pi, which flips the sign of x and
    // the top bit of the phase.
    wire signed [15:0] theta_signed = theta;
    wire               fold         = (theta_signed > 16'sd16384) || (theta_signed < -16'sd16384);

    reg signed [12:0] x_start;
    reg        [15:0] z_start;
    reg        [16:0] valid_line;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            x_start <= 13'sd0;
            z_start <= 16'd0;
        end else if (enable) begin
            x_start <= fold ? -$signed({1'b0, amp}) : $signed({1'b0, amp});
            z_start <= {theta[15] ^ fold, theta[14:0]};
        end
    end

    // -----------------------------------------------------------------------
    // Rotation stages
    // -----------------------------------------------------------------------

    // For any 12-bit amplitude x and y stay within +-6750, and z after stage i
    // within +-2^(17-i), so the registers are cut to those widths. The values
    // are those of 18-bit x and y and a 20-bit z.
    localparam WIDTH = 14;

    wire [WIDTH*(STAGES+1)-1:0] x_bus;
    wire [WIDTH*STAGES-1:0]     y_bus;
    wire [20*STAGES-1:0]        z_bus;

    assign x_bus[WIDTH-1:0] = {{(WIDTH-13){x_start[12]}}, x_start};
    assign y_bus[WIDTH-1:0] = {WIDTH{1'b0}};
    assign z_bus[19:0]      = {z_start, 4'd0};

    genvar i;
    generate
        for (i = 0; i < STAGES; i = i + 1) begin : gen_stage
            localparam Z_WIDTH = 19 - i;

            wire signed [WIDTH-1:0] x     = x_bus[WIDTH*i +: WIDTH];
            wire signed [WIDTH-1:0] y     = y_bus[WIDTH*i +: WIDTH];
            wire signed [19:0]      z     = z_bus[20*i +: 20];
            wire signed [19:0]      angle = ANGLES[20*i +: 20];
            wire                    up    = ~z[19];

            reg signed [WIDTH-1:0] x_next;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    x_next <= {WIDTH{1'b0}};
                else if (enable)
                    x_next <= up ? x - (y >>> i) : x + (y >>> i);
            end

            assign x_bus[WIDTH*(i+1) +: WIDTH] = x_next;

            // The last stage feeds only x, so it keeps no y or z.
            if (i < STAGES - 1) begin : gen_yz
                wire signed [19:0] z_turned = up ? z - angle : z + angle;

                reg signed [WIDTH-1:0]   y_next;
                reg signed [Z_WIDTH-1:0] z_next;

                always @(posedge clk or negedge rst_n) begin
                    if (!rst_n) begin
                        y_next <= {WIDTH{1'b0}};
                        z_next <= {Z_WIDTH{1'b0}};
                    end else if (enable) begin
                        y_next <= up ? y + (x >>> i) : y - (x >>> i);
                        z_next <= z_turned[Z_WIDTH-1:0];
                    end
                end

                assign y_bus[WIDTH*(i+1) +: WIDTH] = y_next;
                assign z_bus[20*(i+1) +: 20]       = {{(20-Z_WIDTH){z_next[Z_WIDTH-1]}}, z_next};
            end
        end
    endgenerate

    // -----------------------------------------------------------------------
    // Valid line
    // -----------------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            valid_line <= 17'd0;
        else if (enable)
            valid_line <= clear ? 17'd0 : {valid_line[15:0], valid_in};
    end

    assign x_out     = {{(18-WIDTH){x_bus[WIDTH*(STAGES+1)-1]}}, x_bus[WIDTH*STAGES +: WIDTH]};
    assign valid_out = valid_line[16];

endmodule
