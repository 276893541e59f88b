// =============================================================================
// torne_sas_reference.sv  -  Scoreboard arithmetic and KV group data
// =============================================================================

package torne_sas_reference;

    localparam int BLOCKS_MAX   = 2048;
    localparam int TOP_K        = 64;
    localparam int HEADS        = 8;
    localparam int BANKS        = 8;
    localparam int BANK_CREDITS = 4;
    localparam int CENTROIDS    = 128;

    typedef logic [175:0] configuration_t;

    // -------------------------------------------------------------------------
    // Failures
    // -------------------------------------------------------------------------

    int failures = 0;

    function automatic void fail(string reason);
        failures++;
        if (failures <= 10) begin
            $display("BENCH FAIL: %0.3f ns: %s", $realtime, reason);
        end
    endfunction

    // -------------------------------------------------------------------------
    // Configuration fields
    // -------------------------------------------------------------------------

    function automatic int config_bias(configuration_t configuration, int head);
        logic signed [15:0] bias;
        bias = configuration[16 * head +: 16];
        return int'(bias);
    endfunction

    function automatic int config_shift(configuration_t configuration, int head);
        return int'(configuration[128 + 4 * head +: 4]);
    endfunction

    function automatic int config_length(configuration_t configuration);
        return int'(configuration[170:160]) + 1;
    endfunction

    function automatic int list_length(configuration_t configuration);
        int length;
        length = config_length(configuration);
        return (length < TOP_K) ? length : TOP_K;
    endfunction

    function automatic configuration_t with_length(configuration_t configuration, int length);
        configuration_t result;
        result = configuration;
        result[170:160] = 11'(length - 1);
        return result;
    endfunction

    function automatic configuration_t with_head(configuration_t configuration, int head, int bias, int shift);
        configuration_t result;
        result = configuration;
        result[16 * head +: 16] = 16'(bias);
        result[128 + 4 * head +: 4] = 4'(shift);
        return result;
    endfunction

    // -------------------------------------------------------------------------
    // Table and score
    // -------------------------------------------------------------------------

    localparam string ROUNDING = "half up";

    function automatic int table_entry(logic [1023:0] query, logic [127:0] centroid, int subspace,
                                       int bias, int shift);
        logic signed [7:0] query_value;
        logic signed [7:0] centroid_value;
        int dot;
        int rounding;
        int value;
        dot = 0;
        for (int d = 0; d < 16; d++) begin
            query_value = query[8 * (16 * subspace + d) +: 8];
            centroid_value = centroid[8 * d +: 8];
            dot += int'(query_value) * int'(centroid_value);
        end
        rounding = (shift > 0) ? (1 << (shift - 1)) : 0;
        value = (dot + bias + rounding) >>> shift;
        if (value < 0) value = 0;
        if (value > 255) value = 255;
        return value;
    endfunction

    // -------------------------------------------------------------------------
    // KV group
    // -------------------------------------------------------------------------

    class kv_group;
        logic [127:0]   codebook [CENTROIDS];
        logic [31:0]    codes [BLOCKS_MAX];
        logic [1023:0]  query [HEADS];
        configuration_t configuration [2];
        int             candidates;
        bit             alive [2];
        bit             frame_done;
        int             queries;
        bit             directed;
        int             reference [HEADS][TOP_K];
        bit             computed [2][HEADS];
        int             list [2][HEADS][TOP_K];
        realtime        first_beat_time;
        longint         last_request_cycle [HEADS];

        function new();
            candidates = 0;
            frame_done = 0;
            queries = 0;
            directed = 0;
            alive[0] = 1;
            alive[1] = 1;
            for (int c = 0; c < 2; c++) begin
                for (int h = 0; h < HEADS; h++) begin
                    computed[c][h] = 0;
                end
            end
            for (int h = 0; h < HEADS; h++) begin
                last_request_cycle[h] = -1;
            end
        endfunction

        function int length();
            return config_length(configuration[0]);
        endfunction

        function int head_length();
            return list_length(configuration[0]);
        endfunction

        function logic [127:0] code_beat(int word);
            return {codes[4 * word + 3], codes[4 * word + 2], codes[4 * word + 1], codes[4 * word]};
        endfunction

        function void compute(int candidate, int head);
            int lookup [CENTROIDS];
            int best_score [TOP_K];
            int best_block [TOP_K];
            int count;
            int score;
            int position;
            int blocks;
            blocks = config_length(configuration[candidate]);
            for (int e = 0; e < CENTROIDS; e++) begin
                lookup[e] = table_entry(query[head], codebook[e], e / 16,
                                        config_bias(configuration[candidate], head),
                                        config_shift(configuration[candidate], head));
            end
            count = 0;
            for (int block = 0; block < blocks; block++) begin
                score = 0;
                for (int s = 0; s < 8; s++) begin
                    score += lookup[16 * s + int'(codes[block][4 * s +: 4])];
                end
                if (count < TOP_K || score > best_score[TOP_K - 1]) begin
                    position = (count < TOP_K) ? count : TOP_K - 1;
                    while (position > 0 && best_score[position - 1] < score) begin
                        best_score[position] = best_score[position - 1];
                        best_block[position] = best_block[position - 1];
                        position--;
                    end
                    best_score[position] = score;
                    best_block[position] = block;
                    if (count < TOP_K) count++;
                end
            end
            for (int rank = 0; rank < TOP_K; rank++) begin
                list[candidate][head][rank] = (rank < count) ? best_block[rank] : -1;
            end
            computed[candidate][head] = 1;

            // Directed cases carry the reference model's list
            if (directed) begin
                for (int rank = 0; rank < count; rank++) begin
                    if (list[candidate][head][rank] != (reference[head][rank] & 32'h7FF)) begin
                        fail($sformatf("scoreboard and reference model disagree: head %0d rank %0d block %0d against %0d",
                                       head, rank, list[candidate][head][rank], reference[head][rank] & 32'h7FF));
                        break;
                    end
                end
            end
        endfunction

        function int block_at(int candidate, int head, int rank);
            if (!computed[candidate][head]) compute(candidate, head);
            return list[candidate][head][rank];
        endfunction
    endclass

endpackage
