// Simulation model of the ASAP7 integrated clock gate: latch open while CLK is low.
/* verilator lint_off DECLFILENAME */
/* verilator lint_off LATCH */
module ICGx1_ASAP7_75t_L (
    input  wire CLK,
    input  wire ENA,
    input  wire SE,
    output wire GCLK
);

    reg enable_latch;

    always @(*) begin
        if (!CLK) begin
            enable_latch = ENA | SE;
        end
    end

    assign GCLK = CLK & enable_latch;

endmodule
/* verilator lint_on LATCH */
/* verilator lint_on DECLFILENAME */
