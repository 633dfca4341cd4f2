// Block header decoder: sums the four header copies, captures the fields and checks the CRC.
module madura_comb_header (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         take,          // header sample accepted
    input  logic         start,         // with take: the sample carries rx_sof
    input  logic [3:0]   llr,
    output logic         last,          // the next sample ends the header
    output logic         crc_ok,        // with the last sample: remainder is zero
    output logic [3:0]   depth_field,
    output logic [127:0] tags,          // entry i in bits 8i+7:8i
    output logic [15:0]  first
);

    localparam int HEADER_BITS = 156;
    localparam int FIELD_BITS  = 144;
    localparam logic [7:0] POLYNOMIAL = 8'h07;

    // SAMPLE CLOCK
    // Shared by the position and the partial sums.
    logic sample_load;
    logic sample_clk;

    assign sample_load = take;

    madura_scan_clock_gate u_gate_sample (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .enable  (sample_load),
        .gclk    (sample_clk)
    );

    // POSITION
    logic [7:0] bit_count;
    logic [1:0] copy;
    logic [7:0] bit_now;
    logic [1:0] copy_now;
    logic [7:0] bit_count_next;
    logic [1:0] copy_next;

    assign bit_now  = start ? 8'd0 : bit_count;
    assign copy_now = start ? 2'd0 : copy;
    assign last     = (copy == 2'd3) && (bit_count == 8'(HEADER_BITS - 1));

    always_comb begin
        if (bit_now == 8'(HEADER_BITS - 1)) begin
            bit_count_next = '0;
            copy_next      = copy_now + 2'd1;
        end else begin
            bit_count_next = bit_now + 8'd1;
            copy_next      = copy_now;
        end
    end

    always_ff @(posedge sample_clk or negedge rst_n) begin
        if (!rst_n) begin
            bit_count <= '0;
            copy      <= '0;
        end else begin
            bit_count <= bit_count_next;
            copy      <= copy_next;
        end
    end

    // COPY ACCUMULATOR
    // Partial sums are kept saturated to -16..15. After two copies they are
    // exact, and a sum of three beyond that range has the sign of the final
    // sum whatever the fourth copy adds, so every header bit is decided
    // exactly.
    logic [HEADER_BITS-1:0][4:0] partial;
    logic [HEADER_BITS-1:0][4:0] partial_next;
    logic [5:0]                  sum;
    logic [4:0]                  saturated;
    logic                        header_bit;

    assign sum        = ((copy_now == 2'd0) ? 6'd0 : {partial[HEADER_BITS-1][4], partial[HEADER_BITS-1]}) + {{2{llr[3]}}, llr};
    assign header_bit = sum[5];

    always_comb begin
        if (sum[5] && !sum[4]) begin
            saturated = 5'b10000;
        end else if (!sum[5] && sum[4]) begin
            saturated = 5'b01111;
        end else begin
            saturated = sum[4:0];
        end
    end

    assign partial_next = {partial[HEADER_BITS-2:0], saturated};

    always_ff @(posedge sample_clk or negedge rst_n) begin
        if (!rst_n) begin
            partial <= '0;
        end else begin
            partial <= partial_next;
        end
    end

    // CRC AND FIELDS
    // The fields shift again only in the last copy of the next header, at
    // least 468 samples on, and the lifecycle control has read them by then.
    logic [7:0]            crc;
    logic [7:0]            crc_base;
    logic [7:0]            crc_next;
    logic                  feedback;
    logic [FIELD_BITS-1:0] fields;
    logic                  final_copy;

    assign final_copy = take && (copy_now == 2'd3);
    assign crc_base   = (bit_now == 8'd0) ? 8'd0 : crc;
    assign feedback   = crc_base[7] ^ header_bit;
    assign crc_next   = {crc_base[6:0], 1'b0} ^ (feedback ? POLYNOMIAL : 8'd0);
    assign crc_ok     = (crc_next == 8'd0);

    // FIELD CLOCKS
    logic                  crc_load;
    logic                  crc_clk;
    logic                  depth_field_load;
    logic [3:0]            depth_field_next;
    logic                  depth_field_clk;
    logic                  fields_load;
    logic [FIELD_BITS-1:0] fields_next;
    logic                  fields_clk;

    always_comb begin
        crc_load         = final_copy;
        depth_field_load = 1'b0;
        fields_load      = 1'b0;
        if (final_copy) begin
            if (bit_now < 8'd4) begin
                depth_field_load = 1'b1;
            end else if (bit_now < 8'(4 + FIELD_BITS)) begin
                fields_load = 1'b1;
            end
        end
    end

    assign depth_field_next = {depth_field[2:0], header_bit};
    assign fields_next      = {fields[FIELD_BITS-2:0], header_bit};

    madura_scan_clock_gate u_gate_crc (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .enable  (crc_load),
        .gclk    (crc_clk)
    );

    madura_scan_clock_gate u_gate_depth_field (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .enable  (depth_field_load),
        .gclk    (depth_field_clk)
    );

    madura_scan_clock_gate u_gate_fields (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .enable  (fields_load),
        .gclk    (fields_clk)
    );

    always_ff @(posedge crc_clk or negedge rst_n) begin
        if (!rst_n) begin
            crc <= '0;
        end else begin
            crc <= crc_next;
        end
    end

    always_ff @(posedge depth_field_clk or negedge rst_n) begin
        if (!rst_n) begin
            depth_field <= '0;
        end else begin
            depth_field <= depth_field_next;
        end
    end

    always_ff @(posedge fields_clk or negedge rst_n) begin
        if (!rst_n) begin
            fields <= '0;
        end else begin
            fields <= fields_next;
        end
    end

    // ENTRY UNPACKING
    // The first field bit sent ends in the top of the shift register.
    always_comb begin
        for (int i = 0; i < 16; i++) begin
            tags[8*i +: 8] = fields[FIELD_BITS-1-9*i -: 8];
            first[i]       = fields[FIELD_BITS-9-9*i];
        end
    end

endmodule
