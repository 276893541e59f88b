// =============================================================================
// code_memory.sv  -  Ping-pong code memory of four 256x128 macros
// =============================================================================

module code_memory (
    input  logic         clock,

    input  logic         code_write_enable,
    input  logic         code_write_half,
    input  logic [8:0]   code_write_address,
    input  logic [127:0] code_write_data,

    input  logic         read_enable,
    input  logic         read_half,
    input  logic [8:0]   read_address,
    output logic [127:0] read_data
);

    logic [1:0]   write_macro;
    logic [1:0]   read_macro;
    logic [3:0]   write_select;
    logic [3:0]   read_select;
    logic [3:0]   chip_enable;
    logic [7:0]   macro_address [4];
    logic [127:0] macro_read_data [4];
    logic [1:0]   read_macro_registered;

    // Macro decode, words 0 to 255 of a half in its lower macro
    assign write_macro = {code_write_half, code_write_address[8]};
    assign read_macro  = {read_half, read_address[8]};

    for (genvar index = 0; index < 4; index++) begin : g_decode
        assign write_select[index]  = code_write_enable && (write_macro == index[1:0]);
        assign read_select[index]   = read_enable && (read_macro == index[1:0]);
        assign macro_address[index] = write_select[index] ? code_write_address[7:0] : read_address[7:0];
    end

    assign chip_enable = write_select | read_select;

    // Half A
    sram_256x128 u_macro_0 (
        .clock        (clock),
        .chip_enable  (chip_enable[0]),
        .write_enable (write_select[0]),
        .address      (macro_address[0]),
        .write_data   (code_write_data),
        .read_data    (macro_read_data[0])
    );

    sram_256x128 u_macro_1 (
        .clock        (clock),
        .chip_enable  (chip_enable[1]),
        .write_enable (write_select[1]),
        .address      (macro_address[1]),
        .write_data   (code_write_data),
        .read_data    (macro_read_data[1])
    );

    // Half B
    sram_256x128 u_macro_2 (
        .clock        (clock),
        .chip_enable  (chip_enable[2]),
        .write_enable (write_select[2]),
        .address      (macro_address[2]),
        .write_data   (code_write_data),
        .read_data    (macro_read_data[2])
    );

    sram_256x128 u_macro_3 (
        .clock        (clock),
        .chip_enable  (chip_enable[3]),
        .write_enable (write_select[3]),
        .address      (macro_address[3]),
        .write_data   (code_write_data),
        .read_data    (macro_read_data[3])
    );

    // Read select
    always_ff @(posedge clock) begin
        if (read_enable) begin
            read_macro_registered <= read_macro;
        end
    end

    assign read_data = macro_read_data[read_macro_registered];

endmodule
