// Frame control of the warp resampler.
// A frame start taken while the core is idle asks the AHB side for the pending snapshot. When
// the handshake grants it, the snapshot is copied into the active configuration in one cycle
// and sb_region_swap pulses. The frame then begins if the active configuration is valid, and
// the status flags of the last frame stay readable until the next frame start is taken.
module wrp_frame_ctrl (
    input  wire         core_clk,
    input  wire         core_rst_n,
    input  wire         scan_en,

    // sideband
    input  wire         sb_frame_start,
    input  wire         sb_eye,
    output reg          sb_region_swap,
    output reg          sb_frame_done,

    // copy of the pending snapshot
    input  wire [467:0] pending_cfg,
    output wire         copy_start,
    input  wire         copy_end,
    input  wire         copy_apply,
    output wire [6:0]   core_status,

    // frame events from the datapath
    input  wire         box_overflow,
    input  wire         axi_error,
    input  wire         frame_done,

    // stream handshake
    input  wire         stream_valid,
    input  wire         stream_ready,

    // active configuration of the running frame
    output reg          frame_go,
    output reg          frame_eye,
    output wire [5:0]   cfg_tiles_x,
    output wire [5:0]   cfg_tiles_y,
    output wire [3:0]   cfg_arcache,
    output wire [2:0]   cfg_arprot,
    output wire [35:0]  cfg_plane_w,
    output wire [35:0]  cfg_plane_h,
    output wire [44:0]  cfg_plane_stride,
    output wire [6:0]   cfg_mesh_first,
    output wire [5:0]   cfg_mesh_cells_x,
    output wire [104:0] cfg_base,
    output wire [23:0]  cfg_fov,
    output wire [23:0]  cfg_mid
);

    // Frame state and status flags

    reg frame_busy;
    reg config_valid;
    reg axi_error_flag;
    reg overrun_flag;
    reg box_overflow_flag;
    reg stream_stall_flag;

    wire take = sb_frame_start & ~frame_busy;
    wire drop = copy_end & ~copy_apply & ~config_valid;

    assign copy_start = take;

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            frame_busy <= 1'b0;
            config_valid <= 1'b0;
            frame_go <= 1'b0;
            sb_region_swap <= 1'b0;
            sb_frame_done <= 1'b0;
        end else begin
            frame_go <= copy_end & ~drop;
            sb_region_swap <= copy_apply;
            sb_frame_done <= frame_done;
            if (take) begin
                frame_busy <= 1'b1;
            end else if (drop || frame_done) begin
                frame_busy <= 1'b0;
            end
            if (copy_apply) begin
                config_valid <= 1'b1;
            end
        end
    end

    always @(posedge core_clk) begin
        if (!core_rst_n || take) begin
            axi_error_flag <= 1'b0;
            overrun_flag <= 1'b0;
            box_overflow_flag <= 1'b0;
            stream_stall_flag <= 1'b0;
        end else begin
            if (axi_error) begin
                axi_error_flag <= 1'b1;
            end
            if (sb_frame_start) begin
                overrun_flag <= 1'b1;
            end
            if (box_overflow) begin
                box_overflow_flag <= 1'b1;
            end
            if (stream_valid && !stream_ready) begin
                stream_stall_flag <= 1'b1;
            end
        end
    end

    assign core_status = {stream_stall_flag, config_valid, box_overflow_flag, overrun_flag, axi_error_flag, frame_eye, frame_busy};

    // Active configuration
    // The gate never opens for reset, and the copy is held off in the edge that starts a reset.
    reg  [467:0] active_cfg;
    wire         active_clk;

    wrp_clock_gate u_active_gate (
        .clk     (core_clk),
        .enable  (copy_apply & core_rst_n),
        .scan_en (scan_en),
        .gclk    (active_clk)
    );

    always @(posedge active_clk) begin
        active_cfg <= pending_cfg;
    end

    // Eye select
    // The eye picks 166 configuration bits that feed the scheduler's address adders.
    // Driven by frame_eye alone, its buffer tree cost those paths 0.13 ns at SS, so we keep
    // eight copies of the register, each selecting 21 bits. The keep attributes stop
    // synthesis from merging the copies and frame_eye back into one register.
    (* keep *)
    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            frame_eye <= 1'b0;
        end else if (take) begin
            frame_eye <= sb_eye;
        end
    end

    localparam EYE_BITS = 166;
    localparam EYE_SLICE = 21;
    localparam EYE_COPIES = (EYE_BITS + EYE_SLICE - 1) / EYE_SLICE;

    wire [EYE_COPIES-1:0] eye_select;
    wire [165:0]          eye_cfg;

    genvar copy;
    generate
        for (copy = 0; copy < EYE_COPIES; copy = copy + 1) begin : gen_eye_select
            reg eye;

            (* keep *)
            always @(posedge core_clk) begin
                if (!core_rst_n) begin
                    eye <= 1'b0;
                end else if (take) begin
                    eye <= sb_eye;
                end
            end

            assign eye_select[copy] = eye;
        end
    endgenerate

    // Fields of the frame's eye

    genvar index;
    generate
        for (index = 0; index < EYE_BITS; index = index + 1) begin : gen_eye_cfg
            assign eye_cfg[index] = eye_select[index / EYE_SLICE] ? active_cfg[302 + index] : active_cfg[136 + index];
        end
    endgenerate

    assign cfg_tiles_x = active_cfg[5:0];
    assign cfg_tiles_y = active_cfg[11:6];
    assign cfg_arcache = active_cfg[15:12];
    assign cfg_arprot = active_cfg[18:16];
    assign cfg_plane_w = active_cfg[54:19];
    assign cfg_plane_h = active_cfg[90:55];
    assign cfg_plane_stride = active_cfg[135:91];

    assign cfg_mesh_first = eye_cfg[6:0];
    assign cfg_mesh_cells_x = eye_cfg[12:7];
    assign cfg_base = eye_cfg[117:13];
    assign cfg_fov = eye_cfg[141:118];
    assign cfg_mid = eye_cfg[165:142];

endmodule
