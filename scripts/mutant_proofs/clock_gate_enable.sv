// =============================================================================
// clock_gate_enable.sv  -  Clock gate stand-in once gates become enables
// =============================================================================

module clock_gate (
    input  logic clock,
    input  logic enable,
    input  logic test_enable,
    output logic gated_clock
);

    assign gated_clock = clock && (enable || test_enable);

endmodule
