// =============================================================================
// clock_gate_cell.sv  -  Behavioural clock gate cell for the mutant bench
// =============================================================================

module ICGx1_ASAP7_75t_L (
    output logic GCLK,
    input  logic ENA,
    input  logic SE,
    input  logic CLK
);

    logic enable_held;

    always_latch begin
        if (!CLK) begin
            enable_held = ENA || SE;
        end
    end

    assign GCLK = CLK && enable_held;

endmodule
