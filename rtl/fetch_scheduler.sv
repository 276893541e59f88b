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
    logic [GROUPS-1:0]       group_any;
    logic [GROUPS-1:0]       group_pick;
    logic [ENTRIES-1:0]      group_first;
    logic [10:0]             group_block  [GROUPS];
    logic [2:0]              group_offset [GROUPS];
    logic [BANKS-1:0]        group_bank   [GROUPS];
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

    // Two-level pick over eight groups of eight ranks. Each group finds and
    // selects its own first eligible rank while the groups are ranked, so
    // only an 8:1 select follows the group ranking.
    for (genvar group = 0; group < GROUPS; group++) begin : g_group
        logic [GROUP_SIZE-1:0] group_eligible;
        logic [GROUP_SIZE-1:0] first;
        logic [10:0]           first_block;
        logic [2:0]            first_offset;
        logic [BANKS-1:0]      first_bank;

        assign group_eligible = eligible[GROUP_SIZE*group +: GROUP_SIZE];
        assign group_any[group] = |group_eligible;

        assign first[0] = group_eligible[0];

        for (genvar slot = 1; slot < GROUP_SIZE; slot++) begin : g_first
            assign first[slot] = group_eligible[slot] && !(|group_eligible[slot-1:0]);
        end

        for (genvar bit_index = 0; bit_index < 11; bit_index++) begin : g_first_block
            logic [GROUP_SIZE-1:0] column;

            for (genvar slot = 0; slot < GROUP_SIZE; slot++) begin : g_column
                assign column[slot] = block[GROUP_SIZE*group + slot][bit_index];
            end

            assign first_block[bit_index] = |(first & column);
        end

        for (genvar bit_index = 0; bit_index < 3; bit_index++) begin : g_first_offset
            logic [GROUP_SIZE-1:0] column;

            for (genvar slot = 0; slot < GROUP_SIZE; slot++) begin : g_column
                assign column[slot] = slot[bit_index];
            end

            assign first_offset[bit_index] = |(first & column);
        end

        for (genvar bank = 0; bank < BANKS; bank++) begin : g_first_bank
            logic [GROUP_SIZE-1:0] column;

            for (genvar slot = 0; slot < GROUP_SIZE; slot++) begin : g_column
                assign column[slot] = (block[GROUP_SIZE*group + slot][2:0] == bank[2:0]);
            end

            assign first_bank[bank] = |(first & column);
        end

        assign group_first[GROUP_SIZE*group +: GROUP_SIZE] = first;
        assign group_block[group]                          = first_block;
        assign group_offset[group]                         = first_offset;
        assign group_bank[group]                           = first_bank;
    end

    assign group_pick[0] = group_any[0];

    for (genvar group = 1; group < GROUPS; group++) begin : g_group_pick
        assign group_pick[group] = group_any[group] && !(|group_any[group-1:0]);
    end

    for (genvar rank = 0; rank < ENTRIES; rank++) begin : g_pick
        assign pick[rank] = group_first[rank] && group_pick[rank / GROUP_SIZE];
    end

    assign issue      = draining && (group_any != '0);
    assign issue_last = issue && (pending_count == 7'd1);

    // Final 8:1 selects as reductions, which map to balanced trees
    for (genvar bit_index = 0; bit_index < 11; bit_index++) begin : g_pick_block
        logic [GROUPS-1:0] column;

        for (genvar group = 0; group < GROUPS; group++) begin : g_column
            assign column[group] = group_block[group][bit_index];
        end

        assign pick_block[bit_index] = |(group_pick & column);
    end

    for (genvar bit_index = 0; bit_index < 3; bit_index++) begin : g_pick_rank
        logic [GROUPS-1:0] offset_column;
        logic [GROUPS-1:0] group_column;

        for (genvar group = 0; group < GROUPS; group++) begin : g_column
            assign offset_column[group] = group_offset[group][bit_index];
            assign group_column[group]  = group[bit_index];
        end

        assign pick_rank[bit_index]     = |(group_pick & offset_column);
        assign pick_rank[bit_index + 3] = |(group_pick & group_column);
    end

    for (genvar bank = 0; bank < BANKS; bank++) begin : g_pick_bank
        logic [GROUPS-1:0] column;

        for (genvar group = 0; group < GROUPS; group++) begin : g_column
            assign column[group] = group_bank[group][bank];
        end

        assign pick_bank[bank] = draining && (|(group_pick & column));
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
