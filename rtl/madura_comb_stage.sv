// Double-buffered window staging: one shift chain per lane, read out one codeword at a time.
module madura_comb_stage (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic [3:0]  depth_field,
    input  logic        clear,
    input  logic        fill_take,
    input  logic [3:0]  fill_lane,
    input  logic        fill_window_end,
    input  logic [3:0]  fill_llr,
    output logic        fill_ready,
    output logic        stage_valid,
    output logic [63:0] stage_data,
    input  logic        stage_pop
);

    // BUFFER STATE
    logic [1:0] full;
    logic       fill_buffer;
    logic       flush_buffer;
    logic [3:0] shift_count;
    logic [3:0] pop_count;
    logic [3:0] align_shifts;
    logic       aligning;
    logic       popping;
    logic       flush_done;

    // Codeword c of the window sits at chain position D - 1 - c after the
    // fill. Shifting 16 - D more times brings codeword 0 to position 15,
    // where every read is taken.
    assign align_shifts = 4'd15 - depth_field;
    assign aligning     = full[flush_buffer] && (shift_count != align_shifts);
    assign stage_valid  = full[flush_buffer] && (shift_count == align_shifts);
    assign popping      = stage_valid && stage_pop;
    assign flush_done   = popping && (pop_count == depth_field);
    assign fill_ready   = !full[fill_buffer];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            full         <= '0;
            fill_buffer  <= 1'b0;
            flush_buffer <= 1'b0;
        end else if (clear) begin
            full         <= '0;
            fill_buffer  <= 1'b0;
            flush_buffer <= 1'b0;
        end else begin
            if (fill_take && fill_window_end) begin
                full[fill_buffer] <= 1'b1;
                fill_buffer       <= !fill_buffer;
            end
            if (flush_done) begin
                full[flush_buffer] <= 1'b0;
                flush_buffer       <= !flush_buffer;
            end
        end
    end

    // SHIFT AND POP COUNTERS
    logic       shift_count_load;
    logic [3:0] shift_count_next;
    logic       shift_count_clk;
    logic       pop_count_load;
    logic [3:0] pop_count_next;
    logic       pop_count_clk;

    always_comb begin
        shift_count_load = 1'b0;
        shift_count_next = '0;
        if (clear) begin
            shift_count_load = 1'b1;
        end else begin
            if (aligning) begin
                shift_count_load = 1'b1;
                shift_count_next = shift_count + 4'd1;
            end
            if (flush_done) begin
                shift_count_load = 1'b1;
                shift_count_next = '0;
            end
        end
    end

    always_comb begin
        pop_count_load = 1'b0;
        pop_count_next = '0;
        if (clear) begin
            pop_count_load = 1'b1;
        end else if (flush_done) begin
            pop_count_load = 1'b1;
        end else if (popping) begin
            pop_count_load = 1'b1;
            pop_count_next = pop_count + 4'd1;
        end
    end

    madura_scan_clock_gate u_gate_shift_count (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .enable  (shift_count_load),
        .gclk    (shift_count_clk)
    );

    madura_scan_clock_gate u_gate_pop_count (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .enable  (pop_count_load),
        .gclk    (pop_count_clk)
    );

    always_ff @(posedge shift_count_clk or negedge rst_n) begin
        if (!rst_n) begin
            shift_count <= '0;
        end else begin
            shift_count <= shift_count_next;
        end
    end

    always_ff @(posedge pop_count_clk or negedge rst_n) begin
        if (!rst_n) begin
            pop_count <= '0;
        end else begin
            pop_count <= pop_count_next;
        end
    end

    // LANE CHAINS
    logic [15:0][3:0] chain [2][16];
    logic [1:0]       flush_shift;

    always_comb begin
        for (int b = 0; b < 2; b++) begin
            flush_shift[b] = (flush_buffer == b[0]) && (aligning || popping);
        end
    end

    // Chain k holds lane k % 16 of buffer k / 16.
    for (genvar k = 0; k < 32; k++) begin : g_chain
        localparam int BUFFER = k / 16;
        localparam int LANE   = k % 16;

        logic             chain_load;
        logic [15:0][3:0] chain_next;
        logic             chain_clk;

        always_comb begin
            chain_load = flush_shift[BUFFER] || (fill_take && (fill_buffer == 1'(BUFFER)) && (fill_lane == 4'(LANE)));
            chain_next = {chain[BUFFER][LANE][14:0], fill_llr};
        end

        madura_scan_clock_gate u_gate (
            .clk     (clk),
            .rst_n   (rst_n),
            .scan_en (scan_en),
            .enable  (chain_load),
            .gclk    (chain_clk)
        );

        always_ff @(posedge chain_clk or negedge rst_n) begin
            if (!rst_n) begin
                chain[BUFFER][LANE] <= '0;
            end else begin
                chain[BUFFER][LANE] <= chain_next;
            end
        end
    end

    // READ WORD
    always_comb begin
        for (int lane = 0; lane < 16; lane++) begin
            stage_data[4*lane +: 4] = chain[flush_buffer][lane][15];
        end
    end

endmodule
