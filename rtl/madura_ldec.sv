// Madura-LDEC receive decoder top level.
module madura_ldec (
    input  logic         dec_clk,
    input  logic         rx_clk,
    input  logic         hclk,
    input  logic         scan_clk,
    input  logic         dec_rst_n,
    input  logic         rx_rst_n,
    input  logic         hresetn,
    input  logic [2:0]   rx_sample,
    input  logic         rx_sof,
    output logic [31:0]  out_data,
    output logic         out_valid,
    output logic         out_last,
    input  logic         out_ready,
    output logic [7:0]   req_tag,
    output logic         req_valid,
    input  logic         req_ready,
    input  logic         ahb_hsel,
    input  logic [11:0]  ahb_haddr,
    input  logic [1:0]   ahb_htrans,
    input  logic         ahb_hwrite,
    input  logic [2:0]   ahb_hsize,
    input  logic [31:0]  ahb_hwdata,
    input  logic         ahb_hready,
    output logic         ahb_hreadyout,
    output logic [31:0]  ahb_hrdata,
    output logic         ahb_hresp,
    input  logic [143:0] pt_in,
    output logic [143:0] pt_out,
    input  logic         test_mode,
    input  logic         scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [7:0]   scan_in,         // connected when the chains are stitched
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [7:0]   scan_out,
    input  logic         occ_trig_dec,
    input  logic         occ_trig_rx
);

    localparam int LANES = 8;   // fixed by the first synthesis

    // CLOCKS AND RESETS
    logic dec_clk_root;
    logic rx_clk_root;
    logic hclk_root;
    logic dec_rst_n_sync;
    logic rx_rst_n_sync;
    logic hresetn_sync;
    logic rx_reset_flag_dec;

    // RECEIVE DOMAIN
    logic         rxbuf_wr_en;
    logic [8:0]   rxbuf_wr_addr;
    logic [31:0]  rxbuf_wr_data;
    logic [9:0]   wr_ptr_gray;
    logic [255:0] hist;
    logic [255:0] hist_held;
    logic         hist_clear;
    logic [3:0]   cfg_fade_min;

    // COMBINER TO SOFT BUFFER
    logic         rxbuf_rd_en;
    logic [8:0]   rxbuf_rd_addr;
    logic [31:0]  rxbuf_rd_data;
    logic         header_valid;
    logic [3:0]   header_depth;
    logic [127:0] header_tags;
    logic [15:0]  header_first;
    logic         block_abandon;
    logic         stage_valid;
    logic [63:0]  stage_data;
    logic         stage_pop;

    // SOFT BUFFER TO DECODER
    logic         load_ready;
    logic         load_valid;
    logic         load_first;
    logic [5:0]   load_col;
    logic [63:0]  load_data;
    logic [5:0]   load_desc;
    logic [7:0]   load_tag;
    logic [3:0]   load_copies;
    logic         result_valid;
    logic [5:0]   result_desc;
    logic         result_ok;
    logic [3:0]   result_iters;
    logic [7:0]   result_tag;
    logic [3:0]   result_copies;
    logic         result_slot;

    // DECODER TO OUTPUT
    logic         hd_req;
    logic         hd_slot;
    logic [5:0]   hd_col;
    logic         hd_grant;
    logic         hd_valid;
    logic [15:0]  hd_bits;
    logic         slot_read_done;
    logic         slot_read_slot;

    // SOFT BUFFER TO OUTPUT
    logic         rel_valid;
    logic [7:0]   rel_tag;
    logic [1:0]   rel_reason;
    logic [3:0]   rel_copies;
    logic [3:0]   rel_iters;
    logic         reqq_push;
    logic [7:0]   reqq_tag;

    // EVENTS AND STATE
    logic         ev_decoded;
    logic         ev_held;
    logic         ev_released;
    logic         ev_dropped;
    logic         ev_crc_error;
    logic         ev_req_dropped;
    logic         ev_abandoned;
    logic         ev_late_copy;
    logic         ev_rel_dropped;
    logic         perf_iter_valid;
    logic [15:0]  perf_iter_cycles;
    logic         perf_load_start;
    logic         perf_load_queued;
    logic [7:0]   held_count;
    logic [7:0]   queue_count;
    logic [3:0]   last_depth;

    // CONFIGURATION, APPLY AND SNAPSHOT
    logic [3:0]   cfg_max_iter;
    logic         cfg_et_enable;
    logic [3:0]   cfg_copy_limit;
    logic [7:0]   cfg_age_limit;
    logic         apply_req;
    logic         apply_ack_dec;
    logic         apply_ack_rx;
    logic [3:0]   apply_fade_min;
    logic [3:0]   apply_max_iter;
    logic         apply_et_enable;
    logic [3:0]   apply_copy_limit;
    logic [7:0]   apply_age_limit;
    logic         snapshot_req;
    logic         snapshot_clear;
    logic         snapshot_ack_dec;
    logic         snapshot_ack_rx;
    logic [175:0] snapshot_counters;
    logic [19:0]  snapshot_state;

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

    // RECEIVE
    madura_rx u_rx (
        .clk          (rx_clk_root),
        .rst_n        (rx_rst_n_sync),
        .scan_en      (scan_en),
        .reset_pin    (rx_rst_n),
        .rx_sample    (rx_sample),
        .rx_sof       (rx_sof),
        .cfg_fade_min (cfg_fade_min),
        .ram_wr_en    (rxbuf_wr_en),
        .ram_wr_addr  (rxbuf_wr_addr),
        .ram_wr_data  (rxbuf_wr_data),
        .wr_ptr_gray  (wr_ptr_gray),
        .hist         (hist),
        .hist_clear   (hist_clear)
    );

    madura_rx_handshake u_rx_handshake (
        .clk            (rx_clk_root),
        .rst_n          (rx_rst_n_sync),
        .scan_en        (scan_en),
        .apply_req      (apply_req),
        .apply_fade_min (apply_fade_min),
        .apply_ack      (apply_ack_rx),
        .snapshot_req   (snapshot_req),
        .snapshot_clear (snapshot_clear),
        .snapshot_ack   (snapshot_ack_rx),
        .hist           (hist),
        .hist_held      (hist_held),
        .hist_clear     (hist_clear),
        .cfg_fade_min   (cfg_fade_min)
    );

    madura_sram_2p_512x32 u_rxbuf (
        .wr_clk  (rx_clk_root),
        .wr_en   (rxbuf_wr_en),
        .wr_addr (rxbuf_wr_addr),
        .wr_data (rxbuf_wr_data),
        .rd_clk  (dec_clk_root),
        .rd_en   (rxbuf_rd_en),
        .rd_addr (rxbuf_rd_addr),
        .rd_data (rxbuf_rd_data)
    );

    // COMBINER AND SOFT BUFFER
    madura_comb u_comb (
        .clk               (dec_clk_root),
        .rst_n             (dec_rst_n_sync),
        .scan_en           (scan_en),
        .wr_ptr_gray       (wr_ptr_gray),
        .rx_reset_flag_dec (rx_reset_flag_dec),
        .rxbuf_rd_en       (rxbuf_rd_en),
        .rxbuf_rd_addr     (rxbuf_rd_addr),
        .rxbuf_rd_data     (rxbuf_rd_data),
        .header_valid      (header_valid),
        .header_depth      (header_depth),
        .header_tags       (header_tags),
        .header_first      (header_first),
        .block_abandon     (block_abandon),
        .stage_valid       (stage_valid),
        .stage_data        (stage_data),
        .stage_pop         (stage_pop),
        .ev_crc_error      (ev_crc_error),
        .ev_abandoned      (ev_abandoned)
    );

    madura_sbuf u_sbuf (
        .clk              (dec_clk_root),
        .rst_n            (dec_rst_n_sync),
        .test_mode        (test_mode),
        .scan_en          (scan_en),
        .cfg_copy_limit   (cfg_copy_limit),
        .cfg_age_limit    (cfg_age_limit),
        .header_valid     (header_valid),
        .header_depth     (header_depth),
        .header_tags      (header_tags),
        .header_first     (header_first),
        .header_failed    (ev_crc_error),
        .block_abandon    (block_abandon),
        .stage_valid      (stage_valid),
        .stage_data       (stage_data),
        .stage_pop        (stage_pop),
        .load_ready       (load_ready),
        .load_valid       (load_valid),
        .load_first       (load_first),
        .load_col         (load_col),
        .load_data        (load_data),
        .load_desc        (load_desc),
        .load_tag         (load_tag),
        .load_copies      (load_copies),
        .result_valid     (result_valid),
        .result_desc      (result_desc),
        .result_ok        (result_ok),
        .result_iters     (result_iters),
        .rel_valid        (rel_valid),
        .rel_tag          (rel_tag),
        .rel_reason       (rel_reason),
        .rel_copies       (rel_copies),
        .rel_iters        (rel_iters),
        .reqq_push        (reqq_push),
        .reqq_tag         (reqq_tag),
        .ev_decoded       (ev_decoded),
        .ev_held          (ev_held),
        .ev_released      (ev_released),
        .ev_dropped       (ev_dropped),
        .ev_late_copy     (ev_late_copy),
        .perf_load_start  (perf_load_start),
        .perf_load_queued (perf_load_queued),
        .held_count       (held_count),
        .queue_count      (queue_count),
        .last_depth       (last_depth)
    );

    // DECODER
    madura_dec #(
        .LANES (LANES)
    ) u_dec (
        .clk              (dec_clk_root),
        .rst_n            (dec_rst_n_sync),
        .test_mode        (test_mode),
        .scan_en          (scan_en),
        .cfg_max_iter     (cfg_max_iter),
        .cfg_et_enable    (cfg_et_enable),
        .load_ready       (load_ready),
        .load_valid       (load_valid),
        .load_first       (load_first),
        .load_col         (load_col),
        .load_data        (load_data),
        .load_desc        (load_desc),
        .load_tag         (load_tag),
        .load_copies      (load_copies),
        .result_valid     (result_valid),
        .result_desc      (result_desc),
        .result_ok        (result_ok),
        .result_iters     (result_iters),
        .result_tag       (result_tag),
        .result_copies    (result_copies),
        .result_slot      (result_slot),
        .hd_req           (hd_req),
        .hd_slot          (hd_slot),
        .hd_col           (hd_col),
        .hd_grant         (hd_grant),
        .hd_valid         (hd_valid),
        .hd_bits          (hd_bits),
        .slot_read_done   (slot_read_done),
        .slot_read_slot   (slot_read_slot),
        .perf_iter_valid  (perf_iter_valid),
        .perf_iter_cycles (perf_iter_cycles)
    );

    // OUTPUT
    madura_out u_out (
        .clk            (dec_clk_root),
        .rst_n          (dec_rst_n_sync),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .result_valid   (result_valid),
        .result_ok      (result_ok),
        .result_iters   (result_iters),
        .result_tag     (result_tag),
        .result_copies  (result_copies),
        .result_slot    (result_slot),
        .hd_req         (hd_req),
        .hd_slot        (hd_slot),
        .hd_col         (hd_col),
        .hd_grant       (hd_grant),
        .hd_valid       (hd_valid),
        .hd_bits        (hd_bits),
        .slot_read_done (slot_read_done),
        .slot_read_slot (slot_read_slot),
        .rel_valid      (rel_valid),
        .rel_tag        (rel_tag),
        .rel_reason     (rel_reason),
        .rel_copies     (rel_copies),
        .rel_iters      (rel_iters),
        .reqq_push      (reqq_push),
        .reqq_tag       (reqq_tag),
        .out_data       (out_data),
        .out_valid      (out_valid),
        .out_last       (out_last),
        .out_ready      (out_ready),
        .req_tag        (req_tag),
        .req_valid      (req_valid),
        .req_ready      (req_ready),
        .ev_req_dropped (ev_req_dropped),
        .ev_rel_dropped (ev_rel_dropped)
    );

    // COUNTERS AND DECODER-SIDE HANDSHAKES
    madura_stats u_stats (
        .clk               (dec_clk_root),
        .rst_n             (dec_rst_n_sync),
        .scan_en           (scan_en),
        .ev_decoded        (ev_decoded),
        .ev_held           (ev_held),
        .ev_released       (ev_released),
        .ev_dropped        (ev_dropped),
        .ev_crc_error      (ev_crc_error),
        .ev_req_dropped    (ev_req_dropped),
        .ev_abandoned      (ev_abandoned),
        .ev_late_copy      (ev_late_copy),
        .ev_rel_dropped    (ev_rel_dropped),
        .perf_iter_valid   (perf_iter_valid),
        .perf_iter_cycles  (perf_iter_cycles),
        .perf_load_start   (perf_load_start),
        .perf_load_queued  (perf_load_queued),
        .held_count        (held_count),
        .queue_count       (queue_count),
        .last_depth        (last_depth),
        .apply_req         (apply_req),
        .apply_max_iter    (apply_max_iter),
        .apply_et_enable   (apply_et_enable),
        .apply_copy_limit  (apply_copy_limit),
        .apply_age_limit   (apply_age_limit),
        .apply_ack         (apply_ack_dec),
        .cfg_max_iter      (cfg_max_iter),
        .cfg_et_enable     (cfg_et_enable),
        .cfg_copy_limit    (cfg_copy_limit),
        .cfg_age_limit     (cfg_age_limit),
        .snapshot_req      (snapshot_req),
        .snapshot_clear    (snapshot_clear),
        .snapshot_ack      (snapshot_ack_dec),
        .snapshot_counters (snapshot_counters),
        .snapshot_state    (snapshot_state)
    );

    // AHB REGISTERS AND PASS-THROUGH
    madura_regs u_regs (
        .clk               (hclk_root),
        .rst_n             (hresetn_sync),
        .scan_en           (scan_en),
        .ahb_hsel          (ahb_hsel),
        .ahb_haddr         (ahb_haddr),
        .ahb_htrans        (ahb_htrans),
        .ahb_hwrite        (ahb_hwrite),
        .ahb_hsize         (ahb_hsize),
        .ahb_hwdata        (ahb_hwdata),
        .ahb_hready        (ahb_hready),
        .ahb_hreadyout     (ahb_hreadyout),
        .ahb_hrdata        (ahb_hrdata),
        .ahb_hresp         (ahb_hresp),
        .apply_req         (apply_req),
        .apply_ack_dec     (apply_ack_dec),
        .apply_ack_rx      (apply_ack_rx),
        .apply_fade_min    (apply_fade_min),
        .apply_max_iter    (apply_max_iter),
        .apply_et_enable   (apply_et_enable),
        .apply_copy_limit  (apply_copy_limit),
        .apply_age_limit   (apply_age_limit),
        .snapshot_req      (snapshot_req),
        .snapshot_clear    (snapshot_clear),
        .snapshot_ack_dec  (snapshot_ack_dec),
        .snapshot_ack_rx   (snapshot_ack_rx),
        .snapshot_counters (snapshot_counters),
        .snapshot_state    (snapshot_state),
        .snapshot_hist     (hist_held)
    );

    madura_pt u_pt (
        .clk    (hclk_root),
        .rst_n  (hresetn_sync),
        .pt_in  (pt_in),
        .pt_out (pt_out)
    );

    // SCAN
    // The chains are stitched after placement, which drives scan_out.
    assign scan_out = 8'd0;

endmodule
