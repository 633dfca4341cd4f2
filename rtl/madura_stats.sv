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

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int event_index = 0; event_index < EVENTS; event_index++) begin
                counters[event_index] <= 16'd0;
            end
        end else begin
            for (int event_index = 0; event_index < EVENTS; event_index++) begin
                if (events_registered[event_index] && !(&counters[event_index])) begin
                    counters[event_index] <= counters[event_index] + 16'd1;
                end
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
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            iter_max <= 16'd0;
        end else if (perf_clear) begin
            iter_max <= iter_valid ? iter_cycles : 16'd0;
        end else if (iter_update) begin
            iter_max <= iter_cycles;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            load_armed   <= 1'b0;
            load_elapsed <= 16'd0;
        end else if (load_start) begin
            load_armed   <= load_queued;
            load_elapsed <= 16'd1;
        end else if (!(&load_elapsed)) begin
            load_elapsed <= load_elapsed + 16'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            load_max <= 16'd0;
        end else if (perf_clear) begin
            load_max <= (load_start && load_armed) ? load_elapsed : 16'd0;
        end else if (load_update) begin
            load_max <= load_elapsed;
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

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_max_iter   <= 4'd5;
            cfg_et_enable  <= 1'b1;
            cfg_copy_limit <= 4'd4;
            cfg_age_limit  <= 8'd128;
        end else if (apply_take) begin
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

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            snapshot_counters <= '0;
            snapshot_state    <= 20'd0;
        end else if (snapshot_take) begin
            for (int event_index = 0; event_index < EVENTS; event_index++) begin
                snapshot_counters[16*event_index +: 16] <= counters[event_index];
            end
            snapshot_counters[16*EVENTS +: 16]     <= iter_max;
            snapshot_counters[16*EVENTS + 16 +: 16] <= load_max;
            snapshot_state <= {last_depth, queue_count, held_count};
        end
    end

endmodule
