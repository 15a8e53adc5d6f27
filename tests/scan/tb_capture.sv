// ---------------------------------------------------------------------------
// tb_capture.sv : scan capture against the netlist before scan
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module tb_capture;

    `include "capture_sizes.svh"

    localparam real    SCAN_PERIOD = 40.0;
    localparam integer REPORTED    = 10;

    // -----------------------------------------------------------------------
    // Settings
    // -----------------------------------------------------------------------

    integer patterns;
    integer seed;
    real    latency_ns;
    real    scan_input_ns;
    real    input_ns;
    real    output_ns;
    integer flip_expected;
    reg     compare_all;
    reg [1023:0] map_file;
    reg [1023:0] chains_file;
    reg [1023:0] results_file;

    // -----------------------------------------------------------------------
    // Design under test
    // -----------------------------------------------------------------------

    reg         scan_clk = 1'b0;
    reg         scan_en = 1'b1;
    reg  [7:0]  scan_in = 8'd0;
    wire [7:0]  scan_out;

    reg         rate_nb = 1'b0;
    reg  [11:0] mod_amp = 12'd0;
    reg  [15:0] mod_phase = 16'd0;
    reg         mod_valid = 1'b0;
    reg  [11:0] fb_i = 12'd0;
    reg  [11:0] fb_q = 12'd0;
    reg         fb_valid = 1'b0;
    reg         ahb_hsel = 1'b0;
    reg  [13:0] ahb_haddr = 14'd0;
    reg  [1:0]  ahb_htrans = 2'd0;
    reg         ahb_hwrite = 1'b0;
    reg  [2:0]  ahb_hsize = 3'd0;
    reg  [2:0]  ahb_hburst = 3'd0;
    reg  [3:0]  ahb_hprot = 4'd0;
    reg  [31:0] ahb_hwdata = 32'd0;
    reg         ahb_hready = 1'b1;

    wire [11:0] tx_env;
    wire [15:0] tx_phase;
    wire        tx_valid;
    wire [31:0] ahb_hrdata;
    wire        ahb_hreadyout;
    wire        ahb_hresp;
    wire        ahb_irq;

    // Test-mode pins as the integration notes hold them
    txcal dut (
        .clk_wb        (1'b0),
        .clk_nb        (1'b0),
        .rate_nb       (rate_nb),
        .core_rst_n    (1'b1),
        .hclk          (1'b0),
        .hresetn       (1'b1),
        .scan_clk      (scan_clk),
        .scan_mode     (1'b1),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_out),
        .mod_amp       (mod_amp),
        .mod_phase     (mod_phase),
        .mod_valid     (mod_valid),
        .fb_i          (fb_i),
        .fb_q          (fb_q),
        .fb_valid      (fb_valid),
        .tx_env        (tx_env),
        .tx_phase      (tx_phase),
        .tx_valid      (tx_valid),
        .ahb_hsel      (ahb_hsel),
        .ahb_haddr     (ahb_haddr),
        .ahb_htrans    (ahb_htrans),
        .ahb_hwrite    (ahb_hwrite),
        .ahb_hsize     (ahb_hsize),
        .ahb_hburst    (ahb_hburst),
        .ahb_hprot     (ahb_hprot),
        .ahb_hwdata    (ahb_hwdata),
        .ahb_hready    (ahb_hready),
        .ahb_hrdata    (ahb_hrdata),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hresp     (ahb_hresp),
        .ahb_irq       (ahb_irq)
    );

    always #(SCAN_PERIOD / 2) scan_clk = ~scan_clk;

    // -----------------------------------------------------------------------
    // Reference: the netlist before scan insertion
    // -----------------------------------------------------------------------

    // It sees the same functional inputs and gets one clock edge a pattern,
    // after its registers have been set to the loaded state.
    reg  reference_clk = 1'b0;
    wire [7:0]  reference_scan_out;
    wire [11:0] reference_tx_env;
    wire [15:0] reference_tx_phase;
    wire        reference_tx_valid;
    wire [31:0] reference_hrdata;
    wire        reference_hreadyout;
    wire        reference_hresp;
    wire        reference_irq;

    txcal_reference reference (
        .clk_wb        (1'b0),
        .clk_nb        (1'b0),
        .rate_nb       (rate_nb),
        .core_rst_n    (1'b1),
        .hclk          (1'b0),
        .hresetn       (1'b1),
        .scan_clk      (reference_clk),
        .scan_mode     (1'b1),
        .scan_en       (1'b0),
        .scan_in       (8'd0),
        .scan_out      (reference_scan_out),
        .mod_amp       (mod_amp),
        .mod_phase     (mod_phase),
        .mod_valid     (mod_valid),
        .fb_i          (fb_i),
        .fb_q          (fb_q),
        .fb_valid      (fb_valid),
        .tx_env        (reference_tx_env),
        .tx_phase      (reference_tx_phase),
        .tx_valid      (reference_tx_valid),
        .ahb_hsel      (ahb_hsel),
        .ahb_haddr     (ahb_haddr),
        .ahb_htrans    (ahb_htrans),
        .ahb_hwrite    (ahb_hwrite),
        .ahb_hsize     (ahb_hsize),
        .ahb_hburst    (ahb_hburst),
        .ahb_hprot     (ahb_hprot),
        .ahb_hwdata    (ahb_hwdata),
        .ahb_hready    (ahb_hready),
        .ahb_hrdata    (reference_hrdata),
        .ahb_hreadyout (reference_hreadyout),
        .ahb_hresp     (reference_hresp),
        .ahb_irq       (reference_irq)
    );

    // -----------------------------------------------------------------------
    // Chains and register state
    // -----------------------------------------------------------------------

    reg [31:0] chain_word [0:CHAINS-1];
    reg [31:0] map_word [0:REGISTERS-1];
    integer    length [0:CHAINS-1];
    reg        out_inverted [0:CHAINS-1];
    integer    first [0:CHAINS-1];

    reg        loaded [0:REGISTERS-1];
    reg        at_capture [0:REGISTERS-1];
    reg        expected [0:REGISTERS-1];
    reg        observed [0:REGISTERS-1];
    reg        compared [0:REGISTERS-1];
    reg        inverted [0:REGISTERS-1];
    reg        seen_zero [0:REGISTERS-1];
    reg        seen_one [0:REGISTERS-1];
    reg        changed [0:REGISTERS-1];
    reg        ever_unknown [0:REGISTERS-1];
    string     register_name [0:REGISTERS-1];

    `include "capture_reference.svh"

    // -----------------------------------------------------------------------
    // Patterns
    // -----------------------------------------------------------------------

    // xorshift64, so that a seed gives the same patterns in every simulator
    reg [63:0] random_state;

    function automatic reg [63:0] next_random;
        begin
            random_state = random_state ^ (random_state << 13);
            random_state = random_state ^ (random_state >> 7);
            random_state = random_state ^ (random_state << 17);
            next_random = random_state;
        end
    endfunction

    task automatic new_load_state;
        integer index;
        reg [63:0] bits;
        begin
            for (index = 0; index < REGISTERS; index = index + 1) begin
                if (index % 64 == 0) bits = next_random();
                loaded[index] = bits[index % 64];
            end
        end
    endtask

    task automatic new_functional_inputs;
        reg [63:0] bits;
        begin
            bits = next_random();
            {mod_amp, mod_phase, fb_i, fb_q, mod_valid, fb_valid, rate_nb} = bits[54:0];
            bits = next_random();
            {ahb_hwdata, ahb_haddr, ahb_htrans, ahb_hsize, ahb_hburst, ahb_hprot,
             ahb_hsel, ahb_hwrite, ahb_hready} = bits[60:0];
        end
    endtask

    // Bit for scan_in[k] before load shift s. The register at position
    // LONGEST - s holds it when the load ends, and a short chain drops the
    // first bits.
    function automatic reg load_bit(input integer k, input integer s);
        integer position;
        begin
            position = LONGEST - s;
            if (position > length[k]) begin
                load_bit = 1'b0;
            end else begin
                load_bit = loaded[first[k] + position - 1] ^ inverted[first[k] + position - 1];
            end
        end
    endfunction

    // -----------------------------------------------------------------------
    // Results
    // -----------------------------------------------------------------------

    integer mismatches = 0;
    integer unknown_expected = 0;
    integer unknown_left_out = 0;
    integer compared_bits = 0;
    integer compared_registers = 0;
    integer patterns_failed = 0;

    task automatic judge_pattern(input integer pattern);
        integer index;
        integer misses;
        begin
            misses = 0;
            for (index = 0; index < REGISTERS; index = index + 1) begin
                if (!compared[index]) begin
                    if (observed[index] === 1'bx) unknown_left_out = unknown_left_out + 1;
                end else begin
                    compared_bits = compared_bits + 1;
                    if (expected[index] !== 1'b0 && expected[index] !== 1'b1) begin
                        unknown_expected = unknown_expected + 1;
                        ever_unknown[index] = 1'b1;
                        misses = misses + 1;
                        if (mismatches + unknown_expected <= REPORTED) begin
                            $display("capture: pattern %0d, %0s: expected value unknown", pattern,
                                     register_name[index]);
                        end
                    end else if (observed[index] !== expected[index]) begin
                        mismatches = mismatches + 1;
                        misses = misses + 1;
                        if (mismatches + unknown_expected <= REPORTED) begin
                            $display("capture: pattern %0d, %0s: captured %b, expected %b", pattern,
                                     register_name[index], observed[index], expected[index]);
                        end
                    end
                    if (observed[index] === 1'b0) seen_zero[index] = 1'b1;
                    if (observed[index] === 1'b1) seen_one[index] = 1'b1;
                    if (observed[index] !== at_capture[index]) changed[index] = 1'b1;
                end
            end
            if (misses != 0) patterns_failed = patterns_failed + 1;
        end
    endtask

    // -----------------------------------------------------------------------
    // Cycle
    // -----------------------------------------------------------------------

    // Edge e of pattern p is load shift e - p (LONGEST + 1) or, at the last
    // of each group, the capture. The unload of a pattern is the next
    // pattern's load, and its first bit is read after the capture.
    task automatic drive_scan_inputs(input integer next_edge);
        integer next_pattern;
        integer next_step;
        integer chain;
        begin
            #(latency_ns + scan_input_ns);
            next_pattern = next_edge / (LONGEST + 1);
            next_step    = next_edge % (LONGEST + 1);
            if (next_pattern < patterns && next_step == LONGEST) begin
                scan_en = 1'b0;
            end else begin
                scan_en = 1'b1;
                if (next_pattern < patterns && next_step == 0) new_load_state();
                for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                    scan_in[chain] = next_pattern < patterns ? load_bit(chain, next_step) : 1'b0;
                end
            end
        end
    endtask

    // New values for each capture, held through the next load
    task automatic drive_functional_inputs(input integer next_edge);
        begin
            #(latency_ns + input_ns);
            if (next_edge / (LONGEST + 1) < patterns && next_edge % (LONGEST + 1) == LONGEST) begin
                new_functional_inputs();
            end
        end
    endtask

    task automatic sample(input integer this_edge);
        integer this_pattern;
        integer this_step;
        integer unload;
        integer chain;
        integer slot;
        begin
            #(latency_ns + SCAN_PERIOD - output_ns);
            this_pattern = this_edge / (LONGEST + 1);
            this_step    = this_edge % (LONGEST + 1);
            unload       = this_step == LONGEST ? 0 : this_step + 1;
            if (this_step != LONGEST) this_pattern = this_pattern - 1;
            if (this_pattern >= 0) begin
                for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                    if (unload < length[chain]) begin
                        slot = first[chain] + length[chain] - 1 - unload;
                        observed[slot] = scan_out[chain] ^ inverted[slot] ^ out_inverted[chain];
                    end
                end
                if (unload == LONGEST - 1) judge_pattern(this_pattern);
            end
        end
    endtask

    // -----------------------------------------------------------------------
    // Run
    // -----------------------------------------------------------------------

    integer edges;
    integer edge_index;
    integer pattern;
    integer step;
    integer k;
    integer index;
    integer both;
    integer moved;
    integer results;
    integer unknown_registers;

    initial begin
        if (!$value$plusargs("map=%s", map_file))       $fatal(1, "capture: no +map=FILE");
        if (!$value$plusargs("chains=%s", chains_file)) $fatal(1, "capture: no +chains=FILE");
        if (!$value$plusargs("patterns=%d", patterns))  patterns = 64;
        if (!$value$plusargs("seed=%d", seed))          seed = 1;
        if (!$value$plusargs("latency_ns=%f", latency_ns))       latency_ns = 0.0;
        if (!$value$plusargs("scan_input_ns=%f", scan_input_ns)) scan_input_ns = 10.0;
        if (!$value$plusargs("input_ns=%f", input_ns))           input_ns = 10.0;
        if (!$value$plusargs("output_ns=%f", output_ns))         output_ns = 10.0;
        if (!$value$plusargs("flip_expected=%d", flip_expected)) flip_expected = -1;
        if (!$value$plusargs("results=%s", results_file))        results_file = "";
        compare_all = $test$plusargs("compare_all");
        if (patterns < 1) $fatal(1, "capture: +patterns=%0d runs nothing", patterns);

        // The reference runs in the 4 ns after the sample, before the next edge
        if (scan_input_ns >= SCAN_PERIOD - output_ns || input_ns >= SCAN_PERIOD - output_ns
            || latency_ns + SCAN_PERIOD - output_ns + 4.0 >= SCAN_PERIOD) begin
            $fatal(1, "capture: inputs at %0.3f and %0.3f ns and the sample at %0.3f ns do not fit a cycle",
                   scan_input_ns, input_ns, SCAN_PERIOD - output_ns);
        end
        $display("capture: inputs %0.3f ns (scan) and %0.3f ns after each edge plus %0.3f ns, sample %0.3f ns before the next",
                 scan_input_ns, input_ns, latency_ns, output_ns);

        // Chain definition
        for (k = 0; k < CHAINS; k = k + 1) chain_word[k] = 32'hxxxxxxxx;
        for (index = 0; index < REGISTERS; index = index + 1) map_word[index] = 32'hxxxxxxxx;
        $readmemh(chains_file, chain_word);
        $readmemh(map_file, map_word);
        index = 0;
        for (k = 0; k < CHAINS; k = k + 1) begin
            if (^chain_word[k] === 1'bx || chain_word[k][30:0] == 0 || chain_word[k][30:0] > LONGEST) begin
                $fatal(1, "capture: no usable length for chain %0d in %0s", k, chains_file);
            end
            length[k]       = chain_word[k][30:0];
            out_inverted[k] = chain_word[k][31];
            first[k]        = index;
            index           = index + length[k];
        end
        if (index != REGISTERS) $fatal(1, "capture: chains hold %0d registers, the map %0d", index, REGISTERS);
        for (index = 0; index < REGISTERS; index = index + 1) begin
            if (^map_word[index] === 1'bx || map_word[index][29:0] != index) begin
                $fatal(1, "capture: map entry %0d unreadable in %0s", index, map_file);
            end
            inverted[index]  = map_word[index][31];
            compared[index]  = map_word[index][30] || compare_all;
            seen_zero[index] = 1'b0;
            seen_one[index]  = 1'b0;
            changed[index]   = 1'b0;
            ever_unknown[index] = 1'b0;
            if (compared[index]) compared_registers = compared_registers + 1;
        end
        if (flip_expected >= REGISTERS || (flip_expected >= 0 && !compared[flip_expected])) begin
            $fatal(1, "capture: +flip_expected=%0d names no compared register", flip_expected);
        end

        random_state = 64'h9e37_79b9_7f4a_7c15 ^ seed;
        repeat (4) void'(next_random());
        new_load_state();
        new_functional_inputs();

        edges = patterns * (LONGEST + 1) + LONGEST - 1;
        scan_en = 1'b1;
        for (k = 0; k < CHAINS; k = k + 1) scan_in[k] = load_bit(k, 0);

        for (edge_index = 0; edge_index < edges; edge_index = edge_index + 1) begin
            @(posedge scan_clk);
            fork
                drive_scan_inputs(edge_index + 1);
                drive_functional_inputs(edge_index + 1);
                sample(edge_index);
            join

            // The reference takes the next capture, with the inputs now held
            pattern = (edge_index + 1) / (LONGEST + 1);
            step    = (edge_index + 1) % (LONGEST + 1);
            if (pattern < patterns && step == LONGEST) begin
                #1;
                reference_load();
                for (index = 0; index < REGISTERS; index = index + 1) at_capture[index] = loaded[index];
                #1 reference_clk = 1'b1;
                #1 reference_read();
                reference_clk = 1'b0;
                if (pattern == 0 && flip_expected >= 0) begin
                    expected[flip_expected] = ~expected[flip_expected];
                end
            end
        end

        // Result
        both = 0;
        moved = 0;
        unknown_registers = 0;
        for (index = 0; index < REGISTERS; index = index + 1) begin
            if (compared[index] && seen_zero[index] && seen_one[index]) both = both + 1;
            if (compared[index] && changed[index]) moved = moved + 1;
            if (ever_unknown[index]) unknown_registers = unknown_registers + 1;
        end
        if (results_file != "") begin
            results = $fopen(results_file, "w");
            $fdisplay(results, "register compared seen_zero seen_one changed");
            for (index = 0; index < REGISTERS; index = index + 1) begin
                $fdisplay(results, "%0s %0d %0d %0d %0d", register_name[index], compared[index],
                          seen_zero[index], seen_one[index], changed[index]);
            end
            $fclose(results);
        end
        $display("FIGURE capture_patterns %0d", patterns);
        $display("FIGURE capture_seed %0d", seed);
        $display("FIGURE capture_registers %0d", REGISTERS);
        $display("FIGURE capture_registers_compared %0d", compared_registers);
        $display("FIGURE capture_registers_left_out %0d", REGISTERS - compared_registers);
        $display("FIGURE capture_bits_compared %0d", compared_bits);
        $display("FIGURE capture_mismatches %0d", mismatches);
        $display("FIGURE capture_unknown_expected %0d", unknown_expected);
        $display("FIGURE capture_unknown_registers %0d", unknown_registers);
        $display("FIGURE capture_unknown_left_out %0d", unknown_left_out);
        $display("FIGURE capture_both_values %0d", both);
        $display("FIGURE capture_both_values_percent %0.2f", 100.0 * both / compared_registers);
        $display("FIGURE capture_changed %0d", moved);
        $display("FIGURE capture_changed_percent %0.2f", 100.0 * moved / compared_registers);
        $display("%0d passed, %0d failed", patterns - patterns_failed, patterns_failed);
        if (compared_bits != patterns * compared_registers) begin
            $fatal(1, "capture: %0d bits compared, %0d expected", compared_bits, patterns * compared_registers);
        end
        if (patterns_failed != 0) begin
            $fatal(1, "capture: %0d of %0d patterns failed, %0d mismatches, %0d unknown expected values",
                   patterns_failed, patterns, mismatches, unknown_expected);
        end
        $finish;
    end

endmodule
