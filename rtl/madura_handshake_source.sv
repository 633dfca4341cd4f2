// Requesting side of a four-phase level handshake with two other clock domains.
module madura_handshake_source (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       start,
    input  logic [1:0] ack,      // from the other clock domains
    output logic       req,
    output logic       busy,
    output logic       done
);

    typedef enum logic [1:0] {
        IDLE,
        ARMED,
        REQUEST,
        RELEASE
    } state_t;

    state_t     state;
    logic [1:0] ack_sync;
    logic       all_high;
    logic       all_low;

    madura_sync #(.WIDTH(2)) u_ack_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (ack),
        .q     (ack_sync)
    );

    assign all_high = &ack_sync;
    assign all_low  = ~|ack_sync;
    assign done     = (state == REQUEST) & all_high;
    assign busy     = state != IDLE;

    // A new request waits in ARMED until both acknowledges are low, because
    // after a reset of this side the other sides may still answer the old one.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            req   <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    if (start) begin
                        state <= ARMED;
                    end
                end
                ARMED: begin
                    if (all_low) begin
                        state <= REQUEST;
                        req   <= 1'b1;
                    end
                end
                REQUEST: begin
                    if (all_high) begin
                        state <= RELEASE;
                        req   <= 1'b0;
                    end
                end
                RELEASE: begin
                    if (all_low) begin
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

endmodule
