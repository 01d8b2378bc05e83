// Tile-buffer bank: one 128x64 register-file macro, each port clocked only
// in the cycles that use it.
module wrp_regfile_128x64 (
    input  wire        clk,
    input  wire        scan_en,
    input  wire        wen,
    input  wire [6:0]  waddr,
    input  wire [63:0] wdata,
    input  wire        ren,
    input  wire [6:0]  raddr,
    output wire [63:0] rdata
);

    wire wclk;
    wire rclk;

    // Port clocks
    // The macro ignores an edge with its enable low, so a gated edge changes
    // nothing but the macro's clock power.
    wrp_clock_gate u_write_gate (
        .clk     (clk),
        .enable  (wen),
        .scan_en (scan_en),
        .gclk    (wclk)
    );

    wrp_clock_gate u_read_gate (
        .clk     (clk),
        .enable  (ren),
        .scan_en (scan_en),
        .gclk    (rclk)
    );

    fakeregfile_128x64 u_ram (
        .wclk      (wclk),
        .rclk      (rclk),
        .wen_in    (wen),
        .waddr_in  (waddr),
        .wdata_in  (wdata),
        .wmask_in  ({64{1'b1}}),
        .ren_in    (ren),
        .raddr_in  (raddr),
        .rdata_out (rdata)
    );

endmodule
