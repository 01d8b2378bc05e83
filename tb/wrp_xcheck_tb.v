// Four-state reset check: no control output of wrp is unknown after reset
`timescale 1ns/1ps
module wrp_xcheck_tb;

reg core_clk;
reg hclk;
reg core_rst_n;
reg ahb_hresetn;

reg m_axi_arready;
reg m_axi_rvalid;
reg [255:0] m_axi_rdata;
reg [1:0] m_axi_rresp;
reg m_axi_rlast;
reg m_axis_tready;
reg sb_frame_start;
reg sb_eye;
reg ahb_hsel;
reg [13:0] ahb_haddr;
reg [1:0] ahb_htrans;
reg ahb_hwrite;
reg [2:0] ahb_hsize;
reg [31:0] ahb_hwdata;
reg ahb_hready;
reg scan_en;
reg scan_mode;
reg [15:0] scan_in;

wire m_axi_arvalid;
wire [39:0] m_axi_araddr;
wire [7:0] m_axi_arlen;
wire [3:0] m_axi_arcache;
wire [2:0] m_axi_arprot;
wire m_axi_rready;
wire m_axis_tvalid;
wire [127:0] m_axis_tdata;
wire m_axis_tlast;
wire [3:0] m_axis_tuser;
wire sb_region_swap;
wire sb_frame_done;
wire ahb_hreadyout;
wire [31:0] ahb_hrdata;
wire ahb_hresp;
wire [15:0] scan_out;

integer errors;
integer cycle;

wrp dut (
    .core_clk(core_clk),
    .hclk(hclk),
    .core_rst_n(core_rst_n),
    .ahb_hresetn(ahb_hresetn),
    .m_axi_arvalid(m_axi_arvalid),
    .m_axi_arready(m_axi_arready),
    .m_axi_araddr(m_axi_araddr),
    .m_axi_arlen(m_axi_arlen),
    .m_axi_arcache(m_axi_arcache),
    .m_axi_arprot(m_axi_arprot),
    .m_axi_rvalid(m_axi_rvalid),
    .m_axi_rready(m_axi_rready),
    .m_axi_rdata(m_axi_rdata),
    .m_axi_rresp(m_axi_rresp),
    .m_axi_rlast(m_axi_rlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser),
    .sb_frame_start(sb_frame_start),
    .sb_eye(sb_eye),
    .sb_region_swap(sb_region_swap),
    .sb_frame_done(sb_frame_done),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
);

// clocks
initial core_clk = 1'b0;
always #0.5 core_clk = ~core_clk;
initial hclk = 1'b0;
always #1.25 hclk = ~hclk;

// control outputs after reset
task check_outputs;
    begin
        if (^{m_axi_arvalid, m_axi_rready, m_axis_tvalid, sb_region_swap, sb_frame_done} === 1'bx) begin
            $display("XCHECK FAIL core control output unknown at %0t: arvalid=%b rready=%b tvalid=%b swap=%b done=%b",
                     $time, m_axi_arvalid, m_axi_rready, m_axis_tvalid, sb_region_swap, sb_frame_done);
            errors = errors + 1;
        end
        if (m_axis_tvalid === 1'b1 && ^{m_axis_tlast, m_axis_tuser} === 1'bx) begin
            $display("XCHECK FAIL stream sideband unknown with tvalid at %0t", $time);
            errors = errors + 1;
        end
        if (m_axi_arvalid === 1'b1 && ^{m_axi_arlen, m_axi_araddr[39:5]} === 1'bx) begin
            $display("XCHECK FAIL read address unknown with arvalid at %0t", $time);
            errors = errors + 1;
        end
        if (^{ahb_hreadyout, ahb_hresp} === 1'bx) begin
            $display("XCHECK FAIL AHB control output unknown at %0t: hreadyout=%b hresp=%b",
                     $time, ahb_hreadyout, ahb_hresp);
            errors = errors + 1;
        end
    end
endtask

// Data inputs stay unknown throughout, controls are driven.
initial begin
    errors = 0;
    core_rst_n = 1'b0;
    ahb_hresetn = 1'b0;
    m_axi_arready = 1'b1;
    m_axi_rvalid = 1'b0;
    m_axi_rdata = {256{1'bx}};
    m_axi_rresp = 2'bxx;
    m_axi_rlast = 1'bx;
    m_axis_tready = 1'b1;
    sb_frame_start = 1'b0;
    sb_eye = 1'bx;
    ahb_hsel = 1'b0;
    ahb_haddr = {14{1'bx}};
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'bx;
    ahb_hsize = 3'bxxx;
    ahb_hwdata = {32{1'bx}};
    ahb_hready = 1'b1;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = 16'h0000;

    repeat (16) @(posedge core_clk);
    @(posedge hclk);
    ahb_hresetn <= 1'b1;
    @(posedge core_clk);
    core_rst_n <= 1'b1;

    for (cycle = 0; cycle < 400; cycle = cycle + 1) begin
        @(negedge core_clk);
        check_outputs;
    end

    // a frame start with no configuration must leave the controls known
    @(posedge core_clk);
    sb_frame_start <= 1'b1;
    sb_eye <= 1'b0;
    @(posedge core_clk);
    sb_frame_start <= 1'b0;
    for (cycle = 0; cycle < 400; cycle = cycle + 1) begin
        @(negedge core_clk);
        check_outputs;
    end

    if (errors == 0)
        $display("XCHECK PASS");
    else
        $display("XCHECK FAIL %0d unknown control outputs", errors);
    $finish;
end

endmodule
