// =============================================================================
// fill_enable_environment.svh  -  Merge unit inputs and write-stage invariants
// =============================================================================

    // The head sequencer hands off only while the shadow lists are free
    logic formal_started = 1'b0;

    always_ff @(posedge clock) begin
        formal_started <= 1'b1;
    end

    always_comb begin
        if (!formal_started) begin
            assume (reset);
        end
        if (handoff) begin
            assume (!shadow_busy);
        end
    end

    // Write stage against the merge and the fill buffer
    always_comb begin
        if (formal_started) begin
            if (fill_full) begin
                assert (!write_valid);
                assert (write_rank == fill_last_rank);
            end
            if (write_valid && write_last) begin
                assert (write_rank == fill_last_rank);
                assert (!shadow_busy);
            end
            if (write_valid) begin
                assert ((merge_rank == (write_rank + 6'd1)) || (merge_rank == 6'd0));
            end
            if (shadow_busy && !write_valid) begin
                assert (merge_rank == 6'd0);
            end
        end
    end

