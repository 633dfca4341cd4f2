// Receiving side of a four-phase level handshake from the hclk domain.
module madura_handshake_target (
    input  logic clk,
    input  logic rst_n,
    input  logic req,        // from another clock domain
    output logic ack,
    output logic take
);

    logic req_sync;

    madura_sync u_req_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (req),
        .q     (req_sync)
    );

    // A request still raised when this side leaves reset is taken as new.
    assign take = req_sync & ~ack;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ack <= 1'b0;
        end else begin
            ack <= req_sync;
        end
    end

endmodule
