// =============================================================================
// torne_sas_tb.sv  -  Self-checking top-level testbench of the block selector
// =============================================================================

module torne_sas_tb;

    import torne_sas_reference::*;

    localparam int      MAX_GROUPS   = 64;
    localparam realtime RING_PERIOD  = 10.0;
    localparam realtime RING_LATENCY = 10 * RING_PERIOD;
    localparam realtime IDLE_LATENCY = 3 * RING_PERIOD;

    localparam int MODE_RANDOM      = 0;
    localparam int MODE_ZERO_QUERY  = 1;
    localparam int MODE_SMALL_QUERY = 2;
    localparam int MODE_TIES        = 3;
    localparam int MODE_DIRECTED    = 4;
    localparam int MODE_LANE        = 5;
    localparam int MODE_LANE_FALLING = 6;
    localparam int MODE_LANE_MIXED  = 7;
    localparam int MODE_ROUNDING    = 8;

    // =========================================================================
    // Ports and design
    // =========================================================================

    logic         core_clk = 1'b0;
    logic         core_rst_n = 1'b0;
    logic         ring_clk = 1'b0;
    logic         ring_rst_n = 1'b0;
    logic [255:0] query_data = '0;
    logic         query_valid = 1'b0;
    logic         query_ready;
    logic [127:0] stream_data = '0;
    logic         stream_valid = 1'b0;
    logic         stream_ready;
    logic [31:0]  fetch_data;
    logic         fetch_valid;
    logic [7:0]   fetch_credit;
    logic [7:0]   ring_in_data = '0;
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
    // Staging banks
    // =========================================================================

    bit         checking = 1'b0;
    bit         verbose = 1'b0;
    int         bank_delay_minimum = 0;
    int         bank_delay_maximum = 0;
    logic [7:0] bank_withhold = '0;
    logic [7:0] bank_spurious = '0;

    staging_banks banks (
        .clock         (core_clk),
        .reset_n       (core_rst_n),
        .checking      (checking),
        .request_valid (fetch_valid),
        .request_data  (fetch_data),
        .delay_minimum (bank_delay_minimum),
        .delay_maximum (bank_delay_maximum),
        .withhold      (bank_withhold),
        .spurious      (bank_spurious),
        .credit        (fetch_credit)
    );

    // =========================================================================
    // Clocks
    // =========================================================================

    realtime core_period = 0.889;
    realtime core_high;
    realtime core_low;

    task automatic start_clocks();
        core_high = $floor(core_period * 500.0) / 1000.0;
        core_low = core_period - core_high;
        fork
            forever begin
                #(core_low) core_clk = 1'b1;
                #(core_high) core_clk = 1'b0;
            end
            begin
                #1.7;
                forever begin
                    ring_clk = 1'b1;
                    #(RING_PERIOD / 2.0);
                    ring_clk = 1'b0;
                    #(RING_PERIOD / 2.0);
                end
            end
        join_none
    endtask

    // =========================================================================
    // Internal reset models
    // =========================================================================

    // Two-flop samplers of the reset ports
    bit core_sync_first = 1'b1;
    bit core_sync_second = 1'b1;
    bit ring_sync_first = 1'b1;
    bit ring_sync_second = 1'b1;
    logic [7:0] credit_at_edge = '0;

    always @(posedge core_clk) begin
        credit_at_edge <= fetch_credit;
        core_sync_second <= core_sync_first;
        core_sync_first <= !core_rst_n;
    end

    // =========================================================================
    // Configuration in force
    // =========================================================================

    configuration_t cfg_latest = '0;
    configuration_t cfg_before_load = '0;
    configuration_t cfg_alternative = '0;
    bit             cfg_ambiguous = 1'b0;
    realtime        latest_settle = 0.0;
    realtime        settle_time = 0.0;
    realtime        load_sample_time = 0.0;
    realtime        core_reset_time = 0.0;
    bit             hold_valid_model = 1'b0;
    bit             core_may_have_config = 1'b0;
    int             loads_taken = 0;

    function automatic bit config_settled();
        return core_may_have_config && $realtime >= settle_time;
    endfunction

    // A load that finds the crossing idle is copied before the third ring edge. A load that
    // repeats the configuration just loaded keeps the settle time of the first, because that
    // one is copied or overtaken within the commit latency, and every later copy is alike.
    function automatic void load_taken(configuration_t value, bit idle, bit again);
        hold_valid_model = 1'b1;
        core_may_have_config = 1'b1;
        loads_taken++;
        if (again && value === cfg_latest) return;
        cfg_before_load = ($realtime >= latest_settle) ? cfg_latest : cfg_before_load;
        cfg_latest = value;
        load_sample_time = $realtime - RING_PERIOD;
        latest_settle = load_sample_time + (idle ? IDLE_LATENCY : RING_LATENCY);
        if (settle_time < latest_settle) settle_time = latest_settle;
        if (ring_rst_n) cfg_ambiguous = 1'b0;
    endfunction

    // A ring reset inside a transfer leaves either configuration in the core
    function automatic void ring_reset_asserted();
        if ($realtime < settle_time && core_may_have_config) begin
            cfg_alternative = ($realtime >= latest_settle) ? cfg_latest : cfg_before_load;
            cfg_ambiguous = 1'b1;
        end
    endfunction

    // =========================================================================
    // Ring domain
    // =========================================================================

    typedef struct packed {
        logic       valid;
        logic       load;
        logic       idle;
        logic       again;
        logic [7:0] data;
    } ring_op_t;

    ring_op_t ring_ops [$];
    int       ring_gap_percent = 0;
    longint   ring_cycle = 0;

    logic           model_in_valid = 1'b0;
    logic           model_in_load = 1'b0;
    logic           model_in_idle = 1'b0;
    logic           ring_in_idle = 1'b0;
    logic           model_in_again = 1'b0;
    logic           ring_in_again = 1'b0;
    logic [7:0]     model_in_data = '0;
    logic           model_out_valid = 1'b0;
    logic           model_out_load = 1'b0;
    logic [7:0]     model_out_data = '0;
    configuration_t model_chain = '0;

    // Chain and port flops
    always @(posedge ring_clk) begin
        if (ring_sync_second) begin
            model_in_valid = 1'b0;
            model_in_load = 1'b0;
            model_in_idle = 1'b0;
            model_in_again = 1'b0;
            model_in_data = '0;
            model_out_valid = 1'b0;
            model_out_load = 1'b0;
            model_chain = '0;
            hold_valid_model = 1'b0;
        end else begin
            model_out_valid = model_in_valid;
            model_out_load = model_in_load;
            if (model_in_valid) begin
                model_out_data = model_chain[175:168];
                model_chain = {model_chain[167:0], model_in_data};
            end
            if (model_in_load) load_taken(model_chain, model_in_idle, model_in_again);
            model_in_valid = ring_in_valid;
            model_in_load = ring_in_load;
            model_in_idle = ring_in_idle;
            model_in_again = ring_in_again;
            model_in_data = ring_in_data;
        end
        ring_sync_second = ring_sync_first;
        ring_sync_first = !ring_rst_n;
    end

    // Ring driver and output checks
    always @(negedge ring_clk) begin
        ring_op_t operation;
        realtime  latency;
        ring_cycle++;
        if (checking && !ring_sync_second) begin
            if (ring_out_valid !== model_out_valid || ring_out_load !== model_out_load
                || (model_out_valid && ring_out_data !== model_out_data)) begin
                fail($sformatf("ring output valid %b load %b data %h, expected valid %b load %b data %h",
                               ring_out_valid, ring_out_load, ring_out_data,
                               model_out_valid, model_out_load, model_out_data));
            end
        end
        if (ring_ops.size() > 0 && !(ring_ops[0].load && first_beat_pending)
            && int'($urandom_range(99)) >= ring_gap_percent) begin
            operation = ring_ops.pop_front();
            ring_in_valid = operation.valid;
            ring_in_load = operation.load;
            ring_in_idle = operation.idle;
            ring_in_again = operation.again;
            ring_in_data = operation.valid ? operation.data : 8'($urandom);
            latency = operation.idle ? IDLE_LATENCY : RING_LATENCY;
            if (operation.load && !operation.again && settle_time < $realtime + RING_PERIOD / 2.0 + latency) begin
                settle_time = $realtime + RING_PERIOD / 2.0 + latency;
            end
        end else begin
            ring_in_valid = 1'b0;
            ring_in_load = 1'b0;
            ring_in_idle = 1'b0;
            ring_in_again = 1'b0;
            ring_in_data = 8'($urandom);
        end
    end

    // =========================================================================
    // KV groups
    // =========================================================================

    kv_group groups [MAX_GROUPS];
    int      group_mode [MAX_GROUPS];
    int      default_mode = MODE_RANDOM;
    int      lane_rotation = 0;

    logic [31:0]    directed_size [1];
    configuration_t directed_config [16];
    logic [127:0]   directed_codebook [16 * 128];
    logic [127:0]   directed_codes [16 * 512];
    logic [255:0]   directed_query [16 * 32];
    logic [31:0]    directed_lists [16 * 512];
    logic [31:0]    tie_size [1] = '{32'd0};

    function automatic logic [7:0] random_byte(int low, int high);
        return 8'(int'($urandom_range(high - low)) + low);
    endfunction

    function automatic void fill_group(kv_group grp, int g, int mode);
        if (mode == MODE_DIRECTED) begin
            grp.directed = 1'b1;
            for (int c = 0; c < CENTROIDS; c++) grp.codebook[c] = directed_codebook[128 * g + c];
            for (int w = 0; w < BLOCKS_MAX / 4; w++) begin
                for (int l = 0; l < 4; l++) grp.codes[4 * w + l] = directed_codes[512 * g + w][32 * l +: 32];
            end
            for (int h = 0; h < HEADS; h++) begin
                for (int b = 0; b < 4; b++) grp.query[h][256 * b +: 256] = directed_query[32 * g + 4 * h + b];
                for (int r = 0; r < TOP_K; r++) grp.reference[h][r] = int'(directed_lists[512 * g + 64 * h + r]);
            end
            return;
        end
        if (mode == MODE_LANE || mode == MODE_LANE_FALLING || mode == MODE_LANE_MIXED) begin
            fill_lane_group(grp, (g + lane_rotation) % 4, mode != MODE_LANE, mode == MODE_LANE_MIXED);
            return;
        end
        if (mode == MODE_ROUNDING) begin
            fill_rounding_group(grp);
            return;
        end
        for (int c = 0; c < CENTROIDS; c++) begin
            for (int d = 0; d < 16; d++) begin
                grp.codebook[c][8 * d +: 8] = (mode == MODE_TIES) ? random_byte(-2, 2) : 8'($urandom);
            end
        end
        for (int block = 0; block < BLOCKS_MAX; block++) begin
            grp.codes[block] = (mode == MODE_TIES) ? ($urandom & 32'h1111_1111) : $urandom;
        end
        for (int h = 0; h < HEADS; h++) begin
            for (int d = 0; d < 128; d++) begin
                case (mode)
                    MODE_ZERO_QUERY:  grp.query[h][8 * d +: 8] = 8'h00;
                    MODE_SMALL_QUERY: grp.query[h][8 * d +: 8] = random_byte(-1, 1);
                    MODE_TIES:        grp.query[h][8 * d +: 8] = random_byte(-3, 3);
                    default:          grp.query[h][8 * d +: 8] = 8'($urandom);
                endcase
            end
        end
    endfunction

    // Blocks of one lane use centroids 0 to 7 and the others 8 to 15, so with a query of one sign
    // the best blocks of a head all come from one sorter, and with the other sign from the other three.
    // With every query positive, each head's best blocks come from the one sorter. Mixed codes in
    // the other lanes bring a few of their blocks in among that sorter's deepest entries.
    function automatic void fill_lane_group(kv_group grp, int lane, bit positive, bit mixed);
        logic [3:0] nibble;
        for (int c = 0; c < CENTROIDS; c++) begin
            for (int d = 0; d < 16; d++) begin
                grp.codebook[c][8 * d +: 8] = (c % 16 < 8) ? 8'(8 + 8 * (c % 8)) : 8'(-(8 + 8 * (c % 8)));
            end
        end
        for (int block = 0; block < BLOCKS_MAX; block++) begin
            for (int s = 0; s < 8; s++) begin
                nibble = 4'($urandom_range(7));
                if (block % 4 == lane) grp.codes[block][4 * s +: 4] = nibble;
                else grp.codes[block][4 * s +: 4] = mixed ? 4'($urandom_range(15)) : nibble + 4'd8;
            end
        end
        for (int h = 0; h < HEADS; h++) begin
            for (int d = 0; d < 128; d++) begin
                grp.query[h][8 * d +: 8] = (positive || h % 2 == 0) ? random_byte(1, 2) : random_byte(-2, -1);
            end
        end
    endfunction

    // Centroid k holds 1 in dimension k mod 16, so its dot product is one dimension of the query.
    // Dimensions 0 and 1 of every query are 5 and 6, and block 1 differs from block 0 only in
    // subspace 0, where it takes centroid 1.
    function automatic void fill_rounding_group(kv_group grp);
        for (int c = 0; c < CENTROIDS; c++) begin
            grp.codebook[c] = '0;
            grp.codebook[c][8 * (c % 16) +: 8] = 8'd1;
        end
        for (int block = 0; block < BLOCKS_MAX; block++) grp.codes[block] = '0;
        grp.codes[1] = 32'h0000_0001;
        for (int h = 0; h < HEADS; h++) begin
            grp.query[h] = '0;
            grp.query[h][7:0] = 8'd5;
            grp.query[h][15:8] = 8'd6;
        end
    endfunction

    function automatic kv_group ensure_group(int g);
        if (g >= MAX_GROUPS) begin
            fail($sformatf("bench: KV group %0d beyond the bench's table", g));
            g = MAX_GROUPS - 1;
        end
        if (groups[g] == null) begin
            groups[g] = new();
            fill_group(groups[g], g, group_mode[g]);
        end
        return groups[g];
    endfunction

    // =========================================================================
    // Core domain state
    // =========================================================================

    longint core_cycle = 0;
    bit     core_reset_previous = 1'b1;
    longint core_release_cycle = 0;

    // Query feeder
    int     queries_allowed = 0;
    int     query_next = 0;
    int     query_beat = 0;
    bit     query_presenting = 1'b0;
    int     query_gap_percent = 0;
    int     query_delay = 0;
    longint query_wait_until = 0;
    bit     query_hold_in_reset = 1'b0;
    int     query_first_cycle_checks = 0;
    int     query_period = 1;
    int     query_ready_lag = 0;
    int     query_hold_fourth = 0;
    bit     query_taken_last = 1'b0;
    longint query_taken_cycle = 0;
    logic [3:0] query_ready_seen = '0;

    // Stream feeder
    int     frames_allowed = 0;
    int     frame_next = 0;
    int     frame_beat = 0;
    bit     stream_presenting = 1'b0;
    int     stream_gap_percent = 0;
    int     stream_pause_beat = -1;
    bit     stream_hold_in_reset = 1'b0;
    bit     first_beat_pending = 1'b0;

    // Fetch checker
    int     count [BANKS];
    logic [7:0] credit_previous = '0;
    int     head_current = 0;
    bit     head_started = 1'b0;
    bit     head_prepared = 1'b0;
    bit     head_issued [2][TOP_K];
    int     head_pending = 0;
    int     lists_done = 0;
    longint head_last_cycle [$];
    bit     bit31_case_armed = 1'b0;
    int     bit31_case_seen = 0;
    int     requests_checked = 0;
    int     lists_checked = 0;
    int     core_resets_seen = 0;
    bit     fetch_logging = 1'b0;
    logic [31:0] fetch_seen [$];

    function automatic void clear_core_state();
        for (int g = 0; g < MAX_GROUPS; g++) groups[g] = null;
        query_next = 0;
        query_beat = 0;
        frame_next = 0;
        frame_beat = 0;
        first_beat_pending = 1'b0;
        head_current = 0;
        head_started = 1'b0;
        head_prepared = 1'b0;
        lists_done = 0;
        head_last_cycle.delete();
        bit31_case_armed = 1'b0;
        for (int b = 0; b < BANKS; b++) count[b] = BANK_CREDITS;
    endfunction

    // -------------------------------------------------------------------------
    // Fetch checker
    // -------------------------------------------------------------------------

    function automatic bit head_known(int k);
        int g;
        int h;
        g = k / HEADS;
        h = k % HEADS;
        if (g >= MAX_GROUPS || groups[g] == null) return 1'b0;
        return groups[g].candidates > 0 && groups[g].frame_done && groups[g].queries > h;
    endfunction

    function automatic int expected_heads();
        int k;
        k = head_current;
        while (head_known(k)) k++;
        return k;
    endfunction

    function automatic logic [31:0] request_word(int block, int head, int rank, int g, bit last);
        return {last, 3'b000, 8'(g), 6'(rank), 3'(head), 11'(block)};
    endfunction

    function automatic void check_fetch();
        kv_group grp;
        int      g;
        int      h;
        int      pick [2];
        bit      matched [2];
        bit      any;
        bit      known;
        int      block;
        int      length;
        int      first;
        g = head_current / HEADS;
        h = head_current % HEADS;
        known = head_known(head_current);
        pick[0] = -1;
        pick[1] = -1;
        length = 0;
        grp = null;
        if (known) begin
            grp = groups[g];
            length = grp.head_length();
            if (!head_prepared) begin
                head_prepared = 1'b1;
                head_pending = length;
                for (int c = 0; c < 2; c++) begin
                    for (int r = 0; r < TOP_K; r++) head_issued[c][r] = 1'b0;
                end
            end
            for (int c = 0; c < grp.candidates; c++) begin
                if (!grp.alive[c]) continue;
                for (int r = 0; r < length; r++) begin
                    if (!head_issued[c][r] && count[grp.block_at(c, h, r) % BANKS] > 0) begin
                        pick[c] = r;
                        break;
                    end
                end
            end
        end

        if (fetch_valid) begin
            if (!known) begin
                fail($sformatf("request %h for head %0d of KV head %0d, whose query or stream frame is incomplete",
                               fetch_data, h, g));
                return;
            end
            any = 1'b0;
            for (int c = 0; c < 2; c++) begin
                matched[c] = 1'b0;
                if (c < grp.candidates && grp.alive[c] && pick[c] >= 0) begin
                    matched[c] = fetch_data == request_word(grp.block_at(c, h, pick[c]), h, pick[c], g,
                                                            head_pending == 1);
                    any |= matched[c];
                end
            end
            if (!any) begin
                if (pick[0] >= 0) begin
                    block = grp.block_at(0, h, pick[0]);
                    fail($sformatf("KV head %0d head %0d: expected request %h (rank %0d block %0d bank %0d), seen %h (rank %0d block %0d last %b)",
                                   g, h, request_word(block, h, pick[0], g, head_pending == 1), pick[0], block,
                                   block % BANKS, fetch_data, fetch_data[19:14], fetch_data[10:0], fetch_data[31]));
                end else begin
                    fail($sformatf("KV head %0d head %0d: no pending request has a credit, seen %h (rank %0d block %0d)",
                                   g, h, fetch_data, fetch_data[19:14], fetch_data[10:0]));
                end
                return;
            end
            for (int c = 0; c < grp.candidates; c++) begin
                if (!grp.alive[c]) continue;
                if (!matched[c]) begin
                    grp.alive[c] = 1'b0;
                end else begin
                    head_issued[c][pick[c]] = 1'b1;
                end
            end
            if (fetch_data[19:14] == 6'd63 && length == TOP_K && !head_issued[0][62] && grp.alive[0]) begin
                bit31_case_armed = 1'b1;
            end
            head_pending--;
            head_started = 1'b1;
            requests_checked++;
            if (head_pending == 0) begin
                if (bit31_case_armed && fetch_data[19:14] == 6'd62) bit31_case_seen++;
                bit31_case_armed = 1'b0;
                if (verbose && grp.candidates == 2 && h == HEADS - 1) begin
                    $display("%0.1f ns: KV head %0d kept configuration %s", $realtime, g,
                             (grp.alive[0] && grp.alive[1]) ? "old or new, alike" : grp.alive[0] ? "new" : "old");
                end
                grp.last_request_cycle[h] = core_cycle;
                head_last_cycle.push_back(core_cycle);
                lists_done++;
                lists_checked++;
                head_current++;
                head_started = 1'b0;
                head_prepared = 1'b0;
            end
        end else if (head_started) begin
            any = 1'b0;
            for (int c = 0; c < grp.candidates; c++) begin
                if (grp.alive[c] && pick[c] < 0) any = 1'b1;
            end
            if (!any) begin
                first = grp.alive[0] ? 0 : 1;
                block = grp.block_at(first, h, pick[first]);
                fail($sformatf("KV head %0d head %0d: no request issued, although rank %0d (block %0d) is pending and bank %0d has %0d credits",
                               g, h, pick[first], block, block % BANKS, count[block % BANKS]));
                return;
            end
            for (int c = 0; c < grp.candidates; c++) begin
                if (pick[c] >= 0) grp.alive[c] = 1'b0;
            end
        end
    endfunction

    // -------------------------------------------------------------------------
    // Feeders and checks, away from the clock edge
    // -------------------------------------------------------------------------

    function automatic logic [255:0] random_wide();
        return {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    endfunction

    function automatic void frame_start(int g);
        kv_group grp;
        grp = ensure_group(g);
        if (!config_settled()) fail("bench: a first stream beat was taken before its configuration settled");
        grp.configuration[0] = cfg_latest;
        grp.candidates = 1;
        grp.alive[0] = 1'b1;
        grp.alive[1] = 1'b0;
        if (cfg_ambiguous) begin
            grp.configuration[1] = cfg_alternative;
            grp.candidates = 2;
            grp.alive[1] = 1'b1;
            if (config_length(cfg_alternative) != config_length(cfg_latest)) begin
                fail("bench: the two possible configurations differ in length");
            end
        end
        grp.first_beat_time = $realtime;
    endfunction

    always @(negedge core_clk) begin
        bit     in_reset;
        int     length;
        kv_group grp;
        core_cycle++;
        in_reset = core_sync_second;

        if (checking) begin

            // Reset entry and release
            if (in_reset) begin
                if (!core_reset_previous) begin
                    core_resets_seen++;
                    core_reset_time = $realtime;
                    cfg_ambiguous = 1'b0;
                end
                core_may_have_config = 1'b0;
                clear_core_state();
            end else if (core_reset_previous) begin
                core_release_cycle = core_cycle;
                core_may_have_config = hold_valid_model;
                if (latest_settle > core_reset_time - RING_LATENCY) begin
                    if (settle_time < $realtime + 30 * RING_PERIOD) settle_time = $realtime + 30 * RING_PERIOD;
                end
            end

            // Fetch port
            if (in_reset || core_reset_previous) begin
                if (fetch_valid) fail($sformatf("fetch_valid high while the core is in reset (data %h)", fetch_data));
                for (int b = 0; b < BANKS; b++) count[b] = BANK_CREDITS;
            end else begin
                if (fetch_logging && fetch_valid) fetch_seen.push_back(fetch_data);
                check_fetch();
                for (int b = 0; b < BANKS; b++) begin
                    count[b] = count[b] - int'(fetch_valid && fetch_data[2:0] == 3'(b)) + int'(credit_previous[b]);
                    if (count[b] > BANK_CREDITS) count[b] = BANK_CREDITS;
                end
            end
            credit_previous = credit_at_edge;

            // Query port
            if (in_reset) begin
                if (query_ready) fail("query_ready high while the core is in reset");
                query_presenting = query_hold_in_reset;
            end else begin
                if (core_reset_previous) begin
                    if (!query_ready) fail("query_ready low in the first cycle after the core reset");
                    if (query_hold_in_reset && queries_allowed > 0) query_first_cycle_checks++;
                end

                // Once a query's first beat is in, the buffer and its input flop hold that query
                // alone, so ready is high up to its third beat and low after its fourth
                if (!core_reset_previous && query_beat > 0 && !query_ready) begin
                    fail($sformatf("query_ready low %0d cycles after beat %0d of query %0d was taken",
                                   core_cycle - query_taken_cycle, query_beat - 1, query_next));
                end
                if (!core_reset_previous && query_beat == 0 && query_taken_last && query_ready) begin
                    fail($sformatf("query_ready high after the fourth beat of query %0d", query_next - 1));
                end

                if (!query_presenting && query_next < queries_allowed && core_cycle >= query_wait_until
                    && int'($urandom_range(99)) >= query_gap_percent) begin
                    query_presenting = 1'b1;
                end
            end

            // Paced sources offer a held beat only on every query_period-th edge, or only where
            // ready was high query_ready_lag edges before
            query_valid = query_presenting && core_cycle % query_period == 0
                          && (query_ready_lag == 0 || query_ready_seen[query_ready_lag - 1]);
            query_ready_seen = {query_ready_seen[2:0], query_ready};
            if (query_valid && !in_reset) begin
                grp = ensure_group(query_next / HEADS);
                query_data = grp.query[query_next % HEADS][256 * query_beat +: 256];
            end else begin
                query_data = random_wide();
            end
            query_taken_last = !in_reset && query_valid && query_ready;
            if (query_taken_last) begin
                query_presenting = 1'b0;
                query_taken_cycle = core_cycle;
                query_beat++;
                if (query_beat == 3) query_wait_until = core_cycle + 1 + query_hold_fourth;
                if (query_beat == 4) begin
                    grp = ensure_group(query_next / HEADS);
                    grp.queries++;
                    query_next++;
                    query_beat = 0;
                    query_wait_until = core_cycle + 1 + query_delay;
                end
            end else if (core_reset_previous && !in_reset && query_hold_in_reset && queries_allowed > 0) begin
                fail("query beat held high was not taken in the first cycle after the core reset");
            end

            // Stream port
            if (in_reset) begin
                if (stream_ready) fail("stream_ready high while the core is in reset");
                stream_presenting = stream_hold_in_reset;
            end else begin
                if (stream_ready && !core_may_have_config) begin
                    fail("stream_ready high although the core holds no configuration");
                end
                if (stream_presenting && frame_beat == 0 && !first_beat_pending) begin
                    if (frame_next < frames_allowed && config_settled()) first_beat_pending = 1'b1;
                    else stream_presenting = 1'b0;
                end
                if (!stream_presenting && int'($urandom_range(99)) >= stream_gap_percent) begin
                    if (frame_beat == 0) begin
                        if (frame_next < frames_allowed && config_settled()) begin
                            stream_presenting = 1'b1;
                            first_beat_pending = 1'b1;
                        end
                    end else if (frame_beat != stream_pause_beat) begin
                        stream_presenting = 1'b1;
                    end
                end
            end
            stream_valid = stream_presenting;
            if (stream_presenting && !in_reset) begin
                grp = ensure_group(frame_next);
                stream_data = (frame_beat < CENTROIDS) ? grp.codebook[frame_beat]
                                                       : grp.code_beat(frame_beat - CENTROIDS);
            end else begin
                stream_data = random_wide();
            end
            if (!in_reset && stream_presenting && stream_ready) begin
                if (frame_beat == 0) begin
                    frame_start(frame_next);
                    first_beat_pending = 1'b0;
                end
                stream_presenting = 1'b0;
                frame_beat++;
                grp = groups[frame_next];
                length = grp.length();
                if (frame_beat == CENTROIDS + (length + 3) / 4) begin
                    grp.frame_done = 1'b1;
                    frame_next++;
                    frame_beat = 0;
                end
            end
        end else begin
            clear_core_state();
            query_valid = 1'b0;
            stream_valid = 1'b0;
        end
        core_reset_previous = in_reset;
    end

    // =========================================================================
    // Helpers for the tests
    // =========================================================================

    task automatic core_cycles(int cycles);
        repeat (cycles) @(negedge core_clk);
    endtask

    task automatic ring_cycles(int cycles);
        repeat (cycles) @(negedge ring_clk);
    endtask

    // Reset ports move a quarter cycle after the falling edge
    task automatic core_reset(int cycles);
        @(negedge core_clk);
        #(core_period / 4.0);
        core_rst_n = 1'b0;
        repeat (cycles) @(negedge core_clk);
        #(core_period / 4.0);
        core_rst_n = 1'b1;
    endtask

    task automatic ring_reset(int cycles);
        @(negedge ring_clk);
        #(RING_PERIOD / 4.0);
        ring_reset_asserted();
        ring_rst_n = 1'b0;
        repeat (cycles) @(negedge ring_clk);
        #(RING_PERIOD / 4.0);
        ring_rst_n = 1'b1;
    endtask

    task automatic both_reset(int core_length, int ring_length);
        @(negedge ring_clk);
        #(RING_PERIOD / 4.0);
        ring_reset_asserted();
        ring_rst_n = 1'b0;
        fork
            core_reset(core_length);
            begin
                repeat (ring_length) @(negedge ring_clk);
                #(RING_PERIOD / 4.0);
                ring_rst_n = 1'b1;
            end
        join
    endtask

    task automatic wait_core_release();
        while (core_sync_second || core_rst_n == 1'b0) @(negedge core_clk);
        @(negedge core_clk);
    endtask

    task automatic wait_ring_release();
        while (ring_sync_second || ring_rst_n == 1'b0) @(negedge ring_clk);
        @(negedge ring_clk);
    endtask

    task automatic push_config_bytes(configuration_t value, bit load_with_last);
        ring_op_t operation;
        for (int i = 0; i < 22; i++) begin
            operation.valid = 1'b1;
            operation.load = load_with_last && i == 21;
            operation.idle = 1'b0;
            operation.again = 1'b0;
            operation.data = value[175 - 8 * i -: 8];
            ring_ops.push_back(operation);
        end
    endtask

    // A load with no byte; again marks a repeat of the configuration just loaded
    task automatic push_load(bit again = 1'b0);
        ring_op_t operation;
        operation.valid = 1'b0;
        operation.load = 1'b1;
        operation.idle = 1'b0;
        operation.again = again;
        operation.data = '0;
        ring_ops.push_back(operation);
    endtask

    task automatic wait_ring_idle();
        while (ring_ops.size() > 0) @(negedge ring_clk);
        @(posedge ring_clk);
        @(posedge ring_clk);
        @(negedge ring_clk);
    endtask

    task automatic send_config(configuration_t value);
        bit separate;
        separate = 1'($urandom);
        push_config_bytes(value, !separate);
        if (separate) push_load();
        wait_ring_idle();
        if (cfg_latest !== value) fail("bench: the configuration loaded differs from the one sent");
    endtask

    task automatic send_bytes(configuration_t value);
        push_config_bytes(value, 1'b0);
        while (ring_ops.size() > 0) @(negedge ring_clk);
    endtask

    task automatic send_load(configuration_t expected);
        push_load();
        wait_ring_idle();
        if (cfg_latest !== expected) fail("bench: the configuration loaded differs from the one sent");
    endtask

    task automatic wait_settled();
        while (!config_settled()) @(negedge core_clk);
    endtask

    task automatic wait_frame_started(int g, int timeout);
        for (int i = 0; i < timeout; i++) begin
            if (groups[g] != null && groups[g].candidates > 0) return;
            @(negedge core_clk);
        end
        fail($sformatf("stream frame %0d was not taken within %0d cycles", g, timeout));
    endtask

    task automatic wait_frame_beat(int g, int beat, int timeout);
        for (int i = 0; i < timeout; i++) begin
            if (frame_next == g && frame_beat == beat) return;
            @(negedge core_clk);
        end
        fail($sformatf("stream frame %0d did not reach beat %0d within %0d cycles", g, beat, timeout));
    endtask

    task automatic wait_frame_done(int g, int timeout);
        for (int i = 0; i < timeout; i++) begin
            if (groups[g] != null && groups[g].frame_done) return;
            @(negedge core_clk);
        end
        fail($sformatf("stream frame %0d was not complete within %0d cycles", g, timeout));
    endtask

    task automatic wait_queries(int accepted, int timeout);
        for (int i = 0; i < timeout; i++) begin
            if (query_next >= accepted) return;
            @(negedge core_clk);
        end
        fail($sformatf("query %0d was not taken within %0d cycles", accepted - 1, timeout));
    endtask

    task automatic wait_lists(int done, int timeout);
        for (int i = 0; i < timeout; i++) begin
            if (lists_done >= done) return;
            @(negedge core_clk);
        end
        fail($sformatf("list %0d was not fetched within %0d cycles", done - 1, timeout));
    endtask

    task automatic wait_drained(int timeout);
        for (int i = 0; i < timeout; i++) begin
            if (query_next >= queries_allowed && frame_next >= frames_allowed && frame_beat == 0
                && lists_done >= expected_heads()) begin
                core_cycles(100);
                return;
            end
            @(negedge core_clk);
        end
        fail($sformatf("traffic did not drain within %0d cycles: queries %0d of %0d, frames %0d of %0d (beat %0d), lists %0d of %0d, stream_ready %b query_ready %b",
                       timeout, query_next, queries_allowed, frame_next, frames_allowed, frame_beat,
                       lists_done, expected_heads(), stream_ready, query_ready));
    endtask

    // Group submission with its own configuration
    task automatic run_group(configuration_t value, int mode, int timeout);
        int g;
        g = frames_allowed;
        group_mode[g] = mode;
        send_config(value);
        frames_allowed = g + 1;
        if (queries_allowed < HEADS * (g + 1)) queries_allowed = HEADS * (g + 1);
        wait_frame_started(g, timeout);
    endtask

    // -------------------------------------------------------------------------
    // Configurations
    // -------------------------------------------------------------------------

    function automatic configuration_t centred_config(int length);
        configuration_t value;
        int shift;
        int bias;
        value = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
        for (int h = 0; h < HEADS; h++) begin
            shift = int'($urandom_range(10, 7));
            bias = (128 << shift) + int'($urandom_range(8000)) - 4000;
            if (bias > 32767) bias = 32767;
            value = with_head(value, h, bias, shift);
        end
        return with_length(value, length);
    endfunction

    function automatic configuration_t wild_config(int length);
        configuration_t value;
        value = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
        return with_length(value, length);
    endfunction

    function automatic configuration_t fixed_config(int length, int bias, int shift);
        configuration_t value;
        value = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
        for (int h = 0; h < HEADS; h++) value = with_head(value, h, bias, shift);
        return with_length(value, length);
    endfunction

    // Shift 0 keeps the rounding rule out of a case that tests something else
    function automatic configuration_t exact_config(int length);
        configuration_t value;
        value = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
        for (int h = 0; h < HEADS; h++) value = with_head(value, h, int'($urandom_range(300)) - 100, 0);
        return with_length(value, length);
    endfunction

    function automatic configuration_t lane_config(int length);
        configuration_t value;
        value = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
        for (int h = 0; h < HEADS; h++) value = with_head(value, h, 1024 + int'($urandom_range(600)) - 300, 3);
        return with_length(value, length);
    endfunction

    // Each head of four scores its lane about 250 below the head before it, so the new head's
    // candidates rank below the previous head's deepest entries
    function automatic configuration_t falling_config(int length, int start);
        configuration_t value;
        value = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
        for (int h = 0; h < HEADS; h++) value = with_head(value, h, start - 500 * (h % 4), 4);
        return with_length(value, length);
    endfunction

    function automatic configuration_t new_biases(configuration_t value);
        configuration_t result;
        result = centred_config(config_length(value));
        result[175:160] = value[175:160];
        return result;
    endfunction

    // =========================================================================
    // Tests
    // =========================================================================

    // -------------------------------------------------------------------------
    // Shared pieces
    // -------------------------------------------------------------------------

    task automatic report_throughput(int first, int heads);
        longint gap;
        longint worst;
        real    mean;
        if (head_last_cycle.size() < heads) begin
            fail($sformatf("only %0d of %0d heads were fetched", head_last_cycle.size(), heads));
            return;
        end
        worst = 0;
        for (int k = first + 1; k < heads; k++) begin
            gap = head_last_cycle[k] - head_last_cycle[k - 1];
            if (gap > worst) worst = gap;
        end
        mean = real'(head_last_cycle[heads - 1] - head_last_cycle[first]) / real'(heads - 1 - first);
        if (mean == $floor(mean)) $display("FIGURE cycles_per_head %0d", longint'(mean));
        else $display("FIGURE cycles_per_head %0.2f", mean);
        $display("longest interval between the last requests of two heads: %0d cycles", worst);
        if (worst > 512) fail($sformatf("the pipeline falls behind at full context: %0d cycles for one head", worst));
    endtask

    task automatic withhold_bank_at_head(int head, int cycles);
        int bank;
        bit filled;
        while (!(head_current == head && head_started)) @(negedge core_clk);
        bank = int'($urandom_range(BANKS - 1));
        bank_withhold[bank] = 1'b1;
        filled = 1'b0;
        repeat (cycles) begin
            @(negedge core_clk);
            if (banks.held[bank] == BANK_CREDITS) filled = 1'b1;
        end
        bank_withhold[bank] = 1'b0;
        $display("bank %0d withheld its credits for %0d cycles from head %0d", bank, cycles, head);
        if (!filled) fail($sformatf("bank %0d never filled while it withheld its credits", bank));
    endtask

    // Continuous traffic is closed off at a KV group boundary before draining
    task automatic close_traffic(int timeout);
        int frames;
        frames = frame_next + int'(frame_beat != 0 || stream_presenting);
        if (frames < (query_next + HEADS - 1) / HEADS) frames = (query_next + HEADS - 1) / HEADS;
        frames_allowed = frames;
        queries_allowed = HEADS * frames;
        wait_drained(timeout);
    endtask

    // Full-rate sources, open banks and no KV group left part-sent
    task automatic quiet_ports();
        query_gap_percent = 0;
        stream_gap_percent = 0;
        ring_gap_percent = 0;
        query_delay = 0;
        stream_pause_beat = -1;
        bank_withhold = '0;
        bank_spurious = '0;
        close_traffic(30000);
    endtask

    task automatic hold_stream_between_frames();
        frames_allowed = frame_next + int'(frame_beat != 0 || stream_presenting);
        while (frame_next < frames_allowed) @(negedge core_clk);
    endtask

    // -------------------------------------------------------------------------
    // Sustained workload at full context
    // -------------------------------------------------------------------------

    task automatic test_workload();
        bank_delay_minimum = 0;
        bank_delay_maximum = 0;
        for (int g = 0; g < 3; g++) run_group(centred_config(BLOCKS_MAX), MODE_RANDOM, 20000);
        wait_drained(30000);
        report_throughput(HEADS, 3 * HEADS);
    endtask

    // -------------------------------------------------------------------------
    // Cases of the reference model
    // -------------------------------------------------------------------------

    task automatic test_cases();
        kv_group     probe;
        int          size;
        int          ties;
        int          length;
        int          file_number;
        logic [31:0] word;

        // Rounding ties run ahead of the directed cases
        $readmemh("tests/cases/rounding_size.hex", tie_size);
        if (tie_size[0] < 1 || tie_size[0] > 8) begin
            fail($sformatf("tests/cases/rounding_size.hex gives %0d KV heads", tie_size[0]));
            return;
        end
        $readmemh("tests/cases/rounding_config.hex", directed_config);
        $readmemh("tests/cases/rounding_codebook.hex", directed_codebook);
        $readmemh("tests/cases/rounding_codes.hex", directed_codes);
        $readmemh("tests/cases/rounding_query.hex", directed_query);
        $readmemh("tests/cases/rounding_lists.hex", directed_lists);
        ties = int'(tie_size[0]);
        $readmemh("tests/cases/directed_size.hex", directed_size);
        $readmemh("tests/cases/directed_config.hex", directed_config, ties);
        $readmemh("tests/cases/directed_codebook.hex", directed_codebook, 128 * ties);
        $readmemh("tests/cases/directed_codes.hex", directed_codes, 512 * ties);
        $readmemh("tests/cases/directed_query.hex", directed_query, 32 * ties);
        $readmemh("tests/cases/directed_lists.hex", directed_lists, 512 * ties);
        size = int'(directed_size[0]);
        if (size < 1 || ties + size > 16) begin
            fail($sformatf("tests/cases/directed_size.hex gives %0d KV heads after %0d KV heads of ties", size, ties));
            return;
        end
        size += ties;

        // The scoreboard and the reference model agree before the design is judged.
        // Each set of files numbers its KV heads from 0.
        for (int g = 0; g < size; g++) begin
            probe = new();
            fill_group(probe, g, MODE_DIRECTED);
            probe.configuration[0] = directed_config[g];
            probe.candidates = 1;
            length = list_length(directed_config[g]);
            file_number = (g < ties) ? g : g - ties;
            for (int h = 0; h < HEADS; h++) begin
                probe.compute(0, h);
                for (int r = 0; r < TOP_K; r++) begin
                    word = (r < length) ? request_word(probe.list[0][h][r], h, r, file_number, 1'b0) : '0;
                    if (word !== directed_lists[512 * g + 64 * h + r]) begin
                        fail($sformatf("case %0d head %0d rank %0d: scoreboard %h, reference model %h",
                                       g, h, r, word, directed_lists[512 * g + 64 * h + r]));
                    end
                end
            end
        end
        $display("scoreboard agrees with the reference model on %0d KV heads, the first %0d of them rounding ties",
                 size, ties);

        bank_delay_minimum = 0;
        bank_delay_maximum = 3;
        for (int g = 0; g < size; g++) run_group(directed_config[g], MODE_DIRECTED, 30000);
        wait_drained(40000);
    endtask

    // -------------------------------------------------------------------------
    // R1: a list is never lost when the fetch side stalls
    // -------------------------------------------------------------------------

    task automatic test_review_r1();
        bank_delay_minimum = 1;
        bank_delay_maximum = 6;
        fork
            begin
                withhold_bank_at_head(1, 1200);
                withhold_bank_at_head(9, 1500);
                bank_delay_minimum = 0;
                bank_delay_maximum = 0;
            end
        join_none
        run_group(centred_config(2048), MODE_RANDOM, 20000);
        run_group(centred_config(2048), MODE_RANDOM, 20000);
        run_group(centred_config(64), MODE_RANDOM, 30000);
        run_group(centred_config(64), MODE_RANDOM, 30000);
        wait_drained(40000);
    endtask

    // -------------------------------------------------------------------------
    // R2: table hand-off with short scans, late queries and after resets
    // -------------------------------------------------------------------------

    task automatic test_review_r2();
        int delays [7] = '{590, 450, 600, 520, 700, 300, 590};
        bank_delay_minimum = 0;
        bank_delay_maximum = 3;
        run_group(centred_config(5), MODE_RANDOM, 20000);
        run_group(centred_config(256), MODE_RANDOM, 20000);

        // Queries arriving late in a full scan
        send_config(centred_config(2048));
        frames_allowed = 3;
        while (frame_next < 3) @(negedge core_clk);
        wait_lists(16, 20000);
        queries_allowed = 17;
        wait_queries(17, 5000);
        for (int i = 0; i < 7; i++) begin
            core_cycles(delays[i]);
            queries_allowed = 18 + i;
            wait_queries(18 + i, 5000);
        end
        run_group(centred_config(256), MODE_RANDOM, 20000);
        wait_drained(30000);

        // First head after a core reset, its query taken in the first cycle
        query_hold_in_reset = 1'b1;
        queries_allowed = 8;
        frames_allowed = 1;
        core_reset(4);
        wait_drained(20000);
        query_hold_in_reset = 1'b0;

        // First head after a ring reset
        ring_reset(4);
        wait_ring_release();
        frames_allowed = 2;
        queries_allowed = 16;
        wait_drained(20000);

        // First head after a core reset at a five-block context
        send_config(centred_config(5));
        queries_allowed = 8;
        frames_allowed = 1;
        core_reset(4);
        wait_drained(20000);
        if (query_first_cycle_checks == 0) fail("no query was offered in the first cycle after a reset");
    endtask

    // -------------------------------------------------------------------------
    // R3: configuration in force for each KV head
    // -------------------------------------------------------------------------

    // The low offset bytes of a configuration, with an idle load on the last
    task automatic push_idle_tail(configuration_t value, int offset);
        ring_op_t operation;
        for (int i = offset - 1; i >= 0; i--) begin
            operation.valid = 1'b1;
            operation.load = i == 0;
            operation.idle = i == 0;
            operation.again = 1'b0;
            operation.data = value[8 * i +: 8];
            ring_ops.push_back(operation);
        end
    endtask

    // The load before the idle one is sent whole, and the idle load follows offset bytes later,
    // so the chain then holds the configuration expected
    task automatic idle_load_commit(int offset, int length);
        configuration_t expected;
        configuration_t first;
        configuration_t filler;
        int             g;
        wait_drained(20000);
        g = frame_next;
        expected = centred_config(length);
        filler = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
        first = with_length((expected >> (8 * offset)) | (filler << (176 - 8 * offset)), length);
        push_config_bytes(first, 1'b1);
        push_idle_tail(expected, offset);
        while (ring_ops.size() > 0) @(negedge ring_clk);
        frames_allowed = g + 1;
        if (queries_allowed < HEADS * (g + 1)) queries_allowed = HEADS * (g + 1);
        wait_frame_started(g, 5000);
        if (cfg_latest !== expected) fail("bench: the idle load differs from the configuration expected");
        if (groups[g].first_beat_time > load_sample_time + IDLE_LATENCY + RING_PERIOD) begin
            fail($sformatf("frame %0d was taken late, so the idle load was not tested", g));
        end
    endtask

    task automatic test_review_r3();
        configuration_t early;
        configuration_t late;
        bank_delay_minimum = 0;
        bank_delay_maximum = 4;

        // Commit before frame 0, and inside its codebook beats
        stream_pause_beat = 100;
        run_group(centred_config(256), MODE_RANDOM, 20000);
        wait_frame_beat(0, 100, 5000);
        send_config(centred_config(128));
        wait_settled();
        core_cycles(20);
        stream_pause_beat = -1;
        while (frame_next < 1) @(negedge core_clk);

        // Commit between the codebook and code beats of frame 1
        stream_pause_beat = 128;
        frames_allowed = 2;
        queries_allowed = 16;
        wait_frame_beat(1, 128, 20000);
        send_config(centred_config(1024));
        wait_settled();
        core_cycles(20);
        stream_pause_beat = -1;

        // Commits in the build and in the scan of head 0 of KV head 2
        frames_allowed = 3;
        while (frame_next < 3) @(negedge core_clk);
        wait_lists(16, 20000);
        early = centred_config(40);
        late = centred_config(48);
        send_bytes(early);
        queries_allowed = 17;
        wait_queries(17, 5000);
        core_cycles(40);
        send_load(early);
        send_bytes(late);
        send_load(late);
        frames_allowed = 4;
        queries_allowed = 32;
        wait_drained(30000);

        // Commits in the builds and scans of a whole KV head
        run_group(centred_config(700), MODE_RANDOM, 20000);
        for (int i = 0; i < 6; i++) begin
            core_cycles(int'($urandom_range(250, 60)));
            send_config(centred_config(int'($urandom_range(200, 1))));
        end
        frames_allowed = 6;
        queries_allowed = 48;
        wait_drained(30000);

        // Loads that find the crossing idle, offered to the first beat three ring cycles later
        for (int offset = 12; offset <= 15; offset++) idle_load_commit(offset, 16);
        wait_drained(20000);
    endtask

    // -------------------------------------------------------------------------
    // R4: single-domain resets around the configuration crossing
    // -------------------------------------------------------------------------

    // Variants: 0 ring alone, 1 core alone, 2 both released together, 3 core inside the ring reset.
    // In variant 3 the core reset starts after the ring's request has been cleared, because a request
    // still high at the core's release is copied again, which leaves the outcome open.
    task automatic apply_resets(int variant);
        case (variant)
            0: ring_reset(4);
            1: core_reset(4);
            2: both_reset(45, 4);
            default: begin
                fork
                    ring_reset(4);
                    begin
                        while (!ring_sync_second) @(negedge core_clk);
                        @(posedge ring_clk);
                        core_reset(4);
                    end
                join
            end
        endcase
        if (variant != 1) wait_ring_release();
        if (variant != 0) wait_core_release();
    endtask

    task automatic test_review_r4();
        configuration_t base;
        configuration_t next;
        int variant;
        bank_delay_minimum = 0;
        bank_delay_maximum = 4;

        // Ring reset alone after one commit
        run_group(centred_config(32), MODE_RANDOM, 20000);
        core_cycles(100);
        ring_reset(4);
        wait_ring_release();
        frames_allowed = 2;
        queries_allowed = 16;
        wait_drained(20000);

        // Ring reset alone after two commits
        send_config(centred_config(32));
        send_config(centred_config(24));
        wait_settled();
        ring_reset(4);
        wait_ring_release();
        frames_allowed = 3;
        queries_allowed = 24;
        wait_drained(20000);

        // Core reset alone after one commit, in mid-traffic
        send_config(centred_config(32));
        wait_settled();
        frames_allowed = 4;
        queries_allowed = 32;
        wait_frame_started(3, 20000);
        core_cycles(60);
        frames_allowed = 1;
        queries_allowed = 8;
        core_reset(4);
        wait_drained(20000);

        // Core reset alone after two commits
        send_config(centred_config(32));
        send_config(centred_config(40));
        wait_settled();
        frames_allowed = 2;
        queries_allowed = 16;
        wait_frame_started(1, 20000);
        core_cycles(60);
        frames_allowed = 1;
        queries_allowed = 8;
        core_reset(4);
        wait_drained(20000);

        // Each reset in each ring cycle of a transfer
        base = centred_config(12);
        send_config(base);
        for (int k = 0; k < 12; k++) begin
            for (int v = 0; v < 3; v++) begin
                variant = (v == 2) ? 2 + k % 2 : v;
                next = new_biases(base);
                frames_allowed = frame_next + 1;
                queries_allowed = HEADS * frames_allowed;
                send_bytes(next);
                push_load();
                while (ring_ops.size() > 0) @(negedge ring_clk);
                ring_cycles(k);
                if (variant != 0) begin
                    frames_allowed = 1;
                    queries_allowed = 8;
                end
                apply_resets(variant);
                if (verbose) $display("%0.1f ns: transfer cycle %0d, reset variant %0d, core may hold a configuration %b, ambiguous %b",
                                      $realtime, k, variant, core_may_have_config, cfg_ambiguous);
                if (!core_may_have_config) send_config(new_biases(base));
                if (variant == 0) begin
                    frames_allowed = frame_next + 1 + int'(frame_beat != 0 || stream_presenting);
                    queries_allowed = HEADS * frames_allowed;
                end
                wait_drained(20000);
            end
        end
    endtask

    // -------------------------------------------------------------------------
    // R5: empty entries, masked lanes and saturation
    // -------------------------------------------------------------------------

    task automatic test_review_r5();
        configuration_t mixed;
        int             g;
        bank_delay_minimum = 0;
        bank_delay_maximum = 8;
        run_group(centred_config(1), MODE_RANDOM, 20000);
        run_group(wild_config(5), MODE_ZERO_QUERY, 20000);
        run_group(fixed_config(63, 32767, 0), MODE_SMALL_QUERY, 20000);
        run_group(fixed_config(64, -32768, 0), MODE_SMALL_QUERY, 20000);
        run_group(wild_config(65), MODE_RANDOM, 20000);
        mixed = wild_config(64);
        mixed = with_head(mixed, 0, 32767, 0);
        mixed = with_head(mixed, 1, -32768, 0);
        mixed = with_head(mixed, 2, -1, 0);
        run_group(mixed, MODE_SMALL_QUERY, 20000);
        run_group(centred_config(64), MODE_TIES, 20000);
        run_group(fixed_config(1024, 32767, 0), MODE_SMALL_QUERY, 20000);
        run_group(wild_config(5), MODE_RANDOM, 20000);

        // The best blocks crowd into one sorter, which empties before the merge ends, in places
        // with its last eight entries only partly filled
        for (int i = 0; i < 4; i++) run_group(lane_config(1024), MODE_LANE, 20000);
        run_group(lane_config(150), MODE_LANE, 20000);
        run_group(lane_config(140), MODE_LANE, 20000);
        run_group(lane_config(90), MODE_LANE, 20000);
        run_group(lane_config(300), MODE_LANE, 20000);
        run_group(lane_config(230), MODE_LANE, 20000);
        run_group(lane_config(237), MODE_LANE, 20000);
        run_group(lane_config(245), MODE_LANE, 20000);
        run_group(lane_config(253), MODE_LANE, 20000);

        // Every head draws its whole list from one sorter, at lower scores than the head before, so
        // an entry the hand-off left valid would be fetched
        for (int i = 0; i < 4; i++) run_group(falling_config(1024, 1500), MODE_LANE_FALLING, 20000);

        // One sorter gives most of each list, and the others' best blocks fall among its deepest entries
        lane_rotation = ((0 - frames_allowed) % 4 + 4) % 4;
        for (int i = 0; i < 4; i++) run_group(fixed_config(1024, 0, 4), MODE_LANE_MIXED, 20000);
        wait_drained(30000);

        // The falling heads after a core reset, which leaves the sorter full of higher scores
        for (int lane = 0; lane < 4; lane++) begin
            g = frames_allowed;
            lane_rotation = ((lane - g) % 4 + 4) % 4;
            run_group(falling_config(1024, 1500), MODE_LANE_FALLING, 20000);
            while (head_current <= HEADS * g) @(negedge core_clk);
            frames_allowed = 0;
            queries_allowed = 0;
            group_mode[0] = MODE_LANE_FALLING;
            core_reset(4);
            wait_core_release();
            lane_rotation = lane;
            send_config(falling_config(1024, 0));
            frames_allowed = 1;
            queries_allowed = HEADS;
            wait_drained(30000);
        end
    endtask

    // -------------------------------------------------------------------------
    // Resets in mid-traffic, at their minimum length
    // -------------------------------------------------------------------------

    task automatic test_resets();
        configuration_t fresh;
        configuration_t base;
        ring_op_t       operation;
        int             phases [11] = '{0, 1, 2, 100, 126, 127, 128, 129, 140, 142, 143};
        int             total;
        int             bank;
        int             variant;
        bank_delay_minimum = 0;
        bank_delay_maximum = 4;
        run_group(centred_config(64), MODE_RANDOM, 20000);
        frames_allowed = 1000;
        queries_allowed = 8000;
        query_hold_in_reset = 1'b1;
        stream_hold_in_reset = 1'b1;

        // Core reset at each beat of a query, valid held high
        for (int k = 0; k < 8; k++) begin
            for (int i = 0; i < 20000 && !(query_beat == k % 4 && query_next > 0 && !core_sync_second); i++) begin
                @(negedge core_clk);
            end
            core_reset(4 + k / 4);
            wait_core_release();
            core_cycles(200 + int'($urandom_range(200)));
        end

        // Core reset at each phase of a stream frame, valid held high
        foreach (phases[p]) begin
            for (int i = 0; i < 20000 && !(frame_beat == phases[p] && first_beat_pending == (phases[p] == 0) && !core_sync_second); i++) begin
                @(negedge core_clk);
            end
            if (frame_beat != phases[p]) fail($sformatf("stream beat %0d was never reached", phases[p]));
            core_reset(4);
            wait_core_release();
            core_cycles(100);
        end

        // Ring reset with ring beats held high, the first beat after release taken
        for (int v = 0; v < 3; v++) begin
            hold_stream_between_frames();
            fresh = centred_config(64);
            @(negedge ring_clk);
            #1.0;
            for (int j = 0; j < 5; j++) begin
                operation.valid = 1'b1;
                operation.load = (v == 1 && j == 1) || (v == 2 && j == 0);
                operation.idle = 1'b0;
                operation.again = 1'b0;
                operation.data = 8'($urandom);
                ring_ops.push_back(operation);
            end
            push_config_bytes(fresh, 1'b1);
            #1.5;
            ring_reset_asserted();
            ring_rst_n = 1'b0;
            repeat (4) @(negedge ring_clk);
            #(RING_PERIOD / 4.0);
            ring_rst_n = 1'b1;
            wait_ring_idle();
            if (cfg_latest !== fresh) fail("the configuration sent from the first ring cycle after the reset was not loaded");
            frames_allowed = 1000;
            core_cycles(300);
        end
        query_hold_in_reset = 1'b0;
        stream_hold_in_reset = 1'b0;
        close_traffic(40000);

        // Core reset with requests outstanding in the banks, credits pulsed during it
        bank_delay_minimum = 20;
        bank_delay_maximum = 60;
        base = centred_config(256);
        run_group(base, MODE_RANDOM, 20000);
        run_group(base, MODE_RANDOM, 20000);
        total = 0;
        for (int i = 0; i < 20000 && !(lists_done >= HEADS * (frame_next - 2) + 2 && total >= 6); i++) begin
            @(negedge core_clk);
            total = 0;
            for (int b = 0; b < BANKS; b++) total += banks.held[b];
        end
        if (total < 6) fail("the banks never held requests before the core reset");
        frames_allowed = 2;
        queries_allowed = 16;
        bank_spurious = 8'hFF;
        core_reset(4);
        wait_core_release();
        bank_spurious = 8'h00;
        bank_delay_minimum = 0;
        bank_delay_maximum = 10;
        wait_drained(30000);

        // Core reset while one bank is full
        run_group(base, MODE_RANDOM, 20000);
        bank = int'($urandom_range(BANKS - 1));
        bank_withhold[bank] = 1'b1;
        for (int i = 0; i < 20000 && banks.held[bank] < BANK_CREDITS; i++) @(negedge core_clk);
        if (banks.held[bank] < BANK_CREDITS) fail($sformatf("bank %0d never filled", bank));
        frames_allowed = 1;
        queries_allowed = 8;
        core_reset(4);
        wait_core_release();

        // The bank still withholds, so the four credits of the reset are all it gives
        for (int i = 0; i < 20000 && count[bank] > 0 && head_current == 0; i++) @(negedge core_clk);
        core_cycles(50);
        bank_withhold = '0;
        wait_drained(30000);

        // Minimum-length resets, alone and together, from random start states
        query_gap_percent = 20;
        stream_gap_percent = 20;
        bank_delay_maximum = 20;
        base = centred_config(16);
        send_config(base);
        for (int e = 0; e < 8; e++) begin
            frames_allowed = frame_next + 2;
            queries_allowed = HEADS * frames_allowed;
            if ($urandom_range(1) == 1) begin
                core_cycles(int'($urandom_range(400)));
                send_config(new_biases(base));
            end
            core_cycles(int'($urandom_range(1500)));
            variant = int'($urandom_range(3));
            if (variant != 0) begin
                frames_allowed = 1;
                queries_allowed = 8;
            end
            apply_resets(variant);
            if (!core_may_have_config) send_config(new_biases(base));
            if (variant == 0) begin
                frames_allowed = frame_next + 1 + int'(frame_beat != 0 || stream_presenting);
                queries_allowed = HEADS * frames_allowed;
            end
            wait_drained(30000);
        end
    endtask

    // -------------------------------------------------------------------------
    // Random stalls on every port
    // -------------------------------------------------------------------------

    task automatic test_stalls();
        int length;
        int choice;
        int mode;
        bit running;
        query_gap_percent = 30;
        stream_gap_percent = 30;
        ring_gap_percent = 40;
        bank_delay_minimum = 0;
        bank_delay_maximum = 30;
        running = 1'b1;
        fork
            while (running) begin
                core_cycles(int'($urandom_range(900, 100)));
                if (running) bank_withhold[$urandom_range(BANKS - 1)] = 1'b1;
                core_cycles(int'($urandom_range(800, 50)));
                bank_withhold = '0;
                query_delay = int'($urandom_range(200));
            end
        join_none
        for (int g = 0; g < 8; g++) begin
            choice = int'($urandom_range(99));
            if (choice < 30) length = int'($urandom_range(64, 1));
            else if (choice < 88) length = int'($urandom_range(600, 65));
            else length = BLOCKS_MAX;
            choice = int'($urandom_range(11));
            mode = (choice == 7) ? MODE_ZERO_QUERY : (choice == 8) ? MODE_SMALL_QUERY
                 : (choice == 9) ? MODE_TIES : (choice >= 10) ? MODE_LANE : MODE_RANDOM;
            core_cycles(int'($urandom_range(300)));
            if (mode == MODE_LANE) run_group(lane_config(length), mode, 40000);
            else run_group(($urandom_range(2) == 0) ? wild_config(length) : centred_config(length), mode, 40000);
        end
        wait_drained(80000);
        running = 1'b0;
        bank_withhold = '0;
        query_delay = 0;

        // Credits returned to full counters saturate at four
        bank_spurious = 8'hFF;
        core_cycles(16);
        bank_spurious = 8'h00;
        bank_withhold = 8'hFF;
        run_group(centred_config(256), MODE_RANDOM, 20000);
        core_cycles(600);
        bank_withhold = 8'h00;
        wait_drained(30000);
    endtask

    // -------------------------------------------------------------------------
    // Cases of the second review
    // -------------------------------------------------------------------------

    task automatic bit31_withholder();
        kv_group grp;
        int      h;
        int      target;
        int      bank;
        int      other;
        int      ahead;
        while (bit31_case_seen == 0) begin
            @(negedge core_clk);
            if (!head_known(head_current) || head_started || bank_withhold != 0) continue;
            grp = groups[head_current / HEADS];
            h = head_current % HEADS;
            if (grp.head_length() != TOP_K) continue;
            bank = grp.block_at(0, h, 62) % BANKS;
            other = grp.block_at(0, h, 63) % BANKS;
            ahead = 0;
            for (int r = 0; r < 62; r++) ahead += int'(grp.block_at(0, h, r) % BANKS == bank);
            if (bank == other || ahead < 6) continue;
            target = head_current;
            bank_withhold[bank] = 1'b1;
            for (int i = 0; i < 3000 && head_current == target && !head_issued[0][63]; i++) @(negedge core_clk);
            core_cycles(30);
            bank_withhold[bank] = 1'b0;
            while (head_current == target) @(negedge core_clk);
        end
    endtask

    task automatic test_second_review();
        configuration_t held;
        longint         frame_cycle;
        int             offsets [5] = '{0, 1, 2, 3, 5};
        bank_delay_minimum = 0;
        bank_delay_maximum = 3;

        // S1: a later frame's context length never reaches a KV head still scanned
        run_group(centred_config(2048), MODE_RANDOM, 20000);
        run_group(centred_config(512), MODE_RANDOM, 20000);
        send_config(centred_config(64));
        frames_allowed = 3;
        queries_allowed = 24;
        wait_frame_started(2, 30000);
        frame_cycle = core_cycle;
        wait_drained(40000);
        if (!(frame_cycle < groups[0].last_request_cycle[6])) begin
            fail("frame 2 began only after head 6 of KV head 0 was fetched, so case S1 was not reached");
        end

        // S4: a first beat offered ten ring cycles after the load
        send_config(centred_config(32));
        frames_allowed = 4;
        queries_allowed = 32;
        wait_frame_started(3, 5000);
        if (groups[3].first_beat_time > load_sample_time + RING_LATENCY + 2.0 * core_period) begin
            fail("frame 3 was taken late, so case S4 was not reached");
        end
        wait_drained(20000);

        // S5: bit 31 marks the last request issued, not the last rank
        fork
            bit31_withholder();
        join_none
        for (int g = 4; g < 7; g++) run_group(centred_config(256), MODE_RANDOM, 20000);
        wait_drained(30000);
        if (bit31_case_seen == 0) fail("no list had rank 63 issued before rank 62, so case S5 was not reached");

        // S2: ring reset, then a core reset, and no configuration until the next load
        ring_reset(4);
        wait_ring_release();
        core_cycles(100);
        frames_allowed = 1;
        queries_allowed = 8;
        core_reset(4);
        wait_core_release();
        ring_cycles(60);
        if (groups[0] != null && groups[0].candidates > 0) fail("a frame was taken with no configuration loaded");
        send_config(centred_config(32));
        wait_drained(20000);

        // S3: a commit while the core is in reset, and a second load in the handshake that follows
        foreach (offsets[i]) begin
            frames_allowed = 1;
            queries_allowed = 2;
            fork
                core_reset(600);
            join_none
            while (!core_sync_second) @(negedge core_clk);
            send_config(centred_config(16));
            held = centred_config(16);
            send_bytes(held);
            wait_core_release();
            ring_cycles(offsets[i]);
            send_load(held);
            wait_drained(20000);
            if (groups[0].configuration[0] !== held) fail("bench: the second load was not the configuration expected");
        end
    endtask

    // -------------------------------------------------------------------------
    // Table entries round half up
    // -------------------------------------------------------------------------

    // With shift 1 and bias 0, entry 0 is (5 + 1) >>> 1 = 3 and entry 1 is (6 + 1) >>> 1 = 3, and
    // every other entry that a block reads is 0. Blocks 0 and 1 then tie at 3, so every list is
    // block 0 at rank 0 and block 1 at rank 1. Rounding half to even would rank block 1 first.
    task automatic test_rounding_half_up();
        logic [31:0] expected [$];
        int          g;
        quiet_ports();
        bank_delay_minimum = 0;
        bank_delay_maximum = 0;
        fetch_seen.delete();
        fetch_logging = 1'b1;
        g = frames_allowed;
        run_group(fixed_config(2, 0, 1), MODE_ROUNDING, 20000);
        wait_drained(20000);
        fetch_logging = 1'b0;

        for (int h = 0; h < HEADS; h++) begin
            expected.push_back(request_word(0, h, 0, g, 1'b0));
            expected.push_back(request_word(1, h, 1, g, 1'b1));
        end
        if (fetch_seen.size() != expected.size()) begin
            fail($sformatf("%0d requests seen for the rounding case, expected %0d", fetch_seen.size(), expected.size()));
        end
        foreach (expected[i]) begin
            if (i < fetch_seen.size() && fetch_seen[i] !== expected[i]) begin
                fail($sformatf("rounding case: request %0d is %h (rank %0d block %0d), expected %h (rank %0d block %0d)",
                               i, fetch_seen[i], fetch_seen[i][19:14], fetch_seen[i][10:0],
                               expected[i], expected[i][19:14], expected[i][10:0]));
                break;
            end
        end
    endtask

    // -------------------------------------------------------------------------
    // Query sources that pace their valid
    // -------------------------------------------------------------------------

    // The frame is in before the first query, so a build can start as soon as its query is held
    task automatic paced_group(int period, int lag, int hold);
        int g;
        wait_drained(20000);
        g = frames_allowed;
        send_config(centred_config(16));
        frames_allowed = g + 1;
        wait_frame_done(g, 5000);
        query_period = period;
        query_ready_lag = lag;
        query_hold_fourth = hold;
        queries_allowed = HEADS * (g + 1);
        wait_drained(20000);
        query_period = 1;
        query_ready_lag = 0;
        query_hold_fourth = 0;
    endtask

    task automatic test_query_half_rate();
        quiet_ports();
        bank_delay_minimum = 0;
        bank_delay_maximum = 3;

        // Valid at every second edge and at every fourth
        paced_group(2, 0, 0);
        paced_group(4, 0, 0);

        // Valid only where ready was high two edges before
        paced_group(1, 2, 0);

        // Fourth beat held back with three beats in the buffer
        paced_group(1, 0, 20);
    endtask

    // -------------------------------------------------------------------------
    // A run of loads on the ring
    // -------------------------------------------------------------------------

    // The scoreboard follows the earlier configuration too where the length allows, so that
    // a frame that took it is named as such
    function automatic void follow_previous(kv_group grp, int g, configuration_t previous);
        bit differ;
        grp.configuration[1] = previous;
        if (config_length(previous) == config_length(grp.configuration[0])) begin
            grp.candidates = 2;
            grp.alive[1] = 1'b1;
        end
        differ = 1'b0;
        for (int h = 0; h < HEADS; h++) begin
            grp.compute(1, h);
            for (int r = 0; r < grp.head_length(); r++) begin
                if (grp.list[1][h][r] != grp.block_at(0, h, r)) differ = 1'b1;
            end
        end
        if (!differ) fail($sformatf("frame %0d gives the same lists under both configurations", g));
    endfunction

    // The bytes go out with a load on the last one, and the load line stays high for the rest of
    // the run with no bytes. The first beat of the next frame is offered ten ring cycles after the
    // first load was sampled, so that frame must take the new configuration.
    task automatic load_run(configuration_t value, int mode, int loads);
        configuration_t previous;
        kv_group        grp;
        int             g;
        wait_drained(20000);
        g = frames_allowed;
        group_mode[g] = mode;
        previous = cfg_latest;
        push_config_bytes(value, 1'b1);
        for (int i = 1; i < loads; i++) push_load(1'b1);
        while (ring_ops.size() >= loads) @(negedge ring_clk);
        frames_allowed = g + 1;
        queries_allowed = HEADS * (g + 1);
        wait_frame_started(g, 5000);
        if (cfg_latest !== value) fail("bench: the configuration loaded differs from the one sent");
        grp = groups[g];
        if (verbose) $display("%0.1f ns: first beat of frame %0d, %0.1f ns after the first of %0d loads was sampled",
                              $realtime, g, grp.first_beat_time - load_sample_time, loads);
        if (grp.first_beat_time > load_sample_time + RING_LATENCY + 2.0 * core_period) begin
            fail($sformatf("frame %0d was taken late, so the run of %0d loads was not tested", g, loads));
        end
        follow_previous(grp, g, previous);
        wait_drained(20000);
        if (!grp.alive[0]) fail($sformatf("KV head %0d took the configuration in force before the run of %0d loads", g, loads));
    endtask

    // Two loads that each find the crossing idle, the second one offset ring cycles after the
    // first. The first load's low bytes are the second's high bytes, so the bytes sent between
    // the loads complete the second configuration. The next frame is offered at the idle
    // latency after the second load and must take it.
    task automatic idle_load_pair(int offset);
        configuration_t first;
        configuration_t second;
        kv_group        grp;
        int             g;
        wait_drained(20000);
        g = frames_allowed;
        group_mode[g] = MODE_SMALL_QUERY;
        second = exact_config(82);
        first = (second >> (8 * offset)) | (exact_config(82) << (176 - 8 * offset));
        first[159:128] = '0;
        first = with_length(first, 82);

        push_config_bytes(first, 1'b1);
        ring_ops[ring_ops.size() - 1].idle = 1'b1;
        push_idle_tail(second, offset);
        while (ring_ops.size() > 0) @(negedge ring_clk);

        frames_allowed = g + 1;
        queries_allowed = HEADS * (g + 1);
        wait_frame_started(g, 5000);
        if (cfg_latest !== second) fail("bench: the second idle load differs from the configuration expected");
        grp = groups[g];
        if (verbose) $display("%0.1f ns: first beat of frame %0d, %0.1f ns after the second idle load was sampled",
                              $realtime, g, grp.first_beat_time - load_sample_time);
        if (grp.first_beat_time > load_sample_time + IDLE_LATENCY + RING_PERIOD) begin
            fail($sformatf("frame %0d was taken late, so the second idle load was not tested", g));
        end
        follow_previous(grp, g, first);
        wait_drained(20000);
        if (!grp.alive[0]) begin
            fail($sformatf("KV head %0d took the load before the idle one sent %0d ring cycles later", g, offset));
        end
    endtask

    task automatic test_load_run();
        quiet_ports();
        bank_delay_minimum = 0;
        bank_delay_maximum = 3;
        run_group(exact_config(82), MODE_SMALL_QUERY, 20000);

        // Nine loads, then nine with another length, then forty
        load_run(exact_config(82), MODE_SMALL_QUERY, 9);
        load_run(exact_config(97), MODE_SMALL_QUERY, 9);
        load_run(exact_config(97), MODE_SMALL_QUERY, 40);

        // Idle loads 8 to 10 ring cycles after an idle load, once its handshake is over
        for (int offset = 8; offset <= 10; offset++) idle_load_pair(offset);
    endtask

    // -------------------------------------------------------------------------
    // Test selection
    // -------------------------------------------------------------------------

    function automatic int test_watchdog_us(string name);
        case (name)
            "workload":         return 40;
            "review_r4":        return 150;
            "review_r5":        return 150;
            "resets":           return 150;
            "stalls":           return 150;
            "rounding_half_up": return 20;
            "query_half_rate":  return 40;
            "load_run":         return 40;
            default:            return 80;
        endcase
    endfunction

    task automatic run_test(string name);
        case (name)
            "workload":         test_workload();
            "cases":            test_cases();
            "review_r1":        test_review_r1();
            "review_r2":        test_review_r2();
            "review_r3":        test_review_r3();
            "review_r4":        test_review_r4();
            "review_r5":        test_review_r5();
            "resets":           test_resets();
            "stalls":           test_stalls();
            "second_review":    test_second_review();
            "rounding_half_up": test_rounding_half_up();
            "query_half_rate":  test_query_half_rate();
            "load_run":         test_load_run();
            default:            fail($sformatf("unknown test %s", name));
        endcase
    endtask

    // =========================================================================
    // Run
    // =========================================================================

    typedef string name_list_t [$];

    string      test_name = "workload";
    name_list_t test_list;
    int         seed = 1;
    int         watchdog_us = 60;

    // Tests that share a run are named in turn, separated by commas
    function automatic name_list_t split_names(string names);
        name_list_t list;
        int         start;
        start = 0;
        for (int i = 0; i <= names.len(); i++) begin
            if (i == names.len() || names[i] == ",") begin
                list.push_back(names.substr(start, i - 1));
                start = i + 1;
            end
        end
        return list;
    endfunction

    task automatic finish_bench();
        $display("checked %0d requests in %0d lists, %0d core resets, %0d loads, %0d ring cycles",
                 requests_checked, lists_checked, core_resets_seen, loads_taken, ring_cycle);
        $display("staging banks: most requests held by one bank %0d", banks.most_held);
        if (failures == 0) $display("BENCH PASS");
        else $display("BENCH FAIL: %0d failures in test %s", failures, test_name);
        $finish;
    endtask

    initial begin
        if (!$value$plusargs("period_ns=%f", core_period)) core_period = 0.889;
        if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        verbose = $test$plusargs("verbose");
        void'($urandom(seed));
        for (int g = 0; g < MAX_GROUPS; g++) group_mode[g] = MODE_RANDOM;
        for (int b = 0; b < BANKS; b++) count[b] = BANK_CREDITS;
        $display("test %s, seed %0d, core_clk period %0.3f ns, table entries rounded %s",
                 test_name, seed, core_period, ROUNDING);
        test_list = split_names(test_name);
        watchdog_us = 0;
        foreach (test_list[i]) watchdog_us += test_watchdog_us(test_list[i]);
        start_clocks();

        // Power-up reset of both domains
        #60.0;
        checking = 1'b1;
        @(negedge ring_clk);
        #(RING_PERIOD / 4.0);
        ring_rst_n = 1'b1;
        @(negedge core_clk);
        #(core_period / 4.0);
        core_rst_n = 1'b1;
        wait_core_release();
        wait_ring_release();

        fork
            begin
                foreach (test_list[i]) run_test(test_list[i]);
                finish_bench();
            end
            begin
                #(watchdog_us * 1000.0);
                fail($sformatf("watchdog: test %s still running after %0d us", test_name, watchdog_us));
                finish_bench();
            end
            begin
                while (failures == 0) #100.0;
                core_cycles(20);
                finish_bench();
            end
        join_none
    end

endmodule
