// =============================================================================
// head_sequencer.sv  -  Query head numbering, scan start and hand-offs
// =============================================================================

module head_sequencer (
    input  logic        clock,
    input  logic        reset,

    input  logic        build_done,
    input  logic [1:0]  code_loaded,
    input  logic [21:0] slot_length_minus_one,
    output logic [1:0]  code_release,

    output logic        scan_start,
    output logic        scan_half,
    output logic [10:0] scan_length_minus_one,
    input  logic        scan_ready,
    input  logic        scan_read_last,
    input  logic        candidate_last,

    output logic        handoff,
    output logic [5:0]  handoff_last_rank,
    output logic [2:0]  handoff_query_head,
    output logic [7:0]  handoff_sequence,
    input  logic        shadow_busy,
    input  logic        merge_finish
);

    // Head numbering: query head in bits 2:0, KV head sequence above
    logic [10:0] scan_number;
    logic        table_claimed;
    logic        reading_half;
    logic        reading_group_end;
    logic        sorters_can_take;

    // Heads scanned but not yet copied to the shadow lists, oldest first
    logic [1:0]  uncopied_count;
    logic [10:0] oldest_number;
    logic [5:0]  oldest_last_rank;
    logic [10:0] newest_number;
    logic [5:0]  newest_last_rank;
    logic [5:0]  scan_last_rank;

    // Sorter and shadow list state
    logic        sorters_full;
    logic        sorters_full_next;
    logic        shadow_busy_next;

    // ------------------------------------------------------------------------
    // Scan start
    // ------------------------------------------------------------------------

    // The sorters can take a new head when they hold none, or when they hold
    // one and the shadow lists are free, because that head's copy can then
    // not be held back.
    assign sorters_can_take = (uncopied_count == 2'd0) || ((uncopied_count == 2'd1) && !shadow_busy);

    assign scan_half             = scan_number[3];
    assign scan_length_minus_one = scan_half ? slot_length_minus_one[21:11] : slot_length_minus_one[10:0];
    assign scan_last_rank        = (scan_length_minus_one[10:6] != 5'd0) ? 6'd63 : scan_length_minus_one[5:0];

    assign scan_start = build_done
                     && !table_claimed
                     && code_loaded[scan_half]
                     && scan_ready
                     && sorters_can_take;

    always_ff @(posedge clock) begin
        if (reset) begin
            scan_number <= 11'd0;
        end else if (scan_start) begin
            scan_number <= scan_number + 11'd1;
        end
    end

    // A started head holds the build table until the builder lowers build_done
    // in answer to the table copy.
    always_ff @(posedge clock) begin
        if (reset) begin
            table_claimed <= 1'b0;
        end else if (scan_start) begin
            table_claimed <= 1'b1;
        end else if (!build_done) begin
            table_claimed <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Code half release after the eighth scan of a KV head
    // ------------------------------------------------------------------------

    always_ff @(posedge clock) begin
        if (scan_start) begin
            reading_half      <= scan_half;
            reading_group_end <= (scan_number[2:0] == 3'd7);
        end
    end

    always_ff @(posedge clock) begin
        if (reset) begin
            code_release <= 2'b00;
        end else begin
            code_release[0] <= scan_read_last && reading_group_end && !reading_half;
            code_release[1] <= scan_read_last && reading_group_end && reading_half;
        end
    end

    // ------------------------------------------------------------------------
    // Heads waiting for their copy
    // ------------------------------------------------------------------------

    always_ff @(posedge clock) begin
        if (reset) begin
            uncopied_count <= 2'd0;
        end else if (scan_start && !handoff) begin
            uncopied_count <= uncopied_count + 2'd1;
        end else if (handoff && !scan_start) begin
            uncopied_count <= uncopied_count - 2'd1;
        end
    end

    always_ff @(posedge clock) begin
        if (scan_start && ((uncopied_count == 2'd0) || handoff)) begin
            oldest_number    <= scan_number;
            oldest_last_rank <= scan_last_rank;
        end else if (handoff) begin
            oldest_number    <= newest_number;
            oldest_last_rank <= newest_last_rank;
        end
    end

    always_ff @(posedge clock) begin
        if (scan_start) begin
            newest_number    <= scan_number;
            newest_last_rank <= scan_last_rank;
        end
    end

    assign handoff_last_rank  = oldest_last_rank;
    assign handoff_query_head = oldest_number[2:0];
    assign handoff_sequence   = oldest_number[10:3];

    // ------------------------------------------------------------------------
    // Hand-off of the sorters to the shadow lists
    // ------------------------------------------------------------------------

    // The hand-off is registered, so it is decided from the state that the
    // sorters and the merge will have after the coming edge.
    assign sorters_full_next = (sorters_full && !handoff) || candidate_last;
    assign shadow_busy_next  = (shadow_busy && !merge_finish) || handoff;

    always_ff @(posedge clock) begin
        if (reset) begin
            sorters_full <= 1'b0;
        end else begin
            sorters_full <= sorters_full_next;
        end
    end

    always_ff @(posedge clock) begin
        if (reset) begin
            handoff <= 1'b0;
        end else begin
            handoff <= sorters_full_next && !shadow_busy_next;
        end
    end

endmodule
