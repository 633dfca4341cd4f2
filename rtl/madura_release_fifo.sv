// Sixteen-entry FIFO of release records waiting for the decoded stream.
module madura_release_fifo (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        push,
    input  logic [17:0] push_record,   // reason, copies, iterations, tag
    input  logic        pop,
    output logic        not_empty,
    output logic [17:0] head,
    output logic        dropped
);

    logic [17:0] entries [16];
    logic [3:0]  write_pointer;
    logic [3:0]  read_pointer;
    logic [4:0]  count;
    logic        full;
    logic        accept;

    logic [15:0] entry_load;
    logic        write_pointer_load;
    logic        write_pointer_clk;
    logic        read_pointer_load;
    logic        read_pointer_clk;

    assign full      = count[4];
    assign not_empty = count != 5'd0;
    assign accept    = push & (~full | pop);
    assign dropped   = push & full & ~pop;
    assign head      = entries[read_pointer];

    // ENTRIES
    for (genvar entry = 0; entry < 16; entry++) begin : g_entry
        logic entry_clk;

        assign entry_load[entry] = accept & (write_pointer == 4'(entry));

        madura_scan_clock_gate u_gate (
            .clk     (clk),
            .rst_n   (rst_n),
            .scan_en (scan_en),
            .enable  (entry_load[entry]),
            .gclk    (entry_clk)
        );

        always_ff @(posedge entry_clk or negedge rst_n) begin
            if (!rst_n) begin
                entries[entry] <= 18'd0;
            end else begin
                entries[entry] <= push_record;
            end
        end
    end

    // POINTERS
    assign write_pointer_load = accept;
    assign read_pointer_load  = pop;

    madura_scan_clock_gate u_gate_write_pointer (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .enable  (write_pointer_load),
        .gclk    (write_pointer_clk)
    );

    always_ff @(posedge write_pointer_clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 4'd0;
        end else begin
            write_pointer <= write_pointer + 4'd1;
        end
    end

    madura_scan_clock_gate u_gate_read_pointer (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .enable  (read_pointer_load),
        .gclk    (read_pointer_clk)
    );

    always_ff @(posedge read_pointer_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pointer <= 4'd0;
        end else begin
            read_pointer <= read_pointer + 4'd1;
        end
    end

    // COUNT
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count <= 5'd0;
        end else begin
            count <= count + 5'(accept) - 5'(pop);
        end
    end

endmodule
