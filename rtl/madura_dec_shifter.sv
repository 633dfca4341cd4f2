// Cyclic rotation of a 16-lane APP word by a circulant shift.
module madura_dec_shifter #(
    parameter bit INVERSE = 1'b0
) (
    input  logic [127:0] data_in,
    input  logic [3:0]   shift,
    output logic [127:0] data_out
);

    logic [127:0] level [5];

    assign level[0] = data_in;

    // ROTATION LEVELS
    // Forward: lane r takes lane (r + s) mod 16. Inverse: lane r goes to lane (r + s) mod 16.
    for (genvar stage = 0; stage < 4; stage++) begin : g_level
        localparam int WIDTH = 8 << stage;
        logic [127:0] rotated;

        if (INVERSE) begin : g_up
            assign rotated = {level[stage][127-WIDTH:0], level[stage][127:128-WIDTH]};
        end else begin : g_down
            assign rotated = {level[stage][WIDTH-1:0], level[stage][127:WIDTH]};
        end

        assign level[stage+1] = shift[stage] ? rotated : level[stage];
    end

    assign data_out = level[4];

endmodule
