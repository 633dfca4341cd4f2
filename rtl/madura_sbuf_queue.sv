// Decode queue of descriptor indices, one entry for every descriptor.
module madura_sbuf_queue (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       test_mode, // holds the assertions off in shift and capture
    input  logic       scan_en,
    input  logic       push,
    input  logic [5:0] push_desc,
    input  logic       pop,
    output logic [5:0] head,
    output logic [5:0] count
);

    localparam int DEPTH = 34;

    logic [DEPTH-1:0][5:0] entries;
    logic [5:0]            write_index;
    logic [5:0]            read_index;

    function automatic logic [5:0] next_index(input logic [5:0] index);
        return (index == 6'(DEPTH - 1)) ? 6'd0 : index + 6'd1;
    endfunction

    // PROTOCOL CHECKS
    always_ff @(posedge clk) begin
        if (rst_n && !test_mode) begin
            assert (!(push && !pop && (count == 6'(DEPTH))));
            assert (!(pop && (count == 6'd0)));
        end
    end

    // ENTRIES
    logic [DEPTH-1:0] entries_load;
    logic [DEPTH-1:0] entries_clk;

    for (genvar k = 0; k < DEPTH; k++) begin : g_entries
        assign entries_load[k] = push && (write_index == 6'(k));

        madura_scan_clock_gate u_gate (
            .clk     (clk),
            .rst_n   (rst_n),
            .scan_en (scan_en),
            .enable  (entries_load[k]),
            .gclk    (entries_clk[k])
        );

        always_ff @(posedge entries_clk[k] or negedge rst_n) begin
            if (!rst_n) begin
                entries[k] <= '0;
            end else begin
                entries[k] <= push_desc;
            end
        end
    end

    // POINTERS
    logic write_index_clk;
    logic read_index_clk;

    madura_scan_clock_gate u_gate_write_index (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .enable  (push),
        .gclk    (write_index_clk)
    );

    always_ff @(posedge write_index_clk or negedge rst_n) begin
        if (!rst_n) begin
            write_index <= '0;
        end else begin
            write_index <= next_index(write_index);
        end
    end

    madura_scan_clock_gate u_gate_read_index (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .enable  (pop),
        .gclk    (read_index_clk)
    );

    always_ff @(posedge read_index_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_index <= '0;
        end else begin
            read_index <= next_index(read_index);
        end
    end

    // FILL COUNT
    logic       count_load;
    logic [5:0] count_next;
    logic       count_clk;

    always_comb begin
        count_load = 1'b0;
        count_next = count + 6'd1;
        if (push && !pop) begin
            count_load = 1'b1;
            count_next = count + 6'd1;
        end else if (pop && !push) begin
            count_load = 1'b1;
            count_next = count - 6'd1;
        end
    end

    madura_scan_clock_gate u_gate_count (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .enable  (count_load),
        .gclk    (count_clk)
    );

    always_ff @(posedge count_clk or negedge rst_n) begin
        if (!rst_n) begin
            count <= '0;
        end else begin
            count <= count_next;
        end
    end

    // HEAD
    always_comb begin
        head = '0;
        for (int k = 0; k < DEPTH; k++) begin
            if (read_index == 6'(k)) begin
                head = entries[k];
            end
        end
    end

endmodule
