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

    function automatic logic [6:0] count_group(logic [7:0] set);
        logic [6:0] sum;
        sum = 7'd0;
        for (int r = 0; r < 8; r++) begin
            sum = sum + {6'd0, set[r]};
        end
        return sum;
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
    // Shadow of the ranks still to issue
    // -------------------------------------------------------------------------

    // The whole list is pending when the drain starts, and each issue takes
    // out the rank that it sends. Counts per group of eight ranks split the
    // pending count into sums of which one term changes per issue. They are
    // seven bits wide, so the sum of the eight falls by one at every issue
    // without a bound on the group that issues.
    logic [63:0] formal_remaining;
    logic [6:0]  formal_group_count [8];

    always_ff @(posedge clock) begin
        if (list_state == ADVANCE) begin
            formal_remaining <= in_list;
            for (int g = 0; g < 8; g++) begin
                formal_group_count[g] <= count_group(in_list[8 * g +: 8]);
            end
        end else if (issue) begin
            formal_remaining[pick_rank] <= 1'b0;
            formal_group_count[pick_rank[5:3]] <= formal_group_count[pick_rank[5:3]] - 7'd1;
        end
    end

    logic [6:0] formal_count_sum;

    always_comb begin
        formal_count_sum = 7'd0;
        for (int g = 0; g < 8; g++) begin
            formal_count_sum = formal_count_sum + formal_group_count[g];
        end
    end

    // -------------------------------------------------------------------------
    // Invariants
    // -------------------------------------------------------------------------

    localparam int INVARIANTS = 16;

    logic [INVARIANTS-1:0] invariant;

    // Issue of bank 7 as the mutant has it, without the DRAIN term
    logic mutant_win;

    assign mutant_win = ready_bank[7] && !(|(ready_bank & lower[7]));

    always_comb begin
        invariant = '1;

        // No bank holds a request outside DRAIN, so the mutant issues as
        // the design does
        if (list_state != DRAIN) begin
            invariant[0] = (first_valid == '0);
        end
        invariant[0] &= (mutant_win == win[7]);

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
                for (int o = 0; o < BANKS; o++) begin
                    if (o != b && second_valid[b] && second_valid[o]) begin
                        invariant[15] &= (second_rank[o] != second_rank[b]);
                    end
                end
            end
        end

        if (list_state == DRAIN) begin

            // Pending count
            invariant[5] = (pending_count == formal_count_sum);
            for (int g = 0; g < 8; g++) begin
                invariant[10] &= (formal_group_count[g] == count_group(formal_remaining[8 * g +: 8]));
            end
            invariant[11] = (formal_remaining == formal_all);

            // One winner at most
            invariant[13] = ((win & (win - 8'd1)) == 8'd0);

            // Bank queues and their order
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
                        invariant[12] &= (first_rank[o] != first_rank[b]);
                    end
                    if (o != b && second_valid[b] && first_valid[o]) begin
                        invariant[14] &= (first_rank[o] != second_rank[b]);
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

    // Invariant 9 is proved in parts, by what the edge before did: an
    // issue of one bank, the advance of all banks, or neither.
    logic             previous_advance = 1'b0;
    logic [BANKS-1:0] previous_win     = '0;

    always_ff @(posedge clock) begin
        previous_advance <= (list_state == ADVANCE);
        previous_win     <= win;
    end

    logic in_part;

`ifdef PART
    if (`PART < BANKS) begin : g_part_issue
        assign in_part = previous_win[`PART];
    end else if (`PART == BANKS) begin : g_part_advance
        assign in_part = previous_advance;
    end else begin : g_part_hold
        assign in_part = !previous_advance && (previous_win == '0);
    end
`else
    assign in_part = 1'b1;
`endif

    always_comb begin
        if (formal_started) begin
            assume (&previous_invariant);
            if (in_part) begin
                assert (invariant[`INVARIANT]);
            end
        end
    end
