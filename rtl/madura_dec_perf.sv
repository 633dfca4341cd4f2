// Iteration length measurement for the performance registers.
module madura_dec_perf (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode, // holds the assertions off in shift and capture
    input  logic        scan_en,

    input  logic        busy,
    input  logic        start,
    input  logic        iteration_start,    // R stage of the first read of layer 0
    input  logic        iteration_end,      // W stage of the last write-back
    input  logic        stop,               // with iteration_end: the decode ends

    output logic        perf_iter_valid,
    output logic [15:0] perf_iter_cycles
);

    logic [15:0] cycle_count;
    logic        first_pending;
    logic [15:0] start_current;
    logic [15:0] start_next;
    logic        ended;
    logic        ended_last;

    logic        cycle_count_clk;
    logic        start_current_load;
    logic [15:0] start_current_next;
    logic        start_current_clk;
    logic        start_next_load;
    logic        start_next_clk;
    logic        length_clk;

    madura_scan_clock_gate u_gate_cycle_count (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .enable  (busy),
        .gclk    (cycle_count_clk)
    );

    always_ff @(posedge cycle_count_clk or negedge rst_n) begin
        if (!rst_n) begin
            cycle_count <= 16'd0;
        end else begin
            cycle_count <= cycle_count + 16'd1;
        end
    end

    // ITERATION STARTS
    // The next iteration's first read comes before the current one's last write-back, so two
    // start times are kept.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first_pending <= 1'b0;
        end else if (start) begin
            first_pending <= 1'b1;
        end else if (iteration_start) begin
            first_pending <= 1'b0;
        end
    end

    always_comb begin
        start_current_load = 1'b0;
        start_current_next = cycle_count;
        start_next_load    = 1'b0;
        if (!start) begin
            if (iteration_start) begin
                if (first_pending) begin
                    start_current_load = 1'b1;
                end else begin
                    start_next_load = 1'b1;
                end
            end
            if (ended) begin
                start_current_load = 1'b1;
                start_current_next = start_next;
            end
        end
    end

    madura_scan_clock_gate u_gate_start_current (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .enable  (start_current_load),
        .gclk    (start_current_clk)
    );

    madura_scan_clock_gate u_gate_start_next (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .enable  (start_next_load),
        .gclk    (start_next_clk)
    );

    always_ff @(posedge start_current_clk or negedge rst_n) begin
        if (!rst_n) begin
            start_current <= 16'd0;
        end else begin
            start_current <= start_current_next;
        end
    end

    always_ff @(posedge start_next_clk or negedge rst_n) begin
        if (!rst_n) begin
            start_next <= 16'd0;
        end else begin
            start_next <= cycle_count;
        end
    end

    // LENGTH
    // The length is taken in the cycle after the last write-back, which is where the last
    // iteration ends, so the figure follows one cycle after that.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ended      <= 1'b0;
            ended_last <= 1'b0;
        end else begin
            ended      <= iteration_end;
            ended_last <= stop;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            perf_iter_valid <= 1'b0;
        end else begin
            perf_iter_valid <= ended;
        end
    end

    madura_scan_clock_gate u_gate_length (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .enable  (ended),
        .gclk    (length_clk)
    );

    always_ff @(posedge length_clk or negedge rst_n) begin
        if (!rst_n) begin
            perf_iter_cycles <= 16'd0;
        end else begin
            perf_iter_cycles <= (ended_last ? cycle_count : start_next) - start_current;
        end
    end

    always_ff @(posedge clk) begin
        if (rst_n && !test_mode) begin
            assert (!(iteration_start && ended));
        end
    end

endmodule
