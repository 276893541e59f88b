// =============================================================================
// four_state_tb.sv  -  Known control outputs after reset from all-X
// =============================================================================

`timescale 1ns/1ps

module four_state_tb;

    localparam realtime CORE_PERIOD   = 0.889;
    localparam realtime RING_PERIOD   = 10.0;
    localparam int      RESET_CYCLES  = 4;
    localparam int      IDLE_CYCLES   = 300;
    localparam int      TRAFFIC_LIMIT = 8000;
    localparam int      TAIL_CYCLES   = 300;
    localparam int      LENGTH        = 16;
    localparam int      QUERIES       = 8;
    localparam int      CREDIT_DELAY  = 3;
    localparam int      REPORT_LIMIT  = 20;

    // =========================================================================
    // Ports and design
    // =========================================================================

    logic         core_clk = 1'b0;
    logic         core_rst_n = 1'b0;
    logic         ring_clk = 1'b0;
    logic         ring_rst_n = 1'b0;
    logic [255:0] query_data = 'x;
    logic         query_valid = 1'b0;
    logic         query_ready;
    logic [127:0] stream_data = 'x;
    logic         stream_valid = 1'b0;
    logic         stream_ready;
    logic [31:0]  fetch_data;
    logic         fetch_valid;
    logic [7:0]   fetch_credit = '0;
    logic [7:0]   ring_in_data = 'x;
    logic         ring_in_valid = 1'b0;
    logic         ring_in_load = 1'b0;
    logic [7:0]   ring_out_data;
    logic         ring_out_valid;
    logic         ring_out_load;
    logic         scan_en = 1'b0;
    logic         scan_mode = 1'b0;
    logic [15:0]  scan_in = '0;
    logic [15:0]  scan_out;

    torne_sas dut (
        .core_clk       (core_clk),
        .core_rst_n     (core_rst_n),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .query_data     (query_data),
        .query_valid    (query_valid),
        .query_ready    (query_ready),
        .stream_data    (stream_data),
        .stream_valid   (stream_valid),
        .stream_ready   (stream_ready),
        .fetch_data     (fetch_data),
        .fetch_valid    (fetch_valid),
        .fetch_credit   (fetch_credit),
        .ring_in_data   (ring_in_data),
        .ring_in_valid  (ring_in_valid),
        .ring_in_load   (ring_in_load),
        .ring_out_data  (ring_out_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_load  (ring_out_load),
        .scan_en        (scan_en),
        .scan_mode      (scan_mode),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // =========================================================================
    // Clocks and resets
    // =========================================================================

    always #(CORE_PERIOD / 2) core_clk = !core_clk;
    always #(RING_PERIOD / 2) ring_clk = !ring_clk;

    // Each port is low from time zero for its minimum length and rises on a
    // falling edge, between rising edges. The power-up order holds the core
    // in reset until the ring reset has been low for its minimum length, so
    // that a random ring request is cleared before the core can copy.
    initial begin
        #(RESET_CYCLES * RING_PERIOD + RESET_CYCLES * CORE_PERIOD);
        core_rst_n = 1'b1;
    end

    initial begin
        #(RESET_CYCLES * RING_PERIOD);
        ring_rst_n = 1'b1;
    end

    // =========================================================================
    // Output checks
    // =========================================================================

    int errors       = 0;
    int core_checked = 0;
    int ring_checked = 0;
    int fetch_count  = 0;
    int ring_count   = 0;
    string phase     = "idle";

    function automatic void report(string text);
        errors++;
        if (errors <= REPORT_LIMIT) begin
            $display("four_state: ERROR at %0.3f ns (%s): %s", $realtime, phase, text);
        end
    endfunction

    // Outputs change only after rising edges, so they are read at falling edges
    always @(negedge core_clk) begin
        if (core_rst_n === 1'b1) begin
            core_checked++;
            if ($isunknown(query_ready)) report($sformatf("query_ready = %b", query_ready));
            if ($isunknown(stream_ready)) report($sformatf("stream_ready = %b", stream_ready));
            if ($isunknown(fetch_valid)) report($sformatf("fetch_valid = %b", fetch_valid));
            if (fetch_valid === 1'b1 && $isunknown(fetch_data)) report($sformatf("fetch_data = %h", fetch_data));
            if (fetch_valid === 1'b1) fetch_count++;
        end
    end

    always @(negedge ring_clk) begin
        if (ring_rst_n === 1'b1) begin
            ring_checked++;
            if ($isunknown(ring_out_valid)) report($sformatf("ring_out_valid = %b", ring_out_valid));
            if ($isunknown(ring_out_load)) report($sformatf("ring_out_load = %b", ring_out_load));
            if (ring_out_valid === 1'b1 && $isunknown(ring_out_data)) report($sformatf("ring_out_data = %h", ring_out_data));
            if (ring_out_valid === 1'b1) ring_count++;
        end
    end

    // =========================================================================
    // Credit return
    // =========================================================================

    // A request to bank b returns its credit a few cycles later
    logic [7:0] credit_pipe [CREDIT_DELAY];

    initial begin
        foreach (credit_pipe[i]) credit_pipe[i] = '0;
    end

    always @(negedge core_clk) begin
        fetch_credit = credit_pipe[0];
        for (int i = 0; i < CREDIT_DELAY - 1; i++) begin
            credit_pipe[i] = credit_pipe[i + 1];
        end
        credit_pipe[CREDIT_DELAY - 1] = '0;
        if (fetch_valid === 1'b1 && !$isunknown(fetch_data[2:0])) begin
            credit_pipe[CREDIT_DELAY - 1][fetch_data[2:0]] = 1'b1;
        end
    end

    // =========================================================================
    // Traffic
    // =========================================================================

    // Bias 0, shift 4 and length L for every head
    task automatic send_configuration();
        logic [175:0] configuration;
        configuration = '0;
        for (int head = 0; head < 8; head++) begin
            configuration[128 + 4 * head +: 4] = 4'd4;
        end
        configuration[170:160] = 11'(LENGTH - 1);
        for (int index = 21; index >= 0; index--) begin
            @(negedge ring_clk);
            ring_in_valid = 1'b1;
            ring_in_data  = configuration[8 * index +: 8];
            ring_in_load  = (index == 0);
        end
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
        ring_in_load  = 1'b0;
        ring_in_data  = 'x;
    endtask

    task automatic send_stream_beat(logic [127:0] beat);
        @(negedge core_clk);
        stream_valid = 1'b1;
        stream_data  = beat;
        while (stream_ready !== 1'b1) @(negedge core_clk);
    endtask

    task automatic send_frame();
        for (int centroid = 0; centroid < 128; centroid++) begin
            send_stream_beat({$urandom, $urandom, $urandom, $urandom});
        end
        for (int word = 0; word < (LENGTH + 3) / 4; word++) begin
            send_stream_beat({$urandom, $urandom, $urandom, $urandom});
        end
        @(negedge core_clk);
        stream_valid = 1'b0;
        stream_data  = 'x;
    endtask

    task automatic send_queries();
        for (int beat = 0; beat < 4 * QUERIES; beat++) begin
            @(negedge core_clk);
            query_valid = 1'b1;
            query_data  = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
            while (query_ready !== 1'b1) @(negedge core_clk);
        end
        @(negedge core_clk);
        query_valid = 1'b0;
        query_data  = 'x;
    endtask

    // =========================================================================
    // Sequence
    // =========================================================================

    // A port that never takes its beats ends the run
    initial begin
        #((IDLE_CYCLES + 2 * TRAFFIC_LIMIT + TAIL_CYCLES) * CORE_PERIOD + 100 * RING_PERIOD);
        report("time limit reached with traffic not taken");
        $display("four_state: %0d core cycles and %0d ring cycles checked, %0d fetch requests, %0d ring bytes out",
                 core_checked, ring_checked, fetch_count, ring_count);
        $display("four_state: FAIL with %0d errors", errors);
        $finish;
    end

    initial begin
        int seed;
        int waited;

        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        void'($urandom(seed));

        // Idle after both resets
        wait (core_rst_n === 1'b1 && ring_rst_n === 1'b1);
        repeat (IDLE_CYCLES) @(negedge core_clk);

        // A configuration, one frame and one group of queries
        phase = "traffic";
        fork
            send_configuration();
            send_frame();
            send_queries();
        join
        waited = 0;
        while (fetch_count < QUERIES * LENGTH && waited < TRAFFIC_LIMIT) begin
            @(negedge core_clk);
            waited++;
        end

        // Idle after the traffic
        phase = "tail";
        repeat (TAIL_CYCLES) @(negedge core_clk);

        $display("four_state: %0d core cycles and %0d ring cycles checked, %0d fetch requests, %0d ring bytes out",
                 core_checked, ring_checked, fetch_count, ring_count);
        if (fetch_count == 0) begin
            report("no fetch request was seen, so fetch_data was never checked");
        end
        if (errors == 0) begin
            $display("four_state: PASS");
        end else begin
            $display("four_state: FAIL with %0d errors", errors);
        end
        $finish;
    end

endmodule
