// =============================================================================
// fill_enable_group.svh  -  Mutant fill group beside group 3, compared by rank
// =============================================================================

        // Group 3 of the mutant, whose fill enable ignores write_valid
        if (group == 3) begin : g_mutant
            logic        mutant_enable;
            logic [10:0] mutant_fill  [GROUP_SIZE];
            logic [10:0] mutant_drain [GROUP_SIZE];

            assign mutant_enable = (write_rank[5:4] == group[1:0]);

            always_ff @(posedge clock) begin
                for (int slot = 0; slot < GROUP_SIZE; slot++) begin
                    if (mutant_enable && (write_rank[3:0] == slot[3:0])) begin
                        mutant_fill[slot] <= write_block;
                    end
                end
                if (drain_load) begin
                    for (int slot = 0; slot < GROUP_SIZE; slot++) begin
                        mutant_drain[slot] <= mutant_fill[slot];
                    end
                end
            end

            // Entries up to the list's last rank agree, the rest are never read
            always_comb begin
                if (formal_started) begin
                    for (int slot = 0; slot < GROUP_SIZE; slot++) begin
                        if (list_full && ((GROUP_SIZE * group + slot) <= int'(list_last_rank))) begin
                            assert (mutant_drain[slot] == drain_entry[slot]);
                        end
                        if (fill_full && ((GROUP_SIZE * group + slot) <= int'(fill_last_rank))) begin
                            assert (mutant_fill[slot] == fill_entry[slot]);
                        end
                        if (write_valid && ((GROUP_SIZE * group + slot) < int'(write_rank))) begin
                            assert (mutant_fill[slot] == fill_entry[slot]);
                        end
                    end
                    if (fill_full && (write_rank[5:4] == group[1:0])) begin
                        assert (fill_entry[write_rank[3:0]] == write_block);
                    end
                end
            end
        end

