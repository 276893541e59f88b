// =============================================================================
// lut_table.sv  -  Build table and active lookup table
// =============================================================================

module lut_table (
    input  logic          clock,
    input  logic          test_enable,

    input  logic          table_write_enable,
    input  logic [6:0]    table_write_index,
    input  logic [7:0]    table_write_data,

    input  logic          table_copy,
    output logic [1023:0] active_table
);

    localparam int SUBSPACES = 8;
    localparam int CENTROIDS = 16;

    logic [SUBSPACES-1:0] build_enable;
    logic [SUBSPACES-1:0] build_clock;
    logic [SUBSPACES-1:0] active_clock;

    // One clock gate per subspace and table
    for (genvar subspace = 0; subspace < SUBSPACES; subspace++) begin : g_subspace
        logic [7:0] build_entry  [CENTROIDS];
        logic [7:0] active_entry [CENTROIDS];

        assign build_enable[subspace] = table_write_enable && (table_write_index[6:4] == subspace[2:0]);

        clock_gate u_build_gate (
            .clock       (clock),
            .enable      (build_enable[subspace]),
            .test_enable (test_enable),
            .gated_clock (build_clock[subspace])
        );

        clock_gate u_active_gate (
            .clock       (clock),
            .enable      (table_copy),
            .test_enable (test_enable),
            .gated_clock (active_clock[subspace])
        );

        // Build table write
        always_ff @(posedge build_clock[subspace]) begin
            for (int centroid = 0; centroid < CENTROIDS; centroid++) begin
                if (build_enable[subspace] && (table_write_index[3:0] == centroid[3:0])) begin
                    build_entry[centroid] <= table_write_data;
                end
            end
        end

        // Copy at the hand-off, enabled by the clock gate alone
        always_ff @(posedge active_clock[subspace]) begin
            for (int centroid = 0; centroid < CENTROIDS; centroid++) begin
                active_entry[centroid] <= build_entry[centroid];
            end
        end

        for (genvar centroid = 0; centroid < CENTROIDS; centroid++) begin : g_entry
            assign active_table[(subspace*CENTROIDS + centroid)*8 +: 8] = active_entry[centroid];
        end
    end

endmodule
