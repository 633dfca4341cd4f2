// Output unit: decoded and release records on the stream, and retransmission requests.
module madura_out (
    input  logic        clk,
    /* verilator lint_off SYNCASYNCNET */
    input  logic        rst_n,            // also disables the assertion below
    input  logic        test_mode,        // holds the assertions off in shift and capture
    /* verilator lint_on SYNCASYNCNET */
    input  logic        scan_en,

    input  logic        result_valid,
    input  logic        result_ok,
    input  logic [3:0]  result_iters,
    input  logic [7:0]  result_tag,
    input  logic [3:0]  result_copies,
    input  logic        result_slot,

    output logic        hd_req,
    output logic        hd_slot,
    output logic [5:0]  hd_col,
    input  logic        hd_grant,
    input  logic        hd_valid,
    input  logic [15:0] hd_bits,
    output logic        slot_read_done,
    output logic        slot_read_slot,

    input  logic        rel_valid,
    input  logic [7:0]  rel_tag,
    input  logic [1:0]  rel_reason,
    input  logic [3:0]  rel_copies,
    input  logic [3:0]  rel_iters,
    input  logic        reqq_push,
    input  logic [7:0]  reqq_tag,

    output logic [31:0] out_data,
    output logic        out_valid,
    output logic        out_last,
    input  logic        out_ready,
    output logic [7:0]  req_tag,
    output logic        req_valid,
    input  logic        req_ready,

    output logic        ev_req_dropped,
    output logic        ev_rel_dropped
);

    localparam int DATA_COLUMNS = 36;
    localparam int DATA_BITS    = 16 * DATA_COLUMNS;

    typedef enum logic [1:0] {
        IDLE,
        FILL,
        SEND
    } state_t;

    typedef struct packed {
        logic       slot;
        logic [7:0] tag;
        logic [3:0] iters;
        logic [3:0] copies;
    } result_t;

    state_t               state;
    result_t              pending [2];
    result_t              arriving;
    logic [1:0]           pending_count;
    logic                 pending_push;
    logic                 pending_pop;

    logic                 release_not_empty;
    logic [17:0]          release_head;
    logic                 release_pop;

    logic [5:0]           returned;
    logic [4:0]           beat;
    logic [DATA_BITS-1:0] data;
    logic                 beat_taken;

    logic [1:0]           pending_load;
    result_t              pending_next [2];
    logic                 hd_col_load;
    logic [5:0]           hd_col_next;
    logic                 hd_col_clk;
    logic                 returned_load;
    logic [5:0]           returned_next;
    logic                 returned_clk;
    logic                 beat_load;
    logic [4:0]           beat_next;
    logic                 beat_clk;
    logic                 out_data_load;
    logic [31:0]          out_data_next;
    logic                 out_data_clk;
    logic                 data_load;
    logic [DATA_BITS-1:0] data_next;
    logic                 data_clk;

    // DECODED RESULTS
    // At most two results wait, one for each APP slot, because a slot that
    // decoded stays busy until it has been read.
    assign arriving     = '{slot: result_slot, tag: result_tag, iters: result_iters, copies: result_copies};
    assign pending_push = result_valid & result_ok;
    assign pending_pop  = (state == IDLE) & (pending_count != 2'd0);

    always_comb begin
        pending_load    = 2'b00;
        pending_next[0] = arriving;
        pending_next[1] = arriving;
        if (pending_pop) begin
            pending_load[0] = 1'b1;
            pending_next[0] = (pending_push && pending_count == 2'd1) ? arriving : pending[1];
        end else if (pending_push && pending_count == 2'd0) begin
            pending_load[0] = 1'b1;
        end
        if (pending_push && (pending_count == 2'd2 || (pending_count == 2'd1 && !pending_pop))) begin
            pending_load[1] = 1'b1;
        end
    end

    for (genvar index = 0; index < 2; index++) begin : g_pending
        logic pending_clk;

        madura_scan_clock_gate u_gate (
            .clk     (clk),
            .rst_n   (rst_n),
            .scan_en (scan_en),
            .enable  (pending_load[index]),
            .gclk    (pending_clk)
        );

        always_ff @(posedge pending_clk or negedge rst_n) begin
            if (!rst_n) begin
                pending[index] <= '0;
            end else begin
                pending[index] <= pending_next[index];
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending_count <= 2'd0;
        end else begin
            pending_count <= pending_count + 2'(pending_push) - 2'(pending_pop);
        end
    end

    assert property (@(posedge clk) disable iff (!rst_n || test_mode)
        !(pending_push && pending_count == 2'd2 && !pending_pop));

    // RELEASE RECORDS AND REQUESTS
    // A release record goes out only when no decoded record is being read,
    // sent or waiting, so it never splits a record.
    assign release_pop = (state == IDLE) & (pending_count == 2'd0) & release_not_empty;

    madura_release_fifo u_release_fifo (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .push        (rel_valid),
        .push_record ({rel_reason, rel_copies, rel_iters, rel_tag}),
        .pop         (release_pop),
        .not_empty   (release_not_empty),
        .head        (release_head),
        .dropped     (ev_rel_dropped)
    );

    madura_request_queue u_request_queue (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .push      (reqq_push),
        .push_tag  (reqq_tag),
        .req_valid (req_valid),
        .req_tag   (req_tag),
        .req_ready (req_ready),
        .dropped   (ev_req_dropped)
    );

    // RECORD CONTROL
    assign beat_taken = out_valid & out_ready;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state          <= IDLE;
            hd_req         <= 1'b0;
            hd_slot        <= 1'b0;
            slot_read_done <= 1'b0;
            out_valid      <= 1'b0;
            out_last       <= 1'b0;
        end else begin
            slot_read_done <= 1'b0;
            case (state)
                IDLE: begin
                    if (pending_pop) begin
                        state   <= FILL;
                        hd_req  <= 1'b1;
                        hd_slot <= pending[0].slot;
                    end else if (release_pop) begin
                        state     <= SEND;
                        out_valid <= 1'b1;
                        out_last  <= 1'b1;
                    end
                end
                FILL: begin
                    if (hd_req && hd_grant && hd_col == 6'(DATA_COLUMNS - 1)) begin
                        hd_req <= 1'b0;
                    end
                    if (hd_valid && returned == 6'(DATA_COLUMNS - 1)) begin
                        state          <= SEND;
                        slot_read_done <= 1'b1;
                        out_valid      <= 1'b1;
                        out_last       <= 1'b0;
                    end
                end
                default: begin
                    if (beat_taken) begin
                        if (out_last) begin
                            state     <= IDLE;
                            out_valid <= 1'b0;
                            out_last  <= 1'b0;
                        end else begin
                            out_last <= beat == 5'd17;
                        end
                    end
                end
            endcase
        end
    end

    assign slot_read_slot = hd_slot;

    // COLUMN AND BEAT COUNTERS
    always_comb begin
        hd_col_load   = 1'b0;
        hd_col_next   = 6'd0;
        returned_load = 1'b0;
        returned_next = 6'd0;
        beat_load     = 1'b0;
        beat_next     = 5'd0;
        case (state)
            IDLE: begin
                if (pending_pop) begin
                    hd_col_load   = 1'b1;
                    returned_load = 1'b1;
                end
            end
            FILL: begin
                if (hd_req && hd_grant) begin
                    hd_col_load = 1'b1;
                    hd_col_next = hd_col + 6'd1;
                end
                if (hd_valid) begin
                    returned_load = 1'b1;
                    returned_next = returned + 6'd1;
                    if (returned == 6'(DATA_COLUMNS - 1)) begin
                        beat_load = 1'b1;
                    end
                end
            end
            default: begin
                if (beat_taken && !out_last) begin
                    beat_load = 1'b1;
                    beat_next = beat + 5'd1;
                end
            end
        endcase
    end

    madura_scan_clock_gate u_gate_hd_col (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .enable  (hd_col_load),
        .gclk    (hd_col_clk)
    );

    always_ff @(posedge hd_col_clk or negedge rst_n) begin
        if (!rst_n) begin
            hd_col <= 6'd0;
        end else begin
            hd_col <= hd_col_next;
        end
    end

    madura_scan_clock_gate u_gate_returned (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .enable  (returned_load),
        .gclk    (returned_clk)
    );

    always_ff @(posedge returned_clk or negedge rst_n) begin
        if (!rst_n) begin
            returned <= 6'd0;
        end else begin
            returned <= returned_next;
        end
    end

    madura_scan_clock_gate u_gate_beat (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .enable  (beat_load),
        .gclk    (beat_clk)
    );

    always_ff @(posedge beat_clk or negedge rst_n) begin
        if (!rst_n) begin
            beat <= 5'd0;
        end else begin
            beat <= beat_next;
        end
    end

    // RECORD BUFFER
    // out_data is the bottom word of the buffer. Columns shift in from the
    // top while the slot is read, and words shift down as beats leave.
    always_comb begin
        out_data_load = 1'b0;
        out_data_next = data[31:0];
        if (pending_pop) begin
            out_data_load = 1'b1;
            out_data_next = {12'd0, 2'd0, pending[0].copies, pending[0].iters, 1'b1, 1'b1, pending[0].tag};
        end else if (release_pop) begin
            out_data_load = 1'b1;
            out_data_next = {12'd0, release_head[17:8], 1'b0, 1'b0, release_head[7:0]};
        end else if (state == SEND && beat_taken && !out_last) begin
            out_data_load = 1'b1;
        end
    end

    madura_scan_clock_gate u_gate_out_data (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .enable  (out_data_load),
        .gclk    (out_data_clk)
    );

    always_ff @(posedge out_data_clk or negedge rst_n) begin
        if (!rst_n) begin
            out_data <= 32'd0;
        end else begin
            out_data <= out_data_next;
        end
    end

    always_comb begin
        data_load = 1'b0;
        data_next = data >> 32;
        if (state == FILL && hd_valid) begin
            data_load = 1'b1;
            data_next = {hd_bits, data[DATA_BITS-1:16]};
        end else if (state == SEND && beat_taken && !out_last) begin
            data_load = 1'b1;
        end
    end

    madura_scan_clock_gate u_gate_data (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .enable  (data_load),
        .gclk    (data_clk)
    );

    always_ff @(posedge data_clk or negedge rst_n) begin
        if (!rst_n) begin
            data <= '0;
        end else begin
            data <= data_next;
        end
    end

endmodule
