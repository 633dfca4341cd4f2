// Decoder control: load handshake, APP slots, iteration decisions and results.
module madura_dec_control (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       test_mode, // holds the assertions off in shift and capture
    input  logic       scan_en,

    input  logic [3:0] cfg_max_iter,
    input  logic       cfg_et_enable,

    input  logic       load_valid,
    input  logic       load_first,
    input  logic [5:0] load_col,
    input  logic [5:0] load_desc,
    input  logic [7:0] load_tag,
    input  logic [3:0] load_copies,
    output logic       load_ready,
    output logic       load_slot,

    output logic       result_valid,
    output logic [5:0] result_desc,
    output logic       result_ok,
    output logic [3:0] result_iters,
    output logic [7:0] result_tag,
    output logic [3:0] result_copies,
    output logic       result_slot,

    input  logic       slot_read_done,
    input  logic       slot_read_slot,

    output logic       start,
    output logic       finish,
    output logic       busy,
    output logic       slot,
    output logic [3:0] max_iteration,

    input  logic       iteration_end,       // W stage of an iteration's last write-back
    input  logic       pass,
    output logic       stop
);

    logic       loading;
    logic       decoding;
    logic       et_enable;
    logic [1:0] slot_busy;
    logic [1:0] slot_claim;
    logic [1:0] slot_release;
    logic [1:0] slot_busy_next;
    logic       free_slot;
    logic       last_word;
    logic       loading_next;
    logic       decoding_next;
    logic [3:0] iterations_done;
    logic [3:0] iteration_current;
    logic       iterations_done_load;
    logic [3:0] iterations_done_next;
    logic       descriptor_clk;
    logic       iterations_done_clk;
    logic       result_clk;

    // LOAD
    // A load takes the lowest free slot. Its first word is written with that choice.
    assign free_slot = slot_busy[0];
    assign load_slot = load_first ? free_slot : slot;
    assign last_word = load_valid & (load_first | loading) & (load_col == 6'd47);
    assign start     = last_word;

    assign loading_next  = load_first | (loading & ~last_word);
    assign decoding_next = start | (decoding & ~finish);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            loading  <= 1'b0;
            decoding <= 1'b0;
        end else begin
            loading  <= loading_next & ~last_word;
            decoding <= decoding_next;
        end
    end

    madura_scan_clock_gate u_gate_descriptor (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .enable  (load_first),
        .gclk    (descriptor_clk)
    );

    always_ff @(posedge descriptor_clk or negedge rst_n) begin
        if (!rst_n) begin
            slot          <= 1'b0;
            result_desc   <= 6'd0;
            result_tag    <= 8'd0;
            result_copies <= 4'd0;
            max_iteration <= 4'd1;
            et_enable     <= 1'b0;
        end else begin
            slot          <= free_slot;
            result_desc   <= load_desc;
            result_tag    <= load_tag;
            result_copies <= load_copies;
            max_iteration <= (cfg_max_iter == 4'd0) ? 4'd1 : cfg_max_iter;
            et_enable     <= cfg_et_enable;
        end
    end

    // SLOTS
    // A slot is held from its load until a failed result or until the output has read it.
    assign slot_claim     = load_first ? (2'b01 << free_slot) : 2'b00;
    assign slot_release   = ((finish && !result_ok) ? (2'b01 << slot) : 2'b00)
                          | (slot_read_done ? (2'b01 << slot_read_slot) : 2'b00);
    assign slot_busy_next = (slot_busy & ~slot_release) | slot_claim;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_busy  <= 2'b00;
            load_ready <= 1'b0;
        end else begin
            slot_busy  <= slot_busy_next;
            load_ready <= ~loading_next & ~decoding_next & ~&slot_busy_next;
        end
    end

    assign busy = decoding;

    // ITERATION DECISION
    assign iteration_current = iterations_done + 4'd1;
    assign stop              = iteration_end & ((iteration_current == max_iteration) | (et_enable & pass));

    always_comb begin
        iterations_done_load = 1'b0;
        iterations_done_next = iteration_current;
        if (start) begin
            iterations_done_load = 1'b1;
            iterations_done_next = 4'd0;
        end else if (iteration_end) begin
            iterations_done_load = 1'b1;
        end
    end

    madura_scan_clock_gate u_gate_iterations_done (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .enable  (iterations_done_load),
        .gclk    (iterations_done_clk)
    );

    always_ff @(posedge iterations_done_clk or negedge rst_n) begin
        if (!rst_n) begin
            iterations_done <= 4'd0;
        end else begin
            iterations_done <= iterations_done_next;
        end
    end

    // RESULT
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            result_valid <= 1'b0;
        end else begin
            result_valid <= stop;
        end
    end

    madura_scan_clock_gate u_gate_result (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .enable  (stop),
        .gclk    (result_clk)
    );

    always_ff @(posedge result_clk or negedge rst_n) begin
        if (!rst_n) begin
            result_ok    <= 1'b0;
            result_iters <= 4'd0;
        end else begin
            result_ok    <= pass;
            result_iters <= iteration_current;
        end
    end

    assign finish      = result_valid;
    assign result_slot = slot;

    // CHECKS
    always_ff @(posedge clk) begin
        if (rst_n && !test_mode) begin
            assert (!load_first || (load_valid && !loading && !decoding && !(&slot_busy)));
            assert (!load_valid || load_first || loading);
            assert (!iteration_end || decoding);
        end
    end

endmodule
