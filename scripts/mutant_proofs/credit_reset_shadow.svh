// =============================================================================
// credit_reset_shadow.svh  -  Mutant credit counter of bank 0 beside the original
// =============================================================================

    // -------------------------------------------------------------------------
    // Reset as specified
    // -------------------------------------------------------------------------

    // The internal reset is high at three edges at least. Only two are
    // assumed, which covers every longer reset.
    logic       formal_started = 1'b0;
    logic [1:0] reset_edges    = 2'd0;

    always_ff @(posedge clock) begin
        formal_started <= 1'b1;
        if (!reset) begin
            reset_edges <= 2'd0;
        end else if (reset_edges != 2'd3) begin
            reset_edges <= reset_edges + 2'd1;
        end
    end

    always_comb begin
        if (!formal_started) begin
            assume (reset);
        end
        if (reset_edges == 2'd1) begin
            assume (reset);
        end
    end

    // -------------------------------------------------------------------------
    // Mutant counter, whose credit return is not held off by the reset
    // -------------------------------------------------------------------------

    logic [BANK_CREDITS-1:0] mutant_level;

    always_ff @(posedge clock) begin
        if (!win[0] && credit_in[0]) begin
            mutant_level <= {mutant_level[BANK_CREDITS-2:0], 1'b1};
        end else if (reset) begin
            mutant_level <= '1;
        end else if (win[0] && !credit_in[0]) begin
            mutant_level <= {1'b0, mutant_level[BANK_CREDITS-1:1]};
        end
    end

    // -------------------------------------------------------------------------
    // Invariants
    // -------------------------------------------------------------------------

    // The counters differ only in the cycle after the first reset edge, when
    // bank 0 holds no request, so the pick reads the same under either.
    always_comb begin
        if (formal_started) begin
            if (credit_in != '0) begin
                assert (reset_edges == 2'd0);
            end
            if (mutant_level != credit_level[0]) begin
                assert (reset_edges == 2'd1);
                assert (!credit_in[0]);
                assert (!first_valid[0]);
            end
            assert ((first_valid[0] && mutant_level[0]) == ready_bank[0]);
        end
    end
