// Mesh store: one 256x128 single-port RAM macro, clocked only when enabled.
module wrp_mesh_ram (
    input  wire         clk,
    input  wire         scan_en,
    input  wire         ce,
    input  wire         we,
    input  wire [7:0]   addr,
    input  wire [127:0] wdata,
    output wire [127:0] rdata
);

    wire ram_clk;

    // The macro ignores an edge with ce low.
    wrp_clock_gate u_gate (
        .clk     (clk),
        .enable  (ce),
        .scan_en (scan_en),
        .gclk    (ram_clk)
    );

    fakeram_256x128 u_ram (
        .clk     (ram_clk),
        .ce_in   (ce),
        .we_in   (we),
        .addr_in (addr),
        .wd_in   (wdata),
        .rd_out  (rdata)
    );

endmodule
