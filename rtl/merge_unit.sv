// =============================================================================
// merge_unit.sv  -  Four-way merge of shadow lists into list buffers
// =============================================================================

module merge_unit (
    input  logic           clock,
    input  logic           reset,
    input  logic           test_enable,

    input  logic           handoff,
    input  logic [5:0]     handoff_last_rank,
    input  logic [2:0]     handoff_query_head,
    input  logic [7:0]     handoff_sequence,
    output logic           shadow_busy,
    output logic           merge_finish,

    input  logic [3:0]     head_valid,
    input  logic [43:0]    head_score,
    input  logic [35:0]    head_index,
    output logic [3:0]     shadow_pop,

    output logic           list_full,
    input  logic           list_release,
    output logic [703:0]   list_block,
    output logic [5:0]     list_last_rank,
    output logic [2:0]     list_query_head,
    output logic [7:0]     list_sequence
);

    localparam int LANES       = 4;
    localparam int ENTRIES     = 64;
    localparam int GATE_GROUPS = 4;
    localparam int GROUP_SIZE  = ENTRIES / GATE_GROUPS;

    // Head being merged
    logic [5:0]   merge_last_rank;
    logic [2:0]   merge_query_head;
    logic [7:0]   merge_sequence;
    logic [5:0]   merge_rank;
    logic         merge_enable;

    // Head compare
    logic [10:0]  score      [LANES];
    logic [8:0]   index      [LANES];
    logic         beats      [LANES][LANES];
    logic [3:0]   winner;
    logic [10:0]  winner_block;

    // Write stage
    logic         write_valid;
    logic         write_last;
    logic [5:0]   write_rank;
    logic [10:0]  write_block;

    // Fill buffer, written by the merge
    logic         fill_full;
    logic [5:0]   fill_last_rank;
    logic [2:0]   fill_query_head;
    logic [7:0]   fill_sequence;

    // Drain buffer, read by the fetch scheduler
    logic         drain_load;

    // ------------------------------------------------------------------------
    // Merge control
    // ------------------------------------------------------------------------

    assign merge_enable = shadow_busy && !fill_full;
    assign merge_finish = merge_enable && (merge_rank == merge_last_rank);

    always_ff @(posedge clock) begin
        if (reset) begin
            shadow_busy <= 1'b0;
        end else if (handoff) begin
            shadow_busy <= 1'b1;
        end else if (merge_finish) begin
            shadow_busy <= 1'b0;
        end
    end

    always_ff @(posedge clock) begin
        if (handoff) begin
            merge_last_rank  <= handoff_last_rank;
            merge_query_head <= handoff_query_head;
            merge_sequence   <= handoff_sequence;
            merge_rank       <= 6'd0;
        end else if (merge_enable) begin
            merge_rank <= merge_rank + 6'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Pick the best head, ties to the lower block index
    // ------------------------------------------------------------------------

    // Every lane pair is compared at once to keep the pick, which closes a
    // loop through the shadow lists, to one comparator level.
    for (genvar lane = 0; lane < LANES; lane++) begin : g_head
        assign score[lane] = head_score[11*lane +: 11];
        assign index[lane] = head_index[9*lane +: 9];
    end

    always_comb begin
        for (int first = 0; first < LANES; first++) begin
            for (int second = 0; second < LANES; second++) begin
                if (head_valid[first] != head_valid[second]) begin
                    beats[first][second] = head_valid[first];
                end else if (score[first] != score[second]) begin
                    beats[first][second] = score[first] > score[second];
                end else if (index[first] != index[second]) begin
                    beats[first][second] = index[first] < index[second];
                end else begin
                    beats[first][second] = first < second;
                end
            end
        end
    end

    always_comb begin
        for (int lane = 0; lane < LANES; lane++) begin
            winner[lane] = 1'b1;
            for (int other = 0; other < LANES; other++) begin
                if (other != lane) begin
                    winner[lane] = winner[lane] && beats[lane][other];
                end
            end
        end
    end

    assign shadow_pop = winner & {LANES{merge_enable}};

    always_comb begin
        winner_block = 11'd0;
        for (int lane = 0; lane < LANES; lane++) begin
            winner_block = winner_block | ({11{winner[lane]}} & {index[lane], lane[1:0]});
        end
    end

    // ------------------------------------------------------------------------
    // Write stage
    // ------------------------------------------------------------------------

    always_ff @(posedge clock) begin
        if (reset) begin
            write_valid <= 1'b0;
        end else begin
            write_valid <= merge_enable;
        end
    end

    always_ff @(posedge clock) begin
        if (merge_enable) begin
            write_last   <= merge_finish;
            write_rank   <= merge_rank;
            write_block  <= winner_block;
        end
    end

    // ------------------------------------------------------------------------
    // List buffers
    // ------------------------------------------------------------------------

    // The merge fills one buffer and the fetch scheduler reads the other,
    // which takes a whole list at once when it is empty. The scheduler thus
    // reads fixed registers and needs no buffer select in its pick.
    assign drain_load = fill_full && !list_full;

    always_ff @(posedge clock) begin
        if (reset) begin
            fill_full <= 1'b0;
        end else if (write_valid && write_last) begin
            fill_full <= 1'b1;
        end else if (drain_load) begin
            fill_full <= 1'b0;
        end
    end

    always_ff @(posedge clock) begin
        if (reset) begin
            list_full <= 1'b0;
        end else if (drain_load) begin
            list_full <= 1'b1;
        end else if (list_release) begin
            list_full <= 1'b0;
        end
    end

    always_ff @(posedge clock) begin
        if (merge_finish) begin
            fill_last_rank  <= merge_last_rank;
            fill_query_head <= merge_query_head;
            fill_sequence   <= merge_sequence;
        end
    end

    always_ff @(posedge clock) begin
        if (drain_load) begin
            list_last_rank  <= fill_last_rank;
            list_query_head <= fill_query_head;
            list_sequence   <= fill_sequence;
        end
    end

    for (genvar group = 0; group < GATE_GROUPS; group++) begin : g_group
        logic        fill_enable;
        logic        fill_clock;
        logic        drain_clock;
        logic [10:0] fill_entry  [GROUP_SIZE];
        logic [10:0] drain_entry [GROUP_SIZE];

        assign fill_enable = write_valid && (write_rank[5:4] == group[1:0]);

        clock_gate u_fill_gate (
            .clock       (clock),
            .enable      (fill_enable),
            .test_enable (test_enable),
            .gated_clock (fill_clock)
        );

        clock_gate u_drain_gate (
            .clock       (clock),
            .enable      (drain_load),
            .test_enable (test_enable),
            .gated_clock (drain_clock)
        );

        always_ff @(posedge fill_clock) begin
            for (int slot = 0; slot < GROUP_SIZE; slot++) begin
                if (fill_enable && (write_rank[3:0] == slot[3:0])) begin
                    fill_entry[slot] <= write_block;
                end
            end
        end

        // Whole-list copy, enabled by the clock gate alone
        always_ff @(posedge drain_clock) begin
            for (int slot = 0; slot < GROUP_SIZE; slot++) begin
                drain_entry[slot] <= fill_entry[slot];
            end
        end

        for (genvar slot = 0; slot < GROUP_SIZE; slot++) begin : g_slot
            assign list_block[11*(GROUP_SIZE*group + slot) +: 11] = drain_entry[slot];
        end
    end

endmodule
