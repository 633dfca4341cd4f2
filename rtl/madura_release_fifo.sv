// Sixteen-entry FIFO of release records waiting for the decoded stream.
module madura_release_fifo (
    input  logic        clk,
    input  logic        rst_n,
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

    assign full      = count[4];
    assign not_empty = count != 5'd0;
    assign accept    = push & (~full | pop);
    assign dropped   = push & full & ~pop;
    assign head      = entries[read_pointer];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int entry = 0; entry < 16; entry++) begin
                entries[entry] <= 18'd0;
            end
        end else if (accept) begin
            entries[write_pointer] <= push_record;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 4'd0;
            read_pointer  <= 4'd0;
            count         <= 5'd0;
        end else begin
            if (accept) begin
                write_pointer <= write_pointer + 4'd1;
            end
            if (pop) begin
                read_pointer <= read_pointer + 4'd1;
            end
            count <= count + 5'(accept) - 5'(pop);
        end
    end

endmodule
