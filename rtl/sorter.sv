// =============================================================================
// sorter.sv  -  64-entry insertion sorter with shadow list
// =============================================================================

module sorter #(
    parameter int ENTRIES     = 64,
    parameter int SCORE_BITS  = 11,
    parameter int INDEX_BITS  = 9,
    parameter int GATE_GROUPS = 8
) (
    input  logic                  clock,
    input  logic                  reset,
    input  logic                  test_enable,

    input  logic                  candidate_valid,
    input  logic [SCORE_BITS-1:0] candidate_score,
    input  logic [INDEX_BITS-1:0] candidate_index,

    input  logic                  handoff,

    input  logic                  shadow_pop,
    output logic                  shadow_head_valid,
    output logic [SCORE_BITS-1:0] shadow_head_score,
    output logic [INDEX_BITS-1:0] shadow_head_index
);

    localparam int GROUP_ENTRIES = ENTRIES / GATE_GROUPS;

    logic                  entry_valid         [ENTRIES];
    logic [SCORE_BITS-1:0] entry_score         [ENTRIES];
    logic [INDEX_BITS-1:0] entry_index         [ENTRIES];
    logic                  shadow_valid        [ENTRIES];
    logic [SCORE_BITS-1:0] shadow_score        [ENTRIES];
    logic [INDEX_BITS-1:0] shadow_index        [ENTRIES];

    logic [ENTRIES-1:0]    ranks_above;
    logic                  next_valid          [ENTRIES];
    logic [SCORE_BITS-1:0] next_score          [ENTRIES];
    logic [INDEX_BITS-1:0] next_index          [ENTRIES];
    logic                  next_shadow_valid   [ENTRIES];
    logic [SCORE_BITS-1:0] next_shadow_score   [ENTRIES];
    logic [INDEX_BITS-1:0] next_shadow_index   [ENTRIES];

    logic                  entry_enable;
    logic                  shadow_enable;
    logic [GATE_GROUPS-1:0] entry_clock;
    logic [GATE_GROUPS-1:0] shadow_clock;

    // Clock gates
    assign entry_enable  = candidate_valid || handoff || reset;
    assign shadow_enable = shadow_pop || handoff || reset;

    // Compare with the broadcast candidate
    // An empty entry ranks below every score, so the valid entries form a
    // prefix and ranks_above is a thermometer code. At the hand-off entry 0
    // takes the candidate and the other entries become empty, whatever
    // scores they load.
    assign ranks_above[0] = entry_valid[0] && !handoff && (entry_score[0] >= candidate_score);

    for (genvar entry = 1; entry < ENTRIES; entry++) begin : g_compare
        assign ranks_above[entry] = entry_valid[entry] && (entry_score[entry] >= candidate_score);
    end

    // Insert, or restart with the candidate at the hand-off
    for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_insert
        logic                  above_previous;
        logic                  previous_valid;
        logic [SCORE_BITS-1:0] previous_score;
        logic [INDEX_BITS-1:0] previous_index;

        if (entry == 0) begin : g_first
            assign above_previous = 1'b1;
            assign previous_valid = 1'b0;
            assign previous_score = candidate_score;
            assign previous_index = candidate_index;
        end else begin : g_other
            assign above_previous = ranks_above[entry-1];
            assign previous_valid = entry_valid[entry-1];
            assign previous_score = entry_score[entry-1];
            assign previous_index = entry_index[entry-1];
        end

        always_comb begin
            if (ranks_above[entry]) begin
                next_score[entry] = entry_score[entry];
                next_index[entry] = entry_index[entry];
            end else if (above_previous) begin
                next_score[entry] = candidate_score;
                next_index[entry] = candidate_index;
            end else begin
                next_score[entry] = previous_score;
                next_index[entry] = previous_index;
            end
        end

        always_comb begin
            if (handoff) begin
                next_valid[entry] = (entry == 0) && candidate_valid;
            end else if (ranks_above[entry]) begin
                next_valid[entry] = entry_valid[entry];
            end else if (above_previous) begin
                next_valid[entry] = 1'b1;
            end else begin
                next_valid[entry] = previous_valid;
            end
        end
    end

    // Shadow list: load at the hand-off, pop towards entry 0
    for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_shadow
        logic                  following_valid;
        logic [SCORE_BITS-1:0] following_score;
        logic [INDEX_BITS-1:0] following_index;

        if (entry == ENTRIES - 1) begin : g_last
            assign following_valid = 1'b0;
            assign following_score = shadow_score[entry];
            assign following_index = shadow_index[entry];
        end else begin : g_other
            assign following_valid = shadow_valid[entry+1];
            assign following_score = shadow_score[entry+1];
            assign following_index = shadow_index[entry+1];
        end

        always_comb begin
            if (handoff) begin
                next_shadow_valid[entry] = entry_valid[entry];
                next_shadow_score[entry] = entry_score[entry];
                next_shadow_index[entry] = entry_index[entry];
            end else begin
                next_shadow_valid[entry] = following_valid;
                next_shadow_score[entry] = following_score;
                next_shadow_index[entry] = following_index;
            end
        end
    end

    // Entry and shadow registers, one clock gate per group
    for (genvar group = 0; group < GATE_GROUPS; group++) begin : g_group
        logic                  valid_q        [GROUP_ENTRIES];
        logic [SCORE_BITS-1:0] score_q        [GROUP_ENTRIES];
        logic [INDEX_BITS-1:0] index_q        [GROUP_ENTRIES];
        logic                  shadow_valid_q [GROUP_ENTRIES];
        logic [SCORE_BITS-1:0] shadow_score_q [GROUP_ENTRIES];
        logic [INDEX_BITS-1:0] shadow_index_q [GROUP_ENTRIES];

        clock_gate u_entry_gate (
            .clock       (clock),
            .enable      (entry_enable),
            .test_enable (test_enable),
            .gated_clock (entry_clock[group])
        );

        clock_gate u_shadow_gate (
            .clock       (clock),
            .enable      (shadow_enable),
            .test_enable (test_enable),
            .gated_clock (shadow_clock[group])
        );

        // The clock gates open only for a candidate, a hand-off, a pop or
        // the reset, so the registers load their next value without an
        // enable of their own.
        always_ff @(posedge entry_clock[group]) begin
            for (int slot = 0; slot < GROUP_ENTRIES; slot++) begin
                if (reset) begin
                    valid_q[slot] <= 1'b0;
                end else begin
                    valid_q[slot] <= next_valid[group*GROUP_ENTRIES + slot];
                end
                score_q[slot] <= next_score[group*GROUP_ENTRIES + slot];
                index_q[slot] <= next_index[group*GROUP_ENTRIES + slot];
            end
        end

        always_ff @(posedge shadow_clock[group]) begin
            for (int slot = 0; slot < GROUP_ENTRIES; slot++) begin
                if (reset) begin
                    shadow_valid_q[slot] <= 1'b0;
                end else begin
                    shadow_valid_q[slot] <= next_shadow_valid[group*GROUP_ENTRIES + slot];
                end
                shadow_score_q[slot] <= next_shadow_score[group*GROUP_ENTRIES + slot];
                shadow_index_q[slot] <= next_shadow_index[group*GROUP_ENTRIES + slot];
            end
        end

        for (genvar slot = 0; slot < GROUP_ENTRIES; slot++) begin : g_slot
            assign entry_valid[group*GROUP_ENTRIES + slot]  = valid_q[slot];
            assign entry_score[group*GROUP_ENTRIES + slot]  = score_q[slot];
            assign entry_index[group*GROUP_ENTRIES + slot]  = index_q[slot];
            assign shadow_valid[group*GROUP_ENTRIES + slot] = shadow_valid_q[slot];
            assign shadow_score[group*GROUP_ENTRIES + slot] = shadow_score_q[slot];
            assign shadow_index[group*GROUP_ENTRIES + slot] = shadow_index_q[slot];
        end
    end

    // List head to the merge
    assign shadow_head_valid = shadow_valid[0];
    assign shadow_head_score = shadow_score[0];
    assign shadow_head_index = shadow_index[0];

endmodule
