// Passionflower-WRP warp resampler, top level
module wrp (
    // clocks and resets
    input  wire         core_clk,
    input  wire         core_rst_n,
    input  wire         hclk,
    input  wire         ahb_hresetn,

    // AXI4 read master
    output wire         m_axi_arvalid,
    input  wire         m_axi_arready,
    output wire [39:0]  m_axi_araddr,
    output wire [7:0]   m_axi_arlen,
    output wire [3:0]   m_axi_arcache,
    output wire [2:0]   m_axi_arprot,
    input  wire         m_axi_rvalid,
    output wire         m_axi_rready,
    input  wire [255:0] m_axi_rdata,
    input  wire [1:0]   m_axi_rresp,
    input  wire         m_axi_rlast,

    // AXI4-Stream out
    output wire         m_axis_tvalid,
    input  wire         m_axis_tready,
    output wire [127:0] m_axis_tdata,
    output wire         m_axis_tlast,
    output wire [3:0]   m_axis_tuser,

    // sideband
    input  wire         sb_frame_start,
    input  wire         sb_eye,
    output wire         sb_region_swap,
    output wire         sb_frame_done,

    // AHB-Lite slave
    input  wire         ahb_hsel,
    input  wire [13:0]  ahb_haddr,
    input  wire [1:0]   ahb_htrans,
    input  wire         ahb_hwrite,
    input  wire [2:0]   ahb_hsize,
    input  wire [31:0]  ahb_hwdata,
    input  wire         ahb_hready,
    output wire         ahb_hreadyout,
    output wire [31:0]  ahb_hrdata,
    output wire         ahb_hresp,

    // scan
    input  wire         scan_en,
    input  wire         scan_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [15:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [15:0]  scan_out
);

    // configuration and commit
    wire [467:0] pending_cfg;
    wire         pending;
    wire         copy_busy;
    wire         copy_grant;
    wire         core_in_reset;
    wire [6:0]   core_status_sync;
    wire         mesh_request;
    wire         mesh_request_we;
    wire [7:0]   mesh_request_addr;
    wire [1:0]   mesh_request_part;
    wire [127:0] mesh_request_wdata;
    wire         mesh_request_done;
    wire [31:0]  mesh_request_rdata;
    wire         copy_start;
    wire         copy_end;
    wire         copy_apply;
    wire [6:0]   core_status;

    // active configuration
    wire         frame_go;
    wire         frame_eye;
    wire [5:0]   cfg_tiles_x;
    wire [5:0]   cfg_tiles_y;
    wire [3:0]   cfg_arcache;
    wire [2:0]   cfg_arprot;
    wire [35:0]  cfg_plane_w;
    wire [35:0]  cfg_plane_h;
    wire [44:0]  cfg_plane_stride;
    wire [6:0]   cfg_mesh_first;
    wire [5:0]   cfg_mesh_cells_x;
    wire [104:0] cfg_base;
    wire [23:0]  cfg_fov;
    wire [23:0]  cfg_mid;
    wire         box_overflow;
    wire         axi_error;
    wire         frame_done;

    // mesh access
    wire         macc_start;
    wire         macc_we;
    wire [7:0]   macc_addr;
    wire [127:0] macc_wdata;
    wire         macc_done;
    wire [127:0] macc_rdata;
    wire         mesh_ce;
    wire         mesh_we;
    wire [7:0]   mesh_addr;
    wire [127:0] mesh_wdata;
    wire [127:0] mesh_rdata;

    // tile descriptor
    wire         td_valid;
    wire         td_ready;
    wire [34:0]  td_u;
    wire [34:0]  td_v;
    wire [34:0]  td_ux;
    wire [34:0]  td_vx;
    wire [34:0]  td_uy;
    wire [34:0]  td_vy;
    wire [15:0]  td_uxx;
    wire [15:0]  td_vxx;
    wire [15:0]  td_uyy;
    wire [15:0]  td_vyy;
    wire [15:0]  td_uxy;
    wire [15:0]  td_vxy;
    wire [1:0]   td_scale;
    wire [11:0]  td_bx0;
    wire [11:0]  td_by0;
    wire [5:0]   td_xlim;
    wire [4:0]   td_ylim;
    wire         td_half;
    wire [1:0]   td_region;
    wire         td_eye;
    wire         td_first;
    wire         td_last;

    // burst descriptors and tile buffer
    wire         bd_push;
    wire         bd_full;
    wire         bd_half;
    wire [4:0]   bd_yr;
    wire [6:0]   bd_xoff;
    wire [4:0]   bd_wlim;
    wire         bd_box_last;
    wire [7:0]   bank_wen;
    wire [55:0]  bank_waddr;
    wire [511:0] bank_wdata;
    wire [7:0]   bank_ren;
    wire [55:0]  bank_raddr;
    wire [511:0] bank_rdata;
    wire [1:0]   box_ready;
    wire         box_release;
    wire         release_half;

    // loop outputs
    wire         out_stop;
    wire         s0_read;
    wire         s0_half;
    wire [5:0]   s0_wx;
    wire [4:0]   s0_wy;
    wire [3:0]   s0_served;
    wire [11:0]  s0_dx;
    wire [23:0]  s0_fx;
    wire [23:0]  s0_fy;
    wire         s0_done;
    wire         s0_tile_last;
    wire         s0_frame_first;
    wire         s0_frame_last;
    wire         s0_eye;
    wire [1:0]   s0_region;

    // window and lanes
    wire [3:0]   w_valid;
    wire [479:0] w_pixels;
    wire [23:0]  w_fx;
    wire [23:0]  w_fy;
    wire         w_done;
    wire         w_tile_last;
    wire         w_frame_first;
    wire         w_frame_last;
    wire         w_eye;
    wire [1:0]   w_region;
    wire [3:0]   lane_valid;
    wire [119:0] lane_pixel;

    // AHB slave
    wrp_ahb_slave u_ahb (
        .hclk             (hclk),
        .ahb_hresetn      (ahb_hresetn),
        .scan_en          (scan_en),
        .ahb_hsel         (ahb_hsel),
        .ahb_haddr        (ahb_haddr),
        .ahb_htrans       (ahb_htrans),
        .ahb_hwrite       (ahb_hwrite),
        .ahb_hsize        (ahb_hsize),
        .ahb_hwdata       (ahb_hwdata),
        .ahb_hready       (ahb_hready),
        .ahb_hreadyout    (ahb_hreadyout),
        .ahb_hrdata       (ahb_hrdata),
        .ahb_hresp        (ahb_hresp),
        .pending_cfg      (pending_cfg),
        .pending          (pending),
        .copy_busy        (copy_busy),
        .copy_grant       (copy_grant),
        .core_in_reset    (core_in_reset),
        .core_status_sync (core_status_sync),
        .mesh_request     (mesh_request),
        .mesh_we          (mesh_request_we),
        .mesh_addr        (mesh_request_addr),
        .mesh_part        (mesh_request_part),
        .mesh_wdata       (mesh_request_wdata),
        .mesh_done        (mesh_request_done),
        .mesh_rdata       (mesh_request_rdata)
    );

    // clock-domain handshakes
    wrp_config_sync u_cfg_sync (
        .hclk             (hclk),
        .ahb_hresetn      (ahb_hresetn),
        .core_clk         (core_clk),
        .core_rst_n       (core_rst_n),
        .scan_en          (scan_en),
        .scan_mode        (scan_mode),
        .pending          (pending),
        .copy_busy        (copy_busy),
        .copy_grant       (copy_grant),
        .core_in_reset    (core_in_reset),
        .core_status_sync (core_status_sync),
        .mesh_request     (mesh_request),
        .mesh_we          (mesh_request_we),
        .mesh_addr        (mesh_request_addr),
        .mesh_part        (mesh_request_part),
        .mesh_wdata       (mesh_request_wdata),
        .mesh_done        (mesh_request_done),
        .mesh_rdata       (mesh_request_rdata),
        .copy_start       (copy_start),
        .copy_end         (copy_end),
        .copy_apply       (copy_apply),
        .core_status      (core_status),
        .macc_start       (macc_start),
        .macc_we          (macc_we),
        .macc_addr        (macc_addr),
        .macc_wdata       (macc_wdata),
        .macc_done        (macc_done),
        .macc_rdata       (macc_rdata)
    );

    // frame control and active configuration
    wrp_frame_ctrl u_frame (
        .core_clk         (core_clk),
        .core_rst_n       (core_rst_n),
        .scan_en          (scan_en),
        .sb_frame_start   (sb_frame_start),
        .sb_eye           (sb_eye),
        .sb_region_swap   (sb_region_swap),
        .sb_frame_done    (sb_frame_done),
        .pending_cfg      (pending_cfg),
        .copy_start       (copy_start),
        .copy_end         (copy_end),
        .copy_apply       (copy_apply),
        .core_status      (core_status),
        .box_overflow     (box_overflow),
        .axi_error        (axi_error),
        .frame_done       (frame_done),
        .stream_valid     (m_axis_tvalid),
        .stream_ready     (m_axis_tready),
        .frame_go         (frame_go),
        .frame_eye        (frame_eye),
        .cfg_tiles_x      (cfg_tiles_x),
        .cfg_tiles_y      (cfg_tiles_y),
        .cfg_arcache      (cfg_arcache),
        .cfg_arprot       (cfg_arprot),
        .cfg_plane_w      (cfg_plane_w),
        .cfg_plane_h      (cfg_plane_h),
        .cfg_plane_stride (cfg_plane_stride),
        .cfg_mesh_first   (cfg_mesh_first),
        .cfg_mesh_cells_x (cfg_mesh_cells_x),
        .cfg_base         (cfg_base),
        .cfg_fov          (cfg_fov),
        .cfg_mid          (cfg_mid)
    );

    // tile scheduler
    wrp_tile_sched u_sched (
        .core_clk         (core_clk),
        .core_rst_n       (core_rst_n),
        .scan_en          (scan_en),
        .frame_go         (frame_go),
        .frame_eye        (frame_eye),
        .cfg_tiles_x      (cfg_tiles_x),
        .cfg_tiles_y      (cfg_tiles_y),
        .cfg_arcache      (cfg_arcache),
        .cfg_arprot       (cfg_arprot),
        .cfg_plane_w      (cfg_plane_w),
        .cfg_plane_h      (cfg_plane_h),
        .cfg_plane_stride (cfg_plane_stride),
        .cfg_mesh_first   (cfg_mesh_first),
        .cfg_mesh_cells_x (cfg_mesh_cells_x),
        .cfg_base         (cfg_base),
        .cfg_fov          (cfg_fov),
        .cfg_mid          (cfg_mid),
        .box_overflow     (box_overflow),
        .macc_start       (macc_start),
        .macc_we          (macc_we),
        .macc_addr        (macc_addr),
        .macc_wdata       (macc_wdata),
        .macc_done        (macc_done),
        .macc_rdata       (macc_rdata),
        .mesh_ce          (mesh_ce),
        .mesh_we          (mesh_we),
        .mesh_addr        (mesh_addr),
        .mesh_wdata       (mesh_wdata),
        .mesh_rdata       (mesh_rdata),
        .td_valid         (td_valid),
        .td_ready         (td_ready),
        .td_u             (td_u),
        .td_v             (td_v),
        .td_ux            (td_ux),
        .td_vx            (td_vx),
        .td_uy            (td_uy),
        .td_vy            (td_vy),
        .td_uxx           (td_uxx),
        .td_vxx           (td_vxx),
        .td_uyy           (td_uyy),
        .td_vyy           (td_vyy),
        .td_uxy           (td_uxy),
        .td_vxy           (td_vxy),
        .td_scale         (td_scale),
        .td_bx0           (td_bx0),
        .td_by0           (td_by0),
        .td_xlim          (td_xlim),
        .td_ylim          (td_ylim),
        .td_half          (td_half),
        .td_region        (td_region),
        .td_eye           (td_eye),
        .td_first         (td_first),
        .td_last          (td_last),
        .bd_push          (bd_push),
        .bd_full          (bd_full),
        .bd_half          (bd_half),
        .bd_yr            (bd_yr),
        .bd_xoff          (bd_xoff),
        .bd_wlim          (bd_wlim),
        .bd_box_last      (bd_box_last),
        .m_axi_arvalid    (m_axi_arvalid),
        .m_axi_arready    (m_axi_arready),
        .m_axi_araddr     (m_axi_araddr),
        .m_axi_arlen      (m_axi_arlen),
        .m_axi_arcache    (m_axi_arcache),
        .m_axi_arprot     (m_axi_arprot)
    );

    // mesh RAM
    wrp_mesh_ram u_mesh (
        .clk     (core_clk),
        .scan_en (scan_en),
        .ce      (mesh_ce),
        .we      (mesh_we),
        .addr    (mesh_addr),
        .wdata   (mesh_wdata),
        .rdata   (mesh_rdata)
    );

    // read data intake and tile-buffer writes
    wrp_fill u_fill (
        .core_clk         (core_clk),
        .core_rst_n       (core_rst_n),
        .scan_en          (scan_en),
        .bd_push          (bd_push),
        .bd_full          (bd_full),
        .bd_half          (bd_half),
        .bd_yr            (bd_yr),
        .bd_xoff          (bd_xoff),
        .bd_wlim          (bd_wlim),
        .bd_box_last      (bd_box_last),
        .m_axi_rvalid     (m_axi_rvalid),
        .m_axi_rready     (m_axi_rready),
        .m_axi_rdata      (m_axi_rdata),
        .m_axi_rresp      (m_axi_rresp),
        .m_axi_rlast      (m_axi_rlast),
        .bank_wen         (bank_wen),
        .bank_waddr       (bank_waddr),
        .bank_wdata       (bank_wdata),
        .box_ready        (box_ready),
        .box_release      (box_release),
        .box_release_half (release_half),
        .axi_error        (axi_error)
    );

    // tile buffer
    genvar b;
    generate
        for (b = 0; b < 8; b = b + 1) begin : gen_bank
            wrp_regfile_128x64 u_bank (
                .clk     (core_clk),
                .scan_en (scan_en),
                .wen     (bank_wen[b]),
                .waddr   (bank_waddr[7*b +: 7]),
                .wdata   (bank_wdata[64*b +: 64]),
                .ren     (bank_ren[b]),
                .raddr   (bank_raddr[7*b +: 7]),
                .rdata   (bank_rdata[64*b +: 64])
            );
        end
    endgenerate

    // coordinate stepper
    wrp_stepper u_stepper (
        .core_clk       (core_clk),
        .core_rst_n     (core_rst_n),
        .scan_en        (scan_en),
        .td_valid       (td_valid),
        .td_ready       (td_ready),
        .td_u           (td_u),
        .td_v           (td_v),
        .td_ux          (td_ux),
        .td_vx          (td_vx),
        .td_uy          (td_uy),
        .td_vy          (td_vy),
        .td_uxx         (td_uxx),
        .td_vxx         (td_vxx),
        .td_uyy         (td_uyy),
        .td_vyy         (td_vyy),
        .td_uxy         (td_uxy),
        .td_vxy         (td_vxy),
        .td_scale       (td_scale),
        .td_bx0         (td_bx0),
        .td_by0         (td_by0),
        .td_xlim        (td_xlim),
        .td_ylim        (td_ylim),
        .td_half        (td_half),
        .td_region      (td_region),
        .td_eye         (td_eye),
        .td_first       (td_first),
        .td_last        (td_last),
        .box_ready      (box_ready),
        .box_release    (box_release),
        .box_release_half (release_half),
        .out_stop       (out_stop),
        .s0_read        (s0_read),
        .s0_half        (s0_half),
        .s0_wx          (s0_wx),
        .s0_wy          (s0_wy),
        .s0_served      (s0_served),
        .s0_dx          (s0_dx),
        .s0_fx          (s0_fx),
        .s0_fy          (s0_fy),
        .s0_done        (s0_done),
        .s0_tile_last   (s0_tile_last),
        .s0_frame_first (s0_frame_first),
        .s0_frame_last  (s0_frame_last),
        .s0_eye         (s0_eye),
        .s0_region      (s0_region)
    );

    // window crossbar
    wrp_window u_window (
        .core_clk       (core_clk),
        .core_rst_n     (core_rst_n),
        .scan_en        (scan_en),
        .s0_read        (s0_read),
        .s0_half        (s0_half),
        .s0_wx          (s0_wx),
        .s0_wy          (s0_wy),
        .s0_served      (s0_served),
        .s0_dx          (s0_dx),
        .s0_fx          (s0_fx),
        .s0_fy          (s0_fy),
        .s0_done        (s0_done),
        .s0_tile_last   (s0_tile_last),
        .s0_frame_first (s0_frame_first),
        .s0_frame_last  (s0_frame_last),
        .s0_eye         (s0_eye),
        .s0_region      (s0_region),
        .bank_ren       (bank_ren),
        .bank_raddr     (bank_raddr),
        .bank_rdata     (bank_rdata),
        .w_valid        (w_valid),
        .w_pixels       (w_pixels),
        .w_fx           (w_fx),
        .w_fy           (w_fy),
        .w_done         (w_done),
        .w_tile_last    (w_tile_last),
        .w_frame_first  (w_frame_first),
        .w_frame_last   (w_frame_last),
        .w_eye          (w_eye),
        .w_region       (w_region)
    );

    // bilinear lanes
    genvar l;
    generate
        for (l = 0; l < 4; l = l + 1) begin : gen_lane
            wrp_lane u_lane (
                .core_clk   (core_clk),
                .core_rst_n (core_rst_n),
                .scan_en    (scan_en),
                .in_valid   (w_valid[l]),
                .in_pixels  (w_pixels[120*l +: 120]),
                .in_fx      (w_fx[6*l +: 6]),
                .in_fy      (w_fy[6*l +: 6]),
                .out_valid  (lane_valid[l]),
                .out_pixel  (lane_pixel[30*l +: 30])
            );
        end
    endgenerate

    // stream packer
    wrp_packer u_packer (
        .core_clk      (core_clk),
        .core_rst_n    (core_rst_n),
        .scan_en       (scan_en),
        .lane_valid    (lane_valid),
        .lane_pixel    (lane_pixel),
        .w_done        (w_done),
        .w_tile_last   (w_tile_last),
        .w_frame_first (w_frame_first),
        .w_frame_last  (w_frame_last),
        .w_eye         (w_eye),
        .w_region      (w_region),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tready (m_axis_tready),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tlast  (m_axis_tlast),
        .m_axis_tuser  (m_axis_tuser),
        .out_stop      (out_stop),
        .frame_done    (frame_done)
    );

    // scan chains are stitched in layout
    assign scan_out = 16'h0000;

endmodule
