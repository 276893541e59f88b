// =============================================================================
// drain_state_invariants.svh  -  Fetch scheduler invariants, issue only in DRAIN
// =============================================================================

    // -------------------------------------------------------------------------
    // Merge unit behaviour at the list port
    // -------------------------------------------------------------------------

    // The drain buffer and its length load only while list_full is low, and
    // list_full falls only after a release or a reset.
    logic          formal_started     = 1'b0;
    logic          previous_full      = 1'b0;
    logic          previous_release   = 1'b0;
    logic          previous_reset     = 1'b0;
    logic [703:0]  previous_block     = '0;
    logic [5:0]    previous_last_rank = '0;

    always_ff @(posedge clock) begin
        formal_started     <= 1'b1;
        previous_full      <= list_full;
        previous_release   <= list_release;
        previous_reset     <= reset;
        previous_block     <= list_block;
        previous_last_rank <= list_last_rank;
    end

    always_comb begin
        if (!formal_started) begin
            assume (reset);
        end
        if (formal_started && previous_full) begin
            assume (list_block == previous_block);
            assume (list_last_rank == previous_last_rank);
        end
        if (formal_started && previous_full && !list_full) begin
            assume (previous_release || previous_reset);
        end
    end

    // -------------------------------------------------------------------------
    // Pending requests per bank
    // -------------------------------------------------------------------------

    function automatic logic [63:0] from_rank(logic [5:0] start);
        return ~((64'd1 << start) - 64'd1);
    endfunction

    function automatic logic [6:0] count(logic [63:0] set);
        logic [6:0] total;
        total = 7'd0;
        for (int r = 0; r < 64; r++) begin
            total = total + {6'd0, set[r]};
        end
        return total;
    endfunction

    function automatic logic [5:0] lowest(logic [63:0] set);
        logic [5:0] found;
        found = 6'd0;
        for (int r = 63; r >= 0; r--) begin
            if (set[r]) begin
                found = 6'(r);
            end
        end
        return found;
    endfunction

    // A bank's pending requests are its members from its first rank on
    logic [63:0] formal_pending [BANKS];
    logic [63:0] formal_all;

    always_comb begin
        formal_all = 64'd0;
        for (int b = 0; b < BANKS; b++) begin
            formal_pending[b] = first_valid[b] ? (member[b] & from_rank(first_rank[b])) : 64'd0;
            formal_all        = formal_all | formal_pending[b];
        end
    end

    // -------------------------------------------------------------------------
    // Invariants
    // -------------------------------------------------------------------------

    always_comb begin
        if (formal_started) begin

            // No bank holds a request outside DRAIN
            if (list_state != DRAIN) begin
                assert (first_valid == '0);
            end

            if (list_state != IDLE) begin
                assert (list_full);
                assert (!list_release);
            end

            if (list_state == START) begin
                for (int b = 0; b < BANKS; b++) begin
                    assert (search_all[b] == (|member[b]));
                end
            end

            if (list_state == ADVANCE) begin
                assert (pending_count == ({1'b0, list_last_rank} + 7'd1));
                for (int b = 0; b < BANKS; b++) begin
                    assert (!search_all[b]);
                    assert (second_valid[b] == (|member[b]));
                    if (second_valid[b]) begin
                        assert (second_rank[b] == lowest(member[b]));
                    end
                end
            end

            if (list_state == DRAIN) begin
                assert (pending_count == count(formal_all));
                for (int b = 0; b < BANKS; b++) begin
                    assert (!search_all[b]);
                    if (first_valid[b]) begin
                        assert (member[b][first_rank[b]]);
                    end
                    assert (second_valid[b] == (first_valid[b] && ((member[b] & from_rank(first_rank[b]) & ~(64'd1 << first_rank[b])) != 64'd0)));
                    if (second_valid[b]) begin
                        assert (second_rank[b] == lowest(member[b] & from_rank(first_rank[b]) & ~(64'd1 << first_rank[b])));
                    end
                    for (int o = 0; o < BANKS; o++) begin
                        if (o != b && first_valid[b] && first_valid[o]) begin
                            assert (lower[b][o] == (first_rank[o] < first_rank[b]));
                        end
                    end
                end
            end
        end
    end
