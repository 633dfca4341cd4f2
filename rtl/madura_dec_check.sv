// Check-message unit: record prefetch, record register and record write-back.
module madura_dec_check #(
    parameter int LANES  = 16,
    parameter int HALVES = 1
) (
    input  logic                clk,
    input  logic                rst_n,
    input  logic                test_mode, // holds the assertions off in shift and capture
    input  logic                scan_en,

    input  logic                start,
    input  logic                finish,

    input  logic                prefetch,           // R stage of a layer's last read
    input  logic [3:0]          prefetch_layer,
    output logic [479:0]        records,            // lane r in bits 30r+29:30r, record bits 29:0

    input  logic                f_valid,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic                f_half,             // half-layers only
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [LANES*34-1:0] f_records,

    output logic                chk0_enable,
    output logic                chk0_write,
    output logic [5:0]          chk0_address,
    output logic                chk1_enable,
    output logic                chk1_write,
    output logic [5:0]          chk1_address,
    output logic [63:0]         chk_write_data,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [63:0]         chk0_read_data,     // bits 31:30 of each lane are zero
    input  logic [63:0]         chk1_read_data
    /* verilator lint_on UNUSEDSIGNAL */
);

    localparam int WORDS = LANES / 2;   // record words of one half-layer

    logic [3:0]  write_layer;
    logic        write_layer_load;
    logic [3:0]  write_layer_next;
    logic        write_layer_clk;
    logic        f_final_half;
    logic        write_active;
    logic [2:0]  write_word;
    logic [3:0]  write_layer_held;
    logic        write_layer_held_clk;
    logic [2:0]  write_word_in_layer;
    logic [5:0]  write_address;
    logic [63:0] write_word_data;
    logic        write_chk0;
    logic        write_chk1;

    logic        fetch_active;
    logic [2:0]  fetch_word;
    logic [3:0]  fetch_layer;
    logic        fetch_layer_load;
    logic        fetch_layer_clk;
    logic        reading;
    logic [3:0]  read_layer;
    logic [2:0]  read_word;
    logic [5:0]  read_address;
    logic        read_chk0;
    logic        read_chk1;

    logic        pins_valid;            // read at the macro pins
    logic [2:0]  pins_word;
    logic        pins_macro;
    logic        output_valid;          // read word on the macro output
    logic [2:0]  output_word;
    logic        output_macro;
    logic        data_valid;            // read word in the data register
    logic [2:0]  data_word;
    logic        data_macro;
    logic [59:0] chk0_data;             // both lanes of a word without their zero bits
    logic [59:0] chk1_data;

    function automatic logic [6:0] minimum_of(input logic [6:0] offset, input logic [1:0] low);
        return (offset == 7'd0) ? {5'd0, low} : offset + 7'd2;
    endfunction

    function automatic logic [31:0] record_of(input logic [33:0] final_record);
        return {2'b00, final_record[33:22], final_record[21:18],
                minimum_of(final_record[15:9], final_record[17:16]),
                minimum_of(final_record[6:0], final_record[8:7])};
    endfunction

    // WRITE-BACK AFTER F
    assign f_final_half = (32'(f_half) == HALVES - 1);

    always_comb begin
        write_layer_load = 1'b0;
        write_layer_next = (write_layer == 4'd11) ? 4'd0 : write_layer + 4'd1;
        if (start) begin
            write_layer_load = 1'b1;
            write_layer_next = 4'd0;
        end else if (f_valid && f_final_half) begin
            write_layer_load = 1'b1;
        end
    end

    madura_scan_clock_gate u_gate_write_layer (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .enable  (write_layer_load),
        .gclk    (write_layer_clk)
    );

    always_ff @(posedge write_layer_clk or negedge rst_n) begin
        if (!rst_n) begin
            write_layer <= 4'd0;
        end else begin
            write_layer <= write_layer_next;
        end
    end

    // The half tag shares this gate.
    madura_scan_clock_gate u_gate_write_layer_held (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .enable  (f_valid),
        .gclk    (write_layer_held_clk)
    );

    always_ff @(posedge write_layer_held_clk or negedge rst_n) begin
        if (!rst_n) begin
            write_layer_held <= 4'd0;
        end else begin
            write_layer_held <= write_layer;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_active <= 1'b0;
            write_word   <= 3'd0;
        end else if (f_valid) begin
            write_active <= 1'b1;
            write_word   <= 3'd0;
        end else if (write_active) begin
            write_word <= write_word + 3'd1;
            if (32'(write_word) == WORDS - 1) begin
                write_active <= 1'b0;
            end
        end
    end

    if (HALVES == 2) begin : g_half_words
        logic write_half;

        always_ff @(posedge write_layer_held_clk or negedge rst_n) begin
            if (!rst_n) begin
                write_half <= 1'b0;
            end else begin
                write_half <= f_half;
            end
        end

        assign write_word_in_layer = {write_half, write_word[1:0]};
    end else begin : g_full_words
        assign write_word_in_layer = write_word;
    end

    assign write_address   = {write_layer_held[3:1], write_word_in_layer};
    always_comb begin
        write_word_data = 64'd0;
        for (int word = 0; word < WORDS; word++) begin
            if (32'(write_word) == word) begin
                write_word_data = {record_of(f_records[68*word+34 +: 34]), record_of(f_records[68*word +: 34])};
            end
        end
    end
    assign write_chk0      = write_active & ~write_layer_held[0];
    assign write_chk1      = write_active & write_layer_held[0];

    // PREFETCH OF THE NEXT LAYER
    // There is one record register. The next layer's first word lands one cycle after the last S
    // stage of the current layer and its last word one cycle before the next layer's first S stage,
    // so a shorter layer loop needs a second register.
    assign fetch_layer_load = prefetch & ~finish;

    madura_scan_clock_gate u_gate_fetch_layer (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .enable  (fetch_layer_load),
        .gclk    (fetch_layer_clk)
    );

    always_ff @(posedge fetch_layer_clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_layer <= 4'd0;
        end else begin
            fetch_layer <= prefetch_layer;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_active <= 1'b0;
            fetch_word   <= 3'd0;
        end else if (finish) begin
            fetch_active <= 1'b0;
        end else if (prefetch) begin
            fetch_active <= 1'b1;
            fetch_word   <= 3'd1;
        end else if (fetch_active) begin
            fetch_word <= fetch_word + 3'd1;
            if (fetch_word == 3'd7) begin
                fetch_active <= 1'b0;
            end
        end
    end

    assign reading      = (prefetch | fetch_active) & ~finish;
    assign read_layer   = prefetch ? prefetch_layer : fetch_layer;
    assign read_word    = prefetch ? 3'd0 : fetch_word;
    assign read_address = {read_layer[3:1], read_word};
    assign read_chk0    = reading & ~read_layer[0];
    assign read_chk1    = reading & read_layer[0];

    // MACRO INPUTS
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            chk0_enable    <= 1'b0;
            chk0_write     <= 1'b0;
            chk0_address   <= 6'd0;
            chk1_enable    <= 1'b0;
            chk1_write     <= 1'b0;
            chk1_address   <= 6'd0;
            chk_write_data <= 64'd0;
        end else begin
            chk0_enable    <= write_chk0 | read_chk0;
            chk0_write     <= write_chk0;
            chk0_address   <= write_chk0 ? write_address : read_address;
            chk1_enable    <= write_chk1 | read_chk1;
            chk1_write     <= write_chk1;
            chk1_address   <= write_chk1 ? write_address : read_address;
            chk_write_data <= write_word_data;
        end
    end

    // RECORD REGISTER
    // Read data is registered at the macro pins and reaches the record one cycle later, three
    // cycles after the read was issued. Bits 31:30 of each lane are zero and are not kept.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            chk0_data      <= 60'd0;
            chk1_data      <= 60'd0;
            pins_valid     <= 1'b0;
            pins_word      <= 3'd0;
            pins_macro     <= 1'b0;
            output_valid   <= 1'b0;
            output_word    <= 3'd0;
            output_macro   <= 1'b0;
            data_valid     <= 1'b0;
            data_word      <= 3'd0;
            data_macro     <= 1'b0;
        end else begin
            chk0_data      <= {chk0_read_data[61:32], chk0_read_data[29:0]};
            chk1_data      <= {chk1_read_data[61:32], chk1_read_data[29:0]};
            pins_valid     <= reading;
            pins_word      <= read_word;
            pins_macro     <= read_layer[0];
            output_valid   <= pins_valid;
            output_word    <= pins_word;
            output_macro   <= pins_macro;
            data_valid     <= output_valid;
            data_word      <= output_word;
            data_macro     <= output_macro;
        end
    end

    // Each word holds the records of two lanes.
    for (genvar word = 0; word < 8; word++) begin : g_record
        logic        record_load;
        logic        record_clk;
        logic [59:0] record_word;

        assign record_load = data_valid && (32'(data_word) == word);

        madura_scan_clock_gate u_gate (
            .clk     (clk),
            .rst_n   (rst_n),
            .scan_en (scan_en),
            .enable  (record_load),
            .gclk    (record_clk)
        );

        always_ff @(posedge record_clk or negedge rst_n) begin
            if (!rst_n) begin
                record_word <= 60'd0;
            end else begin
                record_word <= data_macro ? chk1_data : chk0_data;
            end
        end

        assign records[60*word +: 60] = record_word;
    end

    // The schedule keeps the prefetch and the write-back on different macros.
    always_ff @(posedge clk) begin
        if (rst_n && !test_mode) begin
            assert (!(write_active && reading && (write_layer_held[0] == read_layer[0])));
        end
    end

endmodule
