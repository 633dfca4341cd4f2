// Decoder read sequencer: edge order, layer gate, scoreboard and stage tags.
module madura_dec_sequencer #(
    parameter int HALVES = 1
) (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       test_mode, // holds the assertions off in shift and capture
    input  logic       scan_en,

    input  logic       start,
    input  logic       finish,
    input  logic [3:0] max_iteration,
    input  logic       slot,

    input  logic       w_valid,
    input  logic [5:0] w_column,
    input  logic       w_first,
    input  logic       w_final_half,

    output logic       r_valid,
    output logic [7:0] r_address,
    output logic       r_iteration_start,   // first read of layer 0
    output logic       r_prefetch,          // last read of a layer
    output logic [3:0] r_prefetch_layer,

    output logic       d_half,

    output logic [3:0] s_shift,             // the second half-layer turns eight lanes further
    output logic [3:0] s_position,
    output logic       s_zero_rold,

    output logic       q_valid,
    output logic [3:0] q_position,
    output logic       q_first,
    output logic       q_last,
    output logic       q_half,
    output logic       q_layer_zero,
    output logic       q_layer_last,

    output logic       m_valid,
    output logic [3:0] m_position,
    output logic       m_first,

    output logic       f_valid,
    output logic       f_half
);

    localparam logic [7:0] LAST_EDGE  = 8'd132;
    localparam logic [3:0] LAST_LAYER = 4'd11;

    // schedule entry: column, shift, position, layer, first and last in layer
    localparam int ENTRY = 20;

    logic [ENTRY-1:0] entry_first;        // edge 0
    logic [ENTRY-1:0] entry_second;       // edge 1
    logic [ENTRY-1:0] entry_ahead;        // edge ahead_index
    logic [ENTRY-1:0] current;            // edge being offered for issue
    logic [ENTRY-1:0] following;          // edge after it
    logic [7:0]       ahead_index;        // edge after that
    logic [7:0]       ahead_next;
    logic [ENTRY-1:0] base_current;       // first edge of the layer and the two after it
    logic [ENTRY-1:0] base_following;
    logic [7:0]       base_ahead_index;
    logic             lookahead_load;
    logic [ENTRY-1:0] current_next;
    logic [ENTRY-1:0] following_next;
    logic [7:0]       ahead_index_next;
    logic             lookahead_clk;

    logic [5:0]  column;
    logic [3:0]  shift;
    logic [3:0]  position;
    logic [3:0]  layer;
    logic        first_in_layer;
    logic        last_in_layer;

    logic        active;
    logic [3:0]  iteration;
    logic        hold;                  // next layer waits for the first write-back
    logic [47:0] pending;               // columns with a write-back outstanding
    logic [63:0] pending_wide;
    logic [47:0] pending_set;
    logic [47:0] pending_clear;
    logic        half;
    logic        final_half;
    logic        rewind;                // second half-layer starts over at the base

    logic        write_frees_column;
    logic        scoreboard_clear;
    logic        gate_open;
    logic        issue;
    logic        layer_done;
    logic        iteration_done;
    logic        iteration_load;
    logic [3:0]  iteration_next;
    logic        iteration_clk;
    logic        last_iteration;
    logic [3:0]  next_layer;
    logic        next_needs_record;

    logic        r_first;
    logic        r_last;
    logic [3:0]  r_shift;
    logic [3:0]  r_position;
    logic        r_zero_rold;
    logic        r_layer_zero;
    logic        r_layer_last;

    logic        d_valid;
    logic        d_first;
    logic        d_last;
    logic [3:0]  d_shift;
    logic [3:0]  d_position;
    logic        d_zero_rold;
    logic        d_layer_zero;
    logic        d_layer_last;

    logic        s_valid;
    logic        s_first;
    logic        s_last;
    logic        s_layer_zero;
    logic        s_layer_last;

    logic        m_last;

    // SCHEDULE LOOKAHEAD
    // The ROM is read two edges ahead into registers, so that the issue decision starts from
    // flops. Edges 0 and 1 are constants that reload the registers while the sequencer is idle.
    madura_dec_schedule u_schedule_first (
        .index          (8'd0),
        .column         (entry_first[19:14]),
        .shift          (entry_first[13:10]),
        .position       (entry_first[9:6]),
        .layer          (entry_first[5:2]),
        .first_in_layer (entry_first[1]),
        .last_in_layer  (entry_first[0])
    );

    madura_dec_schedule u_schedule_second (
        .index          (8'd1),
        .column         (entry_second[19:14]),
        .shift          (entry_second[13:10]),
        .position       (entry_second[9:6]),
        .layer          (entry_second[5:2]),
        .first_in_layer (entry_second[1]),
        .last_in_layer  (entry_second[0])
    );

    madura_dec_schedule u_schedule (
        .index          (ahead_index),
        .column         (entry_ahead[19:14]),
        .shift          (entry_ahead[13:10]),
        .position       (entry_ahead[9:6]),
        .layer          (entry_ahead[5:2]),
        .first_in_layer (entry_ahead[1]),
        .last_in_layer  (entry_ahead[0])
    );

    assign column         = current[19:14];
    assign shift          = current[13:10];
    assign position       = current[9:6];
    assign layer          = current[5:2];
    assign first_in_layer = current[1];
    assign last_in_layer  = current[0];

    assign ahead_next = (ahead_index == LAST_EDGE) ? 8'd0 : ahead_index + 8'd1;

    // The enable is the issue decision itself, so it adds no level to the old select.
    always_comb begin
        lookahead_load   = 1'b0;
        current_next     = following;
        following_next   = entry_ahead;
        ahead_index_next = ahead_next;
        if (!active) begin
            lookahead_load   = 1'b1;
            current_next     = entry_first;
            following_next   = entry_second;
            ahead_index_next = 8'd2;
        end else if (issue) begin
            lookahead_load = 1'b1;
            if (rewind) begin
                current_next     = base_current;
                following_next   = base_following;
                ahead_index_next = base_ahead_index;
            end
        end
    end

    madura_scan_clock_gate u_gate_lookahead (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .enable  (lookahead_load),
        .gclk    (lookahead_clk)
    );

    always_ff @(posedge lookahead_clk or negedge rst_n) begin
        if (!rst_n) begin
            current     <= '0;
            following   <= '0;
            ahead_index <= 8'd0;
        end else begin
            current     <= current_next;
            following   <= following_next;
            ahead_index <= ahead_index_next;
        end
    end

    // ISSUE
    // A layer's first read waits for the write-back of the previous layer's first column. Only the
    // first half checks the scoreboard, because the second half reads the same columns after it.
    assign final_half         = (32'(half) == HALVES - 1);
    assign rewind             = last_in_layer & ~final_half;
    assign write_frees_column = w_valid & w_final_half & (w_column == column);
    assign pending_wide       = {16'd0, pending};
    assign scoreboard_clear   = ~pending_wide[column] | write_frees_column;
    assign gate_open          = ~hold | (w_valid & w_first & w_final_half);
    assign issue              = active & gate_open & (half | scoreboard_clear);
    assign layer_done         = issue & last_in_layer & final_half;
    assign iteration_done     = layer_done & (layer == LAST_LAYER);
    assign last_iteration     = (iteration == max_iteration);
    assign next_layer         = (layer == LAST_LAYER) ? 4'd0 : layer + 4'd1;
    assign next_needs_record  = (layer == LAST_LAYER) ? ~last_iteration : (iteration != 4'd1);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active <= 1'b0;
        end else if (start) begin
            active <= 1'b1;
        end else if (finish || (iteration_done && last_iteration)) begin
            active <= 1'b0;
        end
    end

    always_comb begin
        iteration_load = 1'b0;
        iteration_next = iteration + 4'd1;
        if (start) begin
            iteration_load = 1'b1;
            iteration_next = 4'd1;
        end else if (iteration_done && !last_iteration) begin
            iteration_load = 1'b1;
        end
    end

    madura_scan_clock_gate u_gate_iteration (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .enable  (iteration_load),
        .gclk    (iteration_clk)
    );

    always_ff @(posedge iteration_clk or negedge rst_n) begin
        if (!rst_n) begin
            iteration <= 4'd1;
        end else begin
            iteration <= iteration_next;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hold <= 1'b0;
        end else if (start) begin
            hold <= 1'b0;
        end else if (layer_done) begin
            hold <= 1'b1;
        end else if (gate_open) begin
            hold <= 1'b0;
        end
    end

    // HALF-LAYERS
    if (HALVES == 2) begin : g_halves
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                half <= 1'b0;
            end else if (!active) begin
                half <= 1'b0;
            end else if (issue && last_in_layer) begin
                half <= ~half;
            end
        end

        // The base is copied while a first half waits on its first edge, so the copy does not wait
        // for the issue decision.
        logic base_load;
        logic base_clk;

        assign base_load = first_in_layer & ~half;

        madura_scan_clock_gate u_gate_base (
            .clk     (clk),
            .rst_n   (rst_n),
            .scan_en (scan_en),
            .enable  (base_load),
            .gclk    (base_clk)
        );

        always_ff @(posedge base_clk or negedge rst_n) begin
            if (!rst_n) begin
                base_current     <= '0;
                base_following   <= '0;
                base_ahead_index <= 8'd0;
            end else begin
                base_current     <= current;
                base_following   <= following;
                base_ahead_index <= ahead_index;
            end
        end
    end else begin : g_full
        assign half             = 1'b0;
        assign base_current     = '0;
        assign base_following   = '0;
        assign base_ahead_index = 8'd0;
    end

    // SCOREBOARD
    assign pending_set   = (issue && final_half) ? (48'd1 << column) : 48'd0;
    assign pending_clear = (w_valid && w_final_half) ? (48'd1 << w_column) : 48'd0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending <= 48'd0;
        end else if (start) begin
            pending <= 48'd0;
        end else begin
            pending <= (pending & ~pending_clear) | pending_set;
        end
    end

    // R STAGE
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            r_valid           <= 1'b0;
            r_iteration_start <= 1'b0;
            r_prefetch        <= 1'b0;
        end else begin
            r_valid           <= issue & ~finish;
            r_iteration_start <= issue & ~finish & first_in_layer & (layer == 4'd0) & ~half;
            r_prefetch        <= layer_done & ~finish & next_needs_record;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            r_address        <= 8'd0;
            r_shift          <= 4'd0;
            r_position       <= 4'd0;
            r_first          <= 1'b0;
            r_last           <= 1'b0;
            r_zero_rold      <= 1'b0;
            r_layer_zero     <= 1'b0;
            r_layer_last     <= 1'b0;
            r_prefetch_layer <= 4'd0;
        end else begin
            r_address        <= {1'b0, slot, column};
            r_shift          <= shift;
            r_position       <= position;
            r_first          <= first_in_layer;
            r_last           <= last_in_layer;
            r_zero_rold      <= (iteration == 4'd1);
            r_layer_zero     <= (layer == 4'd0) & ~half;
            r_layer_last     <= (layer == LAST_LAYER) & final_half;
            r_prefetch_layer <= next_layer;
        end
    end

    // D, S, Q, M AND F TAGS
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            d_valid <= 1'b0;
            s_valid <= 1'b0;
            q_valid <= 1'b0;
            m_valid <= 1'b0;
            f_valid <= 1'b0;
        end else begin
            d_valid <= r_valid & ~finish;
            s_valid <= d_valid & ~finish;
            q_valid <= s_valid & ~finish;
            m_valid <= q_valid & ~finish;
            f_valid <= m_valid & m_last & ~finish;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            d_first      <= 1'b0;
            d_last       <= 1'b0;
            d_shift      <= 4'd0;
            d_position   <= 4'd0;
            d_zero_rold  <= 1'b0;
            d_layer_zero <= 1'b0;
            d_layer_last <= 1'b0;
            s_first      <= 1'b0;
            s_last       <= 1'b0;
            s_shift      <= 4'd0;
            s_position   <= 4'd0;
            s_zero_rold  <= 1'b0;
            s_layer_zero <= 1'b0;
            s_layer_last <= 1'b0;
            q_first      <= 1'b0;
            q_last       <= 1'b0;
            q_position   <= 4'd0;
            q_layer_zero <= 1'b0;
            q_layer_last <= 1'b0;
            m_first      <= 1'b0;
            m_last       <= 1'b0;
            m_position   <= 4'd0;
        end else begin
            d_first      <= r_first;
            d_last       <= r_last;
            d_shift      <= r_shift;
            d_position   <= r_position;
            d_zero_rold  <= r_zero_rold;
            d_layer_zero <= r_layer_zero;
            d_layer_last <= r_layer_last;
            s_first      <= d_first;
            s_last       <= d_last;
            s_shift      <= d_shift ^ {d_half, 3'b000};
            s_position   <= d_position;
            s_zero_rold  <= d_zero_rold;
            s_layer_zero <= d_layer_zero;
            s_layer_last <= d_layer_last;
            q_first      <= s_first;
            q_last       <= s_last;
            q_position   <= s_position;
            q_layer_zero <= s_layer_zero;
            q_layer_last <= s_layer_last;
            m_first      <= q_first;
            m_last       <= q_last;
            m_position   <= q_position;
        end
    end

    if (HALVES == 2) begin : g_half_tags
        logic r_half;
        logic s_half;
        logic m_half;

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                r_half <= 1'b0;
                d_half <= 1'b0;
                s_half <= 1'b0;
                q_half <= 1'b0;
                m_half <= 1'b0;
                f_half <= 1'b0;
            end else begin
                r_half <= half;
                d_half <= r_half;
                s_half <= d_half;
                q_half <= s_half;
                m_half <= q_half;
                f_half <= m_half;
            end
        end
    end else begin : g_full_tags
        assign d_half = 1'b0;
        assign q_half = 1'b0;
        assign f_half = 1'b0;
    end

    // CHECKS
    // The idle reload of the lookahead registers relies on a start never meeting a decode in progress.
    always_ff @(posedge clk) begin
        if (rst_n && !test_mode) begin
            assert (!(start && active));
        end
    end

endmodule
