// Bad input of the crossing bounds self-test: wrp_config_sync of release 1.2.1, which can lose a COMMIT made in the first two hclk cycles after an AHB reset
// Handshakes between the AHB side and the core.
// The copy handshake is four-phase: the core raises copy_req at a frame start, the AHB side
// answers with copy_ack and a grant bit that says whether a commit is pending, the core then
// applies or skips the copy and lowers its request. Mesh accesses use a second four-phase
// pair, and each side ignores its synchronized handshake inputs until its own reset has been
// released long enough for the synchronizers to hold real samples.
module wrp_config_sync (
    input  wire         hclk,
    input  wire         ahb_hresetn,
    input  wire         core_clk,
    input  wire         core_rst_n,
    input  wire         scan_en,
    input  wire         scan_mode,

    // hclk side, from and to the AHB slave
    input  wire         pending,
    output wire         copy_busy,
    output wire         copy_grant,
    output wire         core_in_reset,
    output wire [6:0]   core_status_sync,
    input  wire         mesh_request,
    input  wire         mesh_we,
    input  wire [7:0]   mesh_addr,
    input  wire [1:0]   mesh_part,
    input  wire [127:0] mesh_wdata,
    output wire         mesh_done,
    output wire [31:0]  mesh_rdata,

    // core side, to and from the frame control
    input  wire         copy_start,
    output wire         copy_end,
    output wire         copy_apply,
    input  wire [6:0]   core_status,

    // core side, to and from the scheduler
    output wire         macc_start,
    output wire         macc_we,
    output wire [7:0]   macc_addr,
    output wire [127:0] macc_wdata,
    input  wire         macc_done,
    input  wire [127:0] macc_rdata
);

    // Reset copies and cross-domain reset flags

    wire ahb_ready;
    wire core_ready;
    wire ahb_in_reset;

    wrp_sync #(.WIDTH(1)) u_ahb_ready_sync (
        .clk   (hclk),
        .rst_n (ahb_hresetn),
        .d     (1'b1),
        .q     (ahb_ready)
    );

    wrp_sync #(.WIDTH(1)) u_core_ready_sync (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .d     (1'b1),
        .q     (core_ready)
    );

    // The flags and the status synchronizers are not cleared by the receiving domain's reset,
    // so that they show the other domain's true state in the first cycle after that reset.
    wrp_sync #(.WIDTH(1)) u_core_reset_sync (
        .clk   (hclk),
        .rst_n (1'b1),
        .d     (~core_rst_n & ~scan_mode),
        .q     (core_in_reset)
    );

    wrp_sync #(.WIDTH(1)) u_ahb_reset_sync (
        .clk   (core_clk),
        .rst_n (1'b1),
        .d     (~ahb_hresetn & ~scan_mode),
        .q     (ahb_in_reset)
    );

    wrp_sync #(.WIDTH(7)) u_status_sync (
        .clk   (hclk),
        .rst_n (1'b1),
        .d     (core_status),
        .q     (core_status_sync)
    );

    // AHB side settle
    // The core sees the end of an AHB reset late and may still give up a copy request up to
    // about 4 ns after it, so the first sample of copy_req after the reset can be stale. We act
    // on the handshake synchronizers only from the third cycle after the reset, one cycle after
    // the reset copy is released.
    reg handshake_ready_reg;

    always @(posedge hclk) begin
        if (!ahb_hresetn) begin
            handshake_ready_reg <= 1'b0;
        end else begin
            handshake_ready_reg <= ahb_ready;
        end
    end

    // Copy handshake, AHB side

    reg  copy_req;
    reg  copy_ack_reg;
    reg  grant_reg;
    wire copy_req_sync;

    wrp_sync #(.WIDTH(1)) u_copy_req_sync (
        .clk   (hclk),
        .rst_n (ahb_hresetn),
        .d     (copy_req),
        .q     (copy_req_sync)
    );

    assign copy_grant = copy_req_sync & ~copy_ack_reg & handshake_ready_reg & ~core_in_reset & ahb_hresetn;
    assign copy_busy = copy_req_sync | copy_ack_reg;

    always @(posedge hclk) begin
        if (!ahb_hresetn) begin
            copy_ack_reg <= 1'b0;
        end else if (copy_grant) begin
            copy_ack_reg <= 1'b1;
        end else if (!copy_req_sync) begin
            copy_ack_reg <= 1'b0;
        end
    end

    // No reset, written only as copy_ack rises, so the core reads a stable bit.
    always @(posedge hclk) begin
        if (copy_grant) begin
            grant_reg <= pending;
        end
    end

    // Copy handshake, core side

    localparam COPY_IDLE  = 2'd0;
    localparam COPY_WAIT  = 2'd1;
    localparam COPY_REQ   = 2'd2;
    localparam COPY_APPLY = 2'd3;

    reg  [1:0] copy_state;
    reg        grant_core_reg;
    wire       copy_ack_sync;

    wrp_sync #(.WIDTH(1)) u_copy_ack_sync (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .d     (copy_ack_reg),
        .q     (copy_ack_sync)
    );

    // A copy_ack that rose just before the AHB reset can reach us up to two cycles after the
    // reset flag, because the two synchronizers settle independently. We give up the copy only
    // once the flag has been seen in three consecutive cycles.
    reg  [1:0] ahb_reset_age;
    wire       give_up = (copy_state == COPY_REQ) & ~copy_ack_sync & ahb_in_reset & (ahb_reset_age == 2'd2);

    always @(posedge core_clk) begin
        if (!core_rst_n || !ahb_in_reset) begin
            ahb_reset_age <= 2'd0;
        end else if (ahb_reset_age != 2'd2) begin
            ahb_reset_age <= ahb_reset_age + 2'd1;
        end
    end

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            copy_state <= COPY_IDLE;
            copy_req <= 1'b0;
        end else begin
            case (copy_state)
                COPY_IDLE: begin
                    if (copy_start) begin
                        copy_state <= COPY_WAIT;
                    end
                end
                COPY_WAIT: begin
                    if (core_ready && !copy_ack_sync) begin
                        copy_state <= COPY_REQ;
                        copy_req <= 1'b1;
                    end
                end
                COPY_REQ: begin
                    if (copy_ack_sync) begin
                        copy_state <= COPY_APPLY;
                    end else if (give_up) begin
                        copy_state <= COPY_IDLE;
                        copy_req <= 1'b0;
                    end
                end
                default: begin
                    copy_state <= COPY_IDLE;
                    copy_req <= 1'b0;
                end
            endcase
        end
    end

    // The grant bit crosses as held data, so we take it into the core only once copy_ack is
    // seen, and apply the copy from this register in the next cycle.
    always @(posedge core_clk) begin
        if (copy_state == COPY_REQ && copy_ack_sync) begin
            grant_core_reg <= grant_reg;
        end
    end

    assign copy_end = (copy_state == COPY_APPLY) | give_up;
    assign copy_apply = (copy_state == COPY_APPLY) & grant_core_reg;

    // Mesh handshake, AHB side

    reg  mesh_req;
    reg  mesh_ack;
    wire mesh_ack_sync;

    wrp_sync #(.WIDTH(1)) u_mesh_ack_sync (
        .clk   (hclk),
        .rst_n (ahb_hresetn),
        .d     (mesh_ack),
        .q     (mesh_ack_sync)
    );

    always @(posedge hclk) begin
        if (!ahb_hresetn) begin
            mesh_req <= 1'b0;
        end else if (mesh_req) begin
            if (mesh_ack_sync || core_in_reset) begin
                mesh_req <= 1'b0;
            end
        end else if (mesh_request && !mesh_ack_sync && handshake_ready_reg && !core_in_reset) begin
            mesh_req <= 1'b1;
        end
    end

    assign mesh_done = mesh_req & mesh_ack_sync;

    // Mesh handshake, core side

    localparam MACC_SETTLE = 2'd0;
    localparam MACC_IDLE   = 2'd1;
    localparam MACC_BUSY   = 2'd2;
    localparam MACC_ACK    = 2'd3;

    reg  [1:0]  macc_state;
    reg  [31:0] rdata_part_reg;
    wire        mesh_req_sync;
    wire        capture_clk;
    wire        capture;

    wrp_sync #(.WIDTH(1)) u_mesh_req_sync (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .d     (mesh_req),
        .q     (mesh_req_sync)
    );

    // After a core reset we wait for the request to be seen low, because the AHB side may
    // still show the request that the reset cut off.
    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            macc_state <= MACC_SETTLE;
            mesh_ack <= 1'b0;
        end else begin
            case (macc_state)
                MACC_SETTLE: begin
                    if (core_ready && !mesh_req_sync) begin
                        macc_state <= MACC_IDLE;
                    end
                end
                MACC_IDLE: begin
                    if (mesh_req_sync) begin
                        macc_state <= MACC_BUSY;
                    end
                end
                MACC_BUSY: begin
                    if (macc_done) begin
                        macc_state <= MACC_ACK;
                        mesh_ack <= 1'b1;
                    end
                end
                default: begin
                    if (!mesh_req_sync) begin
                        macc_state <= MACC_IDLE;
                        mesh_ack <= 1'b0;
                    end
                end
            endcase
        end
    end

    assign macc_start = (macc_state == MACC_IDLE) & mesh_req_sync;
    assign macc_we = mesh_we;
    assign macc_addr = mesh_addr;
    assign macc_wdata = mesh_wdata;

    // Read data capture, also done for writes, where it is not used
    assign capture = (macc_state == MACC_BUSY) & macc_done & core_rst_n;

    wrp_clock_gate u_capture_gate (
        .clk     (core_clk),
        .enable  (capture),
        .scan_en (scan_en),
        .gclk    (capture_clk)
    );

    always @(posedge capture_clk) begin
        case (mesh_part)
            2'd0: rdata_part_reg <= macc_rdata[31:0];
            2'd1: rdata_part_reg <= macc_rdata[63:32];
            2'd2: rdata_part_reg <= macc_rdata[95:64];
            default: rdata_part_reg <= macc_rdata[127:96];
        endcase
    end

    assign mesh_rdata = rdata_part_reg;

endmodule
