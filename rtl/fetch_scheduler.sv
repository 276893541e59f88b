// =============================================================================
// fetch_scheduler.sv  -  Credit-gated fetch requests from the head lists
// =============================================================================

module fetch_scheduler (
    input  logic          clock,
    input  logic          reset,

    input  logic [1:0]    list_full,
    output logic [1:0]    list_release,
    input  logic [1407:0] list_block,
    input  logic [11:0]   list_last_rank,
    input  logic [5:0]    list_query_head,
    input  logic [15:0]   list_sequence,

    input  logic [7:0]    fetch_credit,
    output logic          fetch_valid,
    output logic [31:0]   fetch_data
);

    localparam int ENTRIES      = 64;
    localparam int BANKS        = 8;
    localparam int BANK_CREDITS = 4;

    // List being drained
    logic                draining;
    logic                read_buffer;
    logic [ENTRIES-1:0]  pending;
    logic [6:0]          pending_count;
    logic [10:0]         block       [ENTRIES];
    logic [5:0]          last_rank;
    logic [2:0]          query_head;
    logic [7:0]          sequence_number;

    // Credits
    logic [BANKS-1:0]    credit_in;
    logic [2:0]          credit_count [BANKS];
    logic [BANKS-1:0]    has_credit;

    // Pick
    logic [ENTRIES-1:0]  eligible;
    logic [ENTRIES-1:0]  lower_eligible;
    logic [ENTRIES-1:0]  pick;
    logic                issue;
    logic                issue_last;
    logic [10:0]         pick_block;
    logic [5:0]          pick_rank;
    logic [BANKS-1:0]    pick_bank;

    // Output registers
    logic                valid_register;

    // ------------------------------------------------------------------------
    // Current list
    // ------------------------------------------------------------------------

    for (genvar rank = 0; rank < ENTRIES; rank++) begin : g_block
        assign block[rank] = read_buffer ? list_block[11*(ENTRIES + rank) +: 11] : list_block[11*rank +: 11];
    end

    assign last_rank       = read_buffer ? list_last_rank[11:6]  : list_last_rank[5:0];
    assign query_head      = read_buffer ? list_query_head[5:3]  : list_query_head[2:0];
    assign sequence_number = read_buffer ? list_sequence[15:8]   : list_sequence[7:0];

    always_ff @(posedge clock) begin
        if (reset) begin
            draining <= 1'b0;
        end else if (!draining) begin
            draining <= list_full[read_buffer];
        end else if (issue_last) begin
            draining <= 1'b0;
        end
    end

    always_ff @(posedge clock) begin
        if (reset) begin
            read_buffer <= 1'b0;
        end else if (issue_last) begin
            read_buffer <= !read_buffer;
        end
    end

    always_ff @(posedge clock) begin
        if (reset) begin
            list_release <= 2'b00;
        end else begin
            list_release[0] <= issue_last && !read_buffer;
            list_release[1] <= issue_last && read_buffer;
        end
    end

    always_ff @(posedge clock) begin
        if (!draining) begin
            for (int rank = 0; rank < ENTRIES; rank++) begin
                pending[rank] <= (rank[5:0] <= last_rank);
            end
            pending_count <= {1'b0, last_rank} + 7'd1;
        end else if (issue) begin
            pending       <= pending & ~pick;
            pending_count <= pending_count - 7'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Pick the lowest rank whose bank has a credit
    // ------------------------------------------------------------------------

    for (genvar bank = 0; bank < BANKS; bank++) begin : g_has_credit
        assign has_credit[bank] = (credit_count[bank] != 3'd0);
    end

    for (genvar rank = 0; rank < ENTRIES; rank++) begin : g_eligible
        assign eligible[rank] = pending[rank] && has_credit[block[rank][2:0]];
    end

    assign lower_eligible[0] = 1'b0;

    for (genvar rank = 1; rank < ENTRIES; rank++) begin : g_lower
        assign lower_eligible[rank] = lower_eligible[rank-1] || eligible[rank-1];
    end

    assign pick       = eligible & ~lower_eligible;
    assign issue      = draining && (eligible != '0);
    assign issue_last = issue && (pending_count == 7'd1);

    always_comb begin
        pick_block = 11'd0;
        pick_rank  = 6'd0;
        for (int rank = 0; rank < ENTRIES; rank++) begin
            pick_block = pick_block | ({11{pick[rank]}} & block[rank]);
            pick_rank  = pick_rank | ({6{pick[rank]}} & rank[5:0]);
        end
    end

    for (genvar bank = 0; bank < BANKS; bank++) begin : g_pick_bank
        assign pick_bank[bank] = issue && (pick_block[2:0] == bank[2:0]);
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

    for (genvar bank = 0; bank < BANKS; bank++) begin : g_credit
        always_ff @(posedge clock) begin
            if (reset) begin
                credit_count[bank] <= 3'(BANK_CREDITS);
            end else if (pick_bank[bank] && !credit_in[bank]) begin
                credit_count[bank] <= credit_count[bank] - 3'd1;
            end else if (!pick_bank[bank] && credit_in[bank] && (credit_count[bank] != 3'(BANK_CREDITS))) begin
                credit_count[bank] <= credit_count[bank] + 3'd1;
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
            fetch_data <= {issue_last, 3'b000, sequence_number, pick_rank, query_head, pick_block};
        end
    end

    // A request issued on the edge at which the reset asserts is dropped
    assign fetch_valid = valid_register && !reset;

endmodule
