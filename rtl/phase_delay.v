// ---------------------------------------------------------------------------
// phase_delay.v : integer phase delay matched to the envelope
// ---------------------------------------------------------------------------

module phase_delay (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        flush,
    input  wire [15:0] phase_in,
    input  wire        valid_in,
    input  wire [1:0]  int_delay,
    output reg  [15:0] phase_out,
    output reg         phase_valid
);

    localparam DEPTH = 13;

    integer entry;
    integer source;

    // The line keeps the last 13 inputs in a ring, so each edge writes one
    // entry instead of moving all of them. With the input register ahead and
    // the output register behind, the input of age 11 - i gives 13 - i cycles.
    reg [3:0]          slot;
    reg [16*DEPTH-1:0] ring;
    reg [12:0]         valid_line;
    wire [13:0]        valid_taps = {valid_line, valid_in};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            slot <= 4'd0;
        else if (slot == DEPTH - 1)
            slot <= 4'd0;
        else
            slot <= slot + 4'd1;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ring <= {16*DEPTH{1'b0}};
        end else begin
            for (entry = 0; entry < DEPTH; entry = entry + 1)
                if (slot == entry)
                    ring[16*entry +: 16] <= phase_in;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            valid_line <= 13'd0;
        else
            valid_line <= flush ? 13'd0 : valid_taps[12:0];
    end

    // Tap select
    // The input of age a sits in entry slot - a, modulo 13, so ages 10 to 13
    // lie 3 to 0 entries after the slot written next.
    reg  [1:0]  age_offset;
    reg         selected_valid;
    wire [4:0]  read_sum  = {1'b0, slot} + {3'd0, age_offset};
    wire [4:0]  read_wrap = read_sum - 5'd13;
    wire [3:0]  read_slot = (read_sum >= 5'd13) ? read_wrap[3:0] : read_sum[3:0];
    reg  [15:0] selected_phase;

    always @* begin
        case (int_delay)
            2'b01:   {selected_valid, age_offset} = {valid_taps[10], 2'd3};
            2'b00:   {selected_valid, age_offset} = {valid_taps[11], 2'd2};
            2'b11:   {selected_valid, age_offset} = {valid_taps[12], 2'd1};
            default: {selected_valid, age_offset} = {valid_taps[13], 2'd0};
        endcase
    end

    always @* begin
        selected_phase = 16'd0;
        for (source = 0; source < DEPTH; source = source + 1)
            if (read_slot == source)
                selected_phase = ring[16*source +: 16];
    end

    wire out_valid = selected_valid & ~flush;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase_out   <= 16'd0;
            phase_valid <= 1'b0;
        end else begin
            phase_out   <= out_valid ? selected_phase : 16'd0;
            phase_valid <= out_valid;
        end
    end

endmodule
