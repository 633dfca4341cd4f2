// Combiner front end: RXBUF reader, block framing, header decode and window staging.
module madura_comb (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic [9:0]   wr_ptr_gray,
    input  logic         rx_reset_flag_dec,
    output logic         rxbuf_rd_en,
    output logic [8:0]   rxbuf_rd_addr,
    input  logic [31:0]  rxbuf_rd_data,
    output logic         header_valid,
    output logic [3:0]   header_depth,
    output logic [127:0] header_tags,
    output logic [15:0]  header_first,
    output logic         block_abandon,
    output logic         stage_valid,
    output logic [63:0]  stage_data,
    input  logic         stage_pop,
    output logic         ev_crc_error,
    output logic         ev_abandoned
);

    // READER
    logic       lost;
    logic       sample_valid;
    logic [3:0] sample_llr;
    logic       sample_sof;
    logic       take;

    madura_comb_reader u_reader (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_en           (scan_en),
        .wr_ptr_gray       (wr_ptr_gray),
        .rx_reset_flag_dec (rx_reset_flag_dec),
        .rxbuf_rd_en       (rxbuf_rd_en),
        .rxbuf_rd_addr     (rxbuf_rd_addr),
        .rxbuf_rd_data     (rxbuf_rd_data),
        .lost              (lost),
        .sample_valid      (sample_valid),
        .sample_llr        (sample_llr),
        .sample_sof        (sample_sof),
        .sample_take       (take)
    );

    // BLOCK STATE
    typedef enum logic [1:0] {
        HUNT,
        HEADER,
        BODY
    } block_state_t;

    block_state_t state;
    logic [3:0]   codeword;
    logic [3:0]   lane;
    logic [5:0]   window;
    logic         fill_ready;
    logic         header_last;
    logic         header_crc_ok;
    logic [3:0]   parsed_depth;
    logic         header_take;
    logic         header_end;
    logic         fill_take;
    logic         window_end;
    logic         abandon;
    logic         abandon_body;

    // A body sample waits while its staging buffer is still being written
    // out. An rx_sof never waits, because it does not go into the staging.
    assign take         = sample_valid && !((state == BODY) && !sample_sof && !fill_ready);
    assign header_take  = take && ((state == HEADER) || sample_sof);
    assign header_end   = take && (state == HEADER) && !sample_sof && header_last;
    assign fill_take    = take && (state == BODY) && !sample_sof;
    assign window_end   = (codeword == header_depth) && (lane == 4'd15);
    assign abandon      = (state != HUNT) && (lost || (take && sample_sof));
    assign abandon_body = abandon && (state == BODY);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= HUNT;
        end else if (lost) begin
            state <= HUNT;
        end else if (take) begin
            if (sample_sof) begin
                state <= HEADER;
            end else if (header_end) begin
                state <= header_crc_ok ? BODY : HUNT;
            end else if (fill_take && window_end && (window == 6'd47)) begin
                state <= HUNT;
            end
        end
    end

    // POSITION IN THE BLOCK
    logic       codeword_load;
    logic [3:0] codeword_next;
    logic       codeword_clk;
    logic       lane_load;
    logic [3:0] lane_next;
    logic       lane_clk;
    logic       window_load;
    logic [5:0] window_next;
    logic       window_clk;

    // header_end and fill_take already imply take without rx_sof.
    always_comb begin
        codeword_load = 1'b0;
        codeword_next = '0;
        lane_load     = 1'b0;
        lane_next     = '0;
        window_load   = 1'b0;
        window_next   = '0;
        if (!lost) begin
            if (header_end) begin
                codeword_load = 1'b1;
                lane_load     = 1'b1;
                window_load   = 1'b1;
            end else if (fill_take) begin
                codeword_load = 1'b1;
                if (codeword != header_depth) begin
                    codeword_next = codeword + 4'd1;
                end else begin
                    lane_load = 1'b1;
                    lane_next = lane + 4'd1;
                    if (lane == 4'd15) begin
                        window_load = 1'b1;
                        window_next = window + 6'd1;
                    end
                end
            end
        end
    end

    madura_scan_clock_gate u_gate_codeword (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .enable  (codeword_load),
        .gclk    (codeword_clk)
    );

    madura_scan_clock_gate u_gate_lane (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .enable  (lane_load),
        .gclk    (lane_clk)
    );

    madura_scan_clock_gate u_gate_window (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .enable  (window_load),
        .gclk    (window_clk)
    );

    always_ff @(posedge codeword_clk or negedge rst_n) begin
        if (!rst_n) begin
            codeword <= '0;
        end else begin
            codeword <= codeword_next;
        end
    end

    always_ff @(posedge lane_clk or negedge rst_n) begin
        if (!rst_n) begin
            lane <= '0;
        end else begin
            lane <= lane_next;
        end
    end

    always_ff @(posedge window_clk or negedge rst_n) begin
        if (!rst_n) begin
            window <= '0;
        end else begin
            window <= window_next;
        end
    end

    // EVENTS AND HEADER HAND-OVER
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            header_valid  <= 1'b0;
            block_abandon <= 1'b0;
            ev_crc_error  <= 1'b0;
            ev_abandoned  <= 1'b0;
        end else begin
            header_valid  <= header_end && header_crc_ok;
            block_abandon <= abandon_body;
            ev_crc_error  <= header_end && !header_crc_ok;
            ev_abandoned  <= abandon;
        end
    end

    // HEADER DEPTH
    logic       header_depth_load;
    logic [3:0] header_depth_next;
    logic       header_depth_clk;

    assign header_depth_load = header_end && header_crc_ok;
    assign header_depth_next = parsed_depth;

    madura_scan_clock_gate u_gate_header_depth (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .enable  (header_depth_load),
        .gclk    (header_depth_clk)
    );

    always_ff @(posedge header_depth_clk or negedge rst_n) begin
        if (!rst_n) begin
            header_depth <= '0;
        end else begin
            header_depth <= header_depth_next;
        end
    end

    // HEADER
    madura_comb_header u_header (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .take        (header_take),
        .start       (sample_sof),
        .llr         (sample_llr),
        .last        (header_last),
        .crc_ok      (header_crc_ok),
        .depth_field (parsed_depth),
        .tags        (header_tags),
        .first       (header_first)
    );

    // STAGING
    madura_comb_stage u_stage (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .depth_field     (header_depth),
        .clear           (abandon_body),
        .fill_take       (fill_take),
        .fill_lane       (lane),
        .fill_window_end (window_end),
        .fill_llr        (sample_llr),
        .fill_ready      (fill_ready),
        .stage_valid     (stage_valid),
        .stage_data      (stage_data),
        .stage_pop       (stage_pop)
    );

endmodule
