// Soft buffer: two banks, their arbiter, the codeword lifecycle and the decoder load.
module madura_sbuf (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_mode, // holds the assertions off in shift and capture
    input  logic         scan_en,
    input  logic [3:0]   cfg_copy_limit,
    input  logic [7:0]   cfg_age_limit,
    input  logic         header_valid,
    input  logic [3:0]   header_depth,
    input  logic [127:0] header_tags,
    input  logic [15:0]  header_first,
    input  logic         header_failed,
    input  logic         block_abandon,
    input  logic         stage_valid,
    input  logic [63:0]  stage_data,
    output logic         stage_pop,
    input  logic         load_ready,
    output logic         load_valid,
    output logic         load_first,
    output logic [5:0]   load_col,
    output logic [63:0]  load_data,
    output logic [5:0]   load_desc,
    output logic [7:0]   load_tag,
    output logic [3:0]   load_copies,
    input  logic         result_valid,
    input  logic [5:0]   result_desc,
    input  logic         result_ok,
    input  logic [3:0]   result_iters,
    output logic         rel_valid,
    output logic [7:0]   rel_tag,
    output logic [1:0]   rel_reason,
    output logic [3:0]   rel_copies,
    output logic [3:0]   rel_iters,
    output logic         reqq_push,
    output logic [7:0]   reqq_tag,
    output logic         ev_decoded,
    output logic         ev_held,
    output logic         ev_released,
    output logic         ev_dropped,
    output logic         ev_late_copy,
    output logic         perf_load_start,
    output logic         perf_load_queued,
    output logic [7:0]   held_count,
    output logic [7:0]   queue_count,
    output logic [3:0]   last_depth
);

    // LIFECYCLE CONTROL
    logic                  rmw_request;
    logic                  rmw_request_bank;
    logic [8:0]            rmw_request_addr;
    logic                  rmw_combine;
    logic                  rmw_idle;
    logic                  queue_push;
    logic [5:0]            queue_push_desc;
    logic [33:0][7:0]      desc_tag;
    logic [33:0][3:0]      desc_copies;
    logic [33:0][5:0][6:0] desc_pages;

    madura_sbuf_control u_control (
        .clk             (clk),
        .rst_n           (rst_n),
        .test_mode       (test_mode),
        .scan_en         (scan_en),
        .cfg_copy_limit  (cfg_copy_limit),
        .cfg_age_limit   (cfg_age_limit),
        .header_valid    (header_valid),
        .header_depth    (header_depth),
        .header_tags     (header_tags),
        .header_first    (header_first),
        .header_failed   (header_failed),
        .block_abandon   (block_abandon),
        .stage_valid     (stage_valid),
        .stage_pop       (stage_pop),
        .result_valid    (result_valid),
        .result_desc     (result_desc),
        .result_ok       (result_ok),
        .result_iters    (result_iters),
        .rmw_request     (rmw_request),
        .rmw_bank        (rmw_request_bank),
        .rmw_addr        (rmw_request_addr),
        .rmw_combine     (rmw_combine),
        .rmw_idle        (rmw_idle),
        .queue_push      (queue_push),
        .queue_push_desc (queue_push_desc),
        .desc_tag        (desc_tag),
        .desc_copies     (desc_copies),
        .desc_pages      (desc_pages),
        .rel_valid       (rel_valid),
        .rel_tag         (rel_tag),
        .rel_reason      (rel_reason),
        .rel_copies      (rel_copies),
        .rel_iters       (rel_iters),
        .reqq_push       (reqq_push),
        .reqq_tag        (reqq_tag),
        .ev_decoded      (ev_decoded),
        .ev_held         (ev_held),
        .ev_released     (ev_released),
        .ev_dropped      (ev_dropped),
        .ev_late_copy    (ev_late_copy),
        .held_count      (held_count),
        .last_depth      (last_depth)
    );

    // DECODE QUEUE
    logic       queue_pop;
    logic [5:0] queue_head;
    logic [5:0] queue_size;

    madura_sbuf_queue u_queue (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .push      (queue_push),
        .push_desc (queue_push_desc),
        .pop       (queue_pop),
        .head      (queue_head),
        .count     (queue_size)
    );

    assign queue_count = {2'b00, queue_size};

    // WRITE ENGINE
    logic             rmw_bank_req;
    logic             rmw_bank_sel;
    logic             rmw_bank_write;
    logic [8:0]       rmw_bank_addr;
    logic [63:0]      rmw_bank_wdata;
    logic             rmw_grant;
    logic [1:0][63:0] bank_rdata;

    madura_sbuf_rmw u_rmw (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .request         (rmw_request),
        .request_bank    (rmw_request_bank),
        .request_addr    (rmw_request_addr),
        .request_combine (rmw_combine),
        .stage_data      (stage_data),
        .idle            (rmw_idle),
        .bank_req        (rmw_bank_req),
        .bank_sel        (rmw_bank_sel),
        .bank_write      (rmw_bank_write),
        .bank_addr       (rmw_bank_addr),
        .bank_wdata      (rmw_bank_wdata),
        .bank_grant      (rmw_grant),
        .bank_rdata      (bank_rdata)
    );

    // LOAD STREAMER
    logic       load_bank_req;
    logic       load_bank_sel;
    logic [8:0] load_bank_addr;

    madura_sbuf_load u_load (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .load_ready       (load_ready),
        .queue_head       (queue_head),
        .queue_count      (queue_size),
        .queue_push       (queue_push),
        .queue_pop        (queue_pop),
        .desc_tag         (desc_tag),
        .desc_copies      (desc_copies),
        .desc_pages       (desc_pages),
        .bank_req         (load_bank_req),
        .bank_sel         (load_bank_sel),
        .bank_addr        (load_bank_addr),
        .bank_rdata       (bank_rdata),
        .load_valid       (load_valid),
        .load_first       (load_first),
        .load_col         (load_col),
        .load_data        (load_data),
        .load_desc        (load_desc),
        .load_tag         (load_tag),
        .load_copies      (load_copies),
        .perf_load_start  (perf_load_start),
        .perf_load_queued (perf_load_queued)
    );

    // BANK ARBITER
    logic [1:0]       bank_en;
    logic [1:0]       bank_we;
    logic [1:0][8:0]  bank_addr;
    logic [1:0][63:0] bank_dout;

    madura_sbuf_arbiter u_arbiter (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .load_req   (load_bank_req),
        .load_bank  (load_bank_sel),
        .load_addr  (load_bank_addr),
        .rmw_req    (rmw_bank_req),
        .rmw_bank   (rmw_bank_sel),
        .rmw_write  (rmw_bank_write),
        .rmw_addr   (rmw_bank_addr),
        .rmw_grant  (rmw_grant),
        .bank_en    (bank_en),
        .bank_we    (bank_we),
        .bank_addr  (bank_addr),
        .bank_dout  (bank_dout),
        .bank_rdata (bank_rdata)
    );

    // SOFT-BUFFER BANKS
    madura_sram_1p_512x64 u_soft0 (
        .clk   (clk),
        .en    (bank_en[0]),
        .we    (bank_we[0]),
        .addr  (bank_addr[0]),
        .wdata (rmw_bank_wdata),
        .rdata (bank_dout[0])
    );

    madura_sram_1p_512x64 u_soft1 (
        .clk   (clk),
        .en    (bank_en[1]),
        .we    (bank_we[1]),
        .addr  (bank_addr[1]),
        .wdata (rmw_bank_wdata),
        .rdata (bank_dout[1])
    );

endmodule
