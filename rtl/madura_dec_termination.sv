// Early-termination tracker: layer checks, hard-decision changes and zero columns.
module madura_dec_termination #(
    parameter int LANES = 16
) (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               scan_en,

    input  logic               q_valid,
    input  logic               q_first,
    input  logic               q_last,
    input  logic               q_layer_zero,
    input  logic               q_layer_last,
    input  logic [LANES-1:0]   q_hards,

    input  logic               i_valid,
    input  logic [5:0]         i_column,
    input  logic               i_half,
    input  logic               i_iteration_first,
    input  logic [LANES*8-1:0] i_values,
    input  logic [LANES-1:0]   i_hards,

    output logic               pass
);

    logic [LANES-1:0] parity;
    logic [LANES-1:0] parity_next;
    logic             parity_clk;
    logic             checks_next;
    logic             checks;             // layers of this iteration so far
    logic             iteration_checks;   // all layers of the last full iteration
    logic [LANES-1:0] lane_zero;
    logic [LANES-1:0] lane_changed;
    logic             any_zero;
    logic             any_changed;
    logic             changed;
    logic [47:0]      zero_columns;

    // LAYER CHECKS ON THE VALUES AS READ
    assign parity_next = q_first ? q_hards : parity ^ q_hards;
    assign checks_next = (q_layer_zero | checks) & ~|parity_next;

    madura_scan_clock_gate u_gate_parity (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .enable  (q_valid),
        .gclk    (parity_clk)
    );

    always_ff @(posedge parity_clk or negedge rst_n) begin
        if (!rst_n) begin
            parity <= '0;
        end else begin
            parity <= parity_next;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            checks           <= 1'b0;
            iteration_checks <= 1'b0;
        end else if (q_valid) begin
            if (q_last) begin
                checks <= checks_next;
                if (q_layer_last) begin
                    iteration_checks <= checks_next;
                end
            end
        end
    end

    // WRITE-BACK FLAGS
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        assign lane_zero[lane]    = (i_values[8*lane +: 8] == 8'd0);
        assign lane_changed[lane] = i_values[8*lane+7] ^ i_hards[lane];
    end

    assign any_zero    = |lane_zero;
    assign any_changed = |lane_changed;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            changed <= 1'b0;
        end else if (i_valid) begin
            changed <= (changed & ~i_iteration_first) | any_changed;
        end
    end

    // A column's flag is rewritten by each layer that updates it, so at the end of an iteration it
    // describes the column's last write. The second half of a layer adds to the first.
    for (genvar column = 0; column < 48; column++) begin : g_column
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                zero_columns[column] <= 1'b0;
            end else if (i_valid && (32'(i_column) == column)) begin
                zero_columns[column] <= (zero_columns[column] & i_half) | any_zero;
            end
        end
    end

    assign pass = iteration_checks & ~changed & ~|zero_columns;

endmodule
