// Stream packer and output FIFO.
// Lane results of a group are collected as the lanes deliver them, and the group's beat is
// pushed when its last lane arrives, three cycles after the window's done tag. The FIFO holds 12
// beats: a registered head that drives the stream port and 11 entries behind it. out_stop asks
// the stepper to stop while fewer than 10 entries are free, which covers every group in flight.
module wrp_packer (
    input  wire         core_clk,
    input  wire         core_rst_n,
    input  wire         scan_en,

    input  wire [3:0]   lane_valid,
    input  wire [119:0] lane_pixel,
    input  wire         w_done,
    input  wire         w_tile_last,
    input  wire         w_frame_first,
    input  wire         w_frame_last,
    input  wire         w_eye,
    input  wire [1:0]   w_region,

    output reg          m_axis_tvalid,
    input  wire         m_axis_tready,
    output wire [127:0] m_axis_tdata,
    output wire         m_axis_tlast,
    output wire [3:0]   m_axis_tuser,

    output reg          out_stop,
    output reg          frame_done
);

    genvar l;
    genvar k;

    // Tags delayed by the lane latency
    reg  [2:0]  done_delay;
    reg  [5:0]  tag_delay1;
    reg  [5:0]  tag_delay2;
    reg  [5:0]  tag_delay3;

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            done_delay <= 3'd0;
        end else begin
            done_delay <= {done_delay[1:0], w_done};
        end
    end

    always @(posedge core_clk) begin
        tag_delay1 <= {w_frame_last, w_region, w_eye, w_frame_first, w_tile_last};
        tag_delay2 <= tag_delay1;
        tag_delay3 <= tag_delay2;
    end

    // Group assembly
    // A lane served in an earlier cycle of the group is taken from its hold register.
    wire [119:0] group_pixels;

    generate
        for (l = 0; l < 4; l = l + 1) begin : gen_hold
            wire        hold_clk;
            reg  [29:0] hold;

            wrp_clock_gate u_gate (
                .clk     (core_clk),
                .enable  (lane_valid[l]),
                .scan_en (scan_en),
                .gclk    (hold_clk)
            );

            always @(posedge hold_clk) begin
                hold <= lane_pixel[30*l +: 30];
            end

            assign group_pixels[30*l +: 30] = lane_valid[l] ? lane_pixel[30*l +: 30] : hold;
        end
    endgenerate

    // Beat: frame_last, region, eye, frame_first, tile_last, pixels
    wire         push = done_delay[2];
    wire [125:0] push_beat = {tag_delay3, group_pixels};

    // FIFO control
    reg  [125:0] head;
    reg  [3:0]   read_index;
    reg  [3:0]   write_index;
    reg  [3:0]   stored;

    wire         pop = m_axis_tvalid & m_axis_tready;
    wire         head_free = ~m_axis_tvalid | pop;
    wire         stored_empty = (stored == 4'd0);
    wire         bypass = head_free & stored_empty;
    wire         store = push & ~bypass;
    wire         unload = head_free & ~stored_empty;
    wire         head_load = unload | (bypass & push);
    wire [3:0]   stored_next = stored + {3'd0, store} - {3'd0, unload};
    wire         head_next = head_load | (m_axis_tvalid & ~pop);
    wire [4:0]   occupancy_next = {1'b0, stored_next} + {4'd0, head_next};

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            m_axis_tvalid <= 1'b0;
            read_index <= 4'd0;
            write_index <= 4'd0;
            stored <= 4'd0;
            out_stop <= 1'b0;
            frame_done <= 1'b0;
        end else begin
            m_axis_tvalid <= head_next;
            stored <= stored_next;
            out_stop <= (occupancy_next > 5'd2);
            frame_done <= pop & m_axis_tlast & head[125];
            if (unload) begin
                read_index <= (read_index == 4'd10) ? 4'd0 : read_index + 4'd1;
            end
            if (store) begin
                write_index <= (write_index == 4'd10) ? 4'd0 : write_index + 4'd1;
            end
        end
    end

    // FIFO entries
    wire [1385:0] entries;

    generate
        for (k = 0; k < 11; k = k + 1) begin : gen_entry
            localparam [3:0] INDEX = k;
            wire         entry_clk;
            reg  [125:0] entry;

            wrp_clock_gate u_gate (
                .clk     (core_clk),
                .enable  (store && write_index == INDEX),
                .scan_en (scan_en),
                .gclk    (entry_clk)
            );

            always @(posedge entry_clk) begin
                entry <= push_beat;
            end

            assign entries[126*k +: 126] = entry;
        end
    endgenerate

    // Head, which drives the stream
    wire head_clk;

    wrp_clock_gate u_head_gate (
        .clk     (core_clk),
        .enable  (head_load),
        .scan_en (scan_en),
        .gclk    (head_clk)
    );

    // The source depends on the stored count alone, so m_axis_tready reaches only the gate.
    always @(posedge head_clk) begin
        head <= stored_empty ? push_beat : entries[126*read_index +: 126];
    end

    assign m_axis_tdata = {2'b00, head[119:90], 2'b00, head[89:60], 2'b00, head[59:30], 2'b00, head[29:0]};
    assign m_axis_tlast = head[120];
    assign m_axis_tuser = head[124:121];

endmodule
