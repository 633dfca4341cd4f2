// Clock roots, test clock selection and reset synchronizers.
module madura_clk (
    input  logic dec_clk,
    input  logic rx_clk,
    input  logic hclk,
    input  logic scan_clk,
    input  logic test_mode,
    input  logic scan_en,
    input  logic occ_trig_dec,
    input  logic occ_trig_rx,
    input  logic dec_rst_n,
    input  logic rx_rst_n,
    input  logic hresetn,
    output logic dec_clk_root,
    output logic rx_clk_root,
    output logic hclk_root,
    output logic dec_rst_n_sync,
    output logic rx_rst_n_sync,
    output logic hresetn_sync,
    output logic rx_reset_flag_dec
);

    logic rx_running_dec;

    // CLOCK ROOTS
    madura_occ u_occ_dec (
        .func_clk  (dec_clk),
        .scan_clk  (scan_clk),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .trigger   (occ_trig_dec),
        .rst_n     (dec_rst_n),
        .clk_out   (dec_clk_root)
    );

    madura_occ u_occ_rx (
        .func_clk  (rx_clk),
        .scan_clk  (scan_clk),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .trigger   (occ_trig_rx),
        .rst_n     (rx_rst_n),
        .clk_out   (rx_clk_root)
    );

    madura_clock_mux u_hclk_mux (
        .clk0    (hclk),
        .clk1    (scan_clk),
        .select  (test_mode),
        .clk_out (hclk_root)
    );

    // RESET SYNCHRONIZERS
    madura_reset_sync u_dec_reset_sync (
        .clk       (dec_clk_root),
        .rst_n_in  (dec_rst_n),
        .test_mode (test_mode),
        .rst_n_out (dec_rst_n_sync)
    );

    madura_reset_sync u_rx_reset_sync (
        .clk       (rx_clk_root),
        .rst_n_in  (rx_rst_n),
        .test_mode (test_mode),
        .rst_n_out (rx_rst_n_sync)
    );

    madura_reset_sync u_hreset_sync (
        .clk       (hclk_root),
        .rst_n_in  (hresetn),
        .test_mode (test_mode),
        .rst_n_out (hresetn_sync)
    );

    // RX RESET FLAG
    // The receive reset pin is released into dec_clk here. Only rx_rst_n
    // clears these two flops, so a decoder reset alone leaves the flag low.
    madura_reset_sync u_rx_flag_sync (
        .clk       (dec_clk_root),
        .rst_n_in  (rx_rst_n),
        .test_mode (test_mode),
        .rst_n_out (rx_running_dec)
    );

    assign rx_reset_flag_dec = ~rx_running_dec;

endmodule
