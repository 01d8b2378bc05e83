// Tile scheduler.
// On frame_go we walk the frame's tiles in raster order. For each tile we read its mesh cell, move
// the cell origin to the tile origin, and step the tile's 512 source coordinates four a cycle to
// find its bounding box, which picks the source plane. The tile then waits in a two-entry queue for
// the stepper while its box is fetched over AXI, one burst per box row, and the next box is stepped.

module wrp_tile_sched (
    input  wire          core_clk,
    input  wire          core_rst_n,
    input  wire          scan_en,

    input  wire          frame_go,
    input  wire          frame_eye,
    input  wire [5:0]    cfg_tiles_x,
    input  wire [5:0]    cfg_tiles_y,
    input  wire [3:0]    cfg_arcache,
    input  wire [2:0]    cfg_arprot,
    input  wire [35:0]   cfg_plane_w,
    input  wire [35:0]   cfg_plane_h,
    input  wire [44:0]   cfg_plane_stride,
    input  wire [6:0]    cfg_mesh_first,
    input  wire [5:0]    cfg_mesh_cells_x,
    input  wire [104:0]  cfg_base,
    input  wire [23:0]   cfg_fov,
    input  wire [23:0]   cfg_mid,
    output reg           box_overflow,

    input  wire          macc_start,
    input  wire          macc_we,
    input  wire [7:0]    macc_addr,
    input  wire [127:0]  macc_wdata,
    output reg           macc_done,
    output wire [127:0]  macc_rdata,

    output reg           mesh_ce,
    output reg           mesh_we,
    output reg  [7:0]    mesh_addr,
    output wire [127:0]  mesh_wdata,
    input  wire [127:0]  mesh_rdata,

    output wire          td_valid,
    input  wire          td_ready,
    output wire [34:0]   td_u,
    output wire [34:0]   td_v,
    output wire [34:0]   td_ux,
    output wire [34:0]   td_vx,
    output wire [34:0]   td_uy,
    output wire [34:0]   td_vy,
    output wire [15:0]   td_uxx,
    output wire [15:0]   td_vxx,
    output wire [15:0]   td_uyy,
    output wire [15:0]   td_vyy,
    output wire [15:0]   td_uxy,
    output wire [15:0]   td_vxy,
    output wire [1:0]    td_scale,
    output wire [11:0]   td_bx0,
    output wire [11:0]   td_by0,
    output wire [5:0]    td_xlim,
    output wire [4:0]    td_ylim,
    output wire          td_half,
    output wire [1:0]    td_region,
    output wire          td_eye,
    output wire          td_first,
    output wire          td_last,

    output wire          bd_push,
    input  wire          bd_full,
    output reg           bd_half,
    output reg  [4:0]    bd_yr,
    output reg  [6:0]    bd_xoff,
    output reg  [4:0]    bd_wlim,
    output reg           bd_box_last,

    output reg           m_axi_arvalid,
    input  wire          m_axi_arready,
    output wire [39:0]   m_axi_araddr,
    output wire [7:0]    m_axi_arlen,
    output wire [3:0]    m_axi_arcache,
    output wire [2:0]    m_axi_arprot
);

    // Carry of a carry-save add

    function [33:0] majority;
        input [33:0] a;
        input [33:0] b;
        input [33:0] c;
        begin
            majority = (a & b) | (a & c) | (b & c);
        end
    endfunction

    // Tile walk

    reg          walk_active;
    reg  [5:0]   walk_tx;
    reg  [5:0]   walk_ty;
    reg  [6:0]   walk_cell_row;
    reg          walk_half;
    reg          walk_first;

    wire [5:0] fov_x0 = cfg_fov[5:0];
    wire [5:0] fov_y0 = cfg_fov[11:6];
    wire [5:0] fov_x1 = cfg_fov[17:12];
    wire [5:0] fov_y1 = cfg_fov[23:18];
    wire [5:0] mid_x0 = cfg_mid[5:0];
    wire [5:0] mid_y0 = cfg_mid[11:6];
    wire [5:0] mid_x1 = cfg_mid[17:12];
    wire [5:0] mid_y1 = cfg_mid[23:18];

    wire in_fovea = (walk_tx >= fov_x0) & (walk_tx < fov_x1) & (walk_ty >= fov_y0) & (walk_ty < fov_y1);
    wire in_mid = (walk_tx >= mid_x0) & (walk_tx < mid_x1) & (walk_ty >= mid_y0) & (walk_ty < mid_y1);
    wire [1:0] walk_region = in_fovea ? 2'd0 : (in_mid ? 2'd1 : 2'd2);

    wire walk_row_end = (walk_tx == cfg_tiles_x - 6'd1);
    wire walk_frame_end = walk_row_end & (walk_ty == cfg_tiles_y - 6'd1);
    wire [6:0] walk_cell = walk_cell_row + {2'b00, walk_tx[5:1]};

    // Mesh RAM port
    // The scheduler's two reads of a tile go back to back. An AHB access waits at most for the
    // second of them, and it goes ahead of the next tile's first read.

    reg          mesh_word1_due;
    reg          macc_pending;
    reg          macc_in_ram;
    reg          cell_word0_here;
    reg          cell_word1_here;
    reg  [7:1]   setup_step;
    reg          setup_busy;
    reg          setup_ready;

    wire macc_want = macc_pending | macc_start;
    wire macc_go = macc_want & ~mesh_word1_due;
    wire setup_go = walk_active & ~setup_busy & ~mesh_word1_due & ~macc_want;

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            mesh_ce <= 1'b0;
            mesh_we <= 1'b0;
            mesh_word1_due <= 1'b0;
            macc_pending <= 1'b0;
            macc_in_ram <= 1'b0;
            macc_done <= 1'b0;
            cell_word0_here <= 1'b0;
            cell_word1_here <= 1'b0;
            setup_step <= 7'd0;
        end else begin
            mesh_ce <= setup_go | mesh_word1_due | macc_go;
            mesh_we <= macc_go & macc_we;
            mesh_word1_due <= setup_go;
            macc_pending <= macc_want & ~macc_go;
            macc_in_ram <= macc_go;
            macc_done <= macc_in_ram;
            cell_word0_here <= mesh_word1_due;
            cell_word1_here <= cell_word0_here;
            setup_step <= {setup_step[6:1], cell_word1_here};
        end
    end

    always @(posedge core_clk) begin
        if (setup_go) begin
            mesh_addr <= {walk_cell, 1'b0};
        end else if (mesh_word1_due) begin
            mesh_addr <= {mesh_addr[7:1], 1'b1};
        end else if (macc_go) begin
            mesh_addr <= macc_addr;
        end
    end

    assign mesh_wdata = macc_wdata;
    assign macc_rdata = mesh_rdata;

    // Walk control
    // We advance the walk when a tile's mesh read starts, and keep the tile's place in the frame
    // beside its setup registers.

    reg          setup_ox;
    reg          setup_oy;
    reg  [1:0]   setup_region;
    reg          setup_half;
    reg          setup_first;
    reg          setup_last;

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            walk_active <= 1'b0;
        end else if (frame_go) begin
            walk_active <= 1'b1;
        end else if (setup_go & walk_frame_end) begin
            walk_active <= 1'b0;
        end
    end

    always @(posedge core_clk) begin
        if (frame_go) begin
            walk_tx <= 6'd0;
            walk_ty <= 6'd0;
            walk_cell_row <= cfg_mesh_first;
            walk_half <= 1'b0;
            walk_first <= 1'b1;
        end else if (setup_go) begin
            walk_half <= ~walk_half;
            walk_first <= 1'b0;
            if (walk_row_end) begin
                walk_tx <= 6'd0;
                walk_ty <= walk_ty + 6'd1;
                if (walk_ty[0]) begin
                    walk_cell_row <= walk_cell_row + {1'b0, cfg_mesh_cells_x};
                end
            end else begin
                walk_tx <= walk_tx + 6'd1;
            end
        end
    end

    always @(posedge core_clk) begin
        if (setup_go) begin
            setup_ox <= walk_tx[0];
            setup_oy <= walk_ty[0];
            setup_region <= walk_region;
            setup_half <= walk_half;
            setup_first <= walk_first;
            setup_last <= walk_frame_end;
        end
    end

    // Cell origin to tile origin
    // The tile's registers take the cell's fields as the words arrive and are then moved to the
    // tile origin in place, one term a step. With ox = 32 and oy = 16 the origin gains ox*UX,
    // oy*UY, C(32)*UXX = (512 - 16)*UXX, C(16)*UYY = (128 - 8)*UYY and ox*oy*UXY = 512*UXY, and
    // the first differences gain ox*UXX and oy*UXY, or oy*UYY and ox*UXY. UX and UY are used for
    // the origin before they are changed. The first differences never leave 26 bits, so they are
    // kept that narrow and sign-extended where used.

    reg  [34:0]  setup_u;
    reg  [34:0]  setup_v;
    reg  [25:0]  setup_ux;
    reg  [25:0]  setup_vx;
    reg  [25:0]  setup_uy;
    reg  [25:0]  setup_vy;
    reg  [15:0]  cell_uxx;
    reg  [15:0]  cell_vxx;
    reg  [15:0]  cell_uyy;
    reg  [15:0]  cell_vyy;
    reg  [15:0]  cell_uxy;
    reg  [15:0]  cell_vxy;

    wire [34:0] wide_ux = {{9{setup_ux[25]}}, setup_ux};
    wire [34:0] wide_vx = {{9{setup_vx[25]}}, setup_vx};
    wire [34:0] wide_uy = {{9{setup_uy[25]}}, setup_uy};
    wire [34:0] wide_vy = {{9{setup_vy[25]}}, setup_vy};
    wire [34:0] wide_uxx = {{19{cell_uxx[15]}}, cell_uxx};
    wire [34:0] wide_vxx = {{19{cell_vxx[15]}}, cell_vxx};
    wire [34:0] wide_uyy = {{19{cell_uyy[15]}}, cell_uyy};
    wire [34:0] wide_vyy = {{19{cell_vyy[15]}}, cell_vyy};
    wire [34:0] wide_uxy = {{19{cell_uxy[15]}}, cell_uxy};
    wire [34:0] wide_vxy = {{19{cell_vxy[15]}}, cell_vxy};

    // Term selects
    // One flag per term, a step with the tile's ox and oy folded in, registered a cycle ahead so
    // that each operand is a single AND-OR of its terms.

    reg  [6:0]   take_origin;
    reg  [3:0]   take_diff;

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            take_origin <= 7'd0;
            take_diff <= 4'd0;
        end else begin
            take_origin[0] <= cell_word1_here & setup_ox;
            take_origin[1] <= setup_step[1] & setup_oy;
            take_origin[2] <= setup_step[2] & setup_ox;
            take_origin[3] <= setup_step[3] & setup_ox;
            take_origin[4] <= setup_step[4] & setup_oy;
            take_origin[5] <= setup_step[5] & setup_oy;
            take_origin[6] <= setup_step[6] & setup_ox & setup_oy;
            take_diff[0] <= setup_step[1] & setup_ox;
            take_diff[1] <= setup_step[2] & setup_oy;
            take_diff[2] <= setup_step[2] & setup_oy;
            take_diff[3] <= setup_step[3] & setup_ox;
        end
    end

    wire [34:0] origin_term_u = ((wide_ux << 5) & {35{take_origin[0]}}) | ((wide_uy << 4) & {35{take_origin[1]}})
                              | ((wide_uxx << 9) & {35{take_origin[2]}}) | (~(wide_uxx << 4) & {35{take_origin[3]}})
                              | ((wide_uyy << 7) & {35{take_origin[4]}}) | (~(wide_uyy << 3) & {35{take_origin[5]}})
                              | ((wide_uxy << 9) & {35{take_origin[6]}});
    wire [34:0] origin_term_v = ((wide_vx << 5) & {35{take_origin[0]}}) | ((wide_vy << 4) & {35{take_origin[1]}})
                              | ((wide_vxx << 9) & {35{take_origin[2]}}) | (~(wide_vxx << 4) & {35{take_origin[3]}})
                              | ((wide_vyy << 7) & {35{take_origin[4]}}) | (~(wide_vyy << 3) & {35{take_origin[5]}})
                              | ((wide_vxy << 9) & {35{take_origin[6]}});

    // A subtracted term enters inverted, with its +1 as the carry in.
    wire origin_borrow = take_origin[3] | take_origin[5];

    wire [25:0] diff_term_ux = ((wide_uxx[25:0] << 5) & {26{take_diff[0]}}) | ((wide_uxy[25:0] << 4) & {26{take_diff[1]}});
    wire [25:0] diff_term_vx = ((wide_vxx[25:0] << 5) & {26{take_diff[0]}}) | ((wide_vxy[25:0] << 4) & {26{take_diff[1]}});
    wire [25:0] diff_term_uy = ((wide_uyy[25:0] << 4) & {26{take_diff[2]}}) | ((wide_uxy[25:0] << 5) & {26{take_diff[3]}});
    wire [25:0] diff_term_vy = ((wide_vyy[25:0] << 4) & {26{take_diff[2]}}) | ((wide_vxy[25:0] << 5) & {26{take_diff[3]}});

    wire setup_gclk;

    wrp_clock_gate u_setup_gate (
        .clk     (core_clk),
        .enable  (cell_word0_here | cell_word1_here | (setup_step != 7'd0)),
        .scan_en (scan_en),
        .gclk    (setup_gclk)
    );

    always @(posedge setup_gclk) begin
        if (cell_word0_here) begin
            setup_u <= {1'b0, mesh_rdata[25:0], 8'd0};
            setup_v <= {1'b0, mesh_rdata[57:32], 8'd0};
            cell_uxx <= mesh_rdata[79:64];
            cell_vxx <= mesh_rdata[95:80];
            cell_uyy <= mesh_rdata[111:96];
            cell_vyy <= mesh_rdata[127:112];
        end else if (cell_word1_here) begin
            setup_ux <= {mesh_rdata[24], mesh_rdata[24:0]};
            setup_vx <= {mesh_rdata[49], mesh_rdata[49:25]};
            setup_uy <= {mesh_rdata[74], mesh_rdata[74:50]};
            setup_vy <= {mesh_rdata[99], mesh_rdata[99:75]};
            cell_uxy <= {{2{mesh_rdata[113]}}, mesh_rdata[113:100]};
            cell_vxy <= {{2{mesh_rdata[127]}}, mesh_rdata[127:114]};
        end else begin
            setup_u <= setup_u + origin_term_u + {34'd0, origin_borrow};
            setup_v <= setup_v + origin_term_v + {34'd0, origin_borrow};
            setup_ux <= setup_ux + diff_term_ux;
            setup_vx <= setup_vx + diff_term_vx;
            setup_uy <= setup_uy + diff_term_uy;
            setup_vy <= setup_vy + diff_term_vy;
        end
    end

    // Tile slots
    // A tile's record sits in the engine slot while its box is stepped, then in the queue until
    // the stepper takes it. The box arrives a few cycles after the stepping ends, so it is written
    // into whichever slot holds the one finished tile still without a box.

    localparam TILE_W = 275;
    localparam BOX_W = 37;

    wire [TILE_W-1:0] setup_tile = {setup_last, setup_first, setup_region, setup_half,
                                    cell_vxy, cell_uxy, cell_vyy, cell_uyy, cell_vxx, cell_uxx,
                                    setup_vy, setup_uy, setup_vx, setup_ux, setup_v, setup_u};
    wire setup_done = setup_step[7];

    reg  [TILE_W-1:0] slot_tile;
    reg  [BOX_W-1:0]  slot_box;
    reg               slot_valid;
    reg               slot_boxed;
    reg  [TILE_W-1:0] queue1_tile;
    reg  [BOX_W-1:0]  queue1_box;
    reg               queue1_valid;
    reg               queue1_boxed;
    reg  [TILE_W-1:0] queue0_tile;
    reg  [BOX_W-1:0]  queue0_box;
    reg               queue0_valid;
    reg               queue0_boxed;

    reg               eng_run;
    reg  [2:0]        eng_col;
    reg  [3:0]        eng_row;
    reg               eng_row_end;
    reg               drain_busy;
    reg               result_valid;
    reg               result_pending;
    reg  [BOX_W-1:0]  result_box;
    reg               arq_valid;
    wire              arq_take;

    wire eng_tile_end = eng_run & eng_row_end & (eng_row == 4'd15);

    wire td_pop = queue0_valid & queue0_boxed & td_ready;
    wire slot_done = slot_valid & (~eng_run | eng_tile_end);
    wire queue0_open = ~queue0_valid | td_pop;
    wire queue1_to_queue0 = queue0_open & queue1_valid;
    wire slot_to_queue0 = queue0_open & ~queue1_valid & slot_done;
    wire queue1_open = ~queue1_valid | queue1_to_queue0;
    wire slot_to_queue1 = slot_done & ~slot_to_queue0 & queue1_open;

    // A new tile may start when the engine slot is empty or its tile moves on now. We count on
    // the move only when queue1 is empty, so that td_ready from the stepper does not reach the
    // engine's wide load enables. With a full queue the start comes a cycle later.
    wire slot_open = ~slot_valid | (slot_done & ~queue1_valid);

    // A finished box waits in the result register while the address queue holds an older one.
    // We start a new tile only while at most one box is in reduction, result or queue, so the
    // tile's box always finds the result register free.
    wire box_reducing = drain_busy | eng_tile_end;
    wire box_queued = arq_valid & ~arq_take;
    wire fetch_room = ~(box_reducing & result_pending) & ~(box_reducing & box_queued) & ~(result_pending & box_queued);
    wire eng_start = setup_ready & slot_open & fetch_room;

    wire slot_unboxed = slot_valid & ~slot_boxed & ~eng_run;
    wire queue1_unboxed = queue1_valid & ~queue1_boxed;
    wire queue0_unboxed = queue0_valid & ~queue0_boxed;

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            setup_busy <= 1'b0;
            setup_ready <= 1'b0;
        end else begin
            if (setup_go) begin
                setup_busy <= 1'b1;
            end else if (eng_start) begin
                setup_busy <= 1'b0;
            end
            if (setup_done) begin
                setup_ready <= 1'b1;
            end else if (eng_start) begin
                setup_ready <= 1'b0;
            end
        end
    end

    wire slot_gclk;
    wire queue1_gclk;
    wire queue0_gclk;

    wrp_clock_gate u_slot_gate (
        .clk     (core_clk),
        .enable  (eng_start),
        .scan_en (scan_en),
        .gclk    (slot_gclk)
    );

    wrp_clock_gate u_queue1_gate (
        .clk     (core_clk),
        .enable  (slot_to_queue1),
        .scan_en (scan_en),
        .gclk    (queue1_gclk)
    );

    wrp_clock_gate u_queue0_gate (
        .clk     (core_clk),
        .enable  (queue1_to_queue0 | slot_to_queue0),
        .scan_en (scan_en),
        .gclk    (queue0_gclk)
    );

    always @(posedge slot_gclk) begin
        slot_tile <= setup_tile;
    end

    always @(posedge queue1_gclk) begin
        queue1_tile <= slot_tile;
    end

    always @(posedge queue0_gclk) begin
        if (queue1_to_queue0) begin
            queue0_tile <= queue1_tile;
        end else begin
            queue0_tile <= slot_tile;
        end
    end

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            slot_valid <= 1'b0;
            slot_boxed <= 1'b0;
            queue1_valid <= 1'b0;
            queue1_boxed <= 1'b0;
            queue0_valid <= 1'b0;
            queue0_boxed <= 1'b0;
        end else begin
            if (eng_start) begin
                slot_valid <= 1'b1;
                slot_boxed <= 1'b0;
            end else if (slot_to_queue0 | slot_to_queue1) begin
                slot_valid <= 1'b0;
            end else if (result_valid & slot_unboxed) begin
                slot_boxed <= 1'b1;
            end

            if (slot_to_queue1) begin
                queue1_valid <= 1'b1;
                queue1_boxed <= slot_boxed | (result_valid & slot_unboxed);
            end else if (queue1_to_queue0) begin
                queue1_valid <= 1'b0;
            end else if (result_valid & queue1_unboxed) begin
                queue1_boxed <= 1'b1;
            end

            if (queue1_to_queue0) begin
                queue0_valid <= 1'b1;
                queue0_boxed <= queue1_boxed | (result_valid & queue1_unboxed);
            end else if (slot_to_queue0) begin
                queue0_valid <= 1'b1;
                queue0_boxed <= slot_boxed | (result_valid & slot_unboxed);
            end else if (td_pop) begin
                queue0_valid <= 1'b0;
            end else if (result_valid & queue0_unboxed) begin
                queue0_boxed <= 1'b1;
            end
        end
    end

    always @(posedge core_clk) begin
        if (result_valid & slot_unboxed) begin
            slot_box <= result_box;
        end

        if (slot_to_queue1) begin
            queue1_box <= (result_valid & slot_unboxed) ? result_box : slot_box;
        end else if (result_valid & queue1_unboxed) begin
            queue1_box <= result_box;
        end

        if (queue1_to_queue0) begin
            queue0_box <= (result_valid & queue1_unboxed) ? result_box : queue1_box;
        end else if (slot_to_queue0) begin
            queue0_box <= (result_valid & slot_unboxed) ? result_box : slot_box;
        end else if (result_valid & queue0_unboxed) begin
            queue0_box <= result_box;
        end
    end

    // Tile descriptor

    assign td_valid = queue0_valid & queue0_boxed;
    assign td_u = queue0_tile[34:0];
    assign td_v = queue0_tile[69:35];
    assign td_ux = {{9{queue0_tile[95]}}, queue0_tile[95:70]};
    assign td_vx = {{9{queue0_tile[121]}}, queue0_tile[121:96]};
    assign td_uy = {{9{queue0_tile[147]}}, queue0_tile[147:122]};
    assign td_vy = {{9{queue0_tile[173]}}, queue0_tile[173:148]};
    assign td_uxx = queue0_tile[189:174];
    assign td_vxx = queue0_tile[205:190];
    assign td_uyy = queue0_tile[221:206];
    assign td_vyy = queue0_tile[237:222];
    assign td_uxy = queue0_tile[253:238];
    assign td_vxy = queue0_tile[269:254];
    assign td_half = queue0_tile[270];
    assign td_region = queue0_tile[272:271];
    assign td_first = queue0_tile[273];
    assign td_last = queue0_tile[274];
    assign td_eye = frame_eye;
    assign td_scale = queue0_box[36:35];
    assign td_bx0 = queue0_box[34:23];
    assign td_by0 = queue0_box[22:11];
    assign td_xlim = queue0_box[10:5];
    assign td_ylim = queue0_box[4:0];

    // Box engine state
    // Per row b we keep the row start U(0,b), its first difference D(0,b) and the row step
    // E(b) = U(0,b+1) - U(0,b). Along the row a group of four moves by 4D + 6UXX and D by 4UXX.
    // D and E stay within 26 bits for any field values, so they are held that narrow.

    wire [25:0] slot_uxx = {{10{slot_tile[189]}}, slot_tile[189:174]};
    wire [25:0] slot_vxx = {{10{slot_tile[205]}}, slot_tile[205:190]};
    wire [25:0] slot_uyy = {{10{slot_tile[221]}}, slot_tile[221:206]};
    wire [25:0] slot_vyy = {{10{slot_tile[237]}}, slot_tile[237:222]};
    wire [25:0] slot_uxy = {{10{slot_tile[253]}}, slot_tile[253:238]};
    wire [25:0] slot_vxy = {{10{slot_tile[269]}}, slot_tile[269:254]};

    reg  [34:0]  group_u;
    reg  [34:0]  group_v;
    reg  [25:0]  group_du;
    reg  [25:0]  group_dv;
    reg  [34:0]  row_u;
    reg  [34:0]  row_v;
    reg  [25:0]  row_du;
    reg  [25:0]  row_dv;
    reg  [25:0]  row_step_u;
    reg  [25:0]  row_step_v;
    reg  [17:0]  triple_uxx;
    reg  [17:0]  triple_vxx;

    wire [34:0] wide_group_du = {{9{group_du[25]}}, group_du};
    wire [34:0] wide_group_dv = {{9{group_dv[25]}}, group_dv};
    wire [34:0] wide_triple_uxx = {{17{triple_uxx[17]}}, triple_uxx};
    wire [34:0] wide_triple_vxx = {{17{triple_vxx[17]}}, triple_vxx};

    wire [34:0] next_row_u = row_u + {{9{row_step_u[25]}}, row_step_u};
    wire [34:0] next_row_v = row_v + {{9{row_step_v[25]}}, row_step_v};
    wire [25:0] next_row_du = row_du + slot_uxy;
    wire [25:0] next_row_dv = row_dv + slot_vxy;

    wire [34:0] step_du = wide_group_du << 2;
    wire [34:0] step_dv = wide_group_dv << 2;
    wire [34:0] step_uxx = wide_triple_uxx << 1;
    wire [34:0] step_vxx = wide_triple_vxx << 1;
    wire [34:0] step_sum_u = group_u ^ step_du ^ step_uxx;
    wire [33:0] step_carry_u = majority(group_u[33:0], step_du[33:0], step_uxx[33:0]);
    wire [34:0] step_sum_v = group_v ^ step_dv ^ step_vxx;
    wire [33:0] step_carry_v = majority(group_v[33:0], step_dv[33:0], step_vxx[33:0]);

    wire group_gclk;
    wire row_gclk;

    wrp_clock_gate u_group_gate (
        .clk     (core_clk),
        .enable  (eng_start | eng_run),
        .scan_en (scan_en),
        .gclk    (group_gclk)
    );

    wrp_clock_gate u_row_gate (
        .clk     (core_clk),
        .enable  (eng_start | (eng_run & eng_row_end)),
        .scan_en (scan_en),
        .gclk    (row_gclk)
    );

    always @(posedge group_gclk) begin
        if (eng_start) begin
            group_u <= setup_u;
            group_v <= setup_v;
            group_du <= setup_ux;
            group_dv <= setup_vx;
        end else if (eng_row_end) begin
            group_u <= next_row_u;
            group_v <= next_row_v;
            group_du <= next_row_du;
            group_dv <= next_row_dv;
        end else begin
            group_u <= step_sum_u + {step_carry_u, 1'b0};
            group_v <= step_sum_v + {step_carry_v, 1'b0};
            group_du <= group_du + (slot_uxx << 2);
            group_dv <= group_dv + (slot_vxx << 2);
        end
    end

    always @(posedge row_gclk) begin
        if (eng_start) begin
            row_u <= setup_u;
            row_v <= setup_v;
            row_du <= setup_ux;
            row_dv <= setup_vx;
            row_step_u <= setup_uy;
            row_step_v <= setup_vy;
            triple_uxx <= {{2{cell_uxx[15]}}, cell_uxx} + {cell_uxx[15], cell_uxx, 1'b0};
            triple_vxx <= {{2{cell_vxx[15]}}, cell_vxx} + {cell_vxx[15], cell_vxx, 1'b0};
        end else begin
            row_u <= next_row_u;
            row_v <= next_row_v;
            row_du <= next_row_du;
            row_dv <= next_row_dv;
            row_step_u <= row_step_u + slot_uyy;
            row_step_v <= row_step_v + slot_vyy;
        end
    end

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            eng_run <= 1'b0;
            eng_col <= 3'd0;
            eng_row <= 4'd0;
            eng_row_end <= 1'b0;
        end else if (eng_start) begin
            eng_run <= 1'b1;
            eng_col <= 3'd0;
            eng_row <= 4'd0;
            eng_row_end <= 1'b0;
        end else if (eng_run) begin
            eng_col <= eng_col + 3'd1;
            eng_row_end <= (eng_col == 3'd6);
            if (eng_row_end) begin
                eng_row <= eng_row + 4'd1;
            end
            if (eng_tile_end) begin
                eng_run <= 1'b0;
            end
        end
    end

    // Lane columns
    // Lane k of a group is U + k*D + C(k)*UXX. We reduce each lane's operands to two with
    // carry-save adds, and since only the integer part matters the first stage keeps the integer
    // bits' sum and the single carry out of the 22 fraction bits. The second stage adds that carry
    // and clamps a negative column to 0.

    wire [34:0] double_du = wide_group_du << 1;
    wire [34:0] double_dv = wide_group_dv << 1;
    wire [34:0] wide_slot_uxx = {{9{slot_uxx[25]}}, slot_uxx};
    wire [34:0] wide_slot_vxx = {{9{slot_vxx[25]}}, slot_vxx};

    wire [34:0] lane2_sum_u = group_u ^ double_du ^ wide_slot_uxx;
    wire [34:0] lane2_carry_u = {majority(group_u[33:0], double_du[33:0], wide_slot_uxx[33:0]), 1'b0};
    wire [34:0] lane2_sum_v = group_v ^ double_dv ^ wide_slot_vxx;
    wire [34:0] lane2_carry_v = {majority(group_v[33:0], double_dv[33:0], wide_slot_vxx[33:0]), 1'b0};

    wire [34:0] lane3_part_u = group_u ^ wide_group_du ^ double_du;
    wire [34:0] lane3_part_carry_u = {majority(group_u[33:0], wide_group_du[33:0], double_du[33:0]), 1'b0};
    wire [34:0] lane3_sum_u = lane3_part_u ^ lane3_part_carry_u ^ wide_triple_uxx;
    wire [34:0] lane3_carry_u = {majority(lane3_part_u[33:0], lane3_part_carry_u[33:0], wide_triple_uxx[33:0]), 1'b0};
    wire [34:0] lane3_part_v = group_v ^ wide_group_dv ^ double_dv;
    wire [34:0] lane3_part_carry_v = {majority(group_v[33:0], wide_group_dv[33:0], double_dv[33:0]), 1'b0};
    wire [34:0] lane3_sum_v = lane3_part_v ^ lane3_part_carry_v ^ wide_triple_vxx;
    wire [34:0] lane3_carry_v = {majority(lane3_part_v[33:0], lane3_part_carry_v[33:0], wide_triple_vxx[33:0]), 1'b0};

    // Only the top bit of these sums, the carry into the integer part, is used.
    // verilator lint_off UNUSEDSIGNAL
    wire [22:0] lane1_low_u = {1'b0, group_u[21:0]} + {1'b0, wide_group_du[21:0]};
    wire [22:0] lane2_low_u = {1'b0, lane2_sum_u[21:0]} + {1'b0, lane2_carry_u[21:0]};
    wire [22:0] lane3_low_u = {1'b0, lane3_sum_u[21:0]} + {1'b0, lane3_carry_u[21:0]};
    wire [22:0] lane1_low_v = {1'b0, group_v[21:0]} + {1'b0, wide_group_dv[21:0]};
    wire [22:0] lane2_low_v = {1'b0, lane2_sum_v[21:0]} + {1'b0, lane2_carry_v[21:0]};
    wire [22:0] lane3_low_v = {1'b0, lane3_sum_v[21:0]} + {1'b0, lane3_carry_v[21:0]};
    // verilator lint_on UNUSEDSIGNAL

    reg          lane_valid;
    reg          lane_first;
    reg          lane_last;
    reg  [12:0]  lane0_int_u;
    reg  [12:0]  lane1_int_u;
    reg  [12:0]  lane2_int_u;
    reg  [12:0]  lane3_int_u;
    reg  [12:0]  lane0_int_v;
    reg  [12:0]  lane1_int_v;
    reg  [12:0]  lane2_int_v;
    reg  [12:0]  lane3_int_v;
    reg          lane1_carry_in_u;
    reg          lane2_carry_in_u;
    reg          lane3_carry_in_u;
    reg          lane1_carry_in_v;
    reg          lane2_carry_in_v;
    reg          lane3_carry_in_v;

    always @(posedge core_clk) begin
        lane0_int_u <= group_u[34:22];
        lane1_int_u <= group_u[34:22] + wide_group_du[34:22];
        lane2_int_u <= lane2_sum_u[34:22] + lane2_carry_u[34:22];
        lane3_int_u <= lane3_sum_u[34:22] + lane3_carry_u[34:22];
        lane0_int_v <= group_v[34:22];
        lane1_int_v <= group_v[34:22] + wide_group_dv[34:22];
        lane2_int_v <= lane2_sum_v[34:22] + lane2_carry_v[34:22];
        lane3_int_v <= lane3_sum_v[34:22] + lane3_carry_v[34:22];
        lane1_carry_in_u <= lane1_low_u[22];
        lane2_carry_in_u <= lane2_low_u[22];
        lane3_carry_in_u <= lane3_low_u[22];
        lane1_carry_in_v <= lane1_low_v[22];
        lane2_carry_in_v <= lane2_low_v[22];
        lane3_carry_in_v <= lane3_low_v[22];
    end

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            lane_valid <= 1'b0;
            lane_first <= 1'b0;
            lane_last <= 1'b0;
        end else begin
            lane_valid <= eng_run;
            lane_first <= eng_run & (eng_col == 3'd0) & (eng_row == 4'd0);
            lane_last <= eng_tile_end;
        end
    end

    wire [12:0] lane1_full_u = lane1_int_u + {12'd0, lane1_carry_in_u};
    wire [12:0] lane2_full_u = lane2_int_u + {12'd0, lane2_carry_in_u};
    wire [12:0] lane3_full_u = lane3_int_u + {12'd0, lane3_carry_in_u};
    wire [12:0] lane1_full_v = lane1_int_v + {12'd0, lane1_carry_in_v};
    wire [12:0] lane2_full_v = lane2_int_v + {12'd0, lane2_carry_in_v};
    wire [12:0] lane3_full_v = lane3_int_v + {12'd0, lane3_carry_in_v};

    wire [11:0] col0 = lane0_int_u[12] ? 12'd0 : lane0_int_u[11:0];
    wire [11:0] col1 = lane1_full_u[12] ? 12'd0 : lane1_full_u[11:0];
    wire [11:0] col2 = lane2_full_u[12] ? 12'd0 : lane2_full_u[11:0];
    wire [11:0] col3 = lane3_full_u[12] ? 12'd0 : lane3_full_u[11:0];
    wire [11:0] row0 = lane0_int_v[12] ? 12'd0 : lane0_int_v[11:0];
    wire [11:0] row1 = lane1_full_v[12] ? 12'd0 : lane1_full_v[11:0];
    wire [11:0] row2 = lane2_full_v[12] ? 12'd0 : lane2_full_v[11:0];
    wire [11:0] row3 = lane3_full_v[12] ? 12'd0 : lane3_full_v[11:0];

    // Group extremes

    reg          pair_valid;
    reg          pair_first;
    reg          pair_last;
    reg  [11:0]  pair_xmin_a;
    reg  [11:0]  pair_xmin_b;
    reg  [11:0]  pair_xmax_a;
    reg  [11:0]  pair_xmax_b;
    reg  [11:0]  pair_ymin_a;
    reg  [11:0]  pair_ymin_b;
    reg  [11:0]  pair_ymax_a;
    reg  [11:0]  pair_ymax_b;

    always @(posedge core_clk) begin
        pair_xmin_a <= (col1 < col0) ? col1 : col0;
        pair_xmin_b <= (col3 < col2) ? col3 : col2;
        pair_xmax_a <= (col1 > col0) ? col1 : col0;
        pair_xmax_b <= (col3 > col2) ? col3 : col2;
        pair_ymin_a <= (row1 < row0) ? row1 : row0;
        pair_ymin_b <= (row3 < row2) ? row3 : row2;
        pair_ymax_a <= (row1 > row0) ? row1 : row0;
        pair_ymax_b <= (row3 > row2) ? row3 : row2;
    end

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            pair_valid <= 1'b0;
            pair_first <= 1'b0;
            pair_last <= 1'b0;
        end else begin
            pair_valid <= lane_valid;
            pair_first <= lane_first;
            pair_last <= lane_last;
        end
    end

    wire [11:0] group_xmin = (pair_xmin_b < pair_xmin_a) ? pair_xmin_b : pair_xmin_a;
    wire [11:0] group_xmax = (pair_xmax_b > pair_xmax_a) ? pair_xmax_b : pair_xmax_a;
    wire [11:0] group_ymin = (pair_ymin_b < pair_ymin_a) ? pair_ymin_b : pair_ymin_a;
    wire [11:0] group_ymax = (pair_ymax_b > pair_ymax_a) ? pair_ymax_b : pair_ymax_a;

    // Tile extremes

    reg  [11:0]  tile_xmin;
    reg  [11:0]  tile_xmax;
    reg  [11:0]  tile_ymin;
    reg  [11:0]  tile_ymax;

    wire [11:0] next_xmin = (pair_first | (group_xmin < tile_xmin)) ? group_xmin : tile_xmin;
    wire [11:0] next_xmax = (pair_first | (group_xmax > tile_xmax)) ? group_xmax : tile_xmax;
    wire [11:0] next_ymin = (pair_first | (group_ymin < tile_ymin)) ? group_ymin : tile_ymin;
    wire [11:0] next_ymax = (pair_first | (group_ymax > tile_ymax)) ? group_ymax : tile_ymax;

    always @(posedge core_clk) begin
        if (pair_valid) begin
            tile_xmin <= next_xmin;
            tile_xmax <= next_xmax;
            tile_ymin <= next_ymin;
            tile_ymax <= next_ymax;
        end
    end

    reg          bound_valid;

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            bound_valid <= 1'b0;
        end else begin
            bound_valid <= pair_valid & pair_last;
        end
    end

    // Drained tile
    // The region and half of the tile whose box is being reduced, kept from its slot.

    reg  [1:0]   drain_region;
    reg          drain_half;

    always @(posedge core_clk) begin
        if (eng_tile_end) begin
            drain_region <= slot_tile[272:271];
            drain_half <= slot_tile[270];
        end
    end

    // Box per plane
    // These registers load every cycle. The tile extremes are final only in the cycle of
    // bound_valid, since the next tile's first group may follow right behind, and plane_valid
    // marks the cycle after it.

    wire [11:0] plane_w0 = cfg_plane_w[11:0] - 12'd1;
    wire [11:0] plane_w1 = cfg_plane_w[23:12] - 12'd1;
    wire [11:0] plane_w2 = cfg_plane_w[35:24] - 12'd1;
    wire [11:0] plane_h0 = cfg_plane_h[11:0] - 12'd1;
    wire [11:0] plane_h1 = cfg_plane_h[23:12] - 12'd1;
    wire [11:0] plane_h2 = cfg_plane_h[35:24] - 12'd1;

    wire [11:0] xmin1 = {1'b0, tile_xmin[11:1]};
    wire [11:0] xmin2 = {2'b00, tile_xmin[11:2]};
    wire [11:0] ymin1 = {1'b0, tile_ymin[11:1]};
    wire [11:0] ymin2 = {2'b00, tile_ymin[11:2]};
    wire [12:0] xend0 = {1'b0, tile_xmax} + 13'd1;
    wire [12:0] xend1 = {2'b00, tile_xmax[11:1]} + 13'd1;
    wire [12:0] xend2 = {3'b000, tile_xmax[11:2]} + 13'd1;
    wire [12:0] yend0 = {1'b0, tile_ymax} + 13'd1;
    wire [12:0] yend1 = {2'b00, tile_ymax[11:1]} + 13'd1;
    wire [12:0] yend2 = {3'b000, tile_ymax[11:2]} + 13'd1;

    reg          plane_valid;
    reg  [11:0]  plane_bx0_0;
    reg  [11:0]  plane_bx0_1;
    reg  [11:0]  plane_bx0_2;
    reg  [11:0]  plane_bx1_0;
    reg  [11:0]  plane_bx1_1;
    reg  [11:0]  plane_bx1_2;
    reg  [11:0]  plane_by0_0;
    reg  [11:0]  plane_by0_1;
    reg  [11:0]  plane_by0_2;
    reg  [11:0]  plane_by1_0;
    reg  [11:0]  plane_by1_1;
    reg  [11:0]  plane_by1_2;

    always @(posedge core_clk) begin
        plane_bx0_0 <= (tile_xmin > plane_w0) ? plane_w0 : tile_xmin;
        plane_bx0_1 <= (xmin1 > plane_w1) ? plane_w1 : xmin1;
        plane_bx0_2 <= (xmin2 > plane_w2) ? plane_w2 : xmin2;
        plane_bx1_0 <= (xend0 > {1'b0, plane_w0}) ? plane_w0 : xend0[11:0];
        plane_bx1_1 <= (xend1 > {1'b0, plane_w1}) ? plane_w1 : xend1[11:0];
        plane_bx1_2 <= (xend2 > {1'b0, plane_w2}) ? plane_w2 : xend2[11:0];
        plane_by0_0 <= (tile_ymin > plane_h0) ? plane_h0 : tile_ymin;
        plane_by0_1 <= (ymin1 > plane_h1) ? plane_h1 : ymin1;
        plane_by0_2 <= (ymin2 > plane_h2) ? plane_h2 : ymin2;
        plane_by1_0 <= (yend0 > {1'b0, plane_h0}) ? plane_h0 : yend0[11:0];
        plane_by1_1 <= (yend1 > {1'b0, plane_h1}) ? plane_h1 : yend1[11:0];
        plane_by1_2 <= (yend2 > {1'b0, plane_h2}) ? plane_h2 : yend2[11:0];
    end

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            plane_valid <= 1'b0;
        end else begin
            plane_valid <= bound_valid;
        end
    end

    // Plane choice
    // The finest plane from the region's own down to the quarter plane whose box fits 40 x 24.
    // If none fits, the quarter plane's box is cut from its top-left corner.

    wire [11:0] span_x0 = plane_bx1_0 - plane_bx0_0;
    wire [11:0] span_x1 = plane_bx1_1 - plane_bx0_1;
    wire [11:0] span_x2 = plane_bx1_2 - plane_bx0_2;
    wire [11:0] span_y0 = plane_by1_0 - plane_by0_0;
    wire [11:0] span_y1 = plane_by1_1 - plane_by0_1;
    wire [11:0] span_y2 = plane_by1_2 - plane_by0_2;

    wire fit_x0 = (span_x0 < 12'd40);
    wire fit_x1 = (span_x1 < 12'd40);
    wire fit_x2 = (span_x2 < 12'd40);
    wire fit_y0 = (span_y0 < 12'd24);
    wire fit_y1 = (span_y1 < 12'd24);
    wire fit_y2 = (span_y2 < 12'd24);

    wire use_plane0 = (drain_region == 2'd0) & fit_x0 & fit_y0;
    wire use_plane1 = ~use_plane0 & (drain_region != 2'd2) & fit_x1 & fit_y1;
    wire cut_box = ~use_plane0 & ~use_plane1 & ~(fit_x2 & fit_y2);

    wire [1:0] chosen_scale = use_plane0 ? 2'd0 : (use_plane1 ? 2'd1 : 2'd2);
    wire [11:0] chosen_bx0 = use_plane0 ? plane_bx0_0 : (use_plane1 ? plane_bx0_1 : plane_bx0_2);
    wire [11:0] chosen_by0 = use_plane0 ? plane_by0_0 : (use_plane1 ? plane_by0_1 : plane_by0_2);
    wire [5:0] chosen_xlim = use_plane0 ? span_x0[5:0] : (use_plane1 ? span_x1[5:0] : (fit_x2 ? span_x2[5:0] : 6'd39));
    wire [4:0] chosen_ylim = use_plane0 ? span_y0[4:0] : (use_plane1 ? span_y1[4:0] : (fit_y2 ? span_y2[4:0] : 5'd23));

    reg          result_half;
    wire         result_move = result_pending & (~arq_valid | arq_take);

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            result_pending <= 1'b0;
        end else if (plane_valid) begin
            result_pending <= 1'b1;
        end else if (result_move) begin
            result_pending <= 1'b0;
        end
    end

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            result_valid <= 1'b0;
            box_overflow <= 1'b0;
            drain_busy <= 1'b0;
        end else begin
            result_valid <= plane_valid;
            box_overflow <= plane_valid & cut_box;
            if (eng_tile_end) begin
                drain_busy <= 1'b1;
            end else if (result_valid) begin
                drain_busy <= 1'b0;
            end
        end
    end

    always @(posedge core_clk) begin
        if (plane_valid) begin
            result_box <= {chosen_scale, chosen_bx0, chosen_by0, chosen_xlim, chosen_ylim};
            result_half <= drain_half;
        end
    end

    // Fetch setup
    // The box's first row address BASE + by0 * STRIDE + bx0 / 8 (in 32-byte units). We form
    // by0 * STRIDE in six shift-and-add steps over two bits of by0 each, add bx0 / 8 in a seventh,
    // and add the plane base in two more, low half first with its carry kept, since the box has
    // time to spare and a full-width add would be the longest path here.

    reg          arq_half;
    reg  [1:0]   arq_scale;
    reg  [2:0]   arq_phase;
    reg  [8:0]   arq_column;
    reg  [4:0]   arq_wlim;
    reg  [4:0]   arq_ylim;
    reg  [11:0]  arq_rows;
    reg  [26:0]  arq_product;
    reg  [3:0]   arq_step;
    reg          arq_ready;
    reg  [34:0]  arq_addr;
    reg          arq_carry;
    reg  [2:0]   arq_beats;

    wire [1:0] result_scale = result_box[36:35];
    // verilator lint_off UNUSEDSIGNAL
    wire [5:0] result_span = {3'd0, result_box[25:23]} + result_box[10:5];
    // verilator lint_on UNUSEDSIGNAL

    wire [14:0] arq_stride = (arq_scale == 2'd0) ? cfg_plane_stride[14:0]
                           : ((arq_scale == 2'd1) ? cfg_plane_stride[29:15] : cfg_plane_stride[44:30]);
    wire [34:0] arq_base = (arq_scale == 2'd0) ? cfg_base[34:0]
                         : ((arq_scale == 2'd1) ? cfg_base[69:35] : cfg_base[104:70]);
    wire [26:0] arq_add_hi = arq_rows[11] ? {11'd0, arq_stride, 1'b0} : 27'd0;
    wire [26:0] arq_add_lo = arq_rows[10] ? {12'd0, arq_stride} : 27'd0;
    wire [26:0] arq_shifted = arq_product << 2;
    wire [26:0] arq_save_sum = arq_shifted ^ arq_add_hi ^ arq_add_lo;
    wire [25:0] arq_save_carry = (arq_shifted[25:0] & arq_add_hi[25:0]) | (arq_shifted[25:0] & arq_add_lo[25:0])
                               | (arq_add_hi[25:0] & arq_add_lo[25:0]);
    wire [18:0] arq_low_sum = {1'b0, arq_base[17:0]} + {1'b0, arq_product[17:0]};

    wire arq_busy = arq_valid & ~arq_ready;
    wire arq_multiply = arq_busy & (arq_step < 4'd6);
    wire arq_add_column = arq_busy & (arq_step == 4'd6);
    wire arq_add_low = arq_busy & (arq_step == 4'd7);
    wire arq_add_high = arq_busy & (arq_step == 4'd8);

    reg          iss_active;

    assign arq_take = arq_valid & arq_ready & ~iss_active;

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            arq_valid <= 1'b0;
            arq_ready <= 1'b0;
            arq_step <= 4'd0;
        end else if (result_move) begin
            arq_valid <= 1'b1;
            arq_ready <= 1'b0;
            arq_step <= 4'd0;
        end else if (arq_take) begin
            arq_valid <= 1'b0;
        end else if (arq_busy) begin
            arq_step <= arq_step + 4'd1;
            if (arq_add_high) begin
                arq_ready <= 1'b1;
            end
        end
    end

    always @(posedge core_clk) begin
        if (result_move) begin
            arq_half <= result_half;
            arq_scale <= result_scale;
            arq_phase <= result_box[25:23];
            arq_column <= result_box[34:26];
            arq_rows <= result_box[22:11];
            arq_wlim <= result_box[10:6];
            arq_ylim <= result_box[4:0];
            arq_product <= 27'd0;
            arq_beats <= result_span[5:3] + 3'd1;
        end else if (arq_multiply) begin
            arq_product <= arq_save_sum + {arq_save_carry, 1'b0};
            arq_rows <= arq_rows << 2;
        end else if (arq_add_column) begin
            arq_product <= arq_product + {18'd0, arq_column};
        end else if (arq_add_low) begin
            arq_addr[17:0] <= arq_low_sum[17:0];
            arq_carry <= arq_low_sum[18];
        end else if (arq_add_high) begin
            arq_addr[34:18] <= arq_base[34:18] + {8'd0, arq_product[26:18]} + {16'd0, arq_carry};
        end
    end

    // Burst issue
    // One burst per box row, split in two where it crosses a 4 KB page (128 beats).

    reg  [34:0]  iss_addr;
    reg  [14:0]  iss_stride;
    reg  [4:0]   iss_yr;
    reg  [4:0]   iss_ylim;
    reg          iss_half;
    reg  [2:0]   iss_beats;
    reg  [6:0]   iss_xoff;
    reg  [4:0]   iss_wlim;
    reg          iss_second;

    wire [7:0] page_used = {1'b0, iss_addr[6:0]} + {5'd0, iss_beats};
    wire page_split = ~iss_second & (page_used > 8'd128);
    wire [2:0] first_beats = 3'd0 - iss_addr[2:0];
    wire iss_row_last = (iss_yr == iss_ylim);

    wire [2:0] part_beats = iss_second ? (iss_beats - first_beats) : (page_split ? first_beats : iss_beats);
    wire [34:0] part_addr = iss_second ? {iss_addr[34:7] + 28'd1, 7'd0} : iss_addr;
    wire [6:0] part_xoff = iss_second ? (iss_xoff + {1'b0, first_beats, 3'd0}) : iss_xoff;
    wire part_box_last = iss_row_last & ~page_split;

    wire ar_load = iss_active & ~bd_full & (~m_axi_arvalid | m_axi_arready);

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            iss_active <= 1'b0;
            iss_second <= 1'b0;
        end else if (arq_take) begin
            iss_active <= 1'b1;
            iss_second <= 1'b0;
        end else if (ar_load) begin
            iss_second <= page_split;
            if (~page_split & iss_row_last) begin
                iss_active <= 1'b0;
            end
        end
    end

    always @(posedge core_clk) begin
        if (arq_take) begin
            iss_addr <= arq_addr;
            iss_stride <= arq_stride;
            iss_yr <= 5'd0;
            iss_ylim <= arq_ylim;
            iss_half <= arq_half;
            iss_beats <= arq_beats;
            iss_xoff <= 7'd0 - {4'd0, arq_phase};
            iss_wlim <= arq_wlim;
        end else if (ar_load & ~page_split) begin
            iss_addr <= iss_addr + {20'd0, iss_stride};
            iss_yr <= iss_yr + 5'd1;
        end
    end

    // Read address channel

    reg  [34:0]  ar_addr;
    reg  [2:0]   ar_len;

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            m_axi_arvalid <= 1'b0;
        end else if (ar_load) begin
            m_axi_arvalid <= 1'b1;
        end else if (m_axi_arready) begin
            m_axi_arvalid <= 1'b0;
        end
    end

    always @(posedge core_clk) begin
        if (ar_load) begin
            ar_addr <= part_addr;
            ar_len <= part_beats - 3'd1;
            bd_half <= iss_half;
            bd_yr <= iss_yr;
            bd_xoff <= part_xoff;
            bd_wlim <= iss_wlim;
            bd_box_last <= part_box_last;
        end
    end

    assign m_axi_araddr = {ar_addr, 5'd0};
    assign m_axi_arlen = {5'd0, ar_len};
    assign m_axi_arcache = cfg_arcache;
    assign m_axi_arprot = cfg_arprot;
    assign bd_push = m_axi_arvalid & m_axi_arready;

endmodule
