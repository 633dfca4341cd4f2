// Latch-based clock gate with a scan enable, for enabled register groups.
module madura_scan_clock_gate (
    input  logic clk,
    input  logic rst_n,
    input  logic scan_en,
    input  logic enable,
    output logic gclk
);

    // The gate stays open while the domain is in reset. The registers
    // behind it then see clock edges during reset in every simulator, also
    // where the reset is low from time zero and never falls.
    logic gate_open;

    assign gate_open = enable | !rst_n;

    sg13g2_slgcp_1 u_cell (
        .CLK  (clk),
        .SCE  (scan_en),
        .GATE (gate_open),
        .GCLK (gclk)
    );

endmodule
