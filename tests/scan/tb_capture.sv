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
    integer all_patterns;
    integer seed;
    real    latency_ns;
    real    scan_input_ns;
    real    input_ns;
    real    output_ns;
    integer flip_expected;
    reg     compare_all;
    reg     stop_at_miss;
    string  open_label;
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
    reg        open_expected [0:REGISTERS-1];
    string     register_name [0:REGISTERS-1];

    `include "capture_reference.svh"
    `include "capture_gates.svh"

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

    // Directed patterns follow the random ones. Each loads a random state,
    // then sets the registers that feed the watched gates' enables so that
    // the gates of its kind close and the others open. A load pattern also
    // sets the data cone of one register behind an open gate so that it can
    // take new data.
    function automatic reg [GATES-1:0] closed_in(input integer pattern);
        closed_in = pattern >= patterns && pattern < all_patterns ? directed_closed[pattern - patterns] : '0;
    endfunction

    task automatic load_pattern(input integer pattern);
        begin
            new_load_state();
            if (pattern >= patterns) directed_load(pattern - patterns);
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
    integer directed_mismatches = 0;
    integer unknown_observed = 0;
    integer stopped_at = -1;

    reg [GATES-1:0] enables_at_capture;
    reg [GATES-1:0] forced_open;
    integer pulses_before [0:GATES-1];
    integer capture_pulses [0:GATES-1];
    integer pulse_errors [0:GATES-1];
    integer gate_registers [0:GATES-1];
    integer closed_patterns [0:GATES-1];
    integer held_total [0:GATES-1];
    integer would_change_total [0:GATES-1];
    integer left_open [0:GATES-1];
    integer random_closed [0:GATES-1];
    integer setup_errors = 0;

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
                        if (pattern >= patterns) directed_mismatches = directed_mismatches + 1;
                        if (observed[index] !== 1'b0 && observed[index] !== 1'b1) unknown_observed = unknown_observed + 1;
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
            misses = misses + judge_gates(pattern);
            if (misses != 0) patterns_failed = patterns_failed + 1;
        end
    endtask

    function automatic string pulses(input integer count);
        return $sformatf("%0d pulse%0s", count, count == 1 ? "" : "s");
    endfunction

    // In every pattern each gate must pass the capture edge exactly when the
    // reference's enable is 1, and the registers behind a closed gate must
    // hold. Where those registers also load under enables of their own, none
    // would change with the gate open, so only the pulses at the gate's
    // output show it closed.
    function automatic integer judge_gates(input integer pattern);
        integer gate;
        integer index;
        integer total;
        integer held;
        integer would_change;
        reg [GATES-1:0] closed;
        string line;
        begin
            judge_gates = 0;
            closed = closed_in(pattern);
            if (pattern >= patterns) line = $sformatf("capture: pattern %0d,", pattern);
            for (gate = 0; gate < GATES; gate = gate + 1) begin
                total = 0;
                held = 0;
                would_change = 0;
                for (index = 0; index < REGISTERS; index = index + 1) begin
                    if (gate_of[index] == gate) begin
                        total = total + 1;
                        if (observed[index] === at_capture[index]) held = held + 1;
                        if (compared[index] && closed[gate] && (open_expected[index] === 1'b0 || open_expected[index] === 1'b1)
                            && open_expected[index] !== at_capture[index]) begin
                            would_change = would_change + 1;
                        end
                    end
                end
                gate_registers[gate] = total;
                if (capture_pulses[gate] != (enables_at_capture[gate] === 1'b1 ? 1 : 0)) begin
                    $display("capture: pattern %0d, %0s at the %0s gate's output in the capture cycle, reference enable %b",
                             pattern, pulses(capture_pulses[gate]), gate_label[gate], enables_at_capture[gate]);
                    pulse_errors[gate] = pulse_errors[gate] + 1;
                    judge_gates = judge_gates + 1;
                end
                if (pattern < patterns) begin
                    if (enables_at_capture[gate] === 1'b0) random_closed[gate] = random_closed[gate] + 1;
                end else if (closed[gate]) begin
                    closed_patterns[gate] = closed_patterns[gate] + 1;
                    held_total[gate] = held_total[gate] + held;
                    would_change_total[gate] = would_change_total[gate] + would_change;
                    line = {line, $sformatf(" %0s closed, %0s, %0d of %0d held (%0d would change if open);",
                                            gate_label[gate], pulses(capture_pulses[gate]), held, total, would_change)};
                    if (enables_at_capture[gate] !== 1'b0) begin
                        $display("capture: pattern %0d, the reference's %0s enable is %b where it should close the gate",
                                 pattern, gate_label[gate], enables_at_capture[gate]);
                        setup_errors = setup_errors + 1;
                        judge_gates = judge_gates + 1;
                    end
                    if (held != total || capture_pulses[gate] != 0) begin
                        $display("capture: pattern %0d, %0s gate left open, %0s at its output, %0d of %0d registers behind it changed",
                                 pattern, gate_label[gate], pulses(capture_pulses[gate]), total - held, total);
                        left_open[gate] = left_open[gate] + 1;
                        judge_gates = judge_gates + 1;
                    end
                end else begin
                    line = {line, $sformatf(" %0s open, %0s, %0d of %0d changed;", gate_label[gate],
                                            pulses(capture_pulses[gate]), total - held, total)};
                    if (enables_at_capture[gate] !== 1'b1) begin
                        $display("capture: pattern %0d, the reference's %0s enable is %b where it should open the gate",
                                 pattern, gate_label[gate], enables_at_capture[gate]);
                        setup_errors = setup_errors + 1;
                        judge_gates = judge_gates + 1;
                    end
                end
            end
            if (pattern >= patterns) $display("%0s", line.substr(0, line.len() - 2));
        end
    endfunction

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
            if (next_pattern < all_patterns && next_step == LONGEST) begin
                scan_en = 1'b0;
            end else begin
                scan_en = 1'b1;
                if (next_pattern < all_patterns && next_step == 0) load_pattern(next_pattern);
                for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                    scan_in[chain] = next_pattern < all_patterns ? load_bit(chain, next_step) : 1'b0;
                end
            end
        end
    endtask

    // New values for each capture, held through the next load
    task automatic drive_functional_inputs(input integer next_edge);
        begin
            #(latency_ns + input_ns);
            if (next_edge / (LONGEST + 1) < all_patterns && next_edge % (LONGEST + 1) == LONGEST) begin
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
        integer gate;
        begin
            #(latency_ns + SCAN_PERIOD - output_ns);
            this_pattern = this_edge / (LONGEST + 1);
            this_step    = this_edge % (LONGEST + 1);
            unload       = this_step == LONGEST ? 0 : this_step + 1;
            for (gate = 0; gate < GATES; gate = gate + 1) begin
                if (this_step == LONGEST - 1) pulses_before[gate] = gate_pulses[gate];
                if (this_step == LONGEST) capture_pulses[gate] = gate_pulses[gate] - pulses_before[gate];
            end
            if (this_step != LONGEST) this_pattern = this_pattern - 1;
            if (this_pattern >= 0) begin
                for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                    if (unload < length[chain]) begin
                        slot = first[chain] + length[chain] - 1 - unload;
                        observed[slot] = scan_out[chain] ^ inverted[slot] ^ out_inverted[chain];
                    end
                end
                if (unload == LONGEST - 1) begin
                    judge_pattern(this_pattern);
                    if (stop_at_miss && stopped_at < 0 && mismatches > unknown_observed) stopped_at = this_pattern;
                end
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
        if (!$value$plusargs("open_expected=%s", open_label))     open_label = "";
        compare_all = $test$plusargs("compare_all");
        stop_at_miss = $test$plusargs("stop_at_miss");
        if (patterns < 1) $fatal(1, "capture: +patterns=%0d runs nothing", patterns);
        all_patterns = patterns + DIRECTED;
        forced_open = '0;
        for (k = 0; k < GATES; k = k + 1) begin
            if (open_label != "" && gate_label[k] == open_label) forced_open[k] = 1'b1;
            closed_patterns[k] = 0;
            held_total[k] = 0;
            would_change_total[k] = 0;
            left_open[k] = 0;
            random_closed[k] = 0;
            pulse_errors[k] = 0;
        end
        if (open_label != "" && forced_open == 0) $fatal(1, "capture: +open_expected=%0s names no gate", open_label);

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

        edges = all_patterns * (LONGEST + 1) + LONGEST - 1;
        scan_en = 1'b1;
        for (k = 0; k < CHAINS; k = k + 1) scan_in[k] = load_bit(k, 0);

        // A fault simulation needs only the first pattern whose unload differs
        // in a known value, so +stop_at_miss ends the run there.
        for (edge_index = 0; edge_index < edges && stopped_at < 0; edge_index = edge_index + 1) begin
            @(posedge scan_clk);
            fork
                drive_scan_inputs(edge_index + 1);
                drive_functional_inputs(edge_index + 1);
                sample(edge_index);
            join

            // The reference takes the next capture, with the inputs now held.
            // A directed pattern first takes it with its closed gates forced
            // open, to see which registers they hold.
            pattern = (edge_index + 1) / (LONGEST + 1);
            step    = (edge_index + 1) % (LONGEST + 1);
            if (pattern < all_patterns && step == LONGEST) begin
                for (index = 0; index < REGISTERS; index = index + 1) open_expected[index] = 1'bx;
                if (closed_in(pattern) != 0) begin
                    #0.5;
                    reference_load();
                    reference_open(closed_in(pattern));
                    #0.5 reference_clk = 1'b1;
                    #0.5 reference_read();
                    reference_clk = 1'b0;
                    reference_release();
                    for (index = 0; index < REGISTERS; index = index + 1) open_expected[index] = expected[index];
                end
                #0.5;
                reference_load();
                for (index = 0; index < REGISTERS; index = index + 1) at_capture[index] = loaded[index];
                #0.5 enables_at_capture = reference_enables();
                if (pattern >= patterns) reference_open(forced_open);
                #0.5 reference_clk = 1'b1;
                #0.5 reference_read();
                reference_clk = 1'b0;
                reference_release();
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
        $display("FIGURE capture_patterns %0d", all_patterns);
        $display("FIGURE capture_random_patterns %0d", patterns);
        $display("FIGURE capture_directed_patterns %0d", DIRECTED);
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
        $display("FIGURE capture_directed_mismatches %0d", directed_mismatches);
        $display("FIGURE capture_unknown_observed %0d", unknown_observed);
        $display("FIGURE capture_stopped_at %0d", stopped_at);
        $display("FIGURE capture_gate_setup_errors %0d", setup_errors);
        for (k = 0; k < GATES; k = k + 1) begin
            $display("FIGURE capture_gate_%0s_registers %0d", gate_label[k], gate_registers[k]);
            $display("FIGURE capture_gate_%0s_random_closed %0d", gate_label[k], random_closed[k]);
            $display("FIGURE capture_gate_%0s_closed_patterns %0d", gate_label[k], closed_patterns[k]);
            $display("FIGURE capture_gate_%0s_held %0d", gate_label[k], held_total[k]);
            $display("FIGURE capture_gate_%0s_would_change %0d", gate_label[k], would_change_total[k]);
            $display("FIGURE capture_gate_%0s_left_open %0d", gate_label[k], left_open[k]);
            $display("FIGURE capture_gate_%0s_pulse_errors %0d", gate_label[k], pulse_errors[k]);
        end
        $display("%0d passed, %0d failed", all_patterns - patterns_failed, patterns_failed);
        if (stopped_at < 0 && compared_bits != all_patterns * compared_registers) begin
            $fatal(1, "capture: %0d bits compared, %0d expected", compared_bits, all_patterns * compared_registers);
        end
        if (patterns_failed != 0) begin
            $fatal(1, "capture: %0d of %0d patterns failed, %0d mismatches, %0d unknown expected values",
                   patterns_failed, all_patterns, mismatches, unknown_expected);
        end
        $finish;
    end

endmodule
