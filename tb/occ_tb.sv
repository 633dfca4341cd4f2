// Structural testbench of both OCCs and the hclk test clock mux.
module occ_tb;

    timeunit 100fs;
    timeprecision 100fs;

    localparam longint DEC_HALF  = 43475;    // 8.695 ns period
    localparam longint RX_HALF   = 100000;   // 20 ns period
    localparam longint H_HALF    = 100000;   // 20 ns period
    localparam longint SCAN_HALF = 200000;   // 40 ns period
    localparam longint NS        = 10000;

    logic dec_clk = 1'b0;
    logic rx_clk = 1'b0;
    logic hclk = 1'b0;
    logic scan_clk = 1'b0;
    logic test_mode = 1'b0;
    logic scan_en = 1'b0;
    logic occ_trig_dec = 1'b0;
    logic occ_trig_rx = 1'b0;
    logic dec_rst_n = 1'b0;
    logic rx_rst_n = 1'b0;
    logic hresetn = 1'b0;

    logic dec_clk_root;
    logic rx_clk_root;
    logic hclk_root;
    logic dec_rst_n_sync;
    logic rx_rst_n_sync;
    logic hresetn_sync;
    logic rx_reset_flag_dec;

    int errors = 0;
    bit monitor_on = 1'b0;

    // CLOCKS
    always #DEC_HALF dec_clk = ~dec_clk;

    initial begin
        #(31 * NS);
        forever #RX_HALF rx_clk = ~rx_clk;
    end

    initial begin
        #(17 * NS);
        forever #H_HALF hclk = ~hclk;
    end

    // DUT
    madura_clk u_clk (
        .dec_clk           (dec_clk),
        .rx_clk            (rx_clk),
        .hclk              (hclk),
        .scan_clk          (scan_clk),
        .test_mode         (test_mode),
        .scan_en           (scan_en),
        .occ_trig_dec      (occ_trig_dec),
        .occ_trig_rx       (occ_trig_rx),
        .dec_rst_n         (dec_rst_n),
        .rx_rst_n          (rx_rst_n),
        .hresetn           (hresetn),
        .dec_clk_root      (dec_clk_root),
        .rx_clk_root       (rx_clk_root),
        .hclk_root         (hclk_root),
        .dec_rst_n_sync    (dec_rst_n_sync),
        .rx_rst_n_sync     (rx_rst_n_sync),
        .hresetn_sync      (hresetn_sync),
        .rx_reset_flag_dec (rx_reset_flag_dec)
    );

    // EDGE COUNTERS
    int dec_rises = 0;
    int rx_rises = 0;
    int h_rises = 0;
    int dec_func_rises = 0;
    int rx_func_rises = 0;
    int h_func_rises = 0;

    always @(posedge dec_clk) dec_func_rises++;
    always @(posedge rx_clk) rx_func_rises++;
    always @(posedge hclk) h_func_rises++;

    // PULSE WIDTHS
    // Every high and low phase of a root must last at least half of its
    // functional period, whichever clock is passing.
    longint dec_rise_time = 0;
    longint dec_fall_time = 0;
    longint dec_previous_rise = 0;
    longint rx_rise_time = 0;
    longint rx_fall_time = 0;
    longint rx_previous_rise = 0;
    longint h_rise_time = 0;
    longint h_fall_time = 0;

    always @(posedge dec_clk_root) begin
        if (monitor_on && $time - dec_fall_time < DEC_HALF) begin
            $display("ERROR %0t: dec_clk_root low for %0d fs", $time, 100 * ($time - dec_fall_time));
            errors++;
        end
        dec_previous_rise = dec_rise_time;
        dec_rise_time = $time;
        dec_rises++;
    end

    always @(negedge dec_clk_root) begin
        if (monitor_on && $time - dec_rise_time < DEC_HALF) begin
            $display("ERROR %0t: dec_clk_root high for %0d fs", $time, 100 * ($time - dec_rise_time));
            errors++;
        end
        dec_fall_time = $time;
    end

    always @(posedge rx_clk_root) begin
        if (monitor_on && $time - rx_fall_time < RX_HALF) begin
            $display("ERROR %0t: rx_clk_root low for %0d fs", $time, 100 * ($time - rx_fall_time));
            errors++;
        end
        rx_previous_rise = rx_rise_time;
        rx_rise_time = $time;
        rx_rises++;
    end

    always @(negedge rx_clk_root) begin
        if (monitor_on && $time - rx_rise_time < RX_HALF) begin
            $display("ERROR %0t: rx_clk_root high for %0d fs", $time, 100 * ($time - rx_rise_time));
            errors++;
        end
        rx_fall_time = $time;
    end

    always @(posedge hclk_root) begin
        if (monitor_on && $time - h_fall_time < H_HALF) begin
            $display("ERROR %0t: hclk_root low for %0d fs", $time, 100 * ($time - h_fall_time));
            errors++;
        end
        h_rise_time = $time;
        h_rises++;
    end

    always @(negedge hclk_root) begin
        if (monitor_on && $time - h_rise_time < H_HALF) begin
            $display("ERROR %0t: hclk_root high for %0d fs", $time, 100 * ($time - h_rise_time));
            errors++;
        end
        h_fall_time = $time;
    end

    // CHECKS
    task automatic expect_count(input string what, input int seen, input int wanted);
        if (seen != wanted) begin
            $display("ERROR %0t: %s: %0d rising edges, expected %0d", $time, what, seen, wanted);
            errors++;
        end
    endtask

    task automatic functional_window;
        int dec_start;
        int rx_start;
        int h_start;
        int dec_func_start;
        int rx_func_start;
        int h_func_start;
        dec_start = dec_rises;
        rx_start = rx_rises;
        h_start = h_rises;
        dec_func_start = dec_func_rises;
        rx_func_start = rx_func_rises;
        h_func_start = h_func_rises;
        #(1000 * NS);
        expect_count("functional dec_clk_root", dec_rises - dec_start, dec_func_rises - dec_func_start);
        expect_count("functional rx_clk_root", rx_rises - rx_start, rx_func_rises - rx_func_start);
        expect_count("functional hclk_root", h_rises - h_start, h_func_rises - h_func_start);
        if (dec_rises == dec_start || rx_rises == rx_start || h_rises == h_start) begin
            $display("ERROR %0t: a root is stopped in functional mode", $time);
            errors++;
        end
    endtask

    // Shift with scan_clk from low; a trigger in the middle must be ignored.
    task automatic shift(input int cycles, input bit stray_trigger);
        int dec_start;
        int rx_start;
        int h_start;
        dec_start = dec_rises;
        rx_start = rx_rises;
        h_start = h_rises;
        scan_en = 1'b1;
        #(100 * NS);
        for (int cycle = 0; cycle < cycles; cycle++) begin
            if (stray_trigger && cycle == cycles / 2) begin
                occ_trig_dec = 1'b1;
                occ_trig_rx = 1'b1;
            end
            if (stray_trigger && cycle == cycles / 2 + 4) begin
                occ_trig_dec = 1'b0;
                occ_trig_rx = 1'b0;
            end
            #SCAN_HALF scan_clk = 1'b1;
            #SCAN_HALF scan_clk = 1'b0;
        end
        #(100 * NS);
        expect_count("shift dec_clk_root", dec_rises - dec_start, cycles);
        expect_count("shift rx_clk_root", rx_rises - rx_start, cycles);
        expect_count("shift hclk_root", h_rises - h_start, cycles);
    endtask

    // One capture procedure: scan_en low, then the triggers of one OCC.
    task automatic capture(input bit fire_rx, input int triggers);
        int dec_start;
        int rx_start;
        int h_start;
        int dec_wanted;
        int rx_wanted;
        int seen;
        longint spacing;
        scan_en = 1'b0;
        #(200 * NS);
        dec_start = dec_rises;
        rx_start = rx_rises;
        h_start = h_rises;
        for (int trigger = 0; trigger < triggers; trigger++) begin
            seen = fire_rx ? rx_rises : dec_rises;
            if (fire_rx)
                occ_trig_rx = 1'b1;
            else
                occ_trig_dec = 1'b1;
            #(120 * NS);
            occ_trig_rx = 1'b0;
            occ_trig_dec = 1'b0;
            #(400 * NS);
            if (fire_rx) begin
                expect_count("capture rx_clk_root per trigger", rx_rises - seen, 2);
                spacing = rx_rise_time - rx_previous_rise;
                if (spacing != 2 * RX_HALF) begin
                    $display("ERROR %0t: rx capture pulses %0d fs apart", $time, 100 * spacing);
                    errors++;
                end
            end else begin
                expect_count("capture dec_clk_root per trigger", dec_rises - seen, 2);
                spacing = dec_rise_time - dec_previous_rise;
                if (spacing != 2 * DEC_HALF) begin
                    $display("ERROR %0t: dec capture pulses %0d fs apart", $time, 100 * spacing);
                    errors++;
                end
            end
        end
        dec_wanted = fire_rx ? 0 : 2 * triggers;
        rx_wanted = fire_rx ? 2 * triggers : 0;
        expect_count("capture dec_clk_root", dec_rises - dec_start, dec_wanted);
        expect_count("capture rx_clk_root", rx_rises - rx_start, rx_wanted);
        expect_count("capture hclk_root", h_rises - h_start, 0);
    endtask

    // SEQUENCE
    initial begin
        #(100 * NS);
        dec_rst_n = 1'b1;
        rx_rst_n = 1'b1;
        hresetn = 1'b1;
        #(100 * NS);
        monitor_on = 1'b1;

        functional_window();
        if (!dec_rst_n_sync || !rx_rst_n_sync || !hresetn_sync || rx_reset_flag_dec) begin
            $display("ERROR %0t: a domain is still in reset", $time);
            errors++;
        end

        // Enter test mode with scan_en low so that the gates close before
        // the muxes switch to scan_clk.
        test_mode = 1'b1;
        #(200 * NS);
        shift(12, 1'b0);

        capture(1'b0, 1);
        shift(12, 1'b0);
        capture(1'b1, 1);
        shift(12, 1'b1);
        capture(1'b0, 3);
        shift(20, 1'b0);
        capture(1'b1, 3);
        shift(20, 1'b0);
        capture(1'b0, 1);
        capture(1'b1, 1);
        shift(8, 1'b0);

        // Back to functional mode through a stopped scan_clk.
        scan_en = 1'b0;
        #(200 * NS);
        test_mode = 1'b0;
        #(200 * NS);
        functional_window();

        if (errors == 0)
            $display("BENCH PASS");
        else
            $fatal(1, "BENCH FAIL");
        $finish;
    end

    initial begin
        #(100000 * NS);
        $fatal(1, "BENCH FAIL");
    end

endmodule
