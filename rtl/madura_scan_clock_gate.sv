// Latch-based clock gate with a scan enable, for enabled register groups.
module madura_scan_clock_gate (
    input  logic clk,
    input  logic scan_en,
    input  logic enable,
    output logic gclk
);

    sg13g2_slgcp_1 u_cell (
        .CLK  (clk),
        .SCE  (scan_en),
        .GATE (enable),
        .GCLK (gclk)
    );

endmodule
