// AHB-Lite register slave of the warp resampler.
// Software writes the working set of configuration registers, and a commit copies it whole into
// the pending snapshot that the core takes at its next frame start. Mesh words are gathered in a
// staging register and sent to the core with their highest part, and accesses that need the
// core wait for its handshake or get an ERROR response while the core is seen in reset.
module wrp_ahb_slave (
    input  wire         hclk,
    input  wire         ahb_hresetn,
    input  wire         scan_en,

    // AHB-Lite (only word accesses are defined, so byte lanes and SEQ against NONSEQ are unused)
    input  wire         ahb_hsel,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [13:0]  ahb_haddr,
    input  wire [1:0]   ahb_htrans,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire         ahb_hwrite,
    input  wire [2:0]   ahb_hsize,
    input  wire [31:0]  ahb_hwdata,
    input  wire         ahb_hready,
    output wire         ahb_hreadyout,
    output wire [31:0]  ahb_hrdata,
    output wire         ahb_hresp,

    // pending snapshot, read by the core during a granted copy
    output reg  [467:0] pending_cfg,

    // copy handshake and core state
    output reg          pending,
    input  wire         copy_busy,
    input  wire         copy_grant,
    input  wire         core_in_reset,
    input  wire [6:0]   core_status_sync,

    // mesh access
    output wire         mesh_request,
    output wire         mesh_we,
    output wire [7:0]   mesh_addr,
    output wire [1:0]   mesh_part,
    output wire [127:0] mesh_wdata,
    input  wire         mesh_done,
    input  wire [31:0]  mesh_rdata
);

    // Register words (byte offset / 4)
    localparam [11:0] WORD_CTRL         = 12'h000;
    localparam [11:0] WORD_STATUS       = 12'h001;
    localparam [11:0] WORD_CORE_STATUS  = 12'h002;
    localparam [11:0] WORD_FRAME        = 12'h004;
    localparam [11:0] WORD_AXI          = 12'h005;
    localparam [11:0] WORD_PLANE_SIZE   = 12'h008;
    localparam [11:0] WORD_PLANE_STRIDE = 12'h00C;
    localparam [11:0] WORD_EYE_MESH     = 12'h010;
    localparam [11:0] WORD_EYE_BASE_LO  = 12'h011;
    localparam [11:0] WORD_EYE_BASE_HI  = 12'h012;
    localparam [11:0] WORD_EYE_FOVEA    = 12'h020;
    localparam [11:0] WORD_EYE_MID      = 12'h021;

    // Address phase decode

    wire [11:0] addr_word = ahb_haddr[13:2];
    wire        addr_mesh = (ahb_haddr[13:12] == 2'b01);
    wire        addr_part3 = (ahb_haddr[3:2] == 2'b11);
    wire        addr_core_status = (addr_word == WORD_CORE_STATUS);

    wire access = ahb_hsel & ahb_hready & ahb_htrans[1];
    wire size_ok = (ahb_hsize == 3'b010);
    wire needs_core = addr_mesh ? (~ahb_hwrite | addr_part3) : (addr_core_status & ~ahb_hwrite);
    wire access_error = ~size_ok | (needs_core & core_in_reset);
    wire access_mesh = addr_mesh & needs_core;

    // Data phase state

    reg         hready_reg;
    reg         hresp_reg;
    reg         dp_write;
    reg         dp_read;
    reg         mesh_wait;
    reg         mesh_capture;
    reg  [11:0] dp_word;
    reg         dp_hwrite;

    wire dp_mesh = (dp_word[11:10] == 2'b01);
    wire dp_ctrl = (dp_word == WORD_CTRL);

    // A commit waits while a copy runs, so the snapshot never changes under the core.
    wire commit_write = dp_write & dp_ctrl & ahb_hwdata[0];
    wire commit_stall = commit_write & copy_busy;
    wire commit = commit_write & ~copy_busy & ahb_hresetn;

    assign ahb_hreadyout = hready_reg & ~commit_stall;
    assign ahb_hresp = hresp_reg;

    always @(posedge hclk) begin
        if (!ahb_hresetn) begin
            hready_reg <= 1'b1;
            hresp_reg <= 1'b0;
            dp_write <= 1'b0;
            dp_read <= 1'b0;
            mesh_wait <= 1'b0;
            mesh_capture <= 1'b0;
        end else if (mesh_wait) begin
            mesh_capture <= 1'b0;
            if (mesh_done) begin
                mesh_wait <= 1'b0;
                hready_reg <= 1'b1;
                dp_read <= ~dp_hwrite;
            end else if (core_in_reset) begin
                mesh_wait <= 1'b0;
                hresp_reg <= 1'b1;
            end
        end else if (!hready_reg) begin
            hready_reg <= 1'b1;
        end else if (!commit_stall) begin
            dp_write <= 1'b0;
            dp_read <= 1'b0;
            hresp_reg <= 1'b0;
            if (access) begin
                if (access_error) begin
                    hready_reg <= 1'b0;
                    hresp_reg <= 1'b1;
                end else if (access_mesh) begin
                    hready_reg <= 1'b0;
                    mesh_wait <= 1'b1;
                    mesh_capture <= ahb_hwrite;
                end else begin
                    dp_write <= ahb_hwrite;
                    dp_read <= ~ahb_hwrite;
                end
            end
        end
    end

    // Address and direction are held through the data phase and through a mesh access.
    always @(posedge hclk) begin
        if (ahb_hresetn && ahb_hreadyout && access) begin
            dp_word <= addr_word;
            dp_hwrite <= ahb_hwrite;
        end
    end

    // Commit, pending flag and re-offer after a core reset

    reg committed_once;

    always @(posedge hclk) begin
        if (!ahb_hresetn) begin
            pending <= 1'b0;
            committed_once <= 1'b0;
        end else if (commit) begin
            pending <= 1'b1;
            committed_once <= 1'b1;
        end else if (core_in_reset && committed_once) begin
            pending <= 1'b1;
        end else if (copy_grant) begin
            pending <= 1'b0;
        end
    end

    // Working set

    wire write_cycle = dp_write & ahb_hresetn;

    wire        frame_clk;
    reg  [5:0]  tiles_x;
    reg  [5:0]  tiles_y;

    wrp_clock_gate u_frame_gate (
        .clk     (hclk),
        .enable  (write_cycle & (dp_word == WORD_FRAME)),
        .scan_en (scan_en),
        .gclk    (frame_clk)
    );

    always @(posedge frame_clk) begin
        tiles_x <= ahb_hwdata[5:0];
        tiles_y <= ahb_hwdata[13:8];
    end

    wire        axi_clk;
    reg  [3:0]  arcache;
    reg  [2:0]  arprot;

    wrp_clock_gate u_axi_gate (
        .clk     (hclk),
        .enable  (write_cycle & (dp_word == WORD_AXI)),
        .scan_en (scan_en),
        .gclk    (axi_clk)
    );

    always @(posedge axi_clk) begin
        arcache <= ahb_hwdata[3:0];
        arprot <= ahb_hwdata[6:4];
    end

    wire [35:0]  plane_width;
    wire [35:0]  plane_height;
    wire [44:0]  plane_stride;

    genvar s;
    genvar e;

    generate
        for (s = 0; s < 3; s = s + 1) begin : gen_plane
            wire        size_clk;
            wire        stride_clk;
            reg  [11:0] width_reg;
            reg  [11:0] height_reg;
            reg  [14:0] stride_reg;

            wrp_clock_gate u_size_gate (
                .clk     (hclk),
                .enable  (write_cycle & (dp_word == WORD_PLANE_SIZE + s)),
                .scan_en (scan_en),
                .gclk    (size_clk)
            );

            wrp_clock_gate u_stride_gate (
                .clk     (hclk),
                .enable  (write_cycle & (dp_word == WORD_PLANE_STRIDE + s)),
                .scan_en (scan_en),
                .gclk    (stride_clk)
            );

            always @(posedge size_clk) begin
                width_reg <= ahb_hwdata[11:0];
                height_reg <= ahb_hwdata[27:16];
            end

            always @(posedge stride_clk) begin
                stride_reg <= ahb_hwdata[19:5];
            end

            assign plane_width[12*s +: 12] = width_reg;
            assign plane_height[12*s +: 12] = height_reg;
            assign plane_stride[15*s +: 15] = stride_reg;
        end
    endgenerate

    wire [25:0]  eye_mesh;
    wire [209:0] eye_base;
    wire [47:0]  eye_fovea;
    wire [47:0]  eye_mid;

    generate
        for (e = 0; e < 2; e = e + 1) begin : gen_eye
            wire        mesh_clk;
            wire        fovea_clk;
            wire        mid_clk;
            reg  [6:0]  first_reg;
            reg  [5:0]  cells_x_reg;
            reg  [23:0] fovea_reg;
            reg  [23:0] mid_reg;

            wrp_clock_gate u_mesh_gate (
                .clk     (hclk),
                .enable  (write_cycle & (dp_word == WORD_EYE_MESH + 8 * e)),
                .scan_en (scan_en),
                .gclk    (mesh_clk)
            );

            wrp_clock_gate u_fovea_gate (
                .clk     (hclk),
                .enable  (write_cycle & (dp_word == WORD_EYE_FOVEA + 4 * e)),
                .scan_en (scan_en),
                .gclk    (fovea_clk)
            );

            wrp_clock_gate u_mid_gate (
                .clk     (hclk),
                .enable  (write_cycle & (dp_word == WORD_EYE_MID + 4 * e)),
                .scan_en (scan_en),
                .gclk    (mid_clk)
            );

            always @(posedge mesh_clk) begin
                first_reg <= ahb_hwdata[6:0];
                cells_x_reg <= ahb_hwdata[13:8];
            end

            // Rectangles are kept as {y1, x1, y0, x0}.
            always @(posedge fovea_clk) begin
                fovea_reg <= {ahb_hwdata[29:24], ahb_hwdata[21:16], ahb_hwdata[13:8], ahb_hwdata[5:0]};
            end

            always @(posedge mid_clk) begin
                mid_reg <= {ahb_hwdata[29:24], ahb_hwdata[21:16], ahb_hwdata[13:8], ahb_hwdata[5:0]};
            end

            assign eye_mesh[13*e +: 13] = {cells_x_reg, first_reg};
            assign eye_fovea[24*e +: 24] = fovea_reg;
            assign eye_mid[24*e +: 24] = mid_reg;

            // Base addresses are kept as bits 39:5.
            for (s = 0; s < 3; s = s + 1) begin : gen_base
                wire        low_clk;
                wire        high_clk;
                reg  [26:0] low_reg;
                reg  [7:0]  high_reg;

                wrp_clock_gate u_low_gate (
                    .clk     (hclk),
                    .enable  (write_cycle & (dp_word == WORD_EYE_BASE_LO + 8 * e + 2 * s)),
                    .scan_en (scan_en),
                    .gclk    (low_clk)
                );

                wrp_clock_gate u_high_gate (
                    .clk     (hclk),
                    .enable  (write_cycle & (dp_word == WORD_EYE_BASE_HI + 8 * e + 2 * s)),
                    .scan_en (scan_en),
                    .gclk    (high_clk)
                );

                always @(posedge low_clk) begin
                    low_reg <= ahb_hwdata[31:5];
                end

                always @(posedge high_clk) begin
                    high_reg <= ahb_hwdata[7:0];
                end

                assign eye_base[35 * (3 * e + s) +: 35] = {high_reg, low_reg};
            end
        end
    endgenerate

    // Pending snapshot
    // Layout, from bit 0: tiles_x, tiles_y, arcache, arprot, plane widths, heights and strides,
    // then for each eye the mesh first cell, mesh cells in x, three bases, fovea and mid ring.
    wire [467:0] work_cfg = {eye_mid[47:24], eye_fovea[47:24], eye_base[209:105], eye_mesh[25:13],
                             eye_mid[23:0], eye_fovea[23:0], eye_base[104:0], eye_mesh[12:0],
                             plane_stride, plane_height, plane_width, arprot, arcache, tiles_y, tiles_x};
    wire         pending_clk;

    wrp_clock_gate u_pending_gate (
        .clk     (hclk),
        .enable  (commit),
        .scan_en (scan_en),
        .gclk    (pending_clk)
    );

    always @(posedge pending_clk) begin
        pending_cfg <= work_cfg;
    end

    // Mesh staging
    // Parts 0 to 2 are staged by plain writes. Part 3 is taken in the first data-phase cycle of
    // its write, in the same edge that raises the request to the core.
    wire [127:0] staging;

    generate
        for (s = 0; s < 4; s = s + 1) begin : gen_staging
            wire        part_clk;
            wire        part_write;
            reg  [31:0] part_reg;

            if (s == 3) begin : gen_last
                assign part_write = mesh_capture & ahb_hresetn;
            end else begin : gen_lower
                assign part_write = write_cycle & dp_mesh & (dp_word[1:0] == s);
            end

            wrp_clock_gate u_part_gate (
                .clk     (hclk),
                .enable  (part_write),
                .scan_en (scan_en),
                .gclk    (part_clk)
            );

            always @(posedge part_clk) begin
                part_reg <= ahb_hwdata;
            end

            assign staging[32*s +: 32] = part_reg;
        end
    endgenerate

    assign mesh_request = mesh_wait | (access & access_mesh & ~access_error & ~ahb_hwrite & ahb_hreadyout);
    assign mesh_we = dp_hwrite;
    assign mesh_addr = dp_word[9:2];
    assign mesh_part = dp_word[1:0];
    assign mesh_wdata = staging;

    // Mesh read data, taken from the core's held capture once the handshake completes
    reg  [31:0] mesh_data;
    wire        mesh_data_clk;

    wrp_clock_gate u_mesh_data_gate (
        .clk     (hclk),
        .enable  (mesh_wait & mesh_done & ~dp_hwrite & ahb_hresetn),
        .scan_en (scan_en),
        .gclk    (mesh_data_clk)
    );

    always @(posedge mesh_data_clk) begin
        mesh_data <= mesh_rdata;
    end

    // Read data
    function [31:0] rectangle_word;
        input [23:0] rectangle;
        begin
            rectangle_word = {2'd0, rectangle[23:18], 2'd0, rectangle[17:12], 2'd0, rectangle[11:6], 2'd0, rectangle[5:0]};
        end
    endfunction

    reg [31:0] register_data;

    always @(*) begin
        case (dp_word)
            WORD_STATUS:             register_data = {29'd0, copy_busy, core_in_reset, pending};
            WORD_CORE_STATUS:        register_data = {25'd0, core_status_sync};
            WORD_FRAME:              register_data = {18'd0, tiles_y, 2'd0, tiles_x};
            WORD_AXI:                register_data = {25'd0, arprot, arcache};
            WORD_PLANE_SIZE:         register_data = {4'd0, plane_height[11:0], 4'd0, plane_width[11:0]};
            WORD_PLANE_SIZE + 1:     register_data = {4'd0, plane_height[23:12], 4'd0, plane_width[23:12]};
            WORD_PLANE_SIZE + 2:     register_data = {4'd0, plane_height[35:24], 4'd0, plane_width[35:24]};
            WORD_PLANE_STRIDE:       register_data = {12'd0, plane_stride[14:0], 5'd0};
            WORD_PLANE_STRIDE + 1:   register_data = {12'd0, plane_stride[29:15], 5'd0};
            WORD_PLANE_STRIDE + 2:   register_data = {12'd0, plane_stride[44:30], 5'd0};
            WORD_EYE_MESH:           register_data = {18'd0, eye_mesh[12:7], 1'd0, eye_mesh[6:0]};
            WORD_EYE_BASE_LO:        register_data = {eye_base[26:0], 5'd0};
            WORD_EYE_BASE_HI:        register_data = {24'd0, eye_base[34:27]};
            WORD_EYE_BASE_LO + 2:    register_data = {eye_base[61:35], 5'd0};
            WORD_EYE_BASE_HI + 2:    register_data = {24'd0, eye_base[69:62]};
            WORD_EYE_BASE_LO + 4:    register_data = {eye_base[96:70], 5'd0};
            WORD_EYE_BASE_HI + 4:    register_data = {24'd0, eye_base[104:97]};
            WORD_EYE_MESH + 8:       register_data = {18'd0, eye_mesh[25:20], 1'd0, eye_mesh[19:13]};
            WORD_EYE_BASE_LO + 8:    register_data = {eye_base[131:105], 5'd0};
            WORD_EYE_BASE_HI + 8:    register_data = {24'd0, eye_base[139:132]};
            WORD_EYE_BASE_LO + 10:   register_data = {eye_base[166:140], 5'd0};
            WORD_EYE_BASE_HI + 10:   register_data = {24'd0, eye_base[174:167]};
            WORD_EYE_BASE_LO + 12:   register_data = {eye_base[201:175], 5'd0};
            WORD_EYE_BASE_HI + 12:   register_data = {24'd0, eye_base[209:202]};
            WORD_EYE_FOVEA:          register_data = rectangle_word(eye_fovea[23:0]);
            WORD_EYE_MID:            register_data = rectangle_word(eye_mid[23:0]);
            WORD_EYE_FOVEA + 4:      register_data = rectangle_word(eye_fovea[47:24]);
            WORD_EYE_MID + 4:        register_data = rectangle_word(eye_mid[47:24]);
            default:                 register_data = 32'd0;
        endcase
    end

    assign ahb_hrdata = dp_read ? (dp_mesh ? mesh_data : register_data) : 32'd0;

endmodule
