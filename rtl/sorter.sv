// =============================================================================
// sorter.sv  -  64-entry insertion sorter with shadow list
// =============================================================================

module sorter (
    input  logic        clock,
    input  logic        reset,
    input  logic        test_enable,

    input  logic        candidate_valid,
    input  logic [10:0] candidate_score,
    input  logic [8:0]  candidate_index,

    input  logic        handoff,

    input  logic        shadow_pop,
    output logic        shadow_head_valid,
    output logic [10:0] shadow_head_score,
    output logic [8:0]  shadow_head_index
);

    localparam int ENTRIES       = 64;
    localparam int SCORE_BITS    = 11;
    localparam int INDEX_BITS    = 9;
    localparam int ENTRY_GROUPS  = 8;
    localparam int GROUP_ENTRIES = ENTRIES / ENTRY_GROUPS;
    localparam int STORED        = ENTRIES - 2;

    // Sorter entries, entry 0 the best
    logic                    entry_valid  [ENTRIES];
    logic [SCORE_BITS-1:0]   entry_score  [ENTRIES];
    logic [INDEX_BITS-1:0]   entry_index  [ENTRIES];
    logic [ENTRIES-1:0]      ranks_above;
    logic                    next_valid   [ENTRIES];
    logic [SCORE_BITS-1:0]   next_score   [ENTRIES];
    logic [INDEX_BITS-1:0]   next_index   [ENTRIES];
    logic                    entry_enable;
    logic [ENTRY_GROUPS-1:0] entry_clock;

    // Shadow list: head and second registers, the rest stored whole
    logic                    head_valid;
    logic [SCORE_BITS-1:0]   head_score;
    logic [INDEX_BITS-1:0]   head_index;
    logic                    second_valid;
    logic [SCORE_BITS-1:0]   second_score;
    logic [INDEX_BITS-1:0]   second_index;
    logic [STORED-1:0]       stored_valid;
    logic [SCORE_BITS-1:0]   stored_score [STORED];
    logic [INDEX_BITS-1:0]   stored_index [STORED];
    logic [STORED-1:0]       read_pointer;
    logic                    read_valid;
    logic [SCORE_BITS-1:0]   read_score;
    logic [INDEX_BITS-1:0]   read_index;
    logic                    stored_enable;
    logic                    stored_clock;
    logic                    list_enable;
    logic                    list_clock;

    // ------------------------------------------------------------------------
    // Insertion
    // ------------------------------------------------------------------------

    assign entry_enable = candidate_valid || handoff || reset;

    // An empty entry ranks below every score, so the valid entries form a
    // prefix and ranks_above is a thermometer code. At the hand-off entry 0
    // takes the candidate and the other entries become empty, whatever
    // scores they load.
    assign ranks_above[0] = entry_valid[0] && !handoff && (entry_score[0] >= candidate_score);

    for (genvar entry = 1; entry < ENTRIES; entry++) begin : g_compare
        assign ranks_above[entry] = entry_valid[entry] && (entry_score[entry] >= candidate_score);
    end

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

    // Entry registers, one clock gate per group
    // The gates open only for a candidate, a hand-off or the reset, so the
    // registers load their next value without an enable of their own.
    for (genvar group = 0; group < ENTRY_GROUPS; group++) begin : g_entry_group
        logic                  valid_q [GROUP_ENTRIES];
        logic [SCORE_BITS-1:0] score_q [GROUP_ENTRIES];
        logic [INDEX_BITS-1:0] index_q [GROUP_ENTRIES];

        clock_gate u_gate (
            .clock       (clock),
            .enable      (entry_enable),
            .test_enable (test_enable),
            .gated_clock (entry_clock[group])
        );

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

        for (genvar slot = 0; slot < GROUP_ENTRIES; slot++) begin : g_slot
            assign entry_valid[group*GROUP_ENTRIES + slot] = valid_q[slot];
            assign entry_score[group*GROUP_ENTRIES + slot] = score_q[slot];
            assign entry_index[group*GROUP_ENTRIES + slot] = index_q[slot];
        end
    end

    // ------------------------------------------------------------------------
    // Shadow list
    // ------------------------------------------------------------------------

    // Entries 2 to 63 are copied at the hand-off and then stay in place. A
    // one-hot pointer refills the second register at each pop, so the pop
    // from the merge only moves the two small registers and the pointer.
    assign stored_enable = handoff || reset;
    assign list_enable   = handoff || shadow_pop || reset;

    clock_gate u_stored_gate (
        .clock       (clock),
        .enable      (stored_enable),
        .test_enable (test_enable),
        .gated_clock (stored_clock)
    );

    clock_gate u_list_gate (
        .clock       (clock),
        .enable      (list_enable),
        .test_enable (test_enable),
        .gated_clock (list_clock)
    );

    always_ff @(posedge stored_clock) begin
        for (int slot = 0; slot < STORED; slot++) begin
            if (reset) begin
                stored_valid[slot] <= 1'b0;
            end else begin
                stored_valid[slot] <= entry_valid[slot + 2];
            end
            stored_score[slot] <= entry_score[slot + 2];
            stored_index[slot] <= entry_index[slot + 2];
        end
    end

    // Pointer read as one-hot reductions
    assign read_valid = |(read_pointer & stored_valid);

    for (genvar bit_index = 0; bit_index < SCORE_BITS; bit_index++) begin : g_read_score
        logic [STORED-1:0] column;

        for (genvar slot = 0; slot < STORED; slot++) begin : g_column
            assign column[slot] = stored_score[slot][bit_index];
        end

        assign read_score[bit_index] = |(read_pointer & column);
    end

    for (genvar bit_index = 0; bit_index < INDEX_BITS; bit_index++) begin : g_read_index
        logic [STORED-1:0] column;

        for (genvar slot = 0; slot < STORED; slot++) begin : g_column
            assign column[slot] = stored_index[slot][bit_index];
        end

        assign read_index[bit_index] = |(read_pointer & column);
    end

    // Head, second and pointer, behind the list clock gate
    always_ff @(posedge list_clock) begin
        if (reset) begin
            head_valid   <= 1'b0;
            second_valid <= 1'b0;
            read_pointer <= '0;
        end else if (handoff) begin
            head_valid   <= entry_valid[0];
            second_valid <= entry_valid[1];
            read_pointer <= STORED'(1);
        end else begin
            head_valid   <= second_valid;
            second_valid <= read_valid;
            read_pointer <= read_pointer << 1;
        end
    end

    always_ff @(posedge list_clock) begin
        if (handoff) begin
            head_score   <= entry_score[0];
            head_index   <= entry_index[0];
            second_score <= entry_score[1];
            second_index <= entry_index[1];
        end else begin
            head_score   <= second_score;
            head_index   <= second_index;
            second_score <= read_score;
            second_index <= read_index;
        end
    end

    assign shadow_head_valid = head_valid;
    assign shadow_head_score = head_score;
    assign shadow_head_index = head_index;

endmodule
