// =============================================================================
// scan_shift_tb.sv  -  Pattern shift through every scan chain
// =============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

    localparam realtime PERIOD        = 10.0;
    localparam int      CHAINS        = 16;
    localparam int      MAX_LENGTH    = 8192;
    localparam int      PATTERN_EXTRA = 64;
    localparam int      REPORT_LIMIT  = 20;

    // =========================================================================
    // Ports and design
    // =========================================================================

    logic         clock = 1'b0;
    logic [15:0]  scan_in = '0;
    logic [15:0]  scan_out;
    logic         query_ready;
    logic         stream_ready;
    logic [31:0]  fetch_data;
    logic         fetch_valid;
    logic [7:0]   ring_out_data;
    logic         ring_out_valid;
    logic         ring_out_load;

    // Shift mode: both clocks in phase, resets inactive, functional inputs idle
    torne_sas dut (
        .core_clk       (clock),
        .core_rst_n     (1'b1),
        .ring_clk       (clock),
        .ring_rst_n     (1'b1),
        .query_data     (256'd0),
        .query_valid    (1'b0),
        .query_ready    (query_ready),
        .stream_data    (128'd0),
        .stream_valid   (1'b0),
        .stream_ready   (stream_ready),
        .fetch_data     (fetch_data),
        .fetch_valid    (fetch_valid),
        .fetch_credit   (8'd0),
        .ring_in_data   (8'd0),
        .ring_in_valid  (1'b0),
        .ring_in_load   (1'b0),
        .ring_out_data  (ring_out_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_load  (ring_out_load),
        .scan_en        (1'b1),
        .scan_mode      (1'b1),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    always #(PERIOD / 2) clock = !clock;

    // =========================================================================
    // State
    // =========================================================================

    int   errors = 0;
    int   length   [CHAINS];
    int   expected [CHAINS];
    logic steady   [CHAINS];
    bit   pattern  [CHAINS][MAX_LENGTH + PATTERN_EXTRA];
    int   compared [CHAINS];
    int   mismatched [CHAINS];

    function automatic void report(string text);
        errors++;
        if (errors <= REPORT_LIMIT) begin
            $display("scan_shift: ERROR at %0.1f ns: %s", $realtime, text);
        end
    endfunction

    // Drive scan_in on a falling edge and read scan_out just after it, so that
    // a read in cycle t sees the bit that entered in cycle t - length
    task cycle(input logic [15:0] value);
        @(negedge clock);
        scan_in = value;
        #1;
    endtask

    // =========================================================================
    // Sequence
    // =========================================================================

    initial begin
        int    seed;
        int    flops;
        int    flush;
        int    longest;
        int    pattern_length;
        int    found;
        int    total;
        int    file;
        int    chain;
        int    value;
        int    elapsed;
        string chains_file;
        logic [15:0] word;

        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        if (!$value$plusargs("flops=%d", flops)) flops = -1;
        void'($urandom(seed));

        // Expected lengths, one line "CHAIN LENGTH" each
        foreach (expected[c]) expected[c] = -1;
        if ($value$plusargs("chains=%s", chains_file)) begin
            file = $fopen(chains_file, "r");
            if (file == 0) begin
                report($sformatf("cannot open %s", chains_file));
            end else begin
                while ($fscanf(file, "%d %d\n", chain, value) == 2) begin
                    if (chain >= 0 && chain < CHAINS) expected[chain] = value;
                end
                $fclose(file);
            end
        end
        flush = MAX_LENGTH;
        longest = -1;
        foreach (expected[c]) if (expected[c] > longest) longest = expected[c];
        if (longest >= 0) flush = longest + 16;

        // Flush
        repeat (flush) cycle('0);
        for (int c = 0; c < CHAINS; c++) begin
            steady[c] = scan_out[c];
            length[c] = -1;
            if ($isunknown(scan_out[c])) begin
                report($sformatf("chain %0d: scan_out still %b after %0d shifts of zero", c, scan_out[c], flush));
            end
        end

        // One marker per chain gives its length
        found = 0;
        elapsed = 0;
        word = '1;
        while (found < CHAINS && elapsed <= MAX_LENGTH) begin
            cycle(word);
            word = '0;
            for (int c = 0; c < CHAINS; c++) begin
                if (length[c] < 0 && scan_out[c] !== steady[c]) begin
                    length[c] = elapsed;
                    found++;
                end
            end
            elapsed++;
        end
        for (int c = 0; c < CHAINS; c++) begin
            if (length[c] < 0) report($sformatf("chain %0d: marker not seen within %0d shifts", c, MAX_LENGTH));
        end

        // Pseudo-random pattern, a different one per chain
        longest = 0;
        foreach (length[c]) if (length[c] > longest) longest = length[c];
        pattern_length = longest + PATTERN_EXTRA;
        for (int c = 0; c < CHAINS; c++) begin
            compared[c] = 0;
            mismatched[c] = 0;
            for (int bit_index = 0; bit_index < pattern_length; bit_index++) begin
                pattern[c][bit_index] = $urandom % 2;
            end
        end
        repeat (longest + 2) cycle('0);
        for (int t = 0; t < pattern_length + longest; t++) begin
            for (int c = 0; c < CHAINS; c++) begin
                word[c] = (t < pattern_length) ? pattern[c][t] : 1'b0;
            end
            cycle(word);
            for (int c = 0; c < CHAINS; c++) begin
                if (length[c] >= 0 && t - length[c] >= 0 && t - length[c] < pattern_length) begin
                    compared[c]++;
                    if (scan_out[c] !== (pattern[c][t - length[c]] ^ steady[c])) begin
                        mismatched[c]++;
                    end
                end
            end
        end

        // Verdict per chain
        total = 0;
        for (int c = 0; c < CHAINS; c++) begin
            total += length[c];
            $display("scan_shift: chain %2d length %5d expected %5d %s, %0d of %0d bits wrong",
                     c, length[c], expected[c], (steady[c] === 1'b1) ? "inverted" : "in phase",
                     mismatched[c], compared[c]);
            if (length[c] >= 0 && compared[c] != pattern_length) begin
                report($sformatf("chain %0d: %0d bits compared, %0d shifted", c, compared[c], pattern_length));
            end
            if (mismatched[c] != 0) report($sformatf("chain %0d: %0d pattern bits wrong", c, mismatched[c]));
            if (expected[c] >= 0 && length[c] != expected[c]) begin
                report($sformatf("chain %0d: length %0d, chain description says %0d", c, length[c], expected[c]));
            end
            if (length[c] >= 0 && steady[c] !== 1'(length[c] % 2)) begin
                $display("scan_shift: note, chain %0d polarity differs from its count of inverting stages", c);
            end
        end
        if (flops >= 0 && total != flops) begin
            report($sformatf("chains hold %0d flops, the netlist has %0d scan flops", total, flops));
        end

        $display("scan_shift: %0d flops in %0d chains, %0d pattern bits per chain", total, CHAINS, pattern_length);
        if (errors == 0) begin
            $display("scan_shift: PASS");
        end else begin
            $display("scan_shift: FAIL with %0d errors", errors);
        end
        $finish;
    end

endmodule
