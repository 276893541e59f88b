// =============================================================================
// codebook_memory.sv  -  Ping-pong codebook memory of four 128x64 macros
// =============================================================================

module codebook_memory (
    input  logic         clock,

    input  logic         codebook_write_enable,
    input  logic         codebook_write_half,
    input  logic [6:0]   codebook_write_address,
    input  logic [127:0] codebook_write_data,

    input  logic         read_enable,
    input  logic         read_half,
    input  logic [6:0]   read_address,
    output logic [127:0] read_data
);

    logic [1:0]   write_select;
    logic [1:0]   read_select;
    logic [1:0]   chip_enable;
    logic [6:0]   macro_address [2];
    logic [127:0] half_read_data [2];
    logic         read_half_registered;

    // Half decode
    assign write_select[0] = codebook_write_enable && !codebook_write_half;
    assign write_select[1] = codebook_write_enable && codebook_write_half;
    assign read_select[0]  = read_enable && !read_half;
    assign read_select[1]  = read_enable && read_half;
    assign chip_enable     = write_select | read_select;

    assign macro_address[0] = write_select[0] ? codebook_write_address : read_address;
    assign macro_address[1] = write_select[1] ? codebook_write_address : read_address;

    // Half A
    sram_128x64 u_macro_0 (
        .clock        (clock),
        .chip_enable  (chip_enable[0]),
        .write_enable (write_select[0]),
        .address      (macro_address[0]),
        .write_data   (codebook_write_data[63:0]),
        .read_data    (half_read_data[0][63:0])
    );

    sram_128x64 u_macro_1 (
        .clock        (clock),
        .chip_enable  (chip_enable[0]),
        .write_enable (write_select[0]),
        .address      (macro_address[0]),
        .write_data   (codebook_write_data[127:64]),
        .read_data    (half_read_data[0][127:64])
    );

    // Half B
    sram_128x64 u_macro_2 (
        .clock        (clock),
        .chip_enable  (chip_enable[1]),
        .write_enable (write_select[1]),
        .address      (macro_address[1]),
        .write_data   (codebook_write_data[63:0]),
        .read_data    (half_read_data[1][63:0])
    );

    sram_128x64 u_macro_3 (
        .clock        (clock),
        .chip_enable  (chip_enable[1]),
        .write_enable (write_select[1]),
        .address      (macro_address[1]),
        .write_data   (codebook_write_data[127:64]),
        .read_data    (half_read_data[1][127:64])
    );

    // Read select
    always_ff @(posedge clock) begin
        if (read_enable) begin
            read_half_registered <= read_half;
        end
    end

    assign read_data = half_read_data[read_half_registered];

endmodule
