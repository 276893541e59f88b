// =============================================================================
// staging_banks.sv  -  KV staging bank model with credit return
// =============================================================================

module staging_banks
    import torne_sas_reference::*;
(
    input  logic        clock,
    input  logic        reset_n,
    input  logic        checking,
    input  logic        request_valid,
    input  logic [31:0] request_data,
    input  int          delay_minimum,
    input  int          delay_maximum,
    input  logic [7:0]  withhold,
    input  logic [7:0]  spurious,
    output logic [7:0]  credit
);

    longint cycle = 0;
    longint due [BANKS][$];
    int     held [BANKS];
    int     most_held = 0;

    initial begin
        credit = '0;
        for (int b = 0; b < BANKS; b++) held[b] = 0;
    end

    // Requests in, credits out, away from the clock edge
    always @(negedge clock) begin
        int bank;
        cycle++;
        if (!reset_n) begin
            for (int b = 0; b < BANKS; b++) begin
                due[b].delete();
                held[b] = 0;
            end
            credit = spurious;
        end else begin
            if (checking && request_valid) begin
                bank = int'(request_data[2:0]);
                due[bank].push_back(cycle + longint'($urandom_range(delay_maximum, delay_minimum)));
                if (due[bank].size() > most_held) most_held = due[bank].size();
                if (due[bank].size() > BANK_CREDITS) begin
                    fail($sformatf("staging bank %0d holds %0d requests", bank, due[bank].size()));
                end
            end
            for (int b = 0; b < BANKS; b++) begin
                credit[b] = 1'b0;
                if (!withhold[b] && due[b].size() > 0 && due[b][0] <= cycle) begin
                    void'(due[b].pop_front());
                    credit[b] = 1'b1;
                end
                held[b] = due[b].size();
            end
            credit = credit | spurious;
        end
    end

endmodule
