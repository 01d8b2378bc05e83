// Tile buffer read addresses and the window crossbar.
// In S0 the window anchored at (wx, wy) reads one word from each of the eight banks. In S1 the
// banks' two rows are put in window order and each served lane takes its 2 x 2 footprint from
// them. A footprint tap outside the box may hold any value, since its weight is zero.
module wrp_window (
    input  wire         core_clk,
    input  wire         core_rst_n,
    input  wire         scan_en,

    input  wire         s0_read,
    input  wire         s0_half,
    input  wire [5:0]   s0_wx,
    input  wire [4:0]   s0_wy,
    input  wire [3:0]   s0_served,
    input  wire [11:0]  s0_dx,
    input  wire [23:0]  s0_fx,
    input  wire [23:0]  s0_fy,
    input  wire         s0_done,
    input  wire         s0_tile_last,
    input  wire         s0_frame_first,
    input  wire         s0_frame_last,
    input  wire         s0_eye,
    input  wire [1:0]   s0_region,

    output wire [7:0]   bank_ren,
    output wire [55:0]  bank_raddr,
    // Bits 63:60 of each bank word are not used.
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [511:0] bank_rdata,
    /* verilator lint_on UNUSEDSIGNAL */

    output reg  [3:0]   w_valid,
    output wire [479:0] w_pixels,
    output wire [23:0]  w_fx,
    output wire [23:0]  w_fy,
    output reg          w_done,
    output reg          w_tile_last,
    output reg          w_frame_first,
    output reg          w_frame_last,
    output reg          w_eye,
    output reg  [1:0]   w_region
);

    genvar b;
    genvar l;

    // Bank read addresses
    // Bank column q serves the first pixel pair at or after wx/2 whose index is q mod 4, one word
    // on when q < (wx/2) mod 4, and the even-row banks serve row wy + 1 when wy is odd. A word
    // past the box may wrap within the half, which is harmless since its pixels have zero weight.
    wire [4:0] pair = s0_wx[5:1];
    wire [3:0] row_pair = s0_wy[4:1];

    generate
        for (b = 0; b < 8; b = b + 1) begin : gen_address
            localparam [2:0] SPAN = 3 - (b % 4);
            wire [2:0] column_carry = ({1'b0, pair[1:0]} + SPAN) >> 2;
            wire [2:0] row_skip = (b < 4) ? {s0_wy[0], 1'b0, s0_wy[0]} : 3'd0;
            wire [5:0] word = {row_pair, 2'd0} + {2'd0, row_pair} + {3'd0, pair[4:2]} + {3'd0, column_carry} + {3'd0, row_skip};

            assign bank_raddr[7*b +: 7] = {s0_half, word};
            assign bank_ren[b] = s0_read;
        end
    endgenerate

    // Lane selects, registered into S1
    reg  [3:0]  s1_valid;
    reg  [11:0] s1_column;
    reg  [23:0] s1_fx;
    reg  [23:0] s1_fy;
    reg         s1_odd_row;
    reg         s1_done;
    reg         s1_tile_last;
    reg         s1_frame_first;
    reg         s1_frame_last;
    reg         s1_eye;
    reg  [1:0]  s1_region;

    wire [11:0] column;

    generate
        for (l = 0; l < 4; l = l + 1) begin : gen_select
            assign column[3*l +: 3] = s0_wx[2:0] + s0_dx[3*l +: 3];
        end
    endgenerate

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            s1_valid <= 4'd0;
            s1_done <= 1'b0;
        end else begin
            s1_valid <= s0_served;
            s1_done <= s0_done;
        end
    end

    always @(posedge core_clk) begin
        s1_column <= column;
        s1_fx <= s0_fx;
        s1_fy <= s0_fy;
        s1_odd_row <= s0_wy[0];
        s1_tile_last <= s0_tile_last;
        s1_frame_first <= s0_frame_first;
        s1_frame_last <= s0_frame_last;
        s1_eye <= s0_eye;
        s1_region <= s0_region;
    end

    // Bank rows in window order
    // Pixel i of a bank row is box column 8k + i, so index i is the column modulo 8.
    wire [239:0] even_row;
    wire [239:0] odd_row;

    generate
        for (b = 0; b < 4; b = b + 1) begin : gen_row
            assign even_row[60*b +: 60] = bank_rdata[64*b +: 60];
            assign odd_row[60*b +: 60] = bank_rdata[64*(b+4) +: 60];
        end
    endgenerate

    wire [239:0] upper_row = s1_odd_row ? odd_row : even_row;
    wire [239:0] lower_row = s1_odd_row ? even_row : odd_row;

    // Footprints, registered into the lanes
    generate
        for (l = 0; l < 4; l = l + 1) begin : gen_lane
            wire [2:0]  left = s1_column[3*l +: 3];
            wire [2:0]  right = left + 3'd1;
            wire [29:0] p00 = upper_row[30*left +: 30];
            wire [29:0] p01 = upper_row[30*right +: 30];
            wire [29:0] p10 = lower_row[30*left +: 30];
            wire [29:0] p11 = lower_row[30*right +: 30];
            wire        lane_clk;
            reg  [119:0] pixels;
            reg  [5:0]   fx;
            reg  [5:0]   fy;

            wrp_clock_gate u_gate (
                .clk     (core_clk),
                .enable  (s1_valid[l]),
                .scan_en (scan_en),
                .gclk    (lane_clk)
            );

            always @(posedge lane_clk) begin
                pixels <= {p11, p10, p01, p00};
                fx <= s1_fx[6*l +: 6];
                fy <= s1_fy[6*l +: 6];
            end

            assign w_pixels[120*l +: 120] = pixels;
            assign w_fx[6*l +: 6] = fx;
            assign w_fy[6*l +: 6] = fy;
        end
    endgenerate

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            w_valid <= 4'd0;
            w_done <= 1'b0;
        end else begin
            w_valid <= s1_valid;
            w_done <= s1_done;
        end
    end

    always @(posedge core_clk) begin
        w_tile_last <= s1_tile_last;
        w_frame_first <= s1_frame_first;
        w_frame_last <= s1_frame_last;
        w_eye <= s1_eye;
        w_region <= s1_region;
    end

endmodule
