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

    // Rank masks by comparison, bit by bit as the design searches
    function automatic logic [63:0] from_rank(logic [5:0] start);
        logic [63:0] mask;
        for (int r = 0; r < 64; r++) begin
            mask[r] = (r >= int'(start));
        end
        return mask;
    endfunction

    function automatic logic [63:0] after_rank(logic [5:0] start);
        logic [63:0] mask;
        for (int r = 0; r < 64; r++) begin
            mask[r] = (r > int'(start));
        end
        return mask;
    endfunction

    // Count as a balanced tree, so that removing one rank changes only the
    // sums on its path
    function automatic logic [6:0] count(logic [63:0] set);
        logic [6:0] sum [64];
        for (int r = 0; r < 64; r++) begin
            sum[r] = {6'd0, set[r]};
        end
        for (int width = 32; width >= 1; width = width / 2) begin
            for (int r = 0; r < width; r++) begin
                sum[r] = sum[2 * r] + sum[2 * r + 1];
            end
        end
        return sum[0];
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

    localparam int INVARIANTS = 10;

    logic [INVARIANTS-1:0] invariant;

    always_comb begin
        invariant = '1;

        // No bank holds a request outside DRAIN
        if (list_state != DRAIN) begin
            invariant[0] = (first_valid == '0);
        end

        if (list_state != IDLE) begin
            invariant[1] = list_full && !list_release;
        end

        if (list_state == START) begin
            for (int b = 0; b < BANKS; b++) begin
                invariant[2] &= (search_all[b] == (|member[b]));
            end
        end

        if (list_state == ADVANCE) begin
            invariant[3] = (pending_count == ({1'b0, list_last_rank} + 7'd1));
            for (int b = 0; b < BANKS; b++) begin
                invariant[4] &= !search_all[b];
                invariant[4] &= (second_valid[b] == (|member[b]));
                if (second_valid[b]) begin
                    invariant[4] &= member[b][second_rank[b]];
                    invariant[4] &= ((member[b] & ~from_rank(second_rank[b])) == 64'd0);
                end
            end
        end

        if (list_state == DRAIN) begin
            invariant[5] = (pending_count == count(formal_all));
            for (int b = 0; b < BANKS; b++) begin
                invariant[6] &= !search_all[b];
                if (first_valid[b]) begin
                    invariant[6] &= member[b][first_rank[b]];
                end
                invariant[7] &= (second_valid[b] == (first_valid[b] && ((member[b] & after_rank(first_rank[b])) != 64'd0)));
                if (second_valid[b]) begin
                    invariant[8] &= member[b][second_rank[b]];
                    invariant[8] &= (second_rank[b] > first_rank[b]);
                    invariant[8] &= ((member[b] & after_rank(first_rank[b]) & ~from_rank(second_rank[b])) == 64'd0);
                end
                for (int o = 0; o < BANKS; o++) begin
                    if (o != b && first_valid[b] && first_valid[o]) begin
                        invariant[9] &= (lower[b][o] == (first_rank[o] < first_rank[b]));
                    end
                end
            end
        end
    end

    // Every invariant held at the previous edge, and one of them is proved
    // at a time. Together the tasks make one induction over all of them.
    logic [INVARIANTS-1:0] previous_invariant = '1;

    always_ff @(posedge clock) begin
        previous_invariant <= invariant | {INVARIANTS{!formal_started}};
    end

    always_comb begin
        if (formal_started) begin
            assume (&previous_invariant);
            assert (invariant[`INVARIANT]);
        end
    end
