// RXBUF reader that follows the receive write pointer and unpacks words into samples.
module madura_comb_reader (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic [9:0]  wr_ptr_gray,
    input  logic        rx_reset_flag_dec,
    output logic        rxbuf_rd_en,
    output logic [8:0]  rxbuf_rd_addr,
    input  logic [31:0] rxbuf_rd_data,
    output logic        lost,           // overrun seen or rx reset flag set
    output logic        sample_valid,
    output logic [3:0]  sample_llr,
    output logic        sample_sof,
    input  logic        sample_take
);

    localparam logic [9:0] MIN_DISTANCE = 10'd3;
    localparam logic [9:0] MAX_DISTANCE = 10'd480;
    localparam logic [9:0] RESTART_GAP  = 10'd2;

    function automatic logic [9:0] gray_to_binary(input logic [9:0] gray);
        logic [9:0] binary;
        binary[9] = gray[9];
        for (int i = 8; i >= 0; i--) begin
            binary[i] = binary[i+1] ^ gray[i];
        end
        return binary;
    endfunction

    // POINTER AND FLAG CROSSING
    logic [9:0] wr_gray_sync;
    logic [9:0] wr_gray_late;
    logic [9:0] wr_binary;
    logic       flag_late;
    logic       reset_flag;
    logic [3:0] start_hold;

    madura_sync #(
        .WIDTH (10)
    ) u_wr_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (wr_ptr_gray),
        .q     (wr_gray_sync)
    );

    // After a reset of this domain the reader starts at the write pointer,
    // as after the rx reset flag: start_hold keeps the flag raised until the
    // synchronized pointer has reached wr_binary (four edges), so no word
    // written before the reset is read.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wr_gray_late <= '0;
            wr_binary    <= '0;
            flag_late    <= 1'b0;
            start_hold   <= '1;
            reset_flag   <= 1'b0;
        end else begin
            wr_gray_late <= wr_gray_sync;
            wr_binary    <= gray_to_binary(wr_gray_late);
            flag_late    <= rx_reset_flag_dec;
            start_hold   <= {start_hold[2:0], 1'b0};
            reset_flag   <= flag_late | start_hold[3];
        end
    end

    // DISTANCE AND OVERRUN
    logic [9:0] rd_ptr;
    logic [9:0] distance;
    logic       overrun;

    assign distance = wr_binary - rd_ptr;
    assign lost     = overrun | reset_flag;

    // The overrun is registered before it acts, to keep the distance compare
    // off the read and sample paths. A read issued meanwhile is cancelled
    // with the others.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            overrun <= 1'b0;
        end else begin
            overrun <= !lost && (distance > MAX_DISTANCE);
        end
    end

    // READ PORT
    logic        read_return;
    logic [31:0] pin_word;
    logic        pin_valid;
    logic        issue;

    assign issue = !lost && (distance >= MIN_DISTANCE) && !pin_valid && !rxbuf_rd_en && !read_return;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rxbuf_rd_en <= 1'b0;
            read_return <= 1'b0;
        end else begin
            rxbuf_rd_en <= issue;
            read_return <= rxbuf_rd_en && !lost;
        end
    end

    // READ ADDRESS AND POINTER
    logic       rxbuf_rd_addr_load;
    logic [8:0] rxbuf_rd_addr_next;
    logic       rxbuf_rd_addr_clk;
    logic       rd_ptr_load;
    logic [9:0] rd_ptr_next;
    logic       rd_ptr_clk;

    assign rxbuf_rd_addr_load = issue;
    assign rxbuf_rd_addr_next = rd_ptr[8:0];

    always_comb begin
        rd_ptr_load = 1'b0;
        rd_ptr_next = rd_ptr + 10'd1;
        if (reset_flag) begin
            rd_ptr_load = 1'b1;
            rd_ptr_next = wr_binary;
        end else if (overrun) begin
            rd_ptr_load = 1'b1;
            rd_ptr_next = wr_binary - RESTART_GAP;
        end else if (issue) begin
            rd_ptr_load = 1'b1;
        end
    end

    madura_scan_clock_gate u_gate_rxbuf_rd_addr (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .enable  (rxbuf_rd_addr_load),
        .gclk    (rxbuf_rd_addr_clk)
    );

    madura_scan_clock_gate u_gate_rd_ptr (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .enable  (rd_ptr_load),
        .gclk    (rd_ptr_clk)
    );

    always_ff @(posedge rxbuf_rd_addr_clk or negedge rst_n) begin
        if (!rst_n) begin
            rxbuf_rd_addr <= '0;
        end else begin
            rxbuf_rd_addr <= rxbuf_rd_addr_next;
        end
    end

    always_ff @(posedge rd_ptr_clk or negedge rst_n) begin
        if (!rst_n) begin
            rd_ptr <= '0;
        end else begin
            rd_ptr <= rd_ptr_next;
        end
    end

    // The macro holds its output until the next read, so the pin register
    // loads every cycle and is valid from the cycle after read_return.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pin_word <= '0;
        end else begin
            pin_word <= rxbuf_rd_data;
        end
    end

    // UNPACKING
    logic [31:0] word;
    logic        word_valid;
    logic [2:0]  index;
    logic        advance;
    logic        word_done;
    logic        load_word;
    logic        held_valid;

    // The sample leaves through a register, which it refills whenever the
    // block logic takes the sample or it is empty.
    assign advance   = word_valid && (!held_valid || sample_take);
    assign word_done = advance && (index == 3'd6);
    assign load_word = pin_valid && (!word_valid || word_done);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pin_valid  <= 1'b0;
            word_valid <= 1'b0;
            index      <= '0;
        end else if (lost) begin
            pin_valid  <= 1'b0;
            word_valid <= 1'b0;
            index      <= '0;
        end else begin
            if (read_return) begin
                pin_valid <= 1'b1;
            end else if (load_word) begin
                pin_valid <= 1'b0;
            end
            if (load_word) begin
                word_valid <= 1'b1;
                index      <= '0;
            end else if (word_done) begin
                word_valid <= 1'b0;
                index      <= '0;
            end else if (advance) begin
                index <= index + 3'd1;
            end
        end
    end

    // WORD REGISTER
    logic        word_load;
    logic [31:0] word_next;
    logic        word_clk;

    assign word_load = !lost && load_word;
    assign word_next = pin_word;

    madura_scan_clock_gate u_gate_word (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .enable  (word_load),
        .gclk    (word_clk)
    );

    always_ff @(posedge word_clk or negedge rst_n) begin
        if (!rst_n) begin
            word <= '0;
        end else begin
            word <= word_next;
        end
    end

    // SAMPLE REGISTER
    logic       sample_load;
    logic [3:0] sample_llr_next;
    logic       sample_sof_next;
    logic       sample_clk;

    assign sample_load     = !lost && advance;
    assign sample_llr_next = word[{index, 2'b00} +: 4];
    assign sample_sof_next = word[31] && (word[30:28] == index);

    madura_scan_clock_gate u_gate_sample (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .enable  (sample_load),
        .gclk    (sample_clk)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            held_valid <= 1'b0;
        end else if (lost) begin
            held_valid <= 1'b0;
        end else if (advance) begin
            held_valid <= 1'b1;
        end else if (sample_take) begin
            held_valid <= 1'b0;
        end
    end

    always_ff @(posedge sample_clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_llr <= '0;
            sample_sof <= 1'b0;
        end else begin
            sample_llr <= sample_llr_next;
            sample_sof <= sample_sof_next;
        end
    end

    assign sample_valid = held_valid && !lost;

endmodule
