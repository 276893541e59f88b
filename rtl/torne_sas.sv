// =============================================================================
// torne_sas.sv  -  Sparse-attention block selector top level
// =============================================================================

module torne_sas #(
    parameter int MAC_LANES = 8
) (
    input  logic         core_clk,
    input  logic         core_rst_n,
    input  logic         ring_clk,
    input  logic         ring_rst_n,

    input  logic [255:0] query_data,
    input  logic         query_valid,
    output logic         query_ready,

    input  logic [127:0] stream_data,
    input  logic         stream_valid,
    output logic         stream_ready,

    output logic [31:0]  fetch_data,
    output logic         fetch_valid,
    input  logic [7:0]   fetch_credit,

    input  logic [7:0]   ring_in_data,
    input  logic         ring_in_valid,
    input  logic         ring_in_load,
    output logic [7:0]   ring_out_data,
    output logic         ring_out_valid,
    output logic         ring_out_load,

    input  logic         scan_en,
    input  logic         scan_mode,
    input  logic [15:0]  scan_in,
    output logic [15:0]  scan_out
);

    localparam int LANES = 4;

    // Resets
    logic           core_reset;
    logic           ring_reset;

    // Configuration
    logic           config_valid;
    logic [127:0]   config_bias;
    logic [31:0]    config_shift;
    logic [10:0]    config_length_minus_one;

    // Memory writes and ownership
    logic           codebook_write_enable;
    logic           codebook_write_half;
    logic [6:0]     codebook_write_address;
    logic [127:0]   codebook_write_data;
    logic           code_write_enable;
    logic           code_write_half;
    logic [8:0]     code_write_address;
    logic [127:0]   code_write_data;
    logic [1:0]     codebook_loaded;
    logic [1:0]     code_loaded;
    logic [1:0]     codebook_release;
    logic [1:0]     code_release;
    logic [255:0]   slot_bias;
    logic [63:0]    slot_shift;
    logic [21:0]    slot_length_minus_one;

    // Memory reads
    logic           codebook_read_enable;
    logic           codebook_read_half;
    logic [6:0]     codebook_read_address;
    logic [127:0]   codebook_read_data;
    logic           code_read_enable;
    logic           code_read_half;
    logic [8:0]     code_read_address;
    logic [127:0]   code_read_data;

    // Tables
    logic           table_write_enable;
    logic [6:0]     table_write_index;
    logic [7:0]     table_write_data;
    logic           build_done;
    logic           table_copy;
    logic [1023:0]  active_table;

    // Scan
    logic           scan_start;
    logic           scan_half;
    logic [10:0]    scan_length_minus_one;
    logic           scan_ready;
    logic           scan_read_last;
    logic [3:0]     candidate_valid;
    logic [43:0]    candidate_score;
    logic [8:0]     candidate_index;
    logic           candidate_last;

    // Sorters and merge
    logic           handoff;
    logic [5:0]     handoff_last_rank;
    logic [2:0]     handoff_query_head;
    logic [7:0]     handoff_sequence;
    logic           shadow_busy;
    logic           merge_finish;
    logic [3:0]     shadow_pop;
    logic [3:0]     head_valid;
    logic [43:0]    head_score;
    logic [35:0]    head_index;

    // Lists
    logic           list_full;
    logic           list_release;
    logic [703:0]   list_block;
    logic [5:0]     list_last_rank;
    logic [2:0]     list_query_head;
    logic [7:0]     list_sequence;

    // Scan chains are stitched after placement
    assign scan_out = 16'd0;

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    reset_synchronizer u_core_reset (
        .clock   (core_clk),
        .reset_n (core_rst_n),
        .reset   (core_reset)
    );

    reset_synchronizer u_ring_reset (
        .clock   (ring_clk),
        .reset_n (ring_rst_n),
        .reset   (ring_reset)
    );

    // ------------------------------------------------------------------------
    // Configuration ring
    // ------------------------------------------------------------------------

    ring_config u_ring_config (
        .ring_clock              (ring_clk),
        .ring_reset              (ring_reset),
        .ring_in_data            (ring_in_data),
        .ring_in_valid           (ring_in_valid),
        .ring_in_load            (ring_in_load),
        .ring_out_data           (ring_out_data),
        .ring_out_valid          (ring_out_valid),
        .ring_out_load           (ring_out_load),
        .clock                   (core_clk),
        .reset                   (core_reset),
        .config_valid            (config_valid),
        .config_bias             (config_bias),
        .config_shift            (config_shift),
        .config_length_minus_one (config_length_minus_one),
        .test_enable             (scan_en)
    );

    // ------------------------------------------------------------------------
    // Stream loader and memories
    // ------------------------------------------------------------------------

    stream_loader u_stream_loader (
        .clock                   (core_clk),
        .reset                   (core_reset),
        .stream_data             (stream_data),
        .stream_valid            (stream_valid),
        .stream_ready            (stream_ready),
        .config_valid            (config_valid),
        .config_bias             (config_bias),
        .config_shift            (config_shift),
        .config_length_minus_one (config_length_minus_one),
        .codebook_write_enable   (codebook_write_enable),
        .codebook_write_half     (codebook_write_half),
        .codebook_write_address  (codebook_write_address),
        .codebook_write_data     (codebook_write_data),
        .code_write_enable       (code_write_enable),
        .code_write_half         (code_write_half),
        .code_write_address      (code_write_address),
        .code_write_data         (code_write_data),
        .codebook_loaded         (codebook_loaded),
        .code_loaded             (code_loaded),
        .codebook_release        (codebook_release),
        .code_release            (code_release),
        .slot_bias               (slot_bias),
        .slot_shift              (slot_shift),
        .slot_length_minus_one   (slot_length_minus_one),
        .test_enable             (scan_en)
    );

    codebook_memory u_codebook_memory (
        .clock                  (core_clk),
        .codebook_write_enable  (codebook_write_enable),
        .codebook_write_half    (codebook_write_half),
        .codebook_write_address (codebook_write_address),
        .codebook_write_data    (codebook_write_data),
        .read_enable            (codebook_read_enable),
        .read_half              (codebook_read_half),
        .read_address           (codebook_read_address),
        .read_data              (codebook_read_data)
    );

    code_memory u_code_memory (
        .clock              (core_clk),
        .code_write_enable  (code_write_enable),
        .code_write_half    (code_write_half),
        .code_write_address (code_write_address),
        .code_write_data    (code_write_data),
        .read_enable        (code_read_enable),
        .read_half          (code_read_half),
        .read_address       (code_read_address),
        .read_data          (code_read_data)
    );

    // ------------------------------------------------------------------------
    // Lookup table build
    // ------------------------------------------------------------------------

    lut_builder #(
        .MAC_LANES (MAC_LANES)
    ) u_lut_builder (
        .clock                 (core_clk),
        .reset                 (core_reset),
        .query_data            (query_data),
        .query_valid           (query_valid),
        .query_ready           (query_ready),
        .codebook_loaded       (codebook_loaded),
        .codebook_release      (codebook_release),
        .codebook_read_enable  (codebook_read_enable),
        .codebook_read_half    (codebook_read_half),
        .codebook_read_address (codebook_read_address),
        .codebook_read_data    (codebook_read_data),
        .slot_bias             (slot_bias),
        .slot_shift            (slot_shift),
        .table_write_enable    (table_write_enable),
        .table_write_index     (table_write_index),
        .table_write_data      (table_write_data),
        .build_done            (build_done),
        .table_copy            (table_copy),
        .test_enable           (scan_en)
    );

    lut_table u_lut_table (
        .clock              (core_clk),
        .test_enable        (scan_en),
        .table_write_enable (table_write_enable),
        .table_write_index  (table_write_index),
        .table_write_data   (table_write_data),
        .table_copy         (table_copy),
        .active_table       (active_table)
    );

    // ------------------------------------------------------------------------
    // Head sequencing
    // ------------------------------------------------------------------------

    head_sequencer u_head_sequencer (
        .clock                 (core_clk),
        .reset                 (core_reset),
        .build_done            (build_done),
        .code_loaded           (code_loaded),
        .slot_length_minus_one (slot_length_minus_one),
        .code_release          (code_release),
        .scan_start            (scan_start),
        .scan_half             (scan_half),
        .scan_length_minus_one (scan_length_minus_one),
        .scan_ready            (scan_ready),
        .scan_read_last        (scan_read_last),
        .candidate_last        (candidate_last),
        .handoff               (handoff),
        .handoff_last_rank     (handoff_last_rank),
        .handoff_query_head    (handoff_query_head),
        .handoff_sequence      (handoff_sequence),
        .shadow_busy           (shadow_busy),
        .merge_finish          (merge_finish)
    );

    // ------------------------------------------------------------------------
    // Scanner
    // ------------------------------------------------------------------------

    scanner u_scanner (
        .clock                 (core_clk),
        .reset                 (core_reset),
        .test_enable           (scan_en),
        .scan_start            (scan_start),
        .scan_half             (scan_half),
        .scan_length_minus_one (scan_length_minus_one),
        .scan_ready            (scan_ready),
        .scan_read_last        (scan_read_last),
        .code_read_enable      (code_read_enable),
        .code_read_half        (code_read_half),
        .code_read_address     (code_read_address),
        .code_read_data        (code_read_data),
        .table_copy            (table_copy),
        .active_table          (active_table),
        .candidate_valid       (candidate_valid),
        .candidate_score       (candidate_score),
        .candidate_index       (candidate_index),
        .candidate_last        (candidate_last)
    );

    // ------------------------------------------------------------------------
    // Sorters, one per scanner lane
    // ------------------------------------------------------------------------

    for (genvar lane = 0; lane < LANES; lane++) begin : g_sorter
        sorter u_sorter (
            .clock             (core_clk),
            .reset             (core_reset),
            .test_enable       (scan_en),
            .candidate_valid   (candidate_valid[lane]),
            .candidate_score   (candidate_score[11*lane +: 11]),
            .candidate_index   (candidate_index),
            .handoff           (handoff),
            .shadow_pop        (shadow_pop[lane]),
            .shadow_head_valid (head_valid[lane]),
            .shadow_head_score (head_score[11*lane +: 11]),
            .shadow_head_index (head_index[9*lane +: 9])
        );
    end

    // ------------------------------------------------------------------------
    // Merge and fetch
    // ------------------------------------------------------------------------

    merge_unit u_merge_unit (
        .clock              (core_clk),
        .reset              (core_reset),
        .test_enable        (scan_en),
        .handoff            (handoff),
        .handoff_last_rank  (handoff_last_rank),
        .handoff_query_head (handoff_query_head),
        .handoff_sequence   (handoff_sequence),
        .shadow_busy        (shadow_busy),
        .merge_finish       (merge_finish),
        .head_valid         (head_valid),
        .head_score         (head_score),
        .head_index         (head_index),
        .shadow_pop         (shadow_pop),
        .list_full          (list_full),
        .list_release       (list_release),
        .list_block         (list_block),
        .list_last_rank     (list_last_rank),
        .list_query_head    (list_query_head),
        .list_sequence      (list_sequence)
    );

    fetch_scheduler u_fetch_scheduler (
        .clock           (core_clk),
        .reset           (core_reset),
        .list_full       (list_full),
        .list_release    (list_release),
        .list_block      (list_block),
        .list_last_rank  (list_last_rank),
        .list_query_head (list_query_head),
        .list_sequence   (list_sequence),
        .fetch_credit    (fetch_credit),
        .fetch_valid     (fetch_valid),
        .fetch_data      (fetch_data)
    );

endmodule
