// Four-state check that every control output of the top is known after reset from an unknown start.
module reset_x_tb;

    timeunit 1ns;
    timeprecision 1ps;

    localparam real DEC_PERIOD  = 7.692;
    localparam real RX_PERIOD   = 20.0;
    localparam real HCLK_PERIOD = 20.0;
    localparam int  RESET_CYCLES = 4;        // minimum reset length of every domain
    localparam int  RUN_CYCLES   = 400;      // dec_clk cycles checked after the resets end
    localparam real SKEW         = 1.0;      // inputs change this long after their clock edge

    logic dec_clk = 1'b0;
    logic rx_clk = 1'b0;
    logic hclk = 1'b0;
    logic dec_rst_n;
    logic rx_rst_n;
    logic hresetn;

    logic [2:0]   rx_sample = '0;
    logic         rx_sof = 1'b0;
    logic         out_ready = 1'b1;
    logic         req_ready = 1'b1;
    logic         ahb_hsel = 1'b0;
    logic [11:0]  ahb_haddr = '0;
    logic [1:0]   ahb_htrans = '0;
    logic         ahb_hwrite = 1'b0;
    logic [2:0]   ahb_hsize = 3'd2;
    logic [31:0]  ahb_hwdata = '0;
    logic         ahb_hready;
    logic [143:0] pt_in = '0;

    logic [31:0]  out_data;
    logic         out_valid;
    logic         out_last;
    logic [7:0]   req_tag;
    logic         req_valid;
    logic         ahb_hreadyout;
    logic [31:0]  ahb_hrdata;
    logic         ahb_hresp;
    logic [143:0] pt_out;
    logic [7:0]   scan_out;

    int errors = 0;
    int checks = 0;
    bit checking = 1'b0;

    // CLOCKS
    always #(DEC_PERIOD / 2) dec_clk = ~dec_clk;

    initial begin
        #3.1;
        forever #(RX_PERIOD / 2) rx_clk = ~rx_clk;
    end

    initial begin
        #5.3;
        forever #(HCLK_PERIOD / 2) hclk = ~hclk;
    end

    // DUT
    madura_ldec u_dut (
        .dec_clk       (dec_clk),
        .rx_clk        (rx_clk),
        .hclk          (hclk),
        .scan_clk      (1'b0),
        .dec_rst_n     (dec_rst_n),
        .rx_rst_n      (rx_rst_n),
        .hresetn       (hresetn),
        .rx_sample     (rx_sample),
        .rx_sof        (rx_sof),
        .out_data      (out_data),
        .out_valid     (out_valid),
        .out_last      (out_last),
        .out_ready     (out_ready),
        .req_tag       (req_tag),
        .req_valid     (req_valid),
        .req_ready     (req_ready),
        .ahb_hsel      (ahb_hsel),
        .ahb_haddr     (ahb_haddr),
        .ahb_htrans    (ahb_htrans),
        .ahb_hwrite    (ahb_hwrite),
        .ahb_hsize     (ahb_hsize),
        .ahb_hwdata    (ahb_hwdata),
        .ahb_hready    (ahb_hready),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hrdata    (ahb_hrdata),
        .ahb_hresp     (ahb_hresp),
        .pt_in         (pt_in),
        .pt_out        (pt_out),
        .test_mode     (1'b0),
        .scan_en       (1'b0),
        .scan_in       (8'h00),
        .scan_out      (scan_out),
        .occ_trig_dec  (1'b0),
        .occ_trig_rx   (1'b0)
    );

    // CHECKS
    task automatic expect_known(input string name, input logic value);
        checks++;
        if ($isunknown(value)) begin
            errors++;
            if (errors <= 20)
                $display("ERROR %0t: %s is %b", $time, name, value);
        end
    endtask

    always @(posedge dec_clk) begin
        if (checking) begin
            expect_known("out_valid", out_valid);
            expect_known("out_last", out_last);
            expect_known("req_valid", req_valid);
        end
    end

    always @(posedge hclk) begin
        if (checking) begin
            expect_known("ahb_hreadyout", ahb_hreadyout);
            expect_known("ahb_hresp", ahb_hresp);
        end
    end

    // STIMULUS
    // Samples are random, so the receive path hunts, decodes headers and
    // counts CRC failures while the outputs are watched.
    always @(posedge rx_clk) begin
        #SKEW;
        rx_sample <= 3'($urandom);
        rx_sof <= ($urandom % 97) == 0;
    end

    // One transfer at a time, as a single master with this slave alone.
    assign ahb_hready = ahb_hreadyout;

    task automatic ahb_transfer(input logic [11:0] address, input logic write, input logic [31:0] data);
        @(posedge hclk);
        #SKEW;
        ahb_hsel = 1'b1;
        ahb_haddr = address;
        ahb_htrans = 2'b10;
        ahb_hwrite = write;
        @(posedge hclk);
        #SKEW;
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
        ahb_hwdata = data;
        do
            @(posedge hclk);
        while (ahb_hreadyout !== 1'b1);
    endtask

    // SEQUENCE
    // The resets fall from unknown shortly after time 0, before any clock
    // edge and while every register is unknown, and the outputs are watched
    // from the end of the shortest legal reset.
    initial begin
        #0.5;
        dec_rst_n = 1'b0;
        rx_rst_n = 1'b0;
        hresetn = 1'b0;
        repeat (RESET_CYCLES) @(posedge rx_clk);
        repeat (RESET_CYCLES) @(posedge hclk);
        checking = 1'b1;
        #SKEW;
        hresetn = 1'b1;
        @(posedge rx_clk);
        #SKEW;
        rx_rst_n = 1'b1;
        @(posedge dec_clk);
        #SKEW;
        dec_rst_n = 1'b1;

        ahb_transfer(12'h000, 1'b0, 32'h0);
        ahb_transfer(12'h0F0, 1'b0, 32'h0);
        ahb_transfer(12'h004, 1'b1, 32'h0000_0003);
        ahb_transfer(12'h00C, 1'b1, 32'h0000_0001);
        repeat (RUN_CYCLES) @(posedge dec_clk);

        if (checks < RUN_CYCLES)
            $fatal(1, "BENCH FAIL: only %0d checks ran", checks);
        if (errors == 0)
            $display("BENCH PASS: %0d checks of the control outputs, none unknown", checks);
        else
            $fatal(1, "BENCH FAIL: %0d of %0d checks found an unknown control output", errors, checks);
        $finish;
    end

endmodule
