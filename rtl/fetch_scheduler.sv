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

    // List state
    typedef enum logic [1:0] {
        IDLE,
        START,
        ADVANCE,
        DRAIN
    } list_state_t;

    list_state_t             list_state;
    logic [6:0]              pending_count;
    logic [10:0]             block         [ENTRIES];
    logic [ENTRIES-1:0]      in_list;

    // Per bank: the two best pending ranks and the one after them
    logic [ENTRIES-1:0]      member        [BANKS];
    logic [BANKS-1:0]        first_valid;
    logic [5:0]              first_rank    [BANKS];
    logic [BANKS-1:0]        second_valid;
    logic [5:0]              second_rank   [BANKS];
    logic [BANKS-1:0]        next_valid;
    logic [5:0]              next_rank     [BANKS];
    logic [BANKS-1:0]        search_all;
    logic [BANKS-1:0]        advance;

    // Credits
    logic [BANKS-1:0]        credit_in;
    logic [BANK_CREDITS-1:0] credit_level  [BANKS];
    logic [BANKS-1:0]        ready_bank;

    // Pick
    logic [BANKS-1:0]        lower         [BANKS];
    logic [BANKS-1:0]        win;
    logic [ENTRIES-1:0]      first_select  [BANKS];
    logic [ENTRIES-1:0]      pick;
    logic                    issue;
    logic                    issue_last;
    logic [10:0]             pick_block;
    logic [5:0]              pick_rank;

    // Output registers
    logic                    valid_register;

    // ------------------------------------------------------------------------
    // Current list
    // ------------------------------------------------------------------------

    for (genvar rank = 0; rank < ENTRIES; rank++) begin : g_block
        assign block[rank] = list_block[11*rank +: 11];
    end

    // Every list holds rank 0
    assign in_list[0] = 1'b1;

    for (genvar rank = 1; rank < ENTRIES; rank++) begin : g_in_list
        assign in_list[rank] = (rank[5:0] <= list_last_rank);
    end

    // A list is taken in two steps: the first finds each bank's best rank,
    // the second moves it into place and finds the one after it.
    always_ff @(posedge clock) begin
        if (reset) begin
            list_state <= IDLE;
        end else begin
            case (list_state)
                IDLE: begin
                    if (list_full && !list_release) begin
                        list_state <= START;
                    end
                end
                START: begin
                    list_state <= ADVANCE;
                end
                ADVANCE: begin
                    list_state <= DRAIN;
                end
                default: begin
                    if (issue_last) begin
                        list_state <= IDLE;
                    end
                end
            endcase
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
        if (list_state == START) begin
            pending_count <= {1'b0, list_last_rank} + 7'd1;
        end else if (issue) begin
            pending_count <= pending_count - 7'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Per-bank queues
    // ------------------------------------------------------------------------

    // Requests to one bank leave in rank order, so each bank only needs its
    // best pending rank and the next two. The search for the rank after the
    // second one starts from registers, which keeps it out of the loop that
    // runs from the credit counters through the pick.
    for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
        logic [ENTRIES-1:0] later;
        logic [ENTRIES-1:0] candidate;
        logic [ENTRIES-1:0] earlier;
        logic [ENTRIES-1:0] found;
        logic [GROUPS-1:0]  group_any;

        for (genvar rank = 0; rank < ENTRIES; rank++) begin : g_member
            assign member[bank][rank] = in_list[rank] && (block[rank][2:0] == bank[2:0]);
        end

        // At the start every member counts, later only those after the
        // second. Each bank keeps its own copy of the start step to split
        // its fanout, loaded only when the bank has members so that the
        // copies stay distinct registers.
        always_ff @(posedge clock) begin
            if (reset) begin
                search_all[bank] <= 1'b0;
            end else begin
                search_all[bank] <= (list_state == IDLE) && list_full && !list_release && (|member[bank]);
            end
        end

        assign later[0] = search_all[bank];

        for (genvar rank = 1; rank < ENTRIES; rank++) begin : g_later
            assign later[rank] = search_all[bank] || (second_valid[bank] && (rank[5:0] > second_rank[bank]));
        end

        assign candidate = member[bank] & later;

        // Find-first in two levels of eight
        for (genvar group = 0; group < GROUPS; group++) begin : g_group
            assign group_any[group] = |candidate[GROUP_SIZE*group +: GROUP_SIZE];
        end

        for (genvar rank = 0; rank < ENTRIES; rank++) begin : g_earlier
            localparam int GROUP = rank / GROUP_SIZE;
            localparam int FIRST = GROUP * GROUP_SIZE;
            logic earlier_group;
            logic earlier_slot;

            if (GROUP == 0) begin : g_first_group
                assign earlier_group = 1'b0;
            end else begin : g_later_group
                assign earlier_group = |group_any[GROUP-1:0];
            end

            if (rank == FIRST) begin : g_first_slot
                assign earlier_slot = 1'b0;
            end else begin : g_later_slot
                assign earlier_slot = |candidate[rank-1:FIRST];
            end

            assign earlier[rank] = earlier_group || earlier_slot;
        end

        assign found            = candidate & ~earlier;
        assign next_valid[bank] = |group_any;

        for (genvar bit_index = 0; bit_index < 6; bit_index++) begin : g_encode
            logic [ENTRIES-1:0] column;

            for (genvar rank = 0; rank < ENTRIES; rank++) begin : g_column
                assign column[rank] = rank[bit_index];
            end

            assign next_rank[bank][bit_index] = |(found & column);
        end

        assign advance[bank] = (list_state == ADVANCE) || win[bank];

        always_ff @(posedge clock) begin
            if (reset) begin
                first_valid[bank]  <= 1'b0;
                second_valid[bank] <= 1'b0;
            end else if (list_state == START) begin
                first_valid[bank]  <= 1'b0;
                second_valid[bank] <= next_valid[bank];
            end else if (advance[bank]) begin
                first_valid[bank]  <= second_valid[bank];
                second_valid[bank] <= next_valid[bank];
            end
        end

        always_ff @(posedge clock) begin
            if (list_state == START) begin
                second_rank[bank] <= next_rank[bank];
            end else if (advance[bank]) begin
                first_rank[bank]  <= second_rank[bank];
                second_rank[bank] <= next_rank[bank];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Pick the best rank among the banks with a credit
    // ------------------------------------------------------------------------

    for (genvar bank = 0; bank < BANKS; bank++) begin : g_ready
        assign ready_bank[bank] = first_valid[bank] && credit_level[bank][0];
    end

    // The order of the banks' best ranks is kept in registers, so the pick
    // is a few gates after the credits. Bit other of lower[bank] is set when
    // bank other holds the better best rank. Ranks of different banks never
    // tie. When all banks advance the order is rebuilt from the second
    // ranks, and when one bank issues only its row and column change.
    for (genvar bank = 0; bank < BANKS; bank++) begin : g_order
        for (genvar other = 0; other < BANKS; other++) begin : g_other
            if (other == bank) begin : g_self
                assign lower[bank][other] = 1'b0;
            end else begin : g_pair
                logic rebuilt;
                logic other_first_lower;
                logic bank_first_lower;
                logic other_lower;

                if (other < bank) begin : g_compare
                    assign rebuilt = (second_rank[other] < second_rank[bank]);
                end else begin : g_mirror
                    assign rebuilt = !(second_rank[bank] < second_rank[other]);
                end

                assign other_first_lower = (first_rank[other] < second_rank[bank]);
                assign bank_first_lower  = (first_rank[bank] < second_rank[other]);

                always_ff @(posedge clock) begin
                    if (list_state == ADVANCE) begin
                        other_lower <= rebuilt;
                    end else if (win[bank]) begin
                        other_lower <= other_first_lower;
                    end else if (win[other]) begin
                        other_lower <= !bank_first_lower;
                    end
                end

                assign lower[bank][other] = other_lower;
            end
        end
    end

    for (genvar bank = 0; bank < BANKS; bank++) begin : g_win
        assign win[bank] = (list_state == DRAIN) && ready_bank[bank] && !(|(ready_bank & lower[bank]));
    end

    assign issue      = |win;
    assign issue_last = issue && (pending_count == 7'd1);

    // Request fields as one-hot reductions
    for (genvar bank = 0; bank < BANKS; bank++) begin : g_first_select
        assign first_select[bank] = ENTRIES'(1) << first_rank[bank];
    end

    for (genvar rank = 0; rank < ENTRIES; rank++) begin : g_pick
        logic [BANKS-1:0] holder;

        for (genvar bank = 0; bank < BANKS; bank++) begin : g_holder
            assign holder[bank] = first_select[bank][rank];
        end

        assign pick[rank] = |(win & holder);
    end

    // The bank bits of the block are the winning bank itself
    for (genvar bit_index = 0; bit_index < 3; bit_index++) begin : g_pick_bank
        logic [BANKS-1:0] column;

        for (genvar bank = 0; bank < BANKS; bank++) begin : g_column
            assign column[bank] = bank[bit_index];
        end

        assign pick_block[bit_index] = |(win & column);
    end

    for (genvar bit_index = 3; bit_index < 11; bit_index++) begin : g_pick_block
        logic [ENTRIES-1:0] column;

        for (genvar rank = 0; rank < ENTRIES; rank++) begin : g_column
            assign column[rank] = block[rank][bit_index];
        end

        assign pick_block[bit_index] = |(pick & column);
    end

    for (genvar bit_index = 0; bit_index < 6; bit_index++) begin : g_pick_rank
        logic [BANKS-1:0] column;

        for (genvar bank = 0; bank < BANKS; bank++) begin : g_column
            assign column[bank] = first_rank[bank][bit_index];
        end

        assign pick_rank[bit_index] = |(win & column);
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
            end else if (win[bank] && !credit_in[bank]) begin
                credit_level[bank] <= {1'b0, credit_level[bank][BANK_CREDITS-1:1]};
            end else if (!win[bank] && credit_in[bank]) begin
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
