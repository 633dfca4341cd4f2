// Decoder write-back: update order, inverse shift and the APP write register.
module madura_dec_writeback #(
    parameter int LANES  = 16,
    parameter int HALVES = 1
) (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               test_mode, // holds the assertions off in shift and capture
    input  logic               scan_en,

    input  logic               start,
    input  logic               slot,

    input  logic               f_valid,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic               f_half,              // half-layers only
    /* verilator lint_on UNUSEDSIGNAL */

    output logic [3:0]         u_position_next,
    output logic               u_half_next,

    input  logic [LANES*8-1:0] i_values,
    output logic               i_valid,
    output logic [5:0]         i_column,
    output logic               i_half,
    output logic               i_iteration_first,   // first write-back of an iteration

    input  logic               load_valid,
    input  logic               load_slot,
    input  logic [5:0]         load_col,
    input  logic [63:0]        load_data,

    output logic               write_enable,
    output logic [7:0]         write_address,
    output logic [127:0]       write_data,
    output logic [127:0]       write_mask,

    output logic               w_valid,
    output logic [5:0]         w_column,
    output logic               w_first,
    output logic               w_final_half,
    output logic               w_iteration_last     // last write-back of an iteration
);

    localparam logic [7:0] LAST_EDGE = 8'd132;

    logic [5:0]   column;
    logic [3:0]   shift;
    logic [3:0]   position;
    logic [3:0]   layer;
    logic         first_in_layer;
    logic         last_in_layer;

    logic         u_active;
    logic [3:0]   u_position;
    logic [7:0]   u_edge;
    logic [7:0]   u_base;              // first edge of the layer being updated
    logic         u_half;
    logic         u_final_half;
    logic         u_base_load;
    logic [7:0]   u_base_next;
    logic         u_base_clk;

    logic [3:0]   i_shift;
    logic         i_first;
    logic         i_iteration_last;
    logic [127:0] i_word;
    logic [127:0] i_rotated;

    logic [127:0] load_word;

    madura_dec_schedule u_schedule (
        .index          (u_edge),
        .column         (column),
        .shift          (shift),
        .position       (position),
        .layer          (layer),
        .first_in_layer (first_in_layer),
        .last_in_layer  (last_in_layer)
    );

    // U ORDER
    // Each F starts one pass over the layer's edges. With half-layers the F of the second half
    // arrives with the last update of the first, so it takes priority over the end of the pass.
    assign u_final_half = (32'(u_half) == HALVES - 1);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            u_active <= 1'b0;
        end else if (start) begin
            u_active <= 1'b0;
        end else if (f_valid) begin
            u_active <= 1'b1;
        end else if (last_in_layer) begin
            u_active <= 1'b0;
        end
    end

    assign u_position_next = f_valid ? 4'd0 : u_position + 4'd1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            u_edge     <= 8'd0;
            u_position <= 4'd0;
        end else begin
            u_edge     <= f_valid ? u_base : u_edge + 8'd1;
            u_position <= u_position_next;
        end
    end

    always_comb begin
        u_base_load = 1'b0;
        u_base_next = (u_edge == LAST_EDGE) ? 8'd0 : u_edge + 8'd1;
        if (start) begin
            u_base_load = 1'b1;
            u_base_next = 8'd0;
        end else if (u_active && last_in_layer && u_final_half) begin
            u_base_load = 1'b1;
        end
    end

    madura_scan_clock_gate u_gate_u_base (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .enable  (u_base_load),
        .gclk    (u_base_clk)
    );

    always_ff @(posedge u_base_clk or negedge rst_n) begin
        if (!rst_n) begin
            u_base <= 8'd0;
        end else begin
            u_base <= u_base_next;
        end
    end

    // I STAGE TAGS
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            i_valid           <= 1'b0;
            i_column          <= 6'd0;
            i_shift           <= 4'd0;
            i_first           <= 1'b0;
            i_iteration_first <= 1'b0;
            i_iteration_last  <= 1'b0;
        end else begin
            i_valid           <= u_active;
            i_column          <= column;
            i_shift           <= shift;
            i_first           <= first_in_layer;
            i_iteration_first <= (u_edge == 8'd0) & ~u_half;
            i_iteration_last  <= (u_edge == LAST_EDGE) & u_final_half;
        end
    end

    // I: INVERSE SHIFT
    madura_dec_shifter #(
        .INVERSE (1'b1)
    ) u_shift_inverse (
        .data_in  (i_word),
        .shift    (i_shift),
        .data_out (i_rotated)
    );

    // LOAD WORD: APP = 4 x LLR
    for (genvar lane = 0; lane < 16; lane++) begin : g_load
        assign load_word[8*lane +: 8] = {{2{load_data[4*lane+3]}}, load_data[4*lane +: 4], 2'b00};
    end

    // W REGISTER AT THE MACRO PINS
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_enable     <= 1'b0;
            write_address    <= 8'd0;
            write_data       <= 128'd0;
            w_valid          <= 1'b0;
            w_column         <= 6'd0;
            w_first          <= 1'b0;
            w_iteration_last <= 1'b0;
        end else begin
            write_enable     <= i_valid | load_valid;
            write_address    <= load_valid ? {1'b0, load_slot, load_col} : {1'b0, slot, i_column};
            write_data       <= load_valid ? load_word : i_rotated;
            w_valid          <= i_valid;
            w_column         <= i_column;
            w_first          <= i_first;
            w_iteration_last <= i_iteration_last;
        end
    end

    // HALF-LAYER LANES AND MASKS
    // A half-layer's eight values are placed in both halves of the shifted word, and the bit mask
    // keeps the eight APP lanes that belong to the half.
    if (HALVES == 2) begin : g_halves
        logic [127:0] mask_bits;

        assign u_half_next = f_valid ? f_half : u_half;

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                u_half       <= 1'b0;
                i_half       <= 1'b0;
                w_final_half <= 1'b0;
                write_mask   <= 128'd0;
            end else begin
                u_half       <= u_half_next;
                i_half       <= u_half;
                w_final_half <= i_half;
                write_mask   <= load_valid ? {128{1'b1}} : mask_bits;
            end
        end

        assign i_word = {i_values, i_values};

        // APP lane j holds shifted lane (j - s) mod 16.
        for (genvar lane = 0; lane < 16; lane++) begin : g_mask
            logic upper;
            assign upper                  = (4'(lane) - i_shift) >= 4'd8;
            assign mask_bits[8*lane +: 8] = {8{upper == i_half}};
        end
    end else begin : g_full
        assign u_half       = 1'b0;
        assign u_half_next  = 1'b0;
        assign i_half       = 1'b0;
        assign w_final_half = 1'b1;
        assign i_word       = i_values;
        assign write_mask   = {128{1'b1}};
    end

    // CHECKS
    always_ff @(posedge clk) begin
        if (rst_n && !test_mode) begin
            assert (!u_active || (position == u_position));
            assert (!(i_valid && load_valid));
            assert (!(u_active && u_final_half && f_valid && last_in_layer));
            assert ((u_edge != LAST_EDGE) || (layer == 4'd11));
        end
    end

endmodule
