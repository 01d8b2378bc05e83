// Bilinear lane: horizontal products, vertical products, one rounding
// Since (64 - f) = (63 - f) + 1, a*(64 - f) + b*f is a plus the sum over the bits of f of
// (f[i] ? b : a) << i, which needs seven rows of multiplexed operands instead of two products.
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

    function [21:0] blend_row;
        input [15:0] first;
        input [15:0] second;
        input [5:0] weight;
        integer i;
        begin
            blend_row = {6'd0, first};
            for (i = 0; i < 6; i = i + 1) begin
                blend_row = blend_row + ({6'd0, weight[i] ? second : first} << i);
            end
        end
    endfunction

    reg         s2_valid;
    reg         s3_valid;
    reg  [47:0] s2_upper;
    reg  [47:0] s2_lower;
    reg  [5:0]  s2_fy;
    reg  [32:0] s3_top;

    wire        s2_clk;
    wire        s3_clk;
    wire        s4_clk;
    wire [47:0] upper;
    wire [47:0] lower;
    wire [32:0] top;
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
            // Bits 10:0 of v only carry into the kept bits.
            /* verilator lint_off UNUSEDSIGNAL */
            wire [21:0] v = blend_row(h0, h1, s2_fy);
            /* verilator lint_on UNUSEDSIGNAL */
            wire [10:0] v_top = s3_top[11*c +: 11];

            assign upper[16*c +: 16] = blend_pixel(p00, p01, in_fx);
            assign lower[16*c +: 16] = blend_pixel(p10, p11, in_fx);
            assign top[11*c +: 11] = v[21:11];
            assign rounded[10*c +: 10] = v_top[10:1] + {9'd0, v_top[0]};
        end
    endgenerate

    // S2 horizontal
    always @(posedge s2_clk) begin
        s2_upper <= upper;
        s2_lower <= lower;
        s2_fy <= in_fy;
    end

    // S3 vertical, keeping the bits above the rounding point
    always @(posedge s3_clk) begin
        s3_top <= top;
    end

    // S4 rounding
    always @(posedge s4_clk) begin
        out_pixel <= rounded;
    end

endmodule
