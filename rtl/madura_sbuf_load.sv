// Load streamer: takes the head of the decode queue and sends its 48 block columns to the decoder.
module madura_sbuf_load (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  scan_en,
    input  logic                  load_ready,
    input  logic [5:0]            queue_head,
    input  logic [5:0]            queue_count,
    input  logic                  queue_push,
    output logic                  queue_pop,
    input  logic [33:0][7:0]      desc_tag,
    input  logic [33:0][3:0]      desc_copies,
    input  logic [33:0][5:0][6:0] desc_pages,
    output logic                  bank_req,
    output logic                  bank_sel,
    output logic [8:0]            bank_addr,
    input  logic [1:0][63:0]      bank_rdata,
    output logic                  load_valid,
    output logic                  load_first,
    output logic [5:0]            load_col,
    output logic [63:0]           load_data,
    output logic [5:0]            load_desc,
    output logic [7:0]            load_tag,
    output logic [3:0]            load_copies,
    output logic                  perf_load_start,
    output logic                  perf_load_queued
);

    typedef enum logic [1:0] {
        IDLE,
        FETCH,
        STREAM
    } load_state_t;

    load_state_t     state;
    logic [5:0]      column;
    logic [5:0][6:0] pages;
    logic [7:0]      head_tag;
    logic [3:0]      head_copies;
    logic [5:0][6:0] head_pages;
    logic [6:0]      column_page;

    // DESCRIPTOR READ
    always_comb begin
        head_tag    = '0;
        head_copies = '0;
        head_pages  = '0;
        for (int k = 0; k < 34; k++) begin
            if (load_desc == 6'(k)) begin
                head_tag    = desc_tag[k];
                head_copies = desc_copies[k];
                head_pages  = desc_pages[k];
            end
        end
        column_page = '0;
        for (int g = 0; g < 6; g++) begin
            if (column[5:3] == 3'(g)) begin
                column_page = pages[g];
            end
        end
    end

    assign queue_pop = (state == IDLE) && load_ready && (queue_count != 6'd0);

    // SEQUENCE
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state            <= IDLE;
            perf_load_start  <= 1'b0;
            perf_load_queued <= 1'b0;
        end else begin
            perf_load_start  <= queue_pop;
            perf_load_queued <= queue_pop && ((queue_count > 6'd1) || queue_push);
            case (state)
                IDLE: begin
                    if (queue_pop) begin
                        state <= FETCH;
                    end
                end
                FETCH: begin
                    state <= STREAM;
                end
                STREAM: begin
                    if (column == 6'd47) begin
                        state <= IDLE;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // QUEUE HEAD
    logic load_desc_clk;

    madura_scan_clock_gate u_gate_load_desc (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .enable  (queue_pop),
        .gclk    (load_desc_clk)
    );

    always_ff @(posedge load_desc_clk or negedge rst_n) begin
        if (!rst_n) begin
            load_desc <= '0;
        end else begin
            load_desc <= queue_head;
        end
    end

    // DESCRIPTOR FETCH
    logic fetch_load;
    logic fetch_clk;

    assign fetch_load = (state == FETCH);

    madura_scan_clock_gate u_gate_fetch (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .enable  (fetch_load),
        .gclk    (fetch_clk)
    );

    always_ff @(posedge fetch_clk or negedge rst_n) begin
        if (!rst_n) begin
            load_tag    <= '0;
            load_copies <= '0;
            pages       <= '0;
        end else begin
            load_tag    <= head_tag;
            load_copies <= head_copies;
            pages       <= head_pages;
        end
    end

    // COLUMN COUNT
    logic       column_load;
    logic [5:0] column_next;
    logic       column_clk;

    always_comb begin
        column_load = 1'b0;
        column_next = column + 6'd1;
        case (state)
            FETCH: begin
                column_load = 1'b1;
                column_next = '0;
            end
            STREAM: begin
                column_load = 1'b1;
                column_next = column + 6'd1;
            end
            default: begin
            end
        endcase
    end

    madura_scan_clock_gate u_gate_column (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .enable  (column_load),
        .gclk    (column_clk)
    );

    always_ff @(posedge column_clk or negedge rst_n) begin
        if (!rst_n) begin
            column <= '0;
        end else begin
            column <= column_next;
        end
    end

    // Column c is in bank c mod 2 at address 4 P[c div 8] + (c mod 8) div 2.
    assign bank_req  = (state == STREAM);
    assign bank_sel  = column[0];
    assign bank_addr = {column_page, column[2:1]};

    // OUTPUT PIPELINE
    // A granted read reaches its bank register three cycles later, and the
    // bank mux then feeds the output register.
    logic [2:0]      pending;
    logic [2:0][5:0] pending_column;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending        <= '0;
            pending_column <= '0;
            load_valid     <= 1'b0;
            load_first     <= 1'b0;
        end else begin
            pending        <= {pending[1:0], bank_req};
            pending_column <= {pending_column[1:0], column};
            load_valid     <= pending[2];
            load_first     <= pending[2] && (pending_column[2] == 6'd0);
        end
    end

    // Output word
    logic output_clk;

    madura_scan_clock_gate u_gate_output (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .enable  (pending[2]),
        .gclk    (output_clk)
    );

    always_ff @(posedge output_clk or negedge rst_n) begin
        if (!rst_n) begin
            load_col  <= '0;
            load_data <= '0;
        end else begin
            load_col  <= pending_column[2];
            load_data <= bank_rdata[pending_column[2][0]];
        end
    end

endmodule
