// Receive-domain side of the apply and snapshot handshakes.
module madura_rx_handshake (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         apply_req,
    input  logic [3:0]   apply_fade_min,   // held while apply_req is high
    output logic         apply_ack,
    input  logic         snapshot_req,
    input  logic         snapshot_clear,   // held while snapshot_req is high
    output logic         snapshot_ack,
    input  logic [255:0] hist,
    output logic [255:0] hist_held,
    output logic         hist_clear,
    output logic [3:0]   cfg_fade_min
);

    logic apply_take;
    logic snapshot_take;
    logic clear_held;

    logic config_load;
    logic config_clk;
    logic hist_held_load;
    logic hist_held_clk;

    // APPLY
    madura_handshake_target u_apply (
        .clk   (clk),
        .rst_n (rst_n),
        .req   (apply_req),
        .ack   (apply_ack),
        .take  (apply_take)
    );

    // Open during reset as well, for the non-zero reset value.
    assign config_load = apply_take;

    madura_scan_clock_gate u_gate_config (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .enable  (config_load),
        .gclk    (config_clk)
    );

    always_ff @(posedge config_clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_fade_min <= 4'd6;
        end else begin
            cfg_fade_min <= apply_fade_min;
        end
    end

    // SNAPSHOT
    madura_handshake_target u_snapshot (
        .clk   (clk),
        .rst_n (rst_n),
        .req   (snapshot_req),
        .ack   (snapshot_ack),
        .take  (snapshot_take)
    );

    // The clear bit is sampled every cycle. It only changes while the
    // request is low, so it is settled by the time the request arrives.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clear_held <= 1'b0;
        end else begin
            clear_held <= snapshot_clear;
        end
    end

    assign hist_clear = snapshot_take & clear_held;

    // The copy crosses to hclk, which loads it when its synchronized
    // acknowledge arrives, up to two of its edges after a reset of this side
    // has dropped the acknowledge. So it has no reset, and its gate stays
    // shut during reset: a reset of this side alone leaves it as it was, and
    // hclk never loads a mix of old bits and reset values. It loads only on
    // a request, and hclk reads it only on one.
    assign hist_held_load = snapshot_take;

    madura_scan_clock_gate u_gate_hist_held (
        .clk     (clk),
        .rst_n   (1'b1),
        .scan_en (scan_en),
        .enable  (hist_held_load),
        .gclk    (hist_held_clk)
    );

    always_ff @(posedge hist_held_clk) begin
        hist_held <= hist;
    end

endmodule
