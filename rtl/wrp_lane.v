// Bilinear lane: horizontal products, vertical products, one rounding.
// Since (64 - f) = (63 - f) + 1, a*(64 - f) + b*f is a plus the sum over the bits of f of
// (f[i] ? b : a) << i, which needs seven rows of multiplexed operands instead of two products.
// The vertical sum leaves S3 in carry-save form above the rounding point, and S4 adds it up.
module wrp_lane (
    input  wire         core_clk,
    input  wire         core_rst_n,
    input  wire         scan_en,

    input  wire         in_valid,
    input  wire [119:0] in_pixels,
    input  wire [5:0]   in_fx,
    input  wire [5:0]   in_fy,

    output reg          out_valid,
    output reg  [29:0]  out_pixel
);

    genvar c;

    function [15:0] blend_pixel;
        input [9:0] first;
        input [9:0] second;
        input [5:0] weight;
        integer i;
        begin
            blend_pixel = {6'd0, first};
            for (i = 0; i < 6; i = i + 1) begin
                blend_pixel = blend_pixel + ({6'd0, weight[i] ? second : first} << i);
            end
        end
    endfunction

    // Three rows to two, as sum and carry
    function [43:0] compress;
        input [21:0] first;
        input [21:0] second;
        input [21:0] third;
        begin
            compress = {((first & second) | (first & third) | (second & third)) << 1, first ^ second ^ third};
        end
    endfunction

    reg         s2_valid;
    reg         s3_valid;
    reg  [47:0] s2_upper;
    reg  [47:0] s2_lower;
    reg  [5:0]  s2_fy;
    reg  [32:0] s3_sum;
    reg  [32:0] s3_carry;
    reg  [2:0]  s3_low_carry;

    wire        s2_clk;
    wire        s3_clk;
    wire        s4_clk;
    wire [47:0] upper;
    wire [47:0] lower;
    wire [32:0] sum;
    wire [32:0] carry;
    wire [2:0]  low_carry;
    wire [29:0] rounded;

    // Valid pipeline
    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            s2_valid <= 1'b0;
            s3_valid <= 1'b0;
            out_valid <= 1'b0;
        end else begin
            s2_valid <= in_valid;
            s3_valid <= s2_valid;
            out_valid <= s3_valid;
        end
    end

    wrp_clock_gate u_s2_gate (
        .clk     (core_clk),
        .enable  (in_valid),
        .scan_en (scan_en),
        .gclk    (s2_clk)
    );

    wrp_clock_gate u_s3_gate (
        .clk     (core_clk),
        .enable  (s2_valid),
        .scan_en (scan_en),
        .gclk    (s3_clk)
    );

    wrp_clock_gate u_s4_gate (
        .clk     (core_clk),
        .enable  (s3_valid),
        .scan_en (scan_en),
        .gclk    (s4_clk)
    );

    // Channel arithmetic, blue at 0, green at 1, red at 2
    generate
        for (c = 0; c < 3; c = c + 1) begin : gen_channel
            wire [9:0] p00 = in_pixels[10*c +: 10];
            wire [9:0] p01 = in_pixels[30 + 10*c +: 10];
            wire [9:0] p10 = in_pixels[60 + 10*c +: 10];
            wire [9:0] p11 = in_pixels[90 + 10*c +: 10];
            wire [15:0] h0 = s2_upper[16*c +: 16];
            wire [15:0] h1 = s2_lower[16*c +: 16];
            wire [10:0] top_sum = s3_sum[11*c +: 11];
            wire [10:0] top_carry = s3_carry[11*c +: 11];
            wire [10:0] top = top_sum + top_carry + {10'd0, s3_low_carry[c]};

            // Vertical rows and their carry-save reduction
            wire [21:0] row0 = {6'd0, h0};
            wire [21:0] row1 = {6'd0, s2_fy[0] ? h1 : h0};
            wire [21:0] row2 = {5'd0, s2_fy[1] ? h1 : h0, 1'd0};
            wire [21:0] row3 = {4'd0, s2_fy[2] ? h1 : h0, 2'd0};
            wire [21:0] row4 = {3'd0, s2_fy[3] ? h1 : h0, 3'd0};
            wire [21:0] row5 = {2'd0, s2_fy[4] ? h1 : h0, 4'd0};
            wire [21:0] row6 = {1'd0, s2_fy[5] ? h1 : h0, 5'd0};
            wire [43:0] level1a = compress(row0, row1, row2);
            wire [43:0] level1b = compress(row3, row4, row5);
            wire [43:0] level2 = compress(level1a[21:0], level1a[43:22], level1b[21:0]);
            wire [43:0] level3 = compress(level2[21:0], level2[43:22], level1b[43:22]);
            wire [43:0] level4 = compress(level3[21:0], level3[43:22], row6);
            // Only the carry out of bits 10:0 is kept.
            /* verilator lint_off UNUSEDSIGNAL */
            wire [11:0] low = {1'b0, level4[10:0]} + {1'b0, level4[32:22]};
            /* verilator lint_on UNUSEDSIGNAL */

            assign upper[16*c +: 16] = blend_pixel(p00, p01, in_fx);
            assign lower[16*c +: 16] = blend_pixel(p10, p11, in_fx);
            assign sum[11*c +: 11] = level4[21:11];
            assign carry[11*c +: 11] = level4[43:33];
            assign low_carry[c] = low[11];
            assign rounded[10*c +: 10] = top[10:1] + {9'd0, top[0]};
        end
    endgenerate

    // S2 horizontal
    always @(posedge s2_clk) begin
        s2_upper <= upper;
        s2_lower <= lower;
        s2_fy <= in_fy;
    end

    // S3 vertical, in carry-save form above the rounding point
    always @(posedge s3_clk) begin
        s3_sum <= sum;
        s3_carry <= carry;
        s3_low_carry <= low_carry;
    end

    // S4 sum and rounding
    always @(posedge s4_clk) begin
        out_pixel <= rounded;
    end

endmodule
