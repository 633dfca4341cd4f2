// Two hclk register stages on the transmit-path pass-through bus.
module madura_pt (
    input  logic         clk,
    input  logic         rst_n,
    input  logic [143:0] pt_in,
    output logic [143:0] pt_out
);

    logic [143:0] north_stage;   // placed at the north pins

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            north_stage <= 144'd0;
            pt_out      <= 144'd0;
        end else begin
            north_stage <= pt_in;
            pt_out      <= north_stage;
        end
    end

endmodule
