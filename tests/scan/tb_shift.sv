// ---------------------------------------------------------------------------
// tb_shift.sv : scan shift at the port budgets, for timing simulation
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module tb_shift;

    localparam integer CHAINS     = 8;
    localparam integer MAX_LENGTH = 2048;
    localparam integer REPORTED   = 4;

    // -----------------------------------------------------------------------
    // Settings
    // -----------------------------------------------------------------------

    real period_ns;
    real latency_ns;
    real scan_input_ns;
    real output_ns;
    real output_hold_ns;
    reg [1023:0] chains_file;

    // -----------------------------------------------------------------------
    // Design under test
    // -----------------------------------------------------------------------

    reg         scan_clk   = 1'b0;
    // scan_en is high from the start, so that the clock gates' latches
    // take their test enable before the first edge and pass it.
    reg         scan_en    = 1'b1;
    reg  [7:0]  scan_in    = 8'd0;
    wire [7:0]  scan_out;

    // Held still; the clock monitor watches both
    reg         rate_nb    = 1'b0;
    reg         core_rst_n = 1'b1;

    wire [11:0] tx_env;
    wire [15:0] tx_phase;
    wire        tx_valid;
    wire [31:0] ahb_hrdata;
    wire        ahb_hreadyout;
    wire        ahb_hresp;
    wire        ahb_irq;

    txcal dut (
        .clk_wb        (1'b0),
        .clk_nb        (1'b0),
        .rate_nb       (rate_nb),
        .core_rst_n    (core_rst_n),
        .hclk          (1'b0),
        .hresetn       (1'b1),
        .scan_clk      (scan_clk),
        .scan_mode     (1'b1),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_out),
        .mod_amp       (12'd0),
        .mod_phase     (16'd0),
        .mod_valid     (1'b0),
        .fb_i          (12'd0),
        .fb_q          (12'd0),
        .fb_valid      (1'b0),
        .tx_env        (tx_env),
        .tx_phase      (tx_phase),
        .tx_valid      (tx_valid),
        .ahb_hsel      (1'b0),
        .ahb_haddr     (14'd0),
        .ahb_htrans    (2'd0),
        .ahb_hwrite    (1'b0),
        .ahb_hsize     (3'd0),
        .ahb_hburst    (3'd0),
        .ahb_hprot     (4'd0),
        .ahb_hwdata    (32'd0),
        .ahb_hready    (1'b1),
        .ahb_hrdata    (ahb_hrdata),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hresp     (ahb_hresp),
        .ahb_irq       (ahb_irq)
    );

    // -----------------------------------------------------------------------
    // Chains and stream
    // -----------------------------------------------------------------------

    reg [31:0] chain_word [0:CHAINS-1];
    integer    length     [0:CHAINS-1];
    reg        inverted   [0:CHAINS-1];
    integer    longest;
    integer    stream_bits;

    // Each chain takes a third of the stream as 0101.., a third as 1010..
    // and a third from its own LFSR, then zeros. The alternating thirds make
    // every register toggle both ways at every edge, and the LFSR part tells
    // a chain of another length or another chain's data apart.
    reg        stream [0:CHAINS-1][0:4*MAX_LENGTH-1];

    task automatic build_streams();
        integer chain;
        integer bit_index;
        reg [31:0] lfsr;
        begin
            stream_bits = 3 * longest;
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                lfsr = 32'h5a17_0001 + 32'h9e37_79b9 * chain;
                for (bit_index = 0; bit_index < stream_bits + longest; bit_index = bit_index + 1) begin
                    lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
                    if (bit_index < longest)
                        stream[chain][bit_index] = bit_index % 2;
                    else if (bit_index < 2 * longest)
                        stream[chain][bit_index] = 1 - bit_index % 2;
                    else if (bit_index < stream_bits)
                        stream[chain][bit_index] = lfsr[0];
                    else
                        stream[chain][bit_index] = 1'b0;
                end
            end
        end
    endtask

    // -----------------------------------------------------------------------
    // Output timing
    // -----------------------------------------------------------------------

    // A sampled value must hold up to the early end of the output budget
    // after the next edge. Each chain keeps its least room on both sides.
    realtime last_change   [0:CHAINS-1];
    realtime hold_end      [0:CHAINS-1];
    realtime edge_time;
    real     setup_room    [0:CHAINS-1];
    real     hold_room     [0:CHAINS-1];
    reg      watching      [0:CHAINS-1];
    integer  hold_failures [0:CHAINS-1];

    genvar watched;
    generate
        for (watched = 0; watched < CHAINS; watched = watched + 1) begin : gen_watch
            always @(scan_out[watched]) begin
                last_change[watched] = $realtime;
                if (watching[watched]) begin
                    watching[watched] = 1'b0;
                    if ($realtime - hold_end[watched] < hold_room[watched])
                        hold_room[watched] = $realtime - hold_end[watched];
                    if ($realtime < hold_end[watched]) begin
                        if (hold_failures[watched] < REPORTED)
                            $display("FAIL shift: chain %0d: scan_out changed at %0.3f ns, before the hold end %0.3f ns",
                                     watched, $realtime, hold_end[watched]);
                        hold_failures[watched] = hold_failures[watched] + 1;
                    end
                end
            end
        end
    endgenerate

    // -----------------------------------------------------------------------
    // Shift
    // -----------------------------------------------------------------------

    integer compared   [0:CHAINS-1];
    integer mismatches [0:CHAINS-1];
    integer rises      [0:CHAINS-1];
    integer falls      [0:CHAINS-1];
    reg     previous   [0:CHAINS-1];
    integer edges;
    integer edge_index;
    integer chain;
    integer bit_index;
    integer failed;
    reg     expected;
    reg     seen;

    task automatic drive(input integer next_bit);
        integer k;
        begin
            #(latency_ns + scan_input_ns);
            for (k = 0; k < CHAINS; k = k + 1)
                scan_in[k] = next_bit < stream_bits + longest ? stream[k][next_bit] : 1'b0;
        end
    endtask

    // The bit driven after edge n leaves a chain of L registers after edge
    // n + L. Bits out before that are the power-up state and are not compared.
    task automatic sample(input integer this_edge);
        integer k;
        integer sent;
        begin
            #(latency_ns + period_ns - output_ns);
            for (k = 0; k < CHAINS; k = k + 1) begin
                if (last_change[k] > edge_time && $realtime - last_change[k] < setup_room[k])
                    setup_room[k] = $realtime - last_change[k];
                hold_end[k] = $realtime + output_ns + output_hold_ns;
                watching[k] = 1'b1;
                sent = this_edge - length[k];
                if (sent >= 0) begin
                    seen     = scan_out[k];
                    expected = stream[k][sent] ^ inverted[k];
                    compared[k] = compared[k] + 1;
                    if (seen !== expected) begin
                        if (mismatches[k] < REPORTED)
                            $display("FAIL shift: chain %0d, bit %0d: scan_out %b, expected %b (at %0.3f ns)",
                                     k, sent, seen, expected, $realtime);
                        mismatches[k] = mismatches[k] + 1;
                    end else if (compared[k] > 1 && seen !== previous[k]) begin
                        if (seen) rises[k] = rises[k] + 1;
                        else falls[k] = falls[k] + 1;
                    end
                    previous[k] = seen;
                end
            end
        end
    endtask

    function automatic string room_text(real room);
        return (room < 1.0e8) ? $sformatf("%0.3f", room) : "none";
    endfunction

    initial begin
        if (!$value$plusargs("chains=%s", chains_file))       $fatal(1, "shift: no +chains=FILE");
        if (!$value$plusargs("scan_period_ns=%f", period_ns)) period_ns = 40.0;
        if (!$value$plusargs("latency_ns=%f", latency_ns))       latency_ns = 0.0;
        if (!$value$plusargs("scan_input_ns=%f", scan_input_ns)) scan_input_ns = 10.0;
        if (!$value$plusargs("output_ns=%f", output_ns))         output_ns = 10.0;
        if (!$value$plusargs("output_hold_ns=%f", output_hold_ns)) output_hold_ns = 0.0;
        if (latency_ns + scan_input_ns >= period_ns || output_ns + output_hold_ns >= period_ns
            || latency_ns + period_ns - output_ns <= 0.0) begin
            $fatal(1, "shift: inputs at %0.3f ns and outputs from %0.3f to %0.3f ns do not fit a %0.3f ns period",
                   latency_ns + scan_input_ns, latency_ns + period_ns - output_ns,
                   latency_ns + period_ns + output_hold_ns, period_ns);
        end
        $display("shift: scan_clk %0.3f ns, inputs %0.3f ns after each edge, outputs sampled %0.3f ns after it and held to %0.3f ns after the next",
                 period_ns, latency_ns + scan_input_ns, latency_ns + period_ns - output_ns,
                 latency_ns + output_hold_ns);

        // Chains
        for (chain = 0; chain < CHAINS; chain = chain + 1) chain_word[chain] = 32'hxxxxxxxx;
        $readmemh(chains_file, chain_word);
        longest = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            if (^chain_word[chain] === 1'bx || chain_word[chain][30:0] == 0
                || chain_word[chain][30:0] > MAX_LENGTH) begin
                $fatal(1, "shift: no usable length for chain %0d in %0s", chain, chains_file);
            end
            length[chain]        = chain_word[chain][30:0];
            inverted[chain]      = chain_word[chain][31];
            compared[chain]      = 0;
            mismatches[chain]    = 0;
            rises[chain]         = 0;
            falls[chain]         = 0;
            setup_room[chain]    = 1.0e9;
            hold_room[chain]     = 1.0e9;
            watching[chain]      = 1'b0;
            hold_failures[chain] = 0;
            last_change[chain]   = 0.0;
            if (length[chain] > longest) longest = length[chain];
        end
        build_streams();

        edges = stream_bits + longest;
        #(period_ns);
        for (edge_index = 0; edge_index < edges; edge_index = edge_index + 1) begin
            scan_clk = 1'b1;
            edge_time = $realtime;
            fork
                drive(edge_index);
                sample(edge_index);
                #(period_ns / 2.0) scan_clk = 1'b0;
            join_none
            #(period_ns);
        end
        #(latency_ns + period_ns);

        // Result
        failed = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            if (compared[chain] != stream_bits + longest - length[chain] || mismatches[chain] != 0
                || hold_failures[chain] != 0 || rises[chain] == 0 || falls[chain] == 0) begin
                failed = failed + 1;
                $display("FAIL shift: chain %0d: %0d of %0d bits compared, %0d mismatches, %0d early changes, %0d rises, %0d falls",
                         chain, compared[chain], stream_bits + longest - length[chain], mismatches[chain],
                         hold_failures[chain], rises[chain], falls[chain]);
            end
            $display("SHIFT CHAIN %0d length %0d inverted %0d compared %0d mismatches %0d rises %0d falls %0d setup_room_ns %s hold_room_ns %s",
                     chain, length[chain], inverted[chain], compared[chain], mismatches[chain], rises[chain],
                     falls[chain], room_text(setup_room[chain]), room_text(hold_room[chain]));
        end
        $display("FIGURE shift_edges %0d", edges);
        $display("FIGURE shift_chains_failed %0d", failed);
        $display("%0d passed, %0d failed", CHAINS - failed, failed);
        if (failed == 0) $display("BENCH PASS");
        else $display("BENCH FAIL");
        $finish;
    end

endmodule
