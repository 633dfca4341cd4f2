// Receive unit: sample capture, fade erasure, fade histogram and RXBUF writes.
module madura_rx (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         reset_pin,      // rx_rst_n before its synchronizer
    input  logic [2:0]   rx_sample,
    input  logic         rx_sof,
    input  logic [3:0]   cfg_fade_min,
    output logic         ram_wr_en,
    output logic [8:0]   ram_wr_addr,
    output logic [31:0]  ram_wr_data,
    output logic [9:0]   wr_ptr_gray,
    output logic [255:0] hist,
    input  logic         hist_clear
);

    localparam int DEPTH = 16;

    logic [2:0]  sample_captured;
    logic        sof_captured;
    logic        captured_valid;
    logic [2:0]  sample_staged;
    logic        sof_staged;
    logic        staged_valid;

    logic        sample_weak;
    logic [15:0] run_length;
    logic        run_full;
    logic        in_fade;
    logic        fade_reached;
    logic        fade_start;
    logic        erase_new;
    logic        fade_end;

    logic [2:0]  line_sample [DEPTH];
    logic [DEPTH-1:0] line_sof;
    logic [DEPTH-1:0] line_erase;
    logic [4:0]  fill;
    logic        line_valid;

    logic [3:0]  llr_out;
    logic [2:0]  position;
    logic [9:0]  wr_ptr;

    logic        hist_bump;
    logic [3:0]  hist_bin;
    logic [3:0]  run_bin;
    logic [15:0] bin_counts [16];
    logic [15:0] bin_selected;
    logic [15:0] bin_incremented;

    logic        run_length_load;
    logic [15:0] run_length_next;
    logic        run_length_clk;
    logic        fill_load;
    logic        fill_clk;
    logic [6:0]  nibble_load;
    logic        sof_load;
    logic [3:0]  sof_next;
    logic        sof_clk;
    logic        wr_ptr_load;
    logic        wr_ptr_clk;
    logic [15:0] bin_load;
    logic [15:0] bin_next [16];

    // CAPTURE
    // The capture and staging registers are reset by the pin itself, so that
    // the sample of the first cycle after rx_rst_n is kept while the
    // synchronizer still holds the rest of the unit for two cycles. The four
    // capture registers are placed at the west pins.
    always_ff @(posedge clk or negedge reset_pin) begin
        if (!reset_pin) begin
            sample_captured <= 3'd0;
            sof_captured    <= 1'b0;
            captured_valid  <= 1'b0;
            sample_staged   <= 3'd0;
            sof_staged      <= 1'b0;
            staged_valid    <= 1'b0;
        end else begin
            sample_captured <= rx_sample;
            sof_captured    <= rx_sof;
            captured_valid  <= 1'b1;
            sample_staged   <= sample_captured;
            sof_staged      <= sof_captured;
            staged_valid    <= captured_valid;
        end
    end

    // FADE DETECTION
    assign sample_weak  = (sample_staged == 3'b111) | (sample_staged == 3'b000);
    assign run_full     = &run_length;
    assign fade_reached = run_length >= 16'(cfg_fade_min - 4'd1);
    assign fade_start   = staged_valid & sample_weak & ~in_fade & fade_reached;
    assign erase_new    = sample_weak & (in_fade | fade_reached);
    assign fade_end     = staged_valid & ~sample_weak & in_fade;

    always_comb begin
        run_length_load = 1'b0;
        run_length_next = run_length + 16'd1;
        if (staged_valid) begin
            if (!sample_weak) begin
                run_length_load = 1'b1;
                run_length_next = 16'd0;
            end else if (!run_full) begin
                run_length_load = 1'b1;
            end
        end
    end

    madura_scan_clock_gate u_gate_run_length (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .enable  (run_length_load),
        .gclk    (run_length_clk)
    );

    always_ff @(posedge run_length_clk or negedge rst_n) begin
        if (!rst_n) begin
            run_length <= 16'd0;
        end else begin
            run_length <= run_length_next;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_fade <= 1'b0;
        end else if (staged_valid) begin
            in_fade <= erase_new;
        end
    end

    // DELAY LINE
    // When a run becomes a fade, the weak samples before it that are still
    // in the line are marked too. A run reaches fade_min at most 14 samples
    // after its start, so 16 stages always hold all of them.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int stage = 0; stage < DEPTH; stage++) begin
                line_sample[stage] <= 3'd0;
                line_sof[stage]    <= 1'b0;
                line_erase[stage]  <= 1'b0;
            end
        end else begin
            line_sample[0] <= sample_staged;
            line_sof[0]    <= sof_staged;
            line_erase[0]  <= staged_valid & erase_new;
            for (int stage = 1; stage < DEPTH; stage++) begin
                line_sample[stage] <= line_sample[stage-1];
                line_sof[stage]    <= line_sof[stage-1];
                line_erase[stage]  <= line_erase[stage-1] | (fade_start & (run_length >= 16'(stage)));
            end
        end
    end

    // The line is valid once the first captured sample reaches its end.
    assign fill_load = staged_valid & ~line_valid;

    madura_scan_clock_gate u_gate_fill (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .enable  (fill_load),
        .gclk    (fill_clk)
    );

    always_ff @(posedge fill_clk or negedge rst_n) begin
        if (!rst_n) begin
            fill <= 5'd0;
        end else begin
            fill <= fill + 5'd1;
        end
    end

    assign line_valid = fill[4];

    // PACKING
    assign llr_out = line_erase[DEPTH-1] ? 4'd0 : {line_sample[DEPTH-1], 1'b1};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            position  <= 3'd0;
            ram_wr_en <= 1'b0;
        end else begin
            ram_wr_en <= line_valid & (position == 3'd6);
            if (line_valid) begin
                position <= (position == 3'd6) ? 3'd0 : position + 3'd1;
            end
        end
    end

    // Each nibble has a decoded write of its own, because a variable
    // part-select on the left becomes a shift by a negative offset in the
    // mutant netlist, which Verilator reads as zero.
    for (genvar slot = 0; slot < 7; slot++) begin : g_nibble
        logic nibble_clk;

        assign nibble_load[slot] = line_valid & (position == 3'(slot));

        madura_scan_clock_gate u_gate (
            .clk     (clk),
            .rst_n   (rst_n),
            .scan_en (scan_en),
            .enable  (nibble_load[slot]),
            .gclk    (nibble_clk)
        );

        always_ff @(posedge nibble_clk or negedge rst_n) begin
            if (!rst_n) begin
                ram_wr_data[4*slot +: 4] <= 4'd0;
            end else begin
                ram_wr_data[4*slot +: 4] <= llr_out;
            end
        end
    end

    // Frame start marker
    always_comb begin
        sof_load = 1'b0;
        sof_next = {1'b1, position};
        if (line_valid) begin
            if (position == 3'd0) begin
                sof_load = 1'b1;
                sof_next = {line_sof[DEPTH-1], 3'd0};
            end else if (line_sof[DEPTH-1]) begin
                sof_load = 1'b1;
            end
        end
    end

    madura_scan_clock_gate u_gate_sof (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .enable  (sof_load),
        .gclk    (sof_clk)
    );

    always_ff @(posedge sof_clk or negedge rst_n) begin
        if (!rst_n) begin
            ram_wr_data[31:28] <= 4'd0;
        end else begin
            ram_wr_data[31:28] <= sof_next;
        end
    end

    // WRITE POINTER
    // The pointer advances at the clock edge that writes the word, and its
    // Gray code follows one cycle later, so the reader never sees a word
    // before the macro holds it.
    assign wr_ptr_load = ram_wr_en;

    madura_scan_clock_gate u_gate_wr_ptr (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .enable  (wr_ptr_load),
        .gclk    (wr_ptr_clk)
    );

    always_ff @(posedge wr_ptr_clk or negedge rst_n) begin
        if (!rst_n) begin
            wr_ptr <= 10'd0;
        end else begin
            wr_ptr <= wr_ptr + 10'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wr_ptr_gray <= 10'd0;
        end else begin
            wr_ptr_gray <= wr_ptr ^ (wr_ptr >> 1);
        end
    end

    assign ram_wr_addr = wr_ptr[8:0];

    // HISTOGRAM
    always_comb begin
        run_bin = 4'd0;
        for (int bit_index = 1; bit_index < 16; bit_index++) begin
            if (run_length[bit_index]) begin
                run_bin = 4'(bit_index);
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hist_bump <= 1'b0;
            hist_bin  <= 4'd0;
        end else begin
            hist_bump <= fade_end;
            hist_bin  <= run_bin;
        end
    end

    assign bin_selected    = bin_counts[hist_bin];
    assign bin_incremented = (&bin_selected) ? bin_selected : bin_selected + 16'd1;

    // A clear keeps an event of the same cycle, so that a snapshot with
    // clear loses no fade.
    always_comb begin
        for (int bin = 0; bin < 16; bin++) begin
            bin_load[bin] = 1'b0;
            bin_next[bin] = bin_incremented;
            if (hist_clear) begin
                bin_load[bin] = 1'b1;
                bin_next[bin] = (hist_bump && hist_bin == 4'(bin)) ? 16'd1 : 16'd0;
            end else if (hist_bump && hist_bin == 4'(bin)) begin
                bin_load[bin] = 1'b1;
            end
        end
    end

    for (genvar bin = 0; bin < 16; bin++) begin : g_bin
        logic bin_clk;

        madura_scan_clock_gate u_gate (
            .clk     (clk),
            .rst_n   (rst_n),
            .scan_en (scan_en),
            .enable  (bin_load[bin]),
            .gclk    (bin_clk)
        );

        always_ff @(posedge bin_clk or negedge rst_n) begin
            if (!rst_n) begin
                bin_counts[bin] <= 16'd0;
            end else begin
                bin_counts[bin] <= bin_next[bin];
            end
        end
    end

    always_comb begin
        for (int bin = 0; bin < 16; bin++) begin
            hist[16*bin +: 16] = bin_counts[bin];
        end
    end

endmodule
