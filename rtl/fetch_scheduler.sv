// =============================================================================
// fetch_scheduler.sv  -  Credit-gated fetch requests from the head lists
// =============================================================================

module fetch_scheduler (
    input  logic          clock,
    input  logic          reset,

    input  logic          list_full,
    output logic          list_release,
    input  logic [703:0]  list_block,
    input  logic [5:0]    list_last_rank,
    input  logic [2:0]    list_query_head,
    input  logic [7:0]    list_sequence,

    input  logic [7:0]    fetch_credit,
    output logic          fetch_valid,
    output logic [31:0]   fetch_data
);

    localparam int ENTRIES      = 64;
    localparam int BANKS        = 8;
    localparam int BANK_CREDITS = 4;
    localparam int GROUP_SIZE   = 8;
    localparam int GROUPS       = ENTRIES / GROUP_SIZE;

    // List being drained
    logic                    draining;
    logic [ENTRIES-1:0]      pending;
    logic [6:0]              pending_count;
    logic [10:0]             block        [ENTRIES];

    // Credits
    logic [BANKS-1:0]        credit_in;
    logic [BANK_CREDITS-1:0] credit_level [BANKS];
    logic [BANKS-1:0]        has_credit;

    // Pick
    logic [ENTRIES-1:0]      eligible;
    logic [GROUPS-1:0]       group_eligible;
    logic [GROUPS-1:0]       lower_group;
    logic [ENTRIES-1:0]      lower_eligible;
    logic [ENTRIES-1:0]      pick;
    logic                    issue;
    logic                    issue_last;
    logic [10:0]             pick_block;
    logic [5:0]              pick_rank;
    logic [BANKS-1:0]        pick_bank;

    // Output registers
    logic                    valid_register;

    // ------------------------------------------------------------------------
    // Current list
    // ------------------------------------------------------------------------

    for (genvar rank = 0; rank < ENTRIES; rank++) begin : g_block
        assign block[rank] = list_block[11*rank +: 11];
    end

    always_ff @(posedge clock) begin
        if (reset) begin
            draining <= 1'b0;
        end else if (!draining) begin
            draining <= list_full && !list_release;
        end else if (issue_last) begin
            draining <= 1'b0;
        end
    end

    always_ff @(posedge clock) begin
        if (reset) begin
            list_release <= 1'b0;
        end else begin
            list_release <= issue_last;
        end
    end

    always_ff @(posedge clock) begin
        if (!draining) begin
            for (int rank = 0; rank < ENTRIES; rank++) begin
                pending[rank] <= (rank[5:0] <= list_last_rank);
            end
            pending_count <= {1'b0, list_last_rank} + 7'd1;
        end else if (issue) begin
            pending       <= pending & ~pick;
            pending_count <= pending_count - 7'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Pick the lowest rank whose bank has a credit
    // ------------------------------------------------------------------------

    for (genvar bank = 0; bank < BANKS; bank++) begin : g_has_credit
        assign has_credit[bank] = credit_level[bank][0];
    end

    // The bank decode is static during a list, so the credits enter
    // through one AND-OR level
    for (genvar rank = 0; rank < ENTRIES; rank++) begin : g_eligible
        logic [BANKS-1:0] bank_select;

        for (genvar bank = 0; bank < BANKS; bank++) begin : g_decode
            assign bank_select[bank] = (block[rank][2:0] == bank[2:0]);
        end

        assign eligible[rank] = pending[rank] && (|(bank_select & has_credit));
    end

    // Two-level find-first, eight groups of eight ranks, to keep the pick
    // in logarithmic depth
    for (genvar group = 0; group < GROUPS; group++) begin : g_group_any
        assign group_eligible[group] = |eligible[GROUP_SIZE*group +: GROUP_SIZE];
    end

    assign lower_group[0] = 1'b0;

    for (genvar group = 1; group < GROUPS; group++) begin : g_lower_group
        assign lower_group[group] = |group_eligible[group-1:0];
    end

    for (genvar rank = 0; rank < ENTRIES; rank++) begin : g_lower
        localparam int GROUP = rank / GROUP_SIZE;
        localparam int FIRST = GROUP * GROUP_SIZE;

        if (rank == FIRST) begin : g_first
            assign lower_eligible[rank] = lower_group[GROUP];
        end else begin : g_other
            assign lower_eligible[rank] = lower_group[GROUP] || (|eligible[rank-1:FIRST]);
        end
    end

    assign pick       = eligible & ~lower_eligible;
    assign issue      = draining && (group_eligible != '0);
    assign issue_last = issue && (pending_count == 7'd1);

    // One-hot select as reductions, which map to balanced trees
    for (genvar bit_index = 0; bit_index < 11; bit_index++) begin : g_pick_block
        logic [ENTRIES-1:0] column;

        for (genvar rank = 0; rank < ENTRIES; rank++) begin : g_column
            assign column[rank] = block[rank][bit_index];
        end

        assign pick_block[bit_index] = |(pick & column);
    end

    for (genvar bit_index = 0; bit_index < 6; bit_index++) begin : g_pick_rank
        logic [ENTRIES-1:0] column;

        for (genvar rank = 0; rank < ENTRIES; rank++) begin : g_column
            assign column[rank] = rank[bit_index];
        end

        assign pick_rank[bit_index] = |(pick & column);
    end

    for (genvar bank = 0; bank < BANKS; bank++) begin : g_pick_bank
        logic [ENTRIES-1:0] column;

        for (genvar rank = 0; rank < ENTRIES; rank++) begin : g_column
            assign column[rank] = (block[rank][2:0] == bank[2:0]);
        end

        assign pick_bank[bank] = draining && (|(pick & column));
    end

    // ------------------------------------------------------------------------
    // Credit counters
    // ------------------------------------------------------------------------

    always_ff @(posedge clock) begin
        if (reset) begin
            credit_in <= '0;
        end else begin
            credit_in <= fetch_credit;
        end
    end

    // Each counter is a thermometer code, bit k set while more than k
    // credits are held, so the pick reads bit 0 straight from a flop.
    for (genvar bank = 0; bank < BANKS; bank++) begin : g_credit
        always_ff @(posedge clock) begin
            if (reset) begin
                credit_level[bank] <= '1;
            end else if (pick_bank[bank] && !credit_in[bank]) begin
                credit_level[bank] <= {1'b0, credit_level[bank][BANK_CREDITS-1:1]};
            end else if (!pick_bank[bank] && credit_in[bank]) begin
                credit_level[bank] <= {credit_level[bank][BANK_CREDITS-2:0], 1'b1};
            end
        end
    end

    // ------------------------------------------------------------------------
    // Request port
    // ------------------------------------------------------------------------

    always_ff @(posedge clock) begin
        if (reset) begin
            valid_register <= 1'b0;
        end else begin
            valid_register <= issue;
        end
    end

    always_ff @(posedge clock) begin
        if (issue) begin
            fetch_data <= {issue_last, 3'b000, list_sequence, pick_rank, list_query_head, pick_block};
        end
    end

    // A request issued on the edge at which the reset asserts is dropped
    assign fetch_valid = valid_register && !reset;

endmodule
