// Clock domain crossings of wrp_config_sync delayed to their bounds, for simulation only
`timescale 1ns/1ps

// Every late copy below is a flop on the launching clock delayed by the crossing's bound, and it
// replaces the d input of the first synchronizer stage. The bounds are the set_max_delay values of
// the functional constraints (Clock domain crossings), 1000 ps for the handshakes and the core
// status and 2000 ps for the two reset flags, counted from the ideal launching edge. A late copy
// therefore changes exactly at the bound. A receiving edge at that instant is evaluated in the same
// time step as the late flop and takes the old value, as a first stage with no setup margin may.
module crossing_bounds (
    input wire       hclk,
    input wire       core_clk,
    input wire       ahb_hresetn,
    input wire       core_rst_n,
    input wire       scan_mode,
    input wire       copy_req,
    input wire       copy_ack_reg,
    input wire       mesh_req,
    input wire       mesh_ack,
    input wire [6:0] core_status
);

    // Delayed launching clocks
    logic core_clk_1ns = 1'b0;
    logic hclk_1ns = 1'b0;
    logic hclk_2ns = 1'b0;

    always @(posedge core_clk) fork begin #(1.0); core_clk_1ns = 1'b1; end join_none
    always @(negedge core_clk) fork begin #(1.0); core_clk_1ns = 1'b0; end join_none
    always @(posedge hclk) fork begin #(1.0); hclk_1ns = 1'b1; end join_none
    always @(negedge hclk) fork begin #(1.0); hclk_1ns = 1'b0; end join_none
    always @(posedge hclk) fork begin #(2.0); hclk_2ns = 1'b1; end join_none
    always @(negedge hclk) fork begin #(2.0); hclk_2ns = 1'b0; end join_none

    // copy_req, mesh_ack and the core status: 1000 ps from the core_clk edge
    logic       copy_req_late;
    logic       mesh_ack_late;
    logic [6:0] core_status_late;

    always @(posedge core_clk_1ns) begin
        copy_req_late <= copy_req;
        mesh_ack_late <= mesh_ack;
        core_status_late <= core_status;
    end

    // copy_ack and mesh_req: 1000 ps from the hclk edge
    logic copy_ack_late;
    logic mesh_req_late;

    always @(posedge hclk_1ns) begin
        copy_ack_late <= copy_ack_reg;
        mesh_req_late <= mesh_req;
    end

    // AHB reset flag: 2000 ps from the hclk edge that launches the port
    // The port may settle anywhere in its 1000 ps input budget, and the flop at 2000 ps still
    // takes the value of that launch, because the next one cannot reach the port before 2500 ps.
    logic ahb_reset_late;

    always @(posedge hclk_2ns) begin
        ahb_reset_late <= ~ahb_hresetn & ~scan_mode;
    end

    // Core reset flag: 2000 ps from the core_clk edge that launches the port
    // At 1.0 ns this is two core_clk periods, so we take the port 1000 ps after its launch, inside
    // the next period and past its 500 ps input budget, and hold it for one more period.
    logic core_reset_launched;
    logic core_reset_late;

    always @(posedge core_clk_1ns) begin
        core_reset_launched <= ~core_rst_n & ~scan_mode;
        core_reset_late <= core_reset_launched;
    end

    // First stages take the late copies
    // A force whose right side is a variable follows it only at a later evaluation in Verilator,
    // as much as a launching clock period late, so we force again at every change.
    initial begin
        $display("crossing bounds: late copies in %m");
        force u_copy_req_sync.d = copy_req_late;
        force u_mesh_ack_sync.d = mesh_ack_late;
        force u_status_sync.d = core_status_late;
        force u_copy_ack_sync.d = copy_ack_late;
        force u_mesh_req_sync.d = mesh_req_late;
        force u_ahb_reset_sync.d = ahb_reset_late;
        force u_core_reset_sync.d = core_reset_late;
    end

    always @(copy_req_late) force u_copy_req_sync.d = copy_req_late;
    always @(mesh_ack_late) force u_mesh_ack_sync.d = mesh_ack_late;
    always @(core_status_late) force u_status_sync.d = core_status_late;
    always @(copy_ack_late) force u_copy_ack_sync.d = copy_ack_late;
    always @(mesh_req_late) force u_mesh_req_sync.d = mesh_req_late;
    always @(ahb_reset_late) force u_ahb_reset_sync.d = ahb_reset_late;
    always @(core_reset_late) force u_core_reset_sync.d = core_reset_late;

endmodule

bind wrp_config_sync crossing_bounds u_crossing_bounds (.*);
