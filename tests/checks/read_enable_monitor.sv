// Tile-buffer reads that a per-bank read enable could drop, counted in a bench run.
// A bank output holds its word while the read clock is gated, and a write to the word makes it
// new again.
module read_enable_monitor (
    input wire         core_clk,
    input wire         core_rst_n,
    input wire         sb_frame_start,
    input wire         m_axis_tvalid,
    input wire         m_axis_tready,
    input wire         s0_read,
    input wire         s0_done,
    input wire [4:0]   s0_wy,
    input wire [3:0]   s0_served,
    input wire [5:0]   s0_wx,
    input wire [11:0]  s0_dx,
    input wire [23:0]  s0_fx,
    input wire [23:0]  s0_fy,
    input wire [7:0]   bank_ren,
    input wire [55:0]  bank_raddr,
    input wire [7:0]   bank_wen,
    input wire [55:0]  bank_waddr
);

    localparam int POLICIES = 8;

    // Policies
    // 0 every bank on s0_read, as built
    // 1 banks under a served lane's 2 x 2 footprint
    // 2 banks under a footprint tap of nonzero weight
    // 3 banks whose word differs from the one they hold
    // 4 policies 1 and 3 together
    // 5 policies 2 and 3 together
    // 6 policy 3 from the address alone, held address dropped by a write to its half
    // 7 policies 1 and 6 together
    string policy_name [POLICIES] = '{"s0_read (as built)", "footprint", "weighted tap", "new word",
                                       "footprint, new word", "weighted tap, new word",
                                       "new address", "footprint, new address"};

    longint cycles = 0;
    longint frame_start_cycle = -1;
    longint last_beat_cycle = -1;
    longint first_read_cycle = -1;
    longint last_read_cycle = -1;
    longint read_cycles = 0;
    longint repeat_cycles = 0;
    longint enable_mismatch = 0;
    longint writes [8];
    longint reads [POLICIES][8];
    longint repeat_reads [POLICIES];
    longint version [8][128];
    longint held_word [POLICIES][8];
    longint held_version [POLICIES][8];
    bit group_open = 0;

    initial begin
        for (int p = 0; p < POLICIES; p++) begin
            for (int b = 0; b < 8; b++) begin
                reads[p][b] = 0;
                repeat_reads[p] = 0;
                held_word[p][b] = -1;
                held_version[p][b] = -1;
            end
        end
        for (int b = 0; b < 8; b++) begin
            writes[b] = 0;
            for (int a = 0; a < 128; a++) begin
                version[b][a] = 0;
            end
        end
    end

    // Sampled mid-cycle, so every value is the one taken at the next rising edge
    always @(negedge core_clk) begin
        bit [7:0] footprint;
        bit [7:0] weighted;
        bit [7:0] wanted [POLICIES];
        int upper;
        int lower;
        int left;
        int right;
        int address;
        bit second;

        cycles++;
        if (!core_rst_n) begin
            group_open = 0;
        end else begin
            if (sb_frame_start && frame_start_cycle < 0)
                frame_start_cycle = cycles;
            if (m_axis_tvalid && m_axis_tready)
                last_beat_cycle = cycles;
            if (bank_ren != {8{s0_read}})
                enable_mismatch++;

            if (s0_read) begin
                read_cycles++;
                if (first_read_cycle < 0)
                    first_read_cycle = cycles;
                last_read_cycle = cycles;
                second = group_open;
                if (second)
                    repeat_cycles++;
                group_open = !s0_done;

                // Banks under the served lanes' taps
                footprint = '0;
                weighted = '0;
                upper = 4 * s0_wy[0];
                lower = 4 - upper;
                for (int l = 0; l < 4; l++) begin
                    if (s0_served[l]) begin
                        left = (s0_wx[2:0] + s0_dx[3*l +: 3]) % 8;
                        right = (left + 1) % 8;
                        footprint[upper + left / 2] = 1;
                        footprint[upper + right / 2] = 1;
                        footprint[lower + left / 2] = 1;
                        footprint[lower + right / 2] = 1;
                        weighted[upper + left / 2] = 1;
                        if (s0_fx[6*l +: 6] != 0)
                            weighted[upper + right / 2] = 1;
                        if (s0_fy[6*l +: 6] != 0)
                            weighted[lower + left / 2] = 1;
                        if (s0_fx[6*l +: 6] != 0 && s0_fy[6*l +: 6] != 0)
                            weighted[lower + right / 2] = 1;
                    end
                end

                // Reads each policy keeps
                for (int b = 0; b < 8; b++) begin
                    address = bank_raddr[7*b +: 7];
                    wanted[0][b] = 1;
                    wanted[1][b] = footprint[b];
                    wanted[2][b] = weighted[b];
                    wanted[3][b] = 1;
                    wanted[4][b] = footprint[b];
                    wanted[5][b] = weighted[b];
                    wanted[6][b] = 1;
                    wanted[7][b] = footprint[b];
                    for (int p = 3; p < 6; p++) begin
                        if (held_word[p][b] == address && held_version[p][b] == version[b][address])
                            wanted[p][b] = 0;
                    end
                    for (int p = 6; p < POLICIES; p++) begin
                        if (held_word[p][b] == address)
                            wanted[p][b] = 0;
                    end
                    for (int p = 0; p < POLICIES; p++) begin
                        if (wanted[p][b]) begin
                            reads[p][b]++;
                            repeat_reads[p] += second;
                            held_word[p][b] = address;
                            held_version[p][b] = version[b][address];
                        end
                    end
                end
            end

            // Writes after the reads of the same edge, which return the old word
            for (int b = 0; b < 8; b++) begin
                if (bank_wen[b]) begin
                    writes[b]++;
                    version[b][bank_waddr[7*b +: 7]]++;
                    for (int p = 6; p < POLICIES; p++) begin
                        if (held_word[p][b] >= 0 && held_word[p][b][6] == bank_waddr[7*b+6])
                            held_word[p][b] = -1;
                    end
                end
            end
        end
    end

    final begin
        longint total;

        $display("READ_ENABLE cycles %0d", cycles);
        $display("READ_ENABLE start_to_last_beat %0d", last_beat_cycle - frame_start_cycle);
        $display("READ_ENABLE reads_from_start %0d to_last_beat %0d", first_read_cycle - frame_start_cycle,
                 last_beat_cycle - last_read_cycle);
        $display("READ_ENABLE s0_read_cycles %0d", read_cycles);
        $display("READ_ENABLE second_cycles %0d", repeat_cycles);
        $display("READ_ENABLE enable_mismatch %0d", enable_mismatch);
        $display("READ_ENABLE writes %0d %0d %0d %0d %0d %0d %0d %0d", writes[0], writes[1], writes[2], writes[3],
                 writes[4], writes[5], writes[6], writes[7]);
        for (int p = 0; p < POLICIES; p++) begin
            total = 0;
            for (int b = 0; b < 8; b++)
                total += reads[p][b];
            $display("READ_ENABLE policy %0d reads %0d %0d %0d %0d %0d %0d %0d %0d total %0d second %0d (%s)", p,
                     reads[p][0], reads[p][1], reads[p][2], reads[p][3],
                     reads[p][4], reads[p][5], reads[p][6], reads[p][7], total, repeat_reads[p], policy_name[p]);
        end
    end

endmodule

bind wrp read_enable_monitor read_enable (.*);
