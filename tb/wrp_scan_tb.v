// Scan shift of the wrp netlist: a pseudo-random stream through all 16 chains at once.
`timescale 1ns / 1ps
module wrp_scan_tb;

    localparam CHAINS = 16;
    localparam MAX_CYCLES = 4096;
    localparam EXTRA_CYCLES = 300;

    reg         scan_clock;
    reg  [15:0] scan_in;
    wire [15:0] scan_out;

    // Both clock ports carry the scan clock, the resets are held inactive and the buses idle.
    wrp dut (
        .core_clk       (scan_clock),
        .core_rst_n     (1'b1),
        .hclk           (scan_clock),
        .ahb_hresetn    (1'b1),
        .m_axi_arvalid  (),
        .m_axi_arready  (1'b0),
        .m_axi_araddr   (),
        .m_axi_arlen    (),
        .m_axi_arcache  (),
        .m_axi_arprot   (),
        .m_axi_rvalid   (1'b0),
        .m_axi_rready   (),
        .m_axi_rdata    (256'd0),
        .m_axi_rresp    (2'd0),
        .m_axi_rlast    (1'b0),
        .m_axis_tvalid  (),
        .m_axis_tready  (1'b0),
        .m_axis_tdata   (),
        .m_axis_tlast   (),
        .m_axis_tuser   (),
        .sb_frame_start (1'b0),
        .sb_eye         (1'b0),
        .sb_region_swap (),
        .sb_frame_done  (),
        .ahb_hsel       (1'b0),
        .ahb_haddr      (14'd0),
        .ahb_htrans     (2'd0),
        .ahb_hwrite     (1'b0),
        .ahb_hsize      (3'd0),
        .ahb_hwdata     (32'd0),
        .ahb_hready     (1'b1),
        .ahb_hreadyout  (),
        .ahb_hrdata     (),
        .ahb_hresp      (),
        .scan_en        (1'b1),
        .scan_mode      (1'b1),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // Chain table from the netlist trace: length, then polarity, for each chain
    reg [15:0] chain_table [0:2 * CHAINS - 1];
    reg [8 * 1024 - 1:0] table_file;

    reg [MAX_CYCLES - 1:0] sent [0:CHAINS - 1];
    reg [31:0] pattern [0:CHAINS - 1];
    integer compared [0:CHAINS - 1];
    integer mismatches [0:CHAINS - 1];
    integer first_mismatch [0:CHAINS - 1];

    integer chain;
    integer cycle;
    integer cycles;
    integer length;
    integer longest;
    reg expected;

    initial begin
        scan_clock = 1'b0;
        scan_in = 16'h0000;

        if (!$value$plusargs("chains=%s", table_file)) begin
            $display("SCAN SIM ERROR no +chains= table");
            $finish;
        end
        $readmemh(table_file, chain_table);

        longest = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            length = chain_table[2 * chain];
            if (length > longest) begin
                longest = length;
            end
            pattern[chain] = 32'h1234_5678 ^ (32'h9E37_79B9 * (chain + 1));
            compared[chain] = 0;
            mismatches[chain] = 0;
            first_mismatch[chain] = -1;
        end

        // Every chain is filled and then compared for its own length plus EXTRA_CYCLES bits
        cycles = 2 * longest + EXTRA_CYCLES;
        if (longest == 0 || cycles > MAX_CYCLES) begin
            $display("SCAN SIM ERROR longest chain %0d does not fit", longest);
            $finish;
        end

        for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
            // new scan_in bits while the clock is low
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                pattern[chain] = pattern[chain] ^ (pattern[chain] << 13);
                pattern[chain] = pattern[chain] ^ (pattern[chain] >> 17);
                pattern[chain] = pattern[chain] ^ (pattern[chain] << 5);
                scan_in[chain] = pattern[chain][0];
                sent[chain][cycle] = pattern[chain][0];
            end

            #5;
            scan_clock = 1'b1;
            #4;

            // The bit sent in cycle k leaves a chain of length L after the edge of cycle k + L - 1.
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                length = chain_table[2 * chain];
                if (cycle >= length - 1) begin
                    expected = sent[chain][cycle - length + 1] ^ chain_table[2 * chain + 1][0];
                    compared[chain] = compared[chain] + 1;
                    if (scan_out[chain] !== expected) begin
                        if (mismatches[chain] == 0) begin
                            first_mismatch[chain] = cycle;
                        end
                        mismatches[chain] = mismatches[chain] + 1;
                    end
                end
            end

            #1;
            scan_clock = 1'b0;
        end

        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            $display("SCAN SIM chain %0d compared %0d mismatches %0d first %0d",
                     chain, compared[chain], mismatches[chain], first_mismatch[chain]);
        end
        $display("SCAN SIM DONE cycles %0d", cycles);
        $finish;
    end

endmodule
