// =============================================================================
// ring_config.sv  -  Configuration ring, hold register and core crossing
// =============================================================================

module ring_config (
    input  logic         ring_clock,
    input  logic         ring_reset,
    input  logic [7:0]   ring_in_data,
    input  logic         ring_in_valid,
    input  logic         ring_in_load,
    output logic [7:0]   ring_out_data,
    output logic         ring_out_valid,
    output logic         ring_out_load,

    input  logic         clock,
    input  logic         reset,
    output logic         config_valid,
    output logic [127:0] config_bias,
    output logic [31:0]  config_shift,
    output logic [10:0]  config_length_minus_one,

    input  logic         test_enable
);

    localparam int CHAIN_BITS  = 176;
    localparam int CONFIG_BITS = 171;

    // =========================================================================
    // Ring domain
    // =========================================================================

    logic [7:0]             in_data;
    logic                   in_valid;
    logic                   in_load;
    logic [CHAIN_BITS-1:0]  chain;
    logic [CONFIG_BITS-1:0] load_data;
    logic                   chain_clock;
    logic [CONFIG_BITS-1:0] staged_data;
    logic                   staged_valid;
    logic                   staged_clock;
    logic [CONFIG_BITS-1:0] hold_data;
    logic                   hold_valid;
    logic                   hold_clock;
    logic                   request;
    logic                   acknowledge_synchronized;
    logic                   need_synchronized;
    logic                   idle;
    logic                   staged_write;
    logic                   hold_write;
    logic                   raise_request;

    // Port inputs
    always_ff @(posedge ring_clock) begin
        if (ring_reset) begin
            in_data  <= '0;
            in_valid <= 1'b0;
            in_load  <= 1'b0;
        end else begin
            in_data  <= ring_in_data;
            in_valid <= ring_in_valid;
            in_load  <= ring_in_load;
        end
    end

    // Shift chain
    clock_gate u_chain_gate (
        .clock       (ring_clock),
        .enable      (in_valid || ring_reset),
        .test_enable (test_enable),
        .gated_clock (chain_clock)
    );

    always_ff @(posedge chain_clock) begin
        if (ring_reset) begin
            chain <= '0;
        end else begin
            chain <= {chain[CHAIN_BITS-9:0], in_data};
        end
    end

    // Port outputs, two flops behind the port like the data
    always_ff @(posedge ring_clock) begin
        if (ring_reset) begin
            ring_out_data  <= '0;
            ring_out_valid <= 1'b0;
            ring_out_load  <= 1'b0;
        end else begin
            ring_out_data  <= chain[CHAIN_BITS-1:CHAIN_BITS-8];
            ring_out_valid <= in_valid;
            ring_out_load  <= in_load;
        end
    end

    // Load takes a byte shifted on the same beat
    assign load_data = in_valid ? {chain[CONFIG_BITS-9:0], in_data} : chain[CONFIG_BITS-1:0];

    // Handshake state. The request rises at the edge that writes the hold
    // register, so a run of loads cannot hold it off, and the hold register
    // stays unchanged until the handshake is idle again.
    assign idle          = !request && !acknowledge_synchronized;
    assign staged_write  = in_load && !idle;
    assign hold_write    = idle && (in_load || staged_valid);
    assign raise_request = idle && (hold_write || (hold_valid && need_synchronized));

    always_ff @(posedge ring_clock) begin
        if (ring_reset) begin
            staged_valid <= 1'b0;
            hold_valid   <= 1'b0;
            request      <= 1'b0;
        end else begin
            if (staged_write) begin
                staged_valid <= 1'b1;
            end else if (idle) begin
                staged_valid <= 1'b0;
            end

            if (hold_write) begin
                hold_valid <= 1'b1;
            end

            if (raise_request) begin
                request <= 1'b1;
            end else if (acknowledge_synchronized) begin
                request <= 1'b0;
            end
        end
    end

    // Staged register, written while a handshake is busy
    clock_gate u_staged_gate (
        .clock       (ring_clock),
        .enable      (staged_write),
        .test_enable (test_enable),
        .gated_clock (staged_clock)
    );

    always_ff @(posedge staged_clock) begin
        staged_data <= load_data;
    end

    // Hold register, changed only while the handshake is idle
    clock_gate u_hold_gate (
        .clock       (ring_clock),
        .enable      (hold_write),
        .test_enable (test_enable),
        .gated_clock (hold_clock)
    );

    always_ff @(posedge hold_clock) begin
        if (in_load) begin
            hold_data <= load_data;
        end else begin
            hold_data <= staged_data;
        end
    end

    // =========================================================================
    // Core domain
    // =========================================================================

    logic                   acknowledge;
    logic                   need;
    logic                   request_synchronized;
    logic                   copy;
    logic                   copy_clock;
    logic [CONFIG_BITS-1:0] copy_data;

    synchronizer #(
        .WIDTH (2)
    ) u_ring_synchronizer (
        .clock    (ring_clock),
        .data_in  ({acknowledge, need}),
        .data_out ({acknowledge_synchronized, need_synchronized})
    );

    synchronizer #(
        .WIDTH (1)
    ) u_core_synchronizer (
        .clock    (clock),
        .data_in  (request),
        .data_out (request_synchronized)
    );

    // Acknowledge and need
    assign copy = request_synchronized && !acknowledge && !reset;

    always_ff @(posedge clock) begin
        if (reset) begin
            acknowledge  <= 1'b0;
            need         <= 1'b1;
            config_valid <= 1'b0;
        end else if (copy) begin
            acknowledge  <= 1'b1;
            need         <= 1'b0;
            config_valid <= 1'b1;
        end else if (!request_synchronized) begin
            acknowledge  <= 1'b0;
        end
    end

    // Core copy, qualified by the synchronized request
    clock_gate u_copy_gate (
        .clock       (clock),
        .enable      (copy),
        .test_enable (test_enable),
        .gated_clock (copy_clock)
    );

    always_ff @(posedge copy_clock) begin
        copy_data <= hold_data;
    end

    assign config_bias             = copy_data[127:0];
    assign config_shift            = copy_data[159:128];
    assign config_length_minus_one = copy_data[170:160];

endmodule
