// On-chip clock controller that opens its gate for three pulses, one too many.
module madura_occ (
    input  logic func_clk,
    input  logic scan_clk,
    input  logic test_mode,
    input  logic scan_en,
    input  logic trigger,
    input  logic rst_n,      // raw reset pin, not the synchronized reset
    output logic clk_out
);

    logic scan_en_sync;
    logic trigger_sync;
    logic trigger_previous;
    logic start;
    logic first_pulse;
    logic second_pulse;
    logic pulse_enable;
    logic gate_enable;
    logic fast_gated;
    logic shift_select;

    // SYNCHRONIZERS
    madura_sync u_scan_en_sync (
        .clk   (func_clk),
        .rst_n (rst_n),
        .d     (scan_en),
        .q     (scan_en_sync)
    );

    madura_sync u_trigger_sync (
        .clk   (func_clk),
        .rst_n (rst_n),
        .d     (trigger),
        .q     (trigger_sync)
    );

    // PULSE COUNTER
    assign start = trigger_sync & ~trigger_previous & ~scan_en_sync;

    always_ff @(posedge func_clk or negedge rst_n) begin
        if (!rst_n) begin
            trigger_previous <= 1'b0;
            first_pulse      <= 1'b0;
            second_pulse     <= 1'b0;
            pulse_enable     <= 1'b0;
        end else begin
            trigger_previous <= trigger_sync;
            first_pulse      <= start;
            second_pulse     <= first_pulse;
            pulse_enable     <= start | first_pulse | second_pulse;
        end
    end

    // CLOCK PATH
    assign gate_enable  = ~test_mode | pulse_enable;
    assign shift_select = test_mode & scan_en;

    madura_clock_gate u_gate (
        .clk    (func_clk),
        .enable (gate_enable),
        .gclk   (fast_gated)
    );

    madura_clock_mux u_mux (
        .clk0    (fast_gated),
        .clk1    (scan_clk),
        .select  (shift_select),
        .clk_out (clk_out)
    );

endmodule
