// =============================================================================
// scanner.sv  -  Code read, table gather and block scores
// =============================================================================

module scanner (
    input  logic          clock,
    input  logic          reset,
    input  logic          test_enable,

    input  logic          scan_start,
    input  logic          scan_half,
    input  logic [10:0]   scan_length_minus_one,
    output logic          scan_ready,
    output logic          scan_read_last,

    output logic          code_read_enable,
    output logic          code_read_half,
    output logic [8:0]    code_read_address,
    input  logic [127:0]  code_read_data,

    output logic          table_copy,
    input  logic [1023:0] active_table,

    output logic [3:0]    candidate_valid,
    output logic [43:0]   candidate_score,
    output logic [8:0]    candidate_index,
    output logic          candidate_last
);

    localparam int LANES         = 4;
    localparam int SUBSPACES     = 8;
    localparam int SCORE_LATENCY = 3;

    // Read stage, sampled by the code memory
    logic         read_enable;
    logic         read_half;
    logic [8:0]   read_address;
    logic         read_first;
    logic         read_final;
    logic [8:0]   final_word;
    logic [1:0]   final_lane;
    logic [8:0]   next_address;
    logic [3:0]   read_lanes;

    // Memory stage, macro output valid
    logic         memory_valid;
    logic         memory_first;
    logic         memory_final;
    logic [8:0]   memory_word;
    logic [3:0]   memory_lanes;

    // Code stage
    logic         code_valid;
    logic         code_final;
    logic [8:0]   code_word;
    logic [3:0]   code_lanes;
    logic [127:0] code_register;
    logic         code_clock;

    // Gather stage
    logic         gather_valid;
    logic         gather_final;
    logic [8:0]   gather_word;
    logic [3:0]   gather_lanes;
    logic [7:0]   gather_register [LANES][SUBSPACES];
    logic [7:0]   gather_select   [LANES][SUBSPACES];
    logic         gather_clock;

    // Score stage
    logic [10:0]  lane_sum        [LANES];
    logic         score_clock;

    // ------------------------------------------------------------------------
    // Code read
    // ------------------------------------------------------------------------

    assign next_address = read_address + 9'd1;

    always_ff @(posedge clock) begin
        if (reset) begin
            read_enable <= 1'b0;
        end else if (scan_start) begin
            read_enable <= 1'b1;
        end else if (read_final) begin
            read_enable <= 1'b0;
        end
    end

    always_ff @(posedge clock) begin
        if (scan_start) begin
            read_half    <= scan_half;
            read_address <= 9'd0;
            read_first   <= 1'b1;
            read_final   <= (scan_length_minus_one[10:2] == 9'd0);
            final_word   <= scan_length_minus_one[10:2];
            final_lane   <= scan_length_minus_one[1:0];
        end else if (read_enable) begin
            read_address <= next_address;
            read_first   <= 1'b0;
            read_final   <= (next_address == final_word);
        end
    end

    assign scan_ready        = !read_enable || read_final;
    assign scan_read_last    = read_enable && read_final;
    assign code_read_enable  = read_enable;
    assign code_read_half    = read_half;
    assign code_read_address = read_address;

    // Lanes past the context length are never inserted
    always_comb begin
        for (int lane = 0; lane < LANES; lane++) begin
            read_lanes[lane] = !read_final || (lane[1:0] <= final_lane);
        end
    end

    always_ff @(posedge clock) begin
        if (reset) begin
            memory_valid <= 1'b0;
        end else begin
            memory_valid <= read_enable;
        end
    end

    always_ff @(posedge clock) begin
        if (read_enable) begin
            memory_first <= read_first;
            memory_final <= read_final;
            memory_word  <= read_address;
            memory_lanes <= read_lanes;
        end
    end

    // The next head's table becomes active on the edge at which its first
    // code word enters the code register, after the last gather of the
    // previous head.
    assign table_copy = memory_valid && memory_first;

    // ------------------------------------------------------------------------
    // Code register
    // ------------------------------------------------------------------------

    clock_gate u_code_gate (
        .clock       (clock),
        .enable      (memory_valid),
        .test_enable (test_enable),
        .gated_clock (code_clock)
    );

    always_ff @(posedge clock) begin
        if (reset) begin
            code_valid <= 1'b0;
        end else begin
            code_valid <= memory_valid;
        end
    end

    // Stage registers behind clock gates load without an enable of their own
    always_ff @(posedge code_clock) begin
        code_register <= code_read_data;
        code_final    <= memory_final;
        code_word     <= memory_word;
        code_lanes    <= memory_lanes;
    end

    // ------------------------------------------------------------------------
    // Gather
    // ------------------------------------------------------------------------

    clock_gate u_gather_gate (
        .clock       (clock),
        .enable      (code_valid),
        .test_enable (test_enable),
        .gated_clock (gather_clock)
    );

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        for (genvar subspace = 0; subspace < SUBSPACES; subspace++) begin : g_subspace
            logic [3:0] centroid;

            assign centroid = code_register[32*lane + 4*subspace +: 4];
            assign gather_select[lane][subspace] = active_table[128*subspace + 8*centroid +: 8];
        end
    end

    always_ff @(posedge clock) begin
        if (reset) begin
            gather_valid <= 1'b0;
        end else begin
            gather_valid <= code_valid;
        end
    end

    always_ff @(posedge gather_clock) begin
        for (int lane = 0; lane < LANES; lane++) begin
            for (int subspace = 0; subspace < SUBSPACES; subspace++) begin
                gather_register[lane][subspace] <= gather_select[lane][subspace];
            end
        end
        gather_final <= code_final;
        gather_word  <= code_word;
        gather_lanes <= code_lanes;
    end

    // ------------------------------------------------------------------------
    // Adder trees and candidate register
    // ------------------------------------------------------------------------

    // Carry-save tree of four full-adder levels and a parallel-prefix
    // adder per lane, written out so that synthesis keeps its depth
    for (genvar lane = 0; lane < LANES; lane++) begin : g_adder_tree
        logic [10:0] term      [SUBSPACES];
        logic [10:0] save_sum  [6];
        logic [10:0] save_carry[6];
        logic [10:0] generate_bit [5];
        logic [10:0] propagate    [5];

        for (genvar subspace = 0; subspace < SUBSPACES; subspace++) begin : g_term
            assign term[subspace] = {3'd0, gather_register[lane][subspace]};
        end

        // Eight terms to two
        assign save_sum[0]   = term[0] ^ term[1] ^ term[2];
        assign save_carry[0] = ((term[0] & term[1]) | (term[0] & term[2]) | (term[1] & term[2])) << 1;
        assign save_sum[1]   = term[3] ^ term[4] ^ term[5];
        assign save_carry[1] = ((term[3] & term[4]) | (term[3] & term[5]) | (term[4] & term[5])) << 1;
        assign save_sum[2]   = save_sum[0] ^ save_carry[0] ^ save_sum[1];
        assign save_carry[2] = ((save_sum[0] & save_carry[0]) | (save_sum[0] & save_sum[1]) | (save_carry[0] & save_sum[1])) << 1;
        assign save_sum[3]   = save_carry[1] ^ term[6] ^ term[7];
        assign save_carry[3] = ((save_carry[1] & term[6]) | (save_carry[1] & term[7]) | (term[6] & term[7])) << 1;
        assign save_sum[4]   = save_sum[2] ^ save_carry[2] ^ save_sum[3];
        assign save_carry[4] = ((save_sum[2] & save_carry[2]) | (save_sum[2] & save_sum[3]) | (save_carry[2] & save_sum[3])) << 1;
        assign save_sum[5]   = save_sum[4] ^ save_carry[4] ^ save_carry[3];
        assign save_carry[5] = ((save_sum[4] & save_carry[4]) | (save_sum[4] & save_carry[3]) | (save_carry[4] & save_carry[3])) << 1;

        // Kogge-Stone carries over the last two
        assign generate_bit[0] = save_sum[5] & save_carry[5];
        assign propagate[0]    = save_sum[5] ^ save_carry[5];

        for (genvar level = 1; level < 5; level++) begin : g_prefix
            localparam int SPAN = 1 << (level - 1);

            for (genvar bit_index = 0; bit_index < 11; bit_index++) begin : g_bit
                if (bit_index < SPAN) begin : g_pass
                    assign generate_bit[level][bit_index] = generate_bit[level-1][bit_index];
                    assign propagate[level][bit_index]    = propagate[level-1][bit_index];
                end else begin : g_merge
                    assign generate_bit[level][bit_index] = generate_bit[level-1][bit_index]
                                                         | (propagate[level-1][bit_index] & generate_bit[level-1][bit_index-SPAN]);
                    assign propagate[level][bit_index]    = propagate[level-1][bit_index] & propagate[level-1][bit_index-SPAN];
                end
            end
        end

        assign lane_sum[lane] = propagate[0] ^ {generate_bit[4][9:0], 1'b0};
    end

    clock_gate u_score_gate (
        .clock       (clock),
        .enable      (gather_valid),
        .test_enable (test_enable),
        .gated_clock (score_clock)
    );

    always_ff @(posedge clock) begin
        if (reset) begin
            candidate_valid <= 4'd0;
            candidate_last  <= 1'b0;
        end else begin
            candidate_valid <= gather_lanes & {LANES{gather_valid}};
            candidate_last  <= gather_valid && gather_final;
        end
    end

    always_ff @(posedge score_clock) begin
        for (int lane = 0; lane < LANES; lane++) begin
            candidate_score[11*lane +: 11] <= lane_sum[lane];
        end
        candidate_index <= gather_word;
    end

    // ------------------------------------------------------------------------
    // Score latency
    // ------------------------------------------------------------------------

    // The memory samples a read at edge 0 and the pipeline never stalls, so
    // the word is in the candidate register after edge SCORE_LATENCY and is
    // seen there at the following edge.
    assert property (
        @(posedge clock) disable iff (reset)
        !$past(code_read_enable && !reset, SCORE_LATENCY + 1)
        || (candidate_valid[0] && (candidate_index == $past(code_read_address, SCORE_LATENCY + 1)))
    );

endmodule
