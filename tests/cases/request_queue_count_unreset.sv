// Request queue whose count is left out of the reset, so req_valid stays unknown.
module madura_request_queue (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       scan_en,
    input  logic       push,
    input  logic [7:0] push_tag,
    output logic       req_valid,
    output logic [7:0] req_tag,
    input  logic       req_ready,
    output logic       dropped
);

    logic [7:0] entries [8];
    logic [7:0] entry_load;
    logic [7:0] entry_next [8];
    logic [3:0] count;
    logic [3:0] count_next;
    logic       pop;
    logic       full;
    logic [3:0] shift_from;
    logic [3:0] write_index;

    assign pop     = req_valid & req_ready;
    assign full    = count[3];
    assign dropped = push & full & ~pop;
    assign req_tag = entries[0];

    // NEXT ENTRIES
    // A pop shifts the whole queue, a drop shifts everything behind the
    // entry on the port, and the new tag goes in behind the last entry.
    always_comb begin
        if (pop) begin
            shift_from = 4'd0;
        end else if (dropped) begin
            shift_from = 4'd1;
        end else begin
            shift_from = 4'd8;
        end
        write_index = dropped ? 4'd7 : count - 4'(pop);
        count_next  = count + 4'(push) - 4'(pop) - 4'(dropped);

        for (int entry = 0; entry < 8; entry++) begin
            entry_load[entry] = 1'b0;
            entry_next[entry] = push_tag;
            if (4'(entry) >= shift_from && entry < 7) begin
                entry_load[entry] = 1'b1;
                entry_next[entry] = entries[entry+1];
            end
            if (push && write_index == 4'(entry)) begin
                entry_load[entry] = 1'b1;
                entry_next[entry] = push_tag;
            end
        end
    end

    // ENTRIES
    for (genvar entry = 0; entry < 8; entry++) begin : g_entry
        logic entry_clk;

        madura_scan_clock_gate u_gate (
            .clk     (clk),
            .rst_n   (rst_n),
            .scan_en (scan_en),
            .enable  (entry_load[entry]),
            .gclk    (entry_clk)
        );

        always_ff @(posedge entry_clk or negedge rst_n) begin
            if (!rst_n) begin
                entries[entry] <= 8'd0;
            end else begin
                entries[entry] <= entry_next[entry];
            end
        end
    end

    // COUNT AND VALID
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            req_valid <= 1'b0;
        end else begin
            count     <= count_next;
            req_valid <= count_next != 4'd0;
        end
    end

endmodule
