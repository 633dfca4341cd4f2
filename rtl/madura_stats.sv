// Event counters, performance maxima and the decoder side of apply and snapshot.
module madura_stats (
    input  logic           clk,
    input  logic           rst_n,
    input  logic           scan_en,

    input  logic           ev_decoded,
    input  logic           ev_held,
    input  logic           ev_released,
    input  logic           ev_dropped,
    input  logic           ev_crc_error,
    input  logic           ev_req_dropped,
    input  logic           ev_abandoned,
    input  logic           ev_late_copy,
    input  logic           ev_rel_dropped,

    input  logic           perf_iter_valid,
    input  logic [15:0]    perf_iter_cycles,
    input  logic           perf_load_start,
    input  logic           perf_load_queued,

    input  logic [7:0]     held_count,
    input  logic [7:0]     queue_count,
    input  logic [3:0]     last_depth,

    input  logic           apply_req,
    input  logic [3:0]     apply_max_iter,      // held while apply_req is high
    input  logic           apply_et_enable,
    input  logic [3:0]     apply_copy_limit,
    input  logic [7:0]     apply_age_limit,
    output logic           apply_ack,
    output logic [3:0]     cfg_max_iter,
    output logic           cfg_et_enable,
    output logic [3:0]     cfg_copy_limit,
    output logic [7:0]     cfg_age_limit,

    input  logic           snapshot_req,
    input  logic           snapshot_clear,      // held while snapshot_req is high
    output logic           snapshot_ack,
    output logic [175:0]   snapshot_counters,   // register n at byte 0x020 + 4n
    output logic [19:0]    snapshot_state
);

    localparam int EVENTS = 9;

    logic [EVENTS-1:0] events;
    logic [EVENTS-1:0] events_registered;
    logic [15:0]       counters [EVENTS];

    logic              iter_valid;
    logic [15:0]       iter_cycles;
    logic [15:0]       iter_max;
    logic              iter_update;

    logic              load_start;
    logic              load_queued;
    logic              load_armed;
    logic [15:0]       load_elapsed;
    logic [15:0]       load_max;
    logic              load_update;

    logic              apply_take;
    logic              snapshot_take;
    logic              clear_held;
    logic              perf_clear;

    logic [EVENTS-1:0] counter_load;
    logic              iter_max_load;
    logic [15:0]       iter_max_next;
    logic              iter_max_clk;
    logic              load_elapsed_load;
    logic [15:0]       load_elapsed_next;
    logic              load_elapsed_clk;
    logic              load_max_load;
    logic [15:0]       load_max_next;
    logic              load_max_clk;
    logic              config_load;
    logic              config_clk;
    logic              snapshot_copy_load;
    logic              snapshot_copy_clk;

    // EVENT COUNTERS
    // Order follows the register map from DECODED to REL_DROPPED.
    assign events = {ev_rel_dropped, ev_late_copy, ev_abandoned, ev_req_dropped,
                     ev_crc_error, ev_dropped, ev_released, ev_held, ev_decoded};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            events_registered <= '0;
        end else begin
            events_registered <= events;
        end
    end

    for (genvar event_index = 0; event_index < EVENTS; event_index++) begin : g_counter
        logic counter_clk;

        assign counter_load[event_index] = events_registered[event_index] & ~(&counters[event_index]);

        madura_scan_clock_gate u_gate (
            .clk     (clk),
            .rst_n   (rst_n),
            .scan_en (scan_en),
            .enable  (counter_load[event_index]),
            .gclk    (counter_clk)
        );

        always_ff @(posedge counter_clk or negedge rst_n) begin
            if (!rst_n) begin
                counters[event_index] <= 16'd0;
            end else begin
                counters[event_index] <= counters[event_index] + 16'd1;
            end
        end
    end

    // PERFORMANCE REGISTERS
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            iter_valid  <= 1'b0;
            iter_cycles <= 16'd0;
            load_start  <= 1'b0;
            load_queued <= 1'b0;
        end else begin
            iter_valid  <= perf_iter_valid;
            iter_cycles <= perf_iter_cycles;
            load_start  <= perf_load_start;
            load_queued <= perf_load_queued;
        end
    end

    assign iter_update = iter_valid & (iter_cycles > iter_max);
    assign load_update = load_start & load_armed & (load_elapsed > load_max);

    // A clear keeps a new maximum of the same cycle.
    always_comb begin
        iter_max_load = 1'b0;
        iter_max_next = iter_cycles;
        if (perf_clear) begin
            iter_max_load = 1'b1;
            iter_max_next = iter_valid ? iter_cycles : 16'd0;
        end else if (iter_update) begin
            iter_max_load = 1'b1;
        end
    end

    madura_scan_clock_gate u_gate_iter_max (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .enable  (iter_max_load),
        .gclk    (iter_max_clk)
    );

    always_ff @(posedge iter_max_clk or negedge rst_n) begin
        if (!rst_n) begin
            iter_max <= 16'd0;
        end else begin
            iter_max <= iter_max_next;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            load_armed <= 1'b0;
        end else if (load_start) begin
            load_armed <= load_queued;
        end
    end

    always_comb begin
        load_elapsed_load = 1'b0;
        load_elapsed_next = load_elapsed + 16'd1;
        if (load_start) begin
            load_elapsed_load = 1'b1;
            load_elapsed_next = 16'd1;
        end else if (!(&load_elapsed)) begin
            load_elapsed_load = 1'b1;
        end
    end

    madura_scan_clock_gate u_gate_load_elapsed (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .enable  (load_elapsed_load),
        .gclk    (load_elapsed_clk)
    );

    always_ff @(posedge load_elapsed_clk or negedge rst_n) begin
        if (!rst_n) begin
            load_elapsed <= 16'd0;
        end else begin
            load_elapsed <= load_elapsed_next;
        end
    end

    always_comb begin
        load_max_load = 1'b0;
        load_max_next = load_elapsed;
        if (perf_clear) begin
            load_max_load = 1'b1;
            load_max_next = (load_start && load_armed) ? load_elapsed : 16'd0;
        end else if (load_update) begin
            load_max_load = 1'b1;
        end
    end

    madura_scan_clock_gate u_gate_load_max (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .enable  (load_max_load),
        .gclk    (load_max_clk)
    );

    always_ff @(posedge load_max_clk or negedge rst_n) begin
        if (!rst_n) begin
            load_max <= 16'd0;
        end else begin
            load_max <= load_max_next;
        end
    end

    // APPLY
    madura_handshake_target u_apply (
        .clk   (clk),
        .rst_n (rst_n),
        .req   (apply_req),
        .ack   (apply_ack),
        .take  (apply_take)
    );

    // Open during reset as well, for the non-zero reset values.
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
            cfg_max_iter   <= 4'd4;
            cfg_et_enable  <= 1'b1;
            cfg_copy_limit <= 4'd4;
            cfg_age_limit  <= 8'd128;
        end else begin
            cfg_max_iter   <= apply_max_iter;
            cfg_et_enable  <= apply_et_enable;
            cfg_copy_limit <= apply_copy_limit;
            cfg_age_limit  <= apply_age_limit;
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

    // The clear bit only changes while the request is low.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clear_held <= 1'b0;
        end else begin
            clear_held <= snapshot_clear;
        end
    end

    assign perf_clear = snapshot_take & clear_held;

    // The copies cross to hclk, which loads them when its synchronized
    // acknowledge arrives, up to two of its edges after a reset of this side
    // has dropped the acknowledge. So they have no reset, and their gate
    // stays shut during reset: a reset of this side alone leaves them as
    // they were, and hclk never loads a mix of old bits and reset values.
    // They load only on a request, and hclk reads them only on one.
    assign snapshot_copy_load = snapshot_take;

    madura_scan_clock_gate u_gate_snapshot_copy (
        .clk     (clk),
        .rst_n   (1'b1),
        .scan_en (scan_en),
        .enable  (snapshot_copy_load),
        .gclk    (snapshot_copy_clk)
    );

    always_ff @(posedge snapshot_copy_clk) begin
        for (int event_index = 0; event_index < EVENTS; event_index++) begin
            snapshot_counters[16*event_index +: 16] <= counters[event_index];
        end
        snapshot_counters[16*EVENTS +: 16]     <= iter_max;
        snapshot_counters[16*EVENTS + 16 +: 16] <= load_max;
        snapshot_state <= {last_depth, queue_count, held_count};
    end

endmodule
