// ---------------------------------------------------------------------------
// tb_scan.sv : shift a pattern through every scan chain
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module tb_scan;

    localparam integer CHAINS      = 8;
    localparam integer SCAN_PERIOD = 40;
    localparam integer EXTRA       = 64;
    localparam integer MAX_CYCLES  = 8192;

    // -----------------------------------------------------------------------
    // Design
    // -----------------------------------------------------------------------

    reg         scan_clk = 1'b0;
    reg  [7:0]  scan_in = 8'd0;
    wire [7:0]  scan_out;
    wire [11:0] tx_env;
    wire [15:0] tx_phase;
    wire        tx_valid;
    wire [31:0] ahb_hrdata;
    wire        ahb_hreadyout;
    wire        ahb_hresp;
    wire        ahb_irq;

    // Scan mode hands every clock root to scan_clk and holds the
    // synchronized resets released, so the other clocks stay low.
    txcal dut (
        .clk_wb        (1'b0),
        .clk_nb        (1'b0),
        .rate_nb       (1'b0),
        .core_rst_n    (1'b1),
        .hclk          (1'b0),
        .hresetn       (1'b1),
        .scan_clk      (scan_clk),
        .scan_mode     (1'b1),
        .scan_en       (1'b1),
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

    always #(SCAN_PERIOD / 2) scan_clk = ~scan_clk;

    // -----------------------------------------------------------------------
    // Chains
    // -----------------------------------------------------------------------

    reg [31:0] chain [0:CHAINS-1];
    reg        sent [0:CHAINS-1][0:MAX_CYCLES-1];
    reg [31:0] lfsr [0:CHAINS-1];
    integer    length [0:CHAINS-1];
    reg        inverted [0:CHAINS-1];
    integer    mismatches [0:CHAINS-1];
    integer    longest;
    integer    cycles;
    integer    cycle;
    integer    k;
    integer    failed;
    reg        expected;
    reg [1023:0] chain_file;

    initial begin
        if (!$value$plusargs("chains=%s", chain_file)) begin
            $fatal(1, "scan: no +chains=FILE");
        end
        for (k = 0; k < CHAINS; k = k + 1) begin
            chain[k] = 32'hxxxxxxxx;
        end
        $readmemh(chain_file, chain);

        longest = 0;
        for (k = 0; k < CHAINS; k = k + 1) begin
            if (^chain[k] === 1'bx || chain[k][30:0] == 0) begin
                $fatal(1, "scan: no length for chain %0d in %0s", k, chain_file);
            end
            length[k]     = chain[k][30:0];
            inverted[k]   = chain[k][31];
            mismatches[k] = 0;
            lfsr[k]       = 32'hace1_0001 + 32'h9e37_79b9 * k;
            if (length[k] > longest) begin
                longest = length[k];
            end
        end
        cycles = longest + EXTRA;
        if (cycles > MAX_CYCLES) begin
            $fatal(1, "scan: chain of %0d registers is longer than the bench allows", longest);
        end

        // Shift: new bits after each falling edge, outputs read just before
        // them. The bit sent before rising edge n leaves chain k after edge
        // n + length - 1.
        @(posedge scan_clk);
        for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
            @(negedge scan_clk);
            for (k = 0; k < CHAINS; k = k + 1) begin
                if (cycle >= length[k]) begin
                    expected = sent[k][cycle - length[k]] ^ inverted[k];
                    if (scan_out[k] !== expected) begin
                        if (mismatches[k] < 4) begin
                            $display("scan: chain %0d, shift %0d: scan_out %b, expected %b",
                                     k, cycle, scan_out[k], expected);
                        end
                        mismatches[k] = mismatches[k] + 1;
                    end
                end
                lfsr[k] = {lfsr[k][30:0], lfsr[k][31] ^ lfsr[k][21] ^ lfsr[k][1] ^ lfsr[k][0]};
                sent[k][cycle] = lfsr[k][0];
                scan_in[k] = lfsr[k][0];
            end
        end

        // Result
        failed = 0;
        for (k = 0; k < CHAINS; k = k + 1) begin
            $display("FIGURE scan_chain_%0d_length %0d", k, length[k]);
            if (mismatches[k] != 0) begin
                $error("scan: chain %0d, %0d of %0d shifts wrong", k, mismatches[k], cycles - length[k]);
                failed = failed + 1;
            end
        end
        $display("FIGURE scan_longest_chain %0d", longest);
        $display("FIGURE scan_chains_failed %0d", failed);
        $display("%0d passed, %0d failed", CHAINS - failed, failed);
        if (failed != 0) begin
            $fatal(1, "scan: %0d chains failed", failed);
        end
        $finish;
    end

endmodule
