// =============================================================================
// lut_builder.sv  -  Query buffer and MAC pipeline that builds the LUT
// =============================================================================

module lut_builder #(
    parameter int MAC_LANES = 16
) (
    input  logic         clock,
    input  logic         reset,

    input  logic [255:0] query_data,
    input  logic         query_valid,
    output logic         query_ready,

    input  logic [1:0]   codebook_loaded,
    output logic [1:0]   codebook_release,
    output logic         codebook_read_enable,
    output logic         codebook_read_half,
    output logic [6:0]   codebook_read_address,
    input  logic [127:0] codebook_read_data,

    input  logic [255:0] slot_bias,
    input  logic [63:0]  slot_shift,

    output logic         table_write_enable,
    output logic [6:0]   table_write_index,
    output logic [7:0]   table_write_data,
    output logic         build_done,
    input  logic         table_copy,

    input  logic         test_enable
);

    localparam int PASSES      = 16 / MAC_LANES;
    localparam int LANE_BITS   = 8 * MAC_LANES;
    localparam int GROUP_LANES = MAC_LANES / 4;
    localparam int LAST_HEAD   = 7;

    // =========================================================================
    // Query port and buffer
    // =========================================================================

    logic [255:0]  in_data;
    logic          in_valid;
    logic          in_ready;
    logic          ready;
    logic          accepted;
    logic          taken;
    logic [2:0]    beat_count;
    logic [2:0]    beats_held;
    logic          query_full;
    logic          query_consumed;
    logic [1023:0] query_buffer;
    logic [2:0]    query_head;
    logic          query_half;

    always_ff @(posedge clock) begin
        in_data <= query_data;
    end

    always_ff @(posedge clock) begin
        if (reset) begin
            in_valid <= 1'b0;
            in_ready <= 1'b0;
        end else begin
            in_valid <= query_valid;
            in_ready <= query_ready;
        end
    end

    assign query_ready = ready && !reset;
    assign accepted    = in_valid && in_ready;
    assign query_full  = beat_count[2];

    // After this edge the buffer holds the beats held and the one accepted
    // from the input register, and the input register holds the beat taken
    // at the port now. Ready stays high while one more beat fits.
    assign beats_held = query_consumed ? 3'd0 : beat_count;
    assign taken      = query_valid && query_ready;

    always_ff @(posedge clock) begin
        if (reset) begin
            ready <= 1'b1;
        end else begin
            ready <= (4'(beats_held) + 4'(accepted) + 4'(taken)) <= 4'd3;
        end
    end

    always_ff @(posedge clock) begin
        if (reset) begin
            beat_count <= '0;
        end else if (query_consumed) begin
            beat_count <= '0;
        end else if (accepted) begin
            beat_count <= beat_count + 3'd1;
        end
    end

    for (genvar beat = 0; beat < 4; beat++) begin : g_buffer
        logic         beat_clock;
        logic [255:0] beat_data;

        clock_gate u_beat_gate (
            .clock       (clock),
            .enable      (accepted && (beat_count[1:0] == beat[1:0])),
            .test_enable (test_enable),
            .gated_clock (beat_clock)
        );

        always_ff @(posedge beat_clock) begin
            beat_data <= in_data;
        end

        assign query_buffer[256*beat +: 256] = beat_data;
    end

    // Query numbering, head n mod 8 of KV head n / 8
    always_ff @(posedge clock) begin
        if (reset) begin
            query_head <= '0;
            query_half <= 1'b0;
        end else if (query_consumed) begin
            query_head <= query_head + 3'd1;
            if (query_head == 3'(LAST_HEAD)) begin
                query_half <= !query_half;
            end
        end
    end

    // =========================================================================
    // Build control
    // =========================================================================

    logic        building;
    logic        table_owned;
    logic        start;
    logic        issue;
    logic [6:0]  centroid;
    logic        pass;
    logic        last_pass;
    logic        last_read;
    logic [16:0] bias_round;
    logic [3:0]  shift;
    logic [15:0] head_bias;
    logic [3:0]  head_shift;
    logic [16:0] round;

    // The query counters advance only after the last read of a build, so
    // they name the head and half of the build while it reads.
    assign start     = !building && !table_owned && query_full && codebook_loaded[query_half];
    assign issue     = start || building;
    assign last_pass = (PASSES == 1) || pass;
    assign last_read = issue && last_pass && (centroid == 7'd127);

    // Bias and shift of the head are taken at the start; the rounding
    // constant is folded in one cycle later. The select reaches across the
    // die to the loader's slot registers, and select and sum in one cycle
    // missed the clock on routed wires by 304 ps (run groute_1). The sum is
    // first read five cycles after the start, and the next start waits for
    // the table copy, after the last sum of the build.
    assign head_bias  = slot_bias[128*query_half + 16*query_head +: 16];
    assign head_shift = slot_shift[32*query_half + 4*query_head +: 4];
    assign round      = (shift == '0) ? 17'd0 : (17'd1 << (shift - 4'd1));

    logic [15:0] bias_select;

    always_ff @(posedge clock) begin
        if (start) begin
            bias_select <= head_bias;
            shift       <= head_shift;
        end
    end

    always_ff @(posedge clock) begin
        bias_round <= 17'($signed(bias_select)) + round;
    end

    // Read counters wrap to zero after the last read, ready for the next start
    always_ff @(posedge clock) begin
        if (reset) begin
            building <= 1'b0;
            centroid <= '0;
            pass     <= 1'b0;
        end else if (issue) begin
            building <= !last_read;
            if (last_pass) begin
                centroid <= centroid + 7'd1;
                pass     <= 1'b0;
            end else begin
                pass     <= 1'b1;
            end
        end
    end

    // Codebook read, one pass of a centroid per cycle
    always_ff @(posedge clock) begin
        if (reset) begin
            codebook_read_enable <= 1'b0;
        end else begin
            codebook_read_enable <= issue;
        end
    end

    always_ff @(posedge clock) begin
        if (issue) begin
            codebook_read_half    <= query_half;
            codebook_read_address <= centroid;
        end
    end

    // The eighth head of a KV group frees its codebook half
    always_ff @(posedge clock) begin
        if (reset) begin
            codebook_release <= '0;
        end else begin
            codebook_release[0] <= last_read && (query_head == 3'(LAST_HEAD)) && !query_half;
            codebook_release[1] <= last_read && (query_head == 3'(LAST_HEAD)) && query_half;
        end
    end

    // =========================================================================
    // MAC pipeline
    // =========================================================================

    logic                 read_pass;
    logic                 read_last;
    logic                 macro_valid;
    logic [6:0]           macro_centroid;
    logic                 macro_pass;
    logic                 macro_last;
    logic [127:0]         query_subspace;

    logic                 operand_valid;
    logic [6:0]           operand_centroid;
    logic                 operand_pass;
    logic                 operand_last;
    logic [LANE_BITS-1:0] operand_centroid_data;
    logic [LANE_BITS-1:0] operand_query;

    logic                 product_valid;
    logic [6:0]           product_centroid;
    logic                 product_pass;
    logic                 product_last;
    logic signed [15:0]   product [MAC_LANES];

    logic                 partial_valid;
    logic [6:0]           partial_centroid;
    logic                 partial_pass;
    logic                 partial_last;
    logic signed [17:0]   partial [4];
    logic signed [19:0]   partial_sum;

    logic                 total_valid;
    logic [6:0]           total_centroid;
    logic                 total_last;
    logic signed [20:0]   total;
    logic signed [20:0]   total_next;
    logic signed [20:0]   shifted;

    // Tags of the read in the macro
    always_ff @(posedge clock) begin
        if (issue) begin
            read_pass <= pass;
            read_last <= last_read;
        end
    end

    always_ff @(posedge clock) begin
        if (reset) begin
            macro_valid <= 1'b0;
        end else begin
            macro_valid <= codebook_read_enable;
        end
    end

    always_ff @(posedge clock) begin
        macro_centroid <= codebook_read_address;
        macro_pass     <= read_pass;
        macro_last     <= read_last;
    end

    // Operands: centroid from the macro, query subspace from the buffer
    assign query_subspace = query_buffer[128*macro_centroid[6:4] +: 128];

    always_ff @(posedge clock) begin
        if (reset) begin
            operand_valid <= 1'b0;
        end else begin
            operand_valid <= macro_valid;
        end
    end

    always_ff @(posedge clock) begin
        operand_centroid      <= macro_centroid;
        operand_pass          <= macro_pass;
        operand_last          <= macro_last;
        operand_centroid_data <= codebook_read_data[LANE_BITS*macro_pass +: LANE_BITS];
        operand_query         <= query_subspace[LANE_BITS*macro_pass +: LANE_BITS];
    end

    // The buffer is read for the last time when the last operands are taken
    assign query_consumed = macro_valid && macro_last;

    // Products
    always_ff @(posedge clock) begin
        if (reset) begin
            product_valid <= 1'b0;
        end else begin
            product_valid <= operand_valid;
        end
    end

    always_ff @(posedge clock) begin
        product_centroid <= operand_centroid;
        product_pass     <= operand_pass;
        product_last     <= operand_last;
        for (int lane = 0; lane < MAC_LANES; lane++) begin
            product[lane] <= $signed(operand_centroid_data[8*lane +: 8]) * $signed(operand_query[8*lane +: 8]);
        end
    end

    // Partial sums of four lane groups
    always_ff @(posedge clock) begin
        if (reset) begin
            partial_valid <= 1'b0;
        end else begin
            partial_valid <= product_valid;
        end
    end

    always_ff @(posedge clock) begin
        partial_centroid <= product_centroid;
        partial_pass     <= product_pass;
        partial_last     <= product_last;
        for (int group = 0; group < 4; group++) begin
            logic signed [17:0] sum;
            sum = '0;
            for (int lane = 0; lane < GROUP_LANES; lane++) begin
                sum = sum + 18'(product[GROUP_LANES*group + lane]);
            end
            partial[group] <= sum;
        end
    end

    assign partial_sum = 20'(partial[0]) + 20'(partial[1]) + 20'(partial[2]) + 20'(partial[3]);

    // Dot product plus bias and rounding
    if (PASSES == 1) begin : g_single_pass
        assign total_next = 21'(partial_sum) + 21'($signed(bias_round));
    end else begin : g_two_passes
        logic signed [19:0] first_pass_sum;

        always_ff @(posedge clock) begin
            if (partial_valid && !partial_pass) begin
                first_pass_sum <= partial_sum;
            end
        end

        assign total_next = 21'(first_pass_sum) + 21'(partial_sum) + 21'($signed(bias_round));
    end

    always_ff @(posedge clock) begin
        if (reset) begin
            total_valid <= 1'b0;
        end else begin
            total_valid <= partial_valid && ((PASSES == 1) || partial_pass);
        end
    end

    always_ff @(posedge clock) begin
        total_centroid <= partial_centroid;
        total_last     <= partial_last;
        total          <= total_next;
    end

    // Shift and saturation. The half added with the bias rounds half up.
    assign shifted = total >>> shift;

    always_ff @(posedge clock) begin
        if (reset) begin
            table_write_enable <= 1'b0;
        end else begin
            table_write_enable <= total_valid;
        end
    end

    always_ff @(posedge clock) begin
        table_write_index <= total_centroid;
        if (shifted < 0) begin
            table_write_data <= 8'd0;
        end else if (shifted > 21'sd255) begin
            table_write_data <= 8'd255;
        end else begin
            table_write_data <= shifted[7:0];
        end
    end

    // =========================================================================
    // Build table ownership
    // =========================================================================

    logic write_last;

    always_ff @(posedge clock) begin
        if (reset) begin
            write_last <= 1'b0;
        end else begin
            write_last <= total_valid && total_last;
        end
    end

    // The table is complete on the edge after its last write
    always_ff @(posedge clock) begin
        if (reset) begin
            table_owned <= 1'b0;
            build_done  <= 1'b0;
        end else if (table_copy && build_done) begin
            table_owned <= 1'b0;
            build_done  <= 1'b0;
        end else begin
            if (start) begin
                table_owned <= 1'b1;
            end
            if (write_last) begin
                build_done <= 1'b1;
            end
        end
    end

endmodule
