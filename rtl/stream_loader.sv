// =============================================================================
// stream_loader.sv  -  Stream framing and writes into free memory halves
// =============================================================================

module stream_loader (
    input  logic         clock,
    input  logic         reset,

    input  logic [127:0] stream_data,
    input  logic         stream_valid,
    output logic         stream_ready,

    input  logic         config_valid,
    input  logic [127:0] config_bias,
    input  logic [31:0]  config_shift,
    input  logic [10:0]  config_length_minus_one,

    output logic         codebook_write_enable,
    output logic         codebook_write_half,
    output logic [6:0]   codebook_write_address,
    output logic [127:0] codebook_write_data,
    output logic         code_write_enable,
    output logic         code_write_half,
    output logic [8:0]   code_write_address,
    output logic [127:0] code_write_data,

    output logic [1:0]   codebook_loaded,
    output logic [1:0]   code_loaded,
    input  logic [1:0]   codebook_release,
    input  logic [1:0]   code_release,

    output logic [255:0] slot_bias,
    output logic [63:0]  slot_shift,
    output logic [21:0]  slot_length_minus_one,

    input  logic         test_enable
);

    localparam int LAST_CENTROID = 127;

    logic [127:0] in_data;
    logic         in_valid;
    logic         in_ready;
    logic         ready;
    logic         accepted;

    logic         part_code;
    logic [8:0]   beat_index;
    logic         frame_half;
    logic [10:0]  frame_length_minus_one;
    logic [8:0]   last_word;
    logic         first_code_beat;
    logic         last_codebook_beat;
    logic         last_code_beat;

    logic         next_part_code;
    logic [8:0]   next_beat_index;
    logic         next_frame_half;
    logic         next_allowed;
    logic         after_next_allowed;
    logic         snapshot;

    logic [127:0] write_data;
    logic [8:0]   write_address;
    logic         write_half;
    logic         codebook_finished;
    logic         code_finished;

    // =========================================================================
    // Stream port
    // =========================================================================

    always_ff @(posedge clock) begin
        in_data <= stream_data;
    end

    always_ff @(posedge clock) begin
        if (reset) begin
            in_valid <= 1'b0;
            in_ready <= 1'b0;
        end else begin
            in_valid <= stream_valid;
            in_ready <= stream_ready;
        end
    end

    assign stream_ready = ready && !reset;
    assign accepted     = in_valid && in_ready;

    // =========================================================================
    // Frame position of the beat in the input register
    // =========================================================================

    assign last_word          = frame_length_minus_one[10:2];
    assign first_code_beat    = part_code && (beat_index == '0);
    assign last_codebook_beat = !part_code && (beat_index[6:0] == 7'(LAST_CENTROID));
    assign last_code_beat     = part_code && (beat_index == last_word);

    always_comb begin
        next_part_code  = part_code;
        next_beat_index = beat_index;
        next_frame_half = frame_half;
        if (accepted) begin
            if (last_codebook_beat) begin
                next_part_code  = 1'b1;
                next_beat_index = '0;
            end else if (last_code_beat) begin
                next_part_code  = 1'b0;
                next_beat_index = '0;
                next_frame_half = !frame_half;
            end else begin
                next_beat_index = beat_index + 9'd1;
            end
        end
    end

    always_ff @(posedge clock) begin
        if (reset) begin
            part_code  <= 1'b0;
            beat_index <= '0;
            frame_half <= 1'b0;
        end else begin
            part_code  <= next_part_code;
            beat_index <= next_beat_index;
            frame_half <= next_frame_half;
        end
    end

    // Length of the frame, taken with its first beat
    always_ff @(posedge clock) begin
        if (reset) begin
            frame_length_minus_one <= '0;
        end else if (snapshot) begin
            frame_length_minus_one <= config_length_minus_one;
        end
    end

    // =========================================================================
    // Ready
    // =========================================================================

    // The beat after the input register may be accepted before this flop
    // sees it, so ready also looks one position further while it is high.
    always_comb begin
        next_allowed = 1'b1;
        if (!next_part_code && (next_beat_index == '0)) begin
            next_allowed = !codebook_loaded[next_frame_half];
        end else if (next_part_code && (next_beat_index == '0)) begin
            next_allowed = !code_loaded[next_frame_half];
        end
    end

    always_comb begin
        after_next_allowed = 1'b1;
        if (!next_part_code && (next_beat_index[6:0] == 7'(LAST_CENTROID))) begin
            after_next_allowed = !code_loaded[next_frame_half];
        end else if (next_part_code && (next_beat_index == last_word)) begin
            after_next_allowed = !codebook_loaded[!next_frame_half];
        end
    end

    always_ff @(posedge clock) begin
        if (reset) begin
            ready <= 1'b0;
        end else begin
            ready <= config_valid && next_allowed && (!ready || after_next_allowed);
        end
    end

    // The configuration of a frame is the core copy in the cycle in which its
    // first beat is taken, so the snapshot repeats at every edge that could
    // take that beat and stops once it has been taken.
    assign snapshot = ready && !next_part_code && (next_beat_index == '0);

    // =========================================================================
    // Memory writes
    // =========================================================================

    always_ff @(posedge clock) begin
        write_data <= in_data;
    end

    always_ff @(posedge clock) begin
        if (accepted) begin
            write_address <= beat_index;
            write_half    <= frame_half;
        end
    end

    always_ff @(posedge clock) begin
        if (reset) begin
            codebook_write_enable <= 1'b0;
            code_write_enable     <= 1'b0;
            codebook_finished     <= 1'b0;
            code_finished         <= 1'b0;
        end else begin
            codebook_write_enable <= accepted && !part_code;
            code_write_enable     <= accepted && part_code;
            codebook_finished     <= accepted && last_codebook_beat;
            code_finished         <= accepted && last_code_beat;
        end
    end

    assign codebook_write_half    = write_half;
    assign codebook_write_address = write_address[6:0];
    assign codebook_write_data    = write_data;
    assign code_write_half        = write_half;
    assign code_write_address     = write_address;
    assign code_write_data        = write_data;

    // =========================================================================
    // Half ownership
    // =========================================================================

    // A half passes to its reader on the edge after its last write
    always_ff @(posedge clock) begin
        if (reset) begin
            codebook_loaded <= '0;
            code_loaded     <= '0;
        end else begin
            for (int half = 0; half < 2; half++) begin
                if (codebook_release[half]) begin
                    codebook_loaded[half] <= 1'b0;
                end else if (codebook_finished && (write_half == half[0])) begin
                    codebook_loaded[half] <= 1'b1;
                end

                if (code_release[half]) begin
                    code_loaded[half] <= 1'b0;
                end else if (code_finished && (write_half == half[0])) begin
                    code_loaded[half] <= 1'b1;
                end
            end
        end
    end

    // =========================================================================
    // Configuration slots
    // =========================================================================

    for (genvar half = 0; half < 2; half++) begin : g_slot
        logic         codebook_slot_clock;
        logic [127:0] bias;
        logic [31:0]  shift;
        logic [10:0]  length_minus_one;

        // Biases and shifts with the first beat of the frame
        clock_gate u_codebook_slot_gate (
            .clock       (clock),
            .enable      (snapshot && (next_frame_half == half[0])),
            .test_enable (test_enable),
            .gated_clock (codebook_slot_clock)
        );

        always_ff @(posedge codebook_slot_clock) begin
            bias  <= config_bias;
            shift <= config_shift;
        end

        // Length at the first code beat, once the code half is free
        always_ff @(posedge clock) begin
            if (accepted && first_code_beat && (frame_half == half[0])) begin
                length_minus_one <= frame_length_minus_one;
            end
        end

        assign slot_bias[128*half +: 128]           = bias;
        assign slot_shift[32*half +: 32]            = shift;
        assign slot_length_minus_one[11*half +: 11] = length_minus_one;
    end

endmodule
