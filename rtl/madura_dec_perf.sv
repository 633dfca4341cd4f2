// Iteration length measurement for the performance registers.
module madura_dec_perf (
    input  logic        clk,
    input  logic        rst_n,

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

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cycle_count <= 16'd0;
        end else if (busy) begin
            cycle_count <= cycle_count + 16'd1;
        end
    end

    // ITERATION STARTS
    // The next iteration's first read comes before the current one's last write-back, so two
    // start times are kept.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first_pending <= 1'b0;
            start_current <= 16'd0;
            start_next    <= 16'd0;
        end else if (start) begin
            first_pending <= 1'b1;
        end else begin
            if (iteration_start) begin
                first_pending <= 1'b0;
                if (first_pending) begin
                    start_current <= cycle_count;
                end else begin
                    start_next <= cycle_count;
                end
            end
            if (ended) begin
                start_current <= start_next;
            end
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
            perf_iter_valid  <= 1'b0;
            perf_iter_cycles <= 16'd0;
        end else begin
            perf_iter_valid <= ended;
            if (ended) begin
                perf_iter_cycles <= (ended_last ? cycle_count : start_next) - start_current;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst_n) begin
            assert (!(iteration_start && ended));
        end
    end

endmodule
