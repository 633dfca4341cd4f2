// Structural testbench of both OCCs and the hclk test clock mux.
module occ_tb;

    timeunit 100fs;
    timeprecision 100fs;

    localparam longint DEC_HALF  = 38460;    // 7.692 ns period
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
    bit capturing = 1'b0;
    int pulses_wanted = 2;                  // +occ_pulses=N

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
    // functional period, whichever clock is passing. The narrowest phases
    // seen in capture are kept for the figures.
    longint dec_rise_time = 0;
    longint dec_fall_time = 0;
    longint dec_previous_rise = 0;
    longint rx_rise_time = 0;
    longint rx_fall_time = 0;
    longint rx_previous_rise = 0;
    longint h_rise_time = 0;
    longint h_fall_time = 0;
    longint dec_narrowest_high = 0;
    longint dec_narrowest_low = 0;
    longint rx_narrowest_high = 0;
    longint rx_narrowest_low = 0;

    function automatic longint narrower(longint narrowest, longint width);
        return (narrowest == 0 || width < narrowest) ? width : narrowest;
    endfunction

    always @(posedge dec_clk_root) begin
        if (monitor_on && $time - dec_fall_time < DEC_HALF) begin
            $display("ERROR %0t: dec_clk_root low for %0d fs", $time, 100 * ($time - dec_fall_time));
            errors++;
        end
        if (capturing)
            dec_narrowest_low = narrower(dec_narrowest_low, $time - dec_fall_time);
        dec_previous_rise = dec_rise_time;
        dec_rise_time = $time;
        dec_rises++;
    end

    always @(negedge dec_clk_root) begin
        if (monitor_on && $time - dec_rise_time < DEC_HALF) begin
            $display("ERROR %0t: dec_clk_root high for %0d fs", $time, 100 * ($time - dec_rise_time));
            errors++;
        end
        if (capturing)
            dec_narrowest_high = narrower(dec_narrowest_high, $time - dec_rise_time);
        dec_fall_time = $time;
    end

    always @(posedge rx_clk_root) begin
        if (monitor_on && $time - rx_fall_time < RX_HALF) begin
            $display("ERROR %0t: rx_clk_root low for %0d fs", $time, 100 * ($time - rx_fall_time));
            errors++;
        end
        if (capturing)
            rx_narrowest_low = narrower(rx_narrowest_low, $time - rx_fall_time);
        rx_previous_rise = rx_rise_time;
        rx_rise_time = $time;
        rx_rises++;
    end

    always @(negedge rx_clk_root) begin
        if (monitor_on && $time - rx_rise_time < RX_HALF) begin
            $display("ERROR %0t: rx_clk_root high for %0d fs", $time, 100 * ($time - rx_rise_time));
            errors++;
        end
        if (capturing)
            rx_narrowest_high = narrower(rx_narrowest_high, $time - rx_rise_time);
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

    // RETURN TO SCAN_CLK
    // In shift each root must rise with every scan_clk edge, before
    // scan_clk falls again. The shifts after a capture are counted.
    bit after_capture = 1'b0;
    int dec_returns = 0;
    int dec_returned = 0;
    int rx_returns = 0;
    int rx_returned = 0;
    longint dec_largest_lag = 0;
    longint rx_largest_lag = 0;

    task automatic follow(input string what, input longint root_rise, input longint scan_rise,
                          inout int followed, inout longint largest_lag);
        if (root_rise < scan_rise) begin
            $display("ERROR %0t: %s missed the scan_clk edge at %0t", $time, what, scan_rise);
            errors++;
        end else begin
            followed++;
            if (root_rise - scan_rise > largest_lag)
                largest_lag = root_rise - scan_rise;
        end
    endtask

    // Shift with scan_clk from low; a trigger in the middle must be ignored.
    task automatic shift(input int cycles, input bit stray_trigger);
        int dec_start;
        int rx_start;
        int h_start;
        int dec_followed = 0;
        int rx_followed = 0;
        int h_followed = 0;
        longint dec_lag = 0;
        longint rx_lag = 0;
        longint h_lag = 0;
        longint scan_rise;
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
            scan_rise = $time;
            #SCAN_HALF scan_clk = 1'b0;
            follow("dec_clk_root", dec_rise_time, scan_rise, dec_followed, dec_lag);
            follow("rx_clk_root", rx_rise_time, scan_rise, rx_followed, rx_lag);
            follow("hclk_root", h_rise_time, scan_rise, h_followed, h_lag);
        end
        #(100 * NS);
        expect_count("shift dec_clk_root", dec_rises - dec_start, cycles);
        expect_count("shift rx_clk_root", rx_rises - rx_start, cycles);
        expect_count("shift hclk_root", h_rises - h_start, cycles);
        if (after_capture) begin
            $display("OCC return at %0.1f ns: dec_clk_root %0d and rx_clk_root %0d of %0d scan_clk edges, lag %0.4f and %0.4f ns",
                     real'($time) / NS, dec_followed, rx_followed, cycles, real'(dec_lag) / NS, real'(rx_lag) / NS);
            dec_returns++;
            rx_returns++;
            dec_returned += (dec_followed == cycles && dec_rises - dec_start == cycles);
            rx_returned += (rx_followed == cycles && rx_rises - rx_start == cycles);
            if (dec_lag > dec_largest_lag)
                dec_largest_lag = dec_lag;
            if (rx_lag > rx_largest_lag)
                rx_largest_lag = rx_lag;
        end
        after_capture = 1'b0;
    endtask

    // One capture procedure: scan_en low, then the triggers of one OCC.
    string dec_counts = "";
    string rx_counts = "";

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
        capturing = 1'b1;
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
                $display("OCC capture at %0.1f ns: rx_clk_root gave %0d pulses for the trigger", real'($time) / NS, rx_rises - seen);
                rx_counts = {rx_counts, $sformatf(" %0d", rx_rises - seen)};
                expect_count("capture rx_clk_root per trigger", rx_rises - seen, pulses_wanted);
                spacing = rx_rise_time - rx_previous_rise;
                if (spacing != 2 * RX_HALF) begin
                    $display("ERROR %0t: rx capture pulses %0d fs apart", $time, 100 * spacing);
                    errors++;
                end
            end else begin
                $display("OCC capture at %0.1f ns: dec_clk_root gave %0d pulses for the trigger", real'($time) / NS, dec_rises - seen);
                dec_counts = {dec_counts, $sformatf(" %0d", dec_rises - seen)};
                expect_count("capture dec_clk_root per trigger", dec_rises - seen, pulses_wanted);
                spacing = dec_rise_time - dec_previous_rise;
                if (spacing != 2 * DEC_HALF) begin
                    $display("ERROR %0t: dec capture pulses %0d fs apart", $time, 100 * spacing);
                    errors++;
                end
            end
        end
        capturing = 1'b0;
        after_capture = 1'b1;
        dec_wanted = fire_rx ? 0 : pulses_wanted * triggers;
        rx_wanted = fire_rx ? pulses_wanted * triggers : 0;
        expect_count("capture dec_clk_root", dec_rises - dec_start, dec_wanted);
        expect_count("capture rx_clk_root", rx_rises - rx_start, rx_wanted);
        expect_count("capture hclk_root", h_rises - h_start, 0);
    endtask

    // FIGURES
    task automatic occ_figures(input string name, input string counts, input longint high, input longint low,
                               input longint half, input int returned, input int returns, input longint lag);
        $display("OCC %s pulses per trigger:%s (expected %0d)", name, counts, pulses_wanted);
        $display("OCC %s narrowest capture pulse: high %0.4f ns, low %0.4f ns, half period %0.4f ns",
                 name, real'(high) / NS, real'(low) / NS, real'(half) / NS);
        $display("OCC %s return to scan_clk: %0d of %0d shifts after a capture passed every scan_clk edge, largest lag %0.4f ns",
                 name, returned, returns, real'(lag) / NS);
        if (high == 0 || low == 0) begin
            $display("ERROR %0t: %s gave no capture pulse to measure", $time, name);
            errors++;
        end
        if (returns == 0) begin
            $display("ERROR %0t: %s was never shifted after a capture", $time, name);
            errors++;
        end
    endtask

    // SEQUENCE
    initial begin
        void'($value$plusargs("occ_pulses=%d", pulses_wanted));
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

        occ_figures("dec_clk", dec_counts, dec_narrowest_high, dec_narrowest_low, DEC_HALF,
                    dec_returned, dec_returns, dec_largest_lag);
        occ_figures("rx_clk", rx_counts, rx_narrowest_high, rx_narrowest_low, RX_HALF,
                    rx_returned, rx_returns, rx_largest_lag);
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
