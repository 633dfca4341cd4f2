// Decode queue of descriptor indices, one entry for every descriptor.
module madura_sbuf_queue (
    input  logic       clk,
    input  logic       rst_n,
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

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entries     <= '0;
            write_index <= '0;
            read_index  <= '0;
            count       <= '0;
        end else begin
            assert (!(push && !pop && (count == 6'(DEPTH))));
            assert (!(pop && (count == 6'd0)));
            if (push) begin
                entries[write_index] <= push_desc;
                write_index          <= next_index(write_index);
            end
            if (pop) begin
                read_index <= next_index(read_index);
            end
            if (push && !pop) begin
                count <= count + 6'd1;
            end else if (pop && !push) begin
                count <= count - 6'd1;
            end
        end
    end

    always_comb begin
        head = '0;
        for (int k = 0; k < DEPTH; k++) begin
            if (read_index == 6'(k)) begin
                head = entries[k];
            end
        end
    end

endmodule
