// Coordinate stepper and window-fit loop.
// A row engine turns each tile descriptor into the lane start values and x steps of one row at
// a time. Three register stages follow the groups of four pixels: coordinates, box-relative
// footprints, and the group being served with its precomputed fit table. Each cycle the served
// lanes pick the anchor, the fit table gives the lanes served, and a full group moves all three
// stages on, which is the one single-cycle loop.
module wrp_stepper (
    input  wire         core_clk,
    input  wire         core_rst_n,
    input  wire         scan_en,

    input  wire         td_valid,
    output wire         td_ready,
    input  wire [34:0]  td_u,
    input  wire [34:0]  td_v,
    input  wire [34:0]  td_ux,
    input  wire [34:0]  td_vx,
    input  wire [34:0]  td_uy,
    input  wire [34:0]  td_vy,
    input  wire [15:0]  td_uxx,
    input  wire [15:0]  td_vxx,
    input  wire [15:0]  td_uyy,
    input  wire [15:0]  td_vyy,
    input  wire [15:0]  td_uxy,
    input  wire [15:0]  td_vxy,
    input  wire [1:0]   td_scale,
    input  wire [11:0]  td_bx0,
    input  wire [11:0]  td_by0,
    input  wire [5:0]   td_xlim,
    input  wire [4:0]   td_ylim,
    input  wire         td_half,
    input  wire [1:0]   td_region,
    input  wire         td_eye,
    input  wire         td_first,
    input  wire         td_last,

    input  wire [1:0]   box_ready,
    output reg          box_release,
    output reg          box_release_half,

    input  wire         out_stop,

    output wire         s0_read,
    output wire         s0_half,
    output wire [5:0]   s0_wx,
    output wire [4:0]   s0_wy,
    output wire [3:0]   s0_served,
    output wire [11:0]  s0_dx,
    output wire [23:0]  s0_fx,
    output wire [23:0]  s0_fy,
    output wire         s0_done,
    output wire         s0_tile_last,
    output wire         s0_frame_first,
    output wire         s0_frame_last,
    output wire         s0_eye,
    output wire [1:0]   s0_region
);

    genvar l;
    genvar a;

    wire advance;

    // Row engine
    // Lane l of a row starts at R + l*D + C(l)*UXX and steps by 4*D + (4*l + 6)*UXX, where R is
    // the row's first pixel and D its x difference. We hold R, D, the lane 2 and 3 offsets and
    // the lane 0 step, so that a refill of the coordinate stage is a two-operand sum. One adder
    // per coordinate updates them in six operations per row, inside a row's eight cycles.
    localparam [3:0] OP_IDLE = 4'd0;
    localparam [3:0] OP_WAIT = 4'd1;
    localparam [3:0] OP_OFFSET3_INIT = 4'd2;
    localparam [3:0] OP_OFFSET2_INIT = 4'd3;
    localparam [3:0] OP_OFFSET3_INIT2 = 4'd4;
    localparam [3:0] OP_STEP0_INIT = 4'd5;
    localparam [3:0] OP_ROW = 4'd6;
    localparam [3:0] OP_ROW_STEP = 4'd7;
    localparam [3:0] OP_X_DIFF = 4'd8;
    localparam [3:0] OP_OFFSET2 = 4'd9;
    localparam [3:0] OP_OFFSET3 = 4'd10;
    localparam [3:0] OP_STEP0 = 4'd11;

    reg         row_loaded;
    reg         row_valid;
    reg  [3:0]  row_op;
    reg  [3:0]  row_index;
    reg  [34:0] row_u;
    reg  [34:0] row_v;
    reg  [34:0] row_ux;
    reg  [34:0] row_vx;
    reg  [34:0] row_uy;
    reg  [34:0] row_vy;
    reg  [34:0] offset2_u;
    reg  [34:0] offset2_v;
    reg  [34:0] offset3_u;
    reg  [34:0] offset3_v;
    reg  [34:0] step0_u;
    reg  [34:0] step0_v;
    reg  [15:0] tile_uxx;
    reg  [15:0] tile_vxx;
    reg  [17:0] tile_uxx3;
    reg  [17:0] tile_vxx3;
    reg  [15:0] tile_uyy;
    reg  [15:0] tile_vyy;
    reg  [15:0] tile_uxy;
    reg  [15:0] tile_vxy;
    reg  [17:0] tile_uxy3;
    reg  [17:0] tile_vxy3;
    reg  [1:0]  tile_scale;
    reg  [11:0] tile_bx0;
    reg  [11:0] tile_by0;
    reg  [5:0]  tile_xlim;
    reg  [4:0]  tile_ylim;
    reg         tile_half;
    reg         tile_negative;
    reg  [1:0]  tile_region;
    reg         tile_eye;
    reg         tile_first;
    reg         tile_last;

    wire        coord_refill;
    wire        row_take;
    wire        row_next;

    assign td_ready = ~row_loaded;
    assign row_take = td_valid & ~row_loaded;
    assign row_next = advance & coord_refill & row_valid;

    // Engine sequence
    // After a take, the wait lets the descriptor values settle before the first operand fetch.
    reg  [3:0]  row_op_next;

    always @(*) begin
        if (row_take) begin
            row_op_next = OP_WAIT;
        end else if (row_next) begin
            row_op_next = (row_index == 4'd15) ? OP_IDLE : OP_ROW;
        end else if (row_op == OP_IDLE || row_op == OP_STEP0_INIT || row_op == OP_STEP0) begin
            row_op_next = OP_IDLE;
        end else begin
            row_op_next = row_op + 4'd1;
        end
    end

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            row_loaded <= 1'b0;
            row_valid <= 1'b0;
            row_op <= OP_IDLE;
        end else begin
            row_op <= row_op_next;
            if (row_take) begin
                row_loaded <= 1'b1;
            end else if (row_next) begin
                row_valid <= 1'b0;
                if (row_index == 4'd15) begin
                    row_loaded <= 1'b0;
                end
            end else if (row_op == OP_STEP0_INIT || row_op == OP_STEP0) begin
                row_valid <= 1'b1;
            end
        end
    end

    always @(posedge core_clk) begin
        if (row_take) begin
            row_index <= 4'd0;
        end else if (row_next) begin
            row_index <= row_index + 4'd1;
        end
    end

    // Sign-extended differences
    wire [17:0] td_uxx_wide = {{2{td_uxx[15]}}, td_uxx};
    wire [17:0] td_vxx_wide = {{2{td_vxx[15]}}, td_vxx};
    wire [17:0] td_uxy_wide = {{2{td_uxy[15]}}, td_uxy};
    wire [17:0] td_vxy_wide = {{2{td_vxy[15]}}, td_vxy};
    wire [17:0] td_uxx3 = td_uxx_wide + (td_uxx_wide << 1);
    wire [17:0] td_vxx3 = td_vxx_wide + (td_vxx_wide << 1);
    wire [34:0] uxx_wide = {{19{tile_uxx[15]}}, tile_uxx};
    wire [34:0] vxx_wide = {{19{tile_vxx[15]}}, tile_vxx};
    wire [34:0] uxx3_wide = {{17{tile_uxx3[17]}}, tile_uxx3};
    wire [34:0] vxx3_wide = {{17{tile_vxx3[17]}}, tile_vxx3};
    wire [34:0] uyy_wide = {{19{tile_uyy[15]}}, tile_uyy};
    wire [34:0] vyy_wide = {{19{tile_vyy[15]}}, tile_vyy};
    wire [34:0] uxy_wide = {{19{tile_uxy[15]}}, tile_uxy};
    wire [34:0] vxy_wide = {{19{tile_vxy[15]}}, tile_vxy};
    wire [34:0] uxy3_wide = {{17{tile_uxy3[17]}}, tile_uxy3};
    wire [34:0] vxy3_wide = {{17{tile_vxy3[17]}}, tile_vxy3};

    // Engine adder operands
    // Operands are registered in the cycle before their operation, so each case below fetches
    // for the operation that follows the current one. Idle cycles fetch for the row update.
    reg  [34:0] engine_u;
    reg  [34:0] engine_v;
    reg  [34:0] engine_du;
    reg  [34:0] engine_dv;
    reg  [34:0] operand_u;
    reg  [34:0] operand_v;
    reg  [34:0] operand_du;
    reg  [34:0] operand_dv;
    wire        operand_clk;

    always @(*) begin
        case (row_op)
            OP_WAIT: begin
                operand_u = offset3_u;
                operand_v = offset3_v;
                operand_du = row_ux;
                operand_dv = row_vx;
            end
            OP_OFFSET3_INIT: begin
                operand_u = offset2_u;
                operand_v = offset2_v;
                operand_du = row_ux << 1;
                operand_dv = row_vx << 1;
            end
            OP_OFFSET2_INIT: begin
                operand_u = offset3_u;
                operand_v = offset3_v;
                operand_du = row_ux << 1;
                operand_dv = row_vx << 1;
            end
            OP_OFFSET3_INIT2: begin
                operand_u = step0_u;
                operand_v = step0_v;
                operand_du = row_ux << 2;
                operand_dv = row_vx << 2;
            end
            OP_ROW: begin
                operand_u = row_uy;
                operand_v = row_vy;
                operand_du = uyy_wide;
                operand_dv = vyy_wide;
            end
            OP_ROW_STEP: begin
                operand_u = row_ux;
                operand_v = row_vx;
                operand_du = uxy_wide;
                operand_dv = vxy_wide;
            end
            OP_X_DIFF: begin
                operand_u = offset2_u;
                operand_v = offset2_v;
                operand_du = uxy_wide << 1;
                operand_dv = vxy_wide << 1;
            end
            OP_OFFSET2: begin
                operand_u = offset3_u;
                operand_v = offset3_v;
                operand_du = uxy3_wide;
                operand_dv = vxy3_wide;
            end
            OP_OFFSET3: begin
                operand_u = step0_u;
                operand_v = step0_v;
                operand_du = uxy_wide << 2;
                operand_dv = vxy_wide << 2;
            end
            default: begin
                operand_u = row_u;
                operand_v = row_v;
                operand_du = row_uy;
                operand_dv = row_vy;
            end
        endcase
    end

    wrp_clock_gate u_operand_gate (
        .clk     (core_clk),
        .enable  (row_loaded),
        .scan_en (scan_en),
        .gclk    (operand_clk)
    );

    always @(posedge operand_clk) begin
        engine_u <= operand_u;
        engine_v <= operand_v;
        engine_du <= operand_du;
        engine_dv <= operand_dv;
    end

    wire [34:0] engine_sum_u = engine_u + engine_du;
    wire [34:0] engine_sum_v = engine_v + engine_dv;

    // Engine registers, each behind a gate that opens for the take and its own operations
    wire row_op_offset2 = (row_op == OP_OFFSET2_INIT) | (row_op == OP_OFFSET2);
    wire row_op_offset3 = (row_op == OP_OFFSET3_INIT) | (row_op == OP_OFFSET3_INIT2) | (row_op == OP_OFFSET3);
    wire row_op_step0 = (row_op == OP_STEP0_INIT) | (row_op == OP_STEP0);
    wire tile_clk;
    wire start_clk;
    wire row_step_clk;
    wire x_diff_clk;
    wire offset2_clk;
    wire offset3_clk;
    wire step0_clk;

    wrp_clock_gate u_tile_gate (
        .clk     (core_clk),
        .enable  (row_take),
        .scan_en (scan_en),
        .gclk    (tile_clk)
    );

    wrp_clock_gate u_start_gate (
        .clk     (core_clk),
        .enable  (row_take | (row_op == OP_ROW)),
        .scan_en (scan_en),
        .gclk    (start_clk)
    );

    wrp_clock_gate u_row_step_gate (
        .clk     (core_clk),
        .enable  (row_take | (row_op == OP_ROW_STEP)),
        .scan_en (scan_en),
        .gclk    (row_step_clk)
    );

    wrp_clock_gate u_x_diff_gate (
        .clk     (core_clk),
        .enable  (row_take | (row_op == OP_X_DIFF)),
        .scan_en (scan_en),
        .gclk    (x_diff_clk)
    );

    wrp_clock_gate u_offset2_gate (
        .clk     (core_clk),
        .enable  (row_take | row_op_offset2),
        .scan_en (scan_en),
        .gclk    (offset2_clk)
    );

    wrp_clock_gate u_offset3_gate (
        .clk     (core_clk),
        .enable  (row_take | row_op_offset3),
        .scan_en (scan_en),
        .gclk    (offset3_clk)
    );

    wrp_clock_gate u_step0_gate (
        .clk     (core_clk),
        .enable  (row_take | row_op_step0),
        .scan_en (scan_en),
        .gclk    (step0_clk)
    );

    always @(posedge tile_clk) begin
        tile_uxx <= td_uxx;
        tile_vxx <= td_vxx;
        tile_uxx3 <= td_uxx3;
        tile_vxx3 <= td_vxx3;
        tile_uyy <= td_uyy;
        tile_vyy <= td_vyy;
        tile_uxy <= td_uxy;
        tile_vxy <= td_vxy;
        tile_uxy3 <= td_uxy_wide + (td_uxy_wide << 1);
        tile_vxy3 <= td_vxy_wide + (td_vxy_wide << 1);
        tile_scale <= td_scale;
        tile_bx0 <= td_bx0;
        tile_by0 <= td_by0;
        tile_xlim <= td_xlim;
        tile_ylim <= td_ylim;
        tile_half <= td_half;
        tile_negative <= td_ux[34];
        tile_region <= td_region;
        tile_eye <= td_eye;
        tile_first <= td_first;
        tile_last <= td_last;
    end

    always @(posedge start_clk) begin
        row_u <= row_take ? td_u : engine_sum_u;
        row_v <= row_take ? td_v : engine_sum_v;
    end

    always @(posedge row_step_clk) begin
        row_uy <= row_take ? td_uy : engine_sum_u;
        row_vy <= row_take ? td_vy : engine_sum_v;
    end

    always @(posedge x_diff_clk) begin
        row_ux <= row_take ? td_ux : engine_sum_u;
        row_vx <= row_take ? td_vx : engine_sum_v;
    end

    // The offsets start from their UXX terms, and the init operations add the D terms.
    always @(posedge offset2_clk) begin
        offset2_u <= row_take ? {{17{td_uxx[15]}}, td_uxx_wide} : engine_sum_u;
        offset2_v <= row_take ? {{17{td_vxx[15]}}, td_vxx_wide} : engine_sum_v;
    end

    always @(posedge offset3_clk) begin
        offset3_u <= row_take ? {{17{td_uxx3[17]}}, td_uxx3} : engine_sum_u;
        offset3_v <= row_take ? {{17{td_vxx3[17]}}, td_vxx3} : engine_sum_v;
    end

    always @(posedge step0_clk) begin
        step0_u <= row_take ? {{16{td_uxx3[17]}}, td_uxx3, 1'b0} : engine_sum_u;
        step0_v <= row_take ? {{16{td_vxx3[17]}}, td_vxx3, 1'b0} : engine_sum_v;
    end

    // Lane offsets from the row's first pixel and from the lane 0 step
    wire [139:0] start_offset_u = {offset3_u, offset2_u, row_ux, 35'd0};
    wire [139:0] start_offset_v = {offset3_v, offset2_v, row_vx, 35'd0};
    wire [139:0] step_offset_u = {uxx3_wide << 2, uxx_wide << 3, uxx_wide << 2, 35'd0};
    wire [139:0] step_offset_v = {vxx3_wide << 2, vxx_wide << 3, vxx_wide << 2, 35'd0};

    // Coordinate stage, the group after the next one
    reg          coord_valid;
    reg  [139:0] coord_u;
    reg  [139:0] coord_v;
    reg  [139:0] step_u;
    reg  [139:0] step_v;
    reg  [2:0]   coord_group;
    reg          coord_row_first;
    reg          coord_row_last;
    reg  [15:0]  coord_uxx;
    reg  [15:0]  coord_vxx;
    reg  [1:0]   coord_scale;
    reg  [11:0]  coord_bx0;
    reg  [11:0]  coord_by0;
    reg  [5:0]   coord_xlim;
    reg  [4:0]   coord_ylim;
    reg          coord_half;
    reg          coord_negative;
    reg  [1:0]   coord_region;
    reg          coord_eye;
    reg          coord_first;
    reg          coord_last;

    wire         coord_enable;
    wire         coord_clk;
    wire [139:0] coord_u_sum;
    wire [139:0] coord_v_sum;
    wire [139:0] step_u_sum;
    wire [139:0] step_v_sum;
    wire [34:0]  coord_uxx_group = {{15{coord_uxx[15]}}, coord_uxx, 4'd0};
    wire [34:0]  coord_vxx_group = {{15{coord_vxx[15]}}, coord_vxx, 4'd0};

    assign coord_refill = ~coord_valid | (coord_group == 3'd7);
    assign coord_enable = advance & (coord_valid | row_valid);

    // One adder per value serves both the group step and the row refill.
    generate
        for (l = 0; l < 4; l = l + 1) begin : gen_coord
            wire [34:0] u_base = coord_refill ? row_u : coord_u[35*l +: 35];
            wire [34:0] v_base = coord_refill ? row_v : coord_v[35*l +: 35];
            wire [34:0] u_add = coord_refill ? start_offset_u[35*l +: 35] : step_u[35*l +: 35];
            wire [34:0] v_add = coord_refill ? start_offset_v[35*l +: 35] : step_v[35*l +: 35];
            wire [34:0] u_step_base = coord_refill ? step0_u : step_u[35*l +: 35];
            wire [34:0] v_step_base = coord_refill ? step0_v : step_v[35*l +: 35];
            wire [34:0] u_step_add = coord_refill ? step_offset_u[35*l +: 35] : coord_uxx_group;
            wire [34:0] v_step_add = coord_refill ? step_offset_v[35*l +: 35] : coord_vxx_group;

            assign coord_u_sum[35*l +: 35] = u_base + u_add;
            assign coord_v_sum[35*l +: 35] = v_base + v_add;
            assign step_u_sum[35*l +: 35] = u_step_base + u_step_add;
            assign step_v_sum[35*l +: 35] = v_step_base + v_step_add;
        end
    endgenerate

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            coord_valid <= 1'b0;
        end else if (advance) begin
            coord_valid <= row_valid | ~coord_refill;
        end
    end

    wrp_clock_gate u_coord_gate (
        .clk     (core_clk),
        .enable  (coord_enable),
        .scan_en (scan_en),
        .gclk    (coord_clk)
    );

    always @(posedge coord_clk) begin
        coord_u <= coord_u_sum;
        coord_v <= coord_v_sum;
        step_u <= step_u_sum;
        step_v <= step_v_sum;
        if (coord_refill) begin
            coord_group <= 3'd0;
            coord_row_first <= (row_index == 4'd0);
            coord_row_last <= (row_index == 4'd15);
            coord_uxx <= tile_uxx;
            coord_vxx <= tile_vxx;
            coord_scale <= tile_scale;
            coord_bx0 <= tile_bx0;
            coord_by0 <= tile_by0;
            coord_xlim <= tile_xlim;
            coord_ylim <= tile_ylim;
            coord_half <= tile_half;
            coord_negative <= tile_negative;
            coord_region <= tile_region;
            coord_eye <= tile_eye;
            coord_first <= tile_first;
            coord_last <= tile_last;
        end else begin
            coord_group <= coord_group + 3'd1;
        end
    end

    // Plane coordinates, box clamp and weights of each lane
    wire [23:0] footprint_xr;
    wire [19:0] footprint_yr;
    wire [23:0] footprint_fx;
    wire [23:0] footprint_fy;

    generate
        for (l = 0; l < 4; l = l + 1) begin : gen_footprint
            wire [18:0] u = coord_u[35*l+16 +: 19];
            wire [18:0] v = coord_v[35*l+16 +: 19];
            wire [17:0] u_plane = u[17:0] >> coord_scale;
            wire [17:0] v_plane = v[17:0] >> coord_scale;
            wire [11:0] x = u[18] ? 12'd0 : u_plane[17:6];
            wire [11:0] y = v[18] ? 12'd0 : v_plane[17:6];
            wire [5:0]  fx = u[18] ? 6'd0 : u_plane[5:0];
            wire [5:0]  fy = v[18] ? 6'd0 : v_plane[5:0];
            wire [12:0] x_box = {1'b0, x} - {1'b0, coord_bx0};
            wire [12:0] y_box = {1'b0, y} - {1'b0, coord_by0};
            wire        x_edge = (x_box >= {7'd0, coord_xlim});
            wire        y_edge = (y_box >= {8'd0, coord_ylim});

            assign footprint_xr[6*l +: 6] = x_edge ? coord_xlim : x_box[5:0];
            assign footprint_yr[5*l +: 5] = y_edge ? coord_ylim : y_box[4:0];
            assign footprint_fx[6*l +: 6] = x_edge ? 6'd0 : fx;
            assign footprint_fy[6*l +: 6] = y_edge ? 6'd0 : fy;
        end
    endgenerate

    // Next stage, the group after the current one
    reg         next_valid;
    reg  [23:0] next_xr;
    reg  [19:0] next_yr;
    reg  [23:0] next_fx;
    reg  [23:0] next_fy;
    reg         next_half;
    reg         next_negative;
    reg  [1:0]  next_region;
    reg         next_eye;
    reg         next_frame_first;
    reg         next_tile_last;
    reg         next_frame_last;

    wire        next_enable;
    wire        next_clk;
    wire        coord_group_first = coord_row_first & (coord_group == 3'd0);
    wire        coord_group_last = coord_row_last & (coord_group == 3'd7);

    assign next_enable = advance & coord_valid;

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            next_valid <= 1'b0;
        end else if (advance) begin
            next_valid <= coord_valid;
        end
    end

    wrp_clock_gate u_next_gate (
        .clk     (core_clk),
        .enable  (next_enable),
        .scan_en (scan_en),
        .gclk    (next_clk)
    );

    always @(posedge next_clk) begin
        next_xr <= footprint_xr;
        next_yr <= footprint_yr;
        next_fx <= footprint_fx;
        next_fy <= footprint_fy;
        next_half <= coord_half;
        next_negative <= coord_negative;
        next_region <= coord_region;
        next_eye <= coord_eye;
        next_frame_first <= coord_first & coord_group_first;
        next_tile_last <= coord_group_last;
        next_frame_last <= coord_last & coord_group_last;
    end

    // Fit table: bit 4a+l is set when lane l fits the window anchored on lane a
    wire [15:0] next_fits;

    generate
        for (a = 0; a < 4; a = a + 1) begin : gen_anchor
            wire [5:0] window_x = {next_xr[6*a+5:6*a+1], 1'b0};
            wire [4:0] window_y = next_yr[5*a +: 5];

            for (l = 0; l < 4; l = l + 1) begin : gen_lane
                if (l == a) begin : gen_anchor_lane
                    assign next_fits[4*a+l] = 1'b1;
                end else begin : gen_other_lane
                    wire [6:0] offset = {1'b0, next_xr[6*l +: 6]} - {1'b0, window_x};

                    assign next_fits[4*a+l] = ~offset[6] & (offset[5:0] <= 6'd6) & (next_yr[5*l +: 5] == window_y);
                end
            end
        end
    endgenerate

    // Current stage, the group being served
    reg         cur_valid;
    reg  [23:0] cur_xr;
    reg  [19:0] cur_yr;
    reg  [23:0] cur_fx;
    reg  [23:0] cur_fy;
    reg  [15:0] cur_fits;
    reg         cur_half;
    reg         cur_negative;
    reg  [1:0]  cur_region;
    reg         cur_eye;
    reg         cur_frame_first;
    reg         cur_tile_last;
    reg         cur_frame_last;
    reg  [3:0]  cur_served;
    reg         cur_box_ok;
    reg         stop_hold;
    reg  [1:0]  released;

    wire        cur_enable;
    wire        cur_clk;

    assign cur_enable = advance & next_valid;

    wrp_clock_gate u_cur_gate (
        .clk     (core_clk),
        .enable  (cur_enable),
        .scan_en (scan_en),
        .gclk    (cur_clk)
    );

    always @(posedge cur_clk) begin
        cur_xr <= next_xr;
        cur_yr <= next_yr;
        cur_fx <= next_fx;
        cur_fy <= next_fy;
        cur_fits <= next_fits;
        cur_half <= next_half;
        cur_negative <= next_negative;
        cur_region <= next_region;
        cur_eye <= next_eye;
        cur_frame_first <= next_frame_first;
        cur_tile_last <= next_tile_last;
        cur_frame_last <= next_frame_last;
    end

    // Anchor: first lane still waiting, or the last one for a negative x direction
    wire [3:0] waiting = ~cur_served;
    wire [3:0] first_waiting;
    wire [3:0] last_waiting;
    wire [3:0] anchor;

    assign first_waiting[0] = waiting[0];
    assign first_waiting[1] = waiting[1] & ~waiting[0];
    assign first_waiting[2] = waiting[2] & ~waiting[1] & ~waiting[0];
    assign first_waiting[3] = waiting[3] & ~waiting[2] & ~waiting[1] & ~waiting[0];
    assign last_waiting[3] = waiting[3];
    assign last_waiting[2] = waiting[2] & ~waiting[3];
    assign last_waiting[1] = waiting[1] & ~waiting[2] & ~waiting[3];
    assign last_waiting[0] = waiting[0] & ~waiting[1] & ~waiting[2] & ~waiting[3];
    assign anchor = cur_negative ? last_waiting : first_waiting;

    // Lanes inside the anchor's window
    wire [3:0] lane_fits;

    generate
        for (l = 0; l < 4; l = l + 1) begin : gen_fit
            wire [3:0] column = {cur_fits[12+l], cur_fits[8+l], cur_fits[4+l], cur_fits[l]};

            assign lane_fits[l] = |(anchor & column);
        end
    endgenerate

    // Serve and advance
    wire go = cur_valid & cur_box_ok & ~stop_hold;
    wire group_full = &(cur_served | lane_fits);
    wire group_done = go & group_full;
    wire tile_end = group_done & cur_tile_last;
    wire [3:0] served_now = lane_fits & waiting & {4{go}};

    assign advance = ~cur_valid | group_done;

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            cur_valid <= 1'b0;
            cur_served <= 4'd0;
        end else if (advance) begin
            cur_valid <= next_valid;
            cur_served <= 4'd0;
        end else begin
            cur_served <= cur_served | served_now;
        end
    end

    // Hold conditions, registered ahead of the loop
    wire [1:0] box_free = box_ready & ~released;
    wire       next_box_free = box_free[next_half] & ~(tile_end & (cur_half == next_half));

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            cur_box_ok <= 1'b0;
            stop_hold <= 1'b0;
        end else begin
            cur_box_ok <= advance ? next_box_free : box_free[cur_half];
            stop_hold <= out_stop;
        end
    end

    // Tile buffer release after the tile's last read
    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            box_release <= 1'b0;
            box_release_half <= 1'b0;
            released <= 2'b00;
        end else begin
            box_release <= tile_end;
            if (tile_end) begin
                box_release_half <= cur_half;
            end
            released[0] <= (tile_end & ~cur_half) | (released[0] & box_ready[0]);
            released[1] <= (tile_end & cur_half) | (released[1] & box_ready[1]);
        end
    end

    // Window outputs
    wire [4:0] anchor_pair;
    wire [4:0] anchor_yr;

    assign anchor_pair = ({5{anchor[0]}} & cur_xr[5:1])
                       | ({5{anchor[1]}} & cur_xr[11:7])
                       | ({5{anchor[2]}} & cur_xr[17:13])
                       | ({5{anchor[3]}} & cur_xr[23:19]);
    assign anchor_yr = ({5{anchor[0]}} & cur_yr[4:0])
                     | ({5{anchor[1]}} & cur_yr[9:5])
                     | ({5{anchor[2]}} & cur_yr[14:10])
                     | ({5{anchor[3]}} & cur_yr[19:15]);

    generate
        for (l = 0; l < 4; l = l + 1) begin : gen_dx
            assign s0_dx[3*l +: 3] = cur_xr[6*l +: 3] - {anchor_pair[1:0], 1'b0};
        end
    endgenerate

    assign s0_read = go;
    assign s0_half = cur_half;
    assign s0_wx = {anchor_pair, 1'b0};
    assign s0_wy = anchor_yr;
    assign s0_served = served_now;
    assign s0_fx = cur_fx;
    assign s0_fy = cur_fy;
    assign s0_done = group_done;
    assign s0_tile_last = cur_tile_last;
    assign s0_frame_first = cur_frame_first;
    assign s0_frame_last = cur_frame_last;
    assign s0_eye = cur_eye;
    assign s0_region = cur_region;

endmodule
