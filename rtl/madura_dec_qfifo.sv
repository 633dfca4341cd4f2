// Q values of the layer in flight, held by half and position until their update.
module madura_dec_qfifo #(
    parameter int WIDTH  = 144,
    parameter int HALVES = 1
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,

    input  logic             write_enable,
    input  logic             write_half,
    input  logic [3:0]       write_position,
    input  logic [WIDTH-1:0] write_data,

    /* verilator lint_off UNUSEDSIGNAL */
    input  logic             read_half,          // half-layers only
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [3:0]       read_position,      // entry of the next cycle's update
    output logic [WIDTH-1:0] read_data
);

    localparam int POSITIONS = 12;

    logic [WIDTH-1:0] entries [HALVES][POSITIONS];
    logic [WIDTH-1:0] half_words [HALVES];
    logic [WIDTH-1:0] selected;

    for (genvar half = 0; half < HALVES; half++) begin : g_half
        for (genvar position = 0; position < POSITIONS; position++) begin : g_entry
            logic             entry_load;
            logic             entry_clk;
            logic [WIDTH-1:0] entry;

            assign entry_load = write_enable && (32'(write_half) == half) && (32'(write_position) == position);

            madura_scan_clock_gate u_gate (
                .clk     (clk),
                .rst_n   (rst_n),
                .scan_en (scan_en),
                .enable  (entry_load),
                .gclk    (entry_clk)
            );

            always_ff @(posedge entry_clk or negedge rst_n) begin
                if (!rst_n) begin
                    entry <= '0;
                end else begin
                    entry <= write_data;
                end
            end

            assign entries[half][position] = entry;
        end

        always_comb begin
            half_words[half] = '0;
            for (int position = 0; position < POSITIONS; position++) begin
                if (32'(read_position) == position) begin
                    half_words[half] = entries[half][position];
                end
            end
        end
    end

    if (HALVES == 2) begin : g_two_halves
        assign selected = read_half ? half_words[1] : half_words[0];
    end else begin : g_one_half
        assign selected = half_words[0];
    end

    // The entry is read a cycle ahead so that the update starts from a register.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_data <= '0;
        end else begin
            read_data <= selected;
        end
    end

endmodule
