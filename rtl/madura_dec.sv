// Layered offset min-sum LDPC decoder with its APP and check-message memories.
module madura_dec #(
    parameter int LANES = 16
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode, // holds the assertions off in shift and capture
    input  logic        scan_en,

    input  logic [3:0]  cfg_max_iter,
    input  logic        cfg_et_enable,

    input  logic        load_valid,
    input  logic        load_first,
    input  logic [5:0]  load_col,
    input  logic [63:0] load_data,
    input  logic [5:0]  load_desc,
    input  logic [7:0]  load_tag,
    input  logic [3:0]  load_copies,
    output logic        load_ready,

    output logic        result_valid,
    output logic [5:0]  result_desc,
    output logic        result_ok,
    output logic [3:0]  result_iters,
    output logic [7:0]  result_tag,
    output logic [3:0]  result_copies,
    output logic        result_slot,

    input  logic        hd_req,
    input  logic        hd_slot,
    input  logic [5:0]  hd_col,
    output logic        hd_grant,
    output logic        hd_valid,
    output logic [15:0] hd_bits,

    input  logic        slot_read_done,
    input  logic        slot_read_slot,

    output logic        perf_iter_valid,
    output logic [15:0] perf_iter_cycles
);

    localparam int HALVES = 16 / LANES;

    // control
    logic                 start;
    logic                 finish;
    logic                 busy;
    logic                 slot;
    logic                 load_slot;
    logic [3:0]           max_iteration;
    logic                 iteration_end;
    logic                 pass;
    logic                 stop;

    // read side
    logic                 r_valid;
    logic [7:0]           r_address;
    logic                 r_iteration_start;
    logic                 r_prefetch;
    logic [3:0]           r_prefetch_layer;
    /* verilator lint_off UNUSEDSIGNAL */
    logic                 d_half;         // half-layers only
    /* verilator lint_on UNUSEDSIGNAL */
    logic [3:0]           s_shift;
    logic [3:0]           s_position;
    logic                 s_zero_rold;
    logic                 q_valid;
    logic [3:0]           q_position;
    logic                 q_first;
    logic                 q_last;
    logic                 q_half;
    logic                 q_layer_zero;
    logic                 q_layer_last;
    logic                 m_valid;
    logic [3:0]           m_position;
    logic                 m_first;
    logic                 f_valid;
    logic                 f_half;

    // APP memories
    logic                 app_read_enable;
    logic [7:0]           app_read_address;
    logic [127:0]         app_read_pins;
    logic [127:0]         app_read_data;
    logic                 app_write_enable;
    logic [7:0]           app_write_address;
    logic [127:0]         app_write_data;
    logic [127:0]         app_write_mask;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [127:0]         shifted;        // lanes 8..15 unused at 8 lanes
    /* verilator lint_on UNUSEDSIGNAL */
    logic                 hd_waiting;

    // lanes
    logic [LANES*8-1:0]   lane_values;
    logic [LANES*30-1:0]  lane_records;
    logic [479:0]         records;
    logic [LANES*9-1:0]   fifo_write_data;
    logic [LANES*9-1:0]   fifo_read_data;
    logic [LANES-1:0]     q_hards;
    logic [LANES*34-1:0]  f_records;
    logic [3:0]           u_position_next;
    logic                 u_half_next;
    logic [LANES*8-1:0]   i_values;
    logic [LANES-1:0]     i_hards;

    // write side
    logic                 i_valid;
    logic [5:0]           i_column;
    logic                 i_half;
    logic                 i_iteration_first;
    logic                 w_valid;
    logic [5:0]           w_column;
    logic                 w_first;
    logic                 w_final_half;
    logic                 w_iteration_last;

    // check-message memories
    logic                 chk0_enable;
    logic                 chk0_write;
    logic [5:0]           chk0_address;
    logic                 chk1_enable;
    logic                 chk1_write;
    logic [5:0]           chk1_address;
    logic [63:0]          chk_write_data;
    logic [63:0]          chk0_read_data;
    logic [63:0]          chk1_read_data;

    // CONTROL
    madura_dec_control u_control (
        .clk            (clk),
        .rst_n          (rst_n),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .cfg_max_iter   (cfg_max_iter),
        .cfg_et_enable  (cfg_et_enable),
        .load_valid     (load_valid),
        .load_first     (load_first),
        .load_col       (load_col),
        .load_desc      (load_desc),
        .load_tag       (load_tag),
        .load_copies    (load_copies),
        .load_ready     (load_ready),
        .load_slot      (load_slot),
        .result_valid   (result_valid),
        .result_desc    (result_desc),
        .result_ok      (result_ok),
        .result_iters   (result_iters),
        .result_tag     (result_tag),
        .result_copies  (result_copies),
        .result_slot    (result_slot),
        .slot_read_done (slot_read_done),
        .slot_read_slot (slot_read_slot),
        .start          (start),
        .finish         (finish),
        .busy           (busy),
        .slot           (slot),
        .max_iteration  (max_iteration),
        .iteration_end  (iteration_end),
        .pass           (pass),
        .stop           (stop)
    );

    assign iteration_end = w_valid & w_iteration_last;

    madura_dec_perf u_perf (
        .clk              (clk),
        .rst_n            (rst_n),
        .test_mode        (test_mode),
        .scan_en          (scan_en),
        .busy             (busy),
        .start            (start),
        .iteration_start  (r_iteration_start),
        .iteration_end    (iteration_end),
        .stop             (stop),
        .perf_iter_valid  (perf_iter_valid),
        .perf_iter_cycles (perf_iter_cycles)
    );

    // READ SEQUENCE
    madura_dec_sequencer #(
        .HALVES (HALVES)
    ) u_sequencer (
        .clk               (clk),
        .rst_n             (rst_n),
        .test_mode         (test_mode),
        .scan_en           (scan_en),
        .start             (start),
        .finish            (finish),
        .max_iteration     (max_iteration),
        .slot              (slot),
        .w_valid           (w_valid),
        .w_column          (w_column),
        .w_first           (w_first),
        .w_final_half      (w_final_half),
        .r_valid           (r_valid),
        .r_address         (r_address),
        .r_iteration_start (r_iteration_start),
        .r_prefetch        (r_prefetch),
        .r_prefetch_layer  (r_prefetch_layer),
        .s_shift           (s_shift),
        .s_position        (s_position),
        .d_half            (d_half),
        .s_zero_rold       (s_zero_rold),
        .q_valid           (q_valid),
        .q_position        (q_position),
        .q_first           (q_first),
        .q_last            (q_last),
        .q_half            (q_half),
        .q_layer_zero      (q_layer_zero),
        .q_layer_last      (q_layer_last),
        .m_valid           (m_valid),
        .m_position        (m_position),
        .m_first           (m_first),
        .f_valid           (f_valid),
        .f_half            (f_half)
    );

    // APP MEMORIES
    // The output unit reads through port B in cycles the decoder leaves free.
    assign hd_grant         = hd_req & ~r_valid;
    assign app_read_enable  = r_valid | hd_req;
    assign app_read_address = r_valid ? r_address : {1'b0, hd_slot, hd_col};

    madura_sram_2p_256x32 u_app0 (
        .clk     (clk),
        .wr_en   (app_write_enable),
        .wr_addr (app_write_address),
        .wr_data (app_write_data[31:0]),
        .wr_mask (app_write_mask[31:0]),
        .rd_en   (app_read_enable),
        .rd_addr (app_read_address),
        .rd_data (app_read_pins[31:0])
    );

    madura_sram_2p_256x32 u_app1 (
        .clk     (clk),
        .wr_en   (app_write_enable),
        .wr_addr (app_write_address),
        .wr_data (app_write_data[63:32]),
        .wr_mask (app_write_mask[63:32]),
        .rd_en   (app_read_enable),
        .rd_addr (app_read_address),
        .rd_data (app_read_pins[63:32])
    );

    madura_sram_2p_256x32 u_app2 (
        .clk     (clk),
        .wr_en   (app_write_enable),
        .wr_addr (app_write_address),
        .wr_data (app_write_data[95:64]),
        .wr_mask (app_write_mask[95:64]),
        .rd_en   (app_read_enable),
        .rd_addr (app_read_address),
        .rd_data (app_read_pins[95:64])
    );

    madura_sram_2p_256x32 u_app3 (
        .clk     (clk),
        .wr_en   (app_write_enable),
        .wr_addr (app_write_address),
        .wr_data (app_write_data[127:96]),
        .wr_mask (app_write_mask[127:96]),
        .rd_en   (app_read_enable),
        .rd_addr (app_read_address),
        .rd_data (app_read_pins[127:96])
    );

    // D: READ DATA AT THE MACRO PINS
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            app_read_data <= 128'd0;
            hd_waiting    <= 1'b0;
            hd_valid      <= 1'b0;
        end else begin
            app_read_data <= app_read_pins;
            hd_waiting    <= hd_grant;
            hd_valid      <= hd_waiting;
        end
    end

    for (genvar lane = 0; lane < 16; lane++) begin : g_hard
        assign hd_bits[lane] = app_read_data[8*lane+7];
    end

    // S: CYCLIC SHIFT
    madura_dec_shifter #(
        .INVERSE (1'b0)
    ) u_shift_forward (
        .data_in  (app_read_data),
        .shift    (s_shift),
        .data_out (shifted)
    );

    // The sequencer turns the second half-layer eight lanes further, so its lanes arrive in lanes
    // 0..7. Each lane takes its own copy of the half tag for the record select, to keep the fan-out
    // of the select low.
    assign lane_values = shifted[LANES*8-1:0];

    if (HALVES == 2) begin : g_half_select
        logic [LANES-1:0] lane_half;

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                lane_half <= '0;
            end else begin
                lane_half <= {LANES{d_half}};
            end
        end

        for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_half
            assign lane_records[30*lane +: 30] = lane_half[lane] ? records[240+30*lane +: 30] : records[30*lane +: 30];
        end
    end else begin : g_full_select
        assign lane_records = records;
    end

    // LANES
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        madura_dec_lane u_lane (
            .clk             (clk),
            .rst_n           (rst_n),
            .scan_en         (scan_en),
            .s_value         (lane_values[8*lane +: 8]),
            .s_record        (lane_records[30*lane +: 30]),
            .s_position      (s_position),
            .s_zero_rold     (s_zero_rold),
            .q_value         (fifo_write_data[9*lane +: 8]),
            .q_hard          (q_hards[lane]),
            .m_valid         (m_valid),
            .m_first         (m_first),
            .m_position      (m_position),
            .f_valid         (f_valid),
            .f_record        (f_records[34*lane +: 34]),
            .u_value         (fifo_read_data[9*lane +: 8]),
            .u_hard          (fifo_read_data[9*lane+8]),
            .u_position_next (u_position_next),
            .i_value         (i_values[8*lane +: 8]),
            .i_hard          (i_hards[lane])
        );

        assign fifo_write_data[9*lane+8] = q_hards[lane];
    end

    madura_dec_qfifo #(
        .WIDTH  (LANES * 9),
        .HALVES (HALVES)
    ) u_qfifo (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .write_enable   (q_valid),
        .write_half     (q_half),
        .write_position (q_position),
        .write_data     (fifo_write_data),
        .read_half      (u_half_next),
        .read_position  (u_position_next),
        .read_data      (fifo_read_data)
    );

    // CHECK MESSAGES
    madura_dec_check #(
        .LANES  (LANES),
        .HALVES (HALVES)
    ) u_check (
        .clk            (clk),
        .rst_n          (rst_n),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .start          (start),
        .finish         (finish),
        .prefetch       (r_prefetch),
        .prefetch_layer (r_prefetch_layer),
        .records        (records),
        .f_valid        (f_valid),
        .f_half         (f_half),
        .f_records      (f_records),
        .chk0_enable    (chk0_enable),
        .chk0_write     (chk0_write),
        .chk0_address   (chk0_address),
        .chk1_enable    (chk1_enable),
        .chk1_write     (chk1_write),
        .chk1_address   (chk1_address),
        .chk_write_data (chk_write_data),
        .chk0_read_data (chk0_read_data),
        .chk1_read_data (chk1_read_data)
    );

    madura_sram_1p_64x64 u_chk0 (
        .clk   (clk),
        .en    (chk0_enable),
        .we    (chk0_write),
        .addr  (chk0_address),
        .wdata (chk_write_data),
        .rdata (chk0_read_data)
    );

    madura_sram_1p_64x64 u_chk1 (
        .clk   (clk),
        .en    (chk1_enable),
        .we    (chk1_write),
        .addr  (chk1_address),
        .wdata (chk_write_data),
        .rdata (chk1_read_data)
    );

    // WRITE-BACK
    madura_dec_writeback #(
        .LANES  (LANES),
        .HALVES (HALVES)
    ) u_writeback (
        .clk               (clk),
        .rst_n             (rst_n),
        .test_mode         (test_mode),
        .scan_en           (scan_en),
        .start             (start),
        .slot              (slot),
        .f_valid           (f_valid),
        .f_half            (f_half),
        .u_position_next   (u_position_next),
        .u_half_next       (u_half_next),
        .i_values          (i_values),
        .i_valid           (i_valid),
        .i_column          (i_column),
        .i_half            (i_half),
        .i_iteration_first (i_iteration_first),
        .load_valid        (load_valid),
        .load_slot         (load_slot),
        .load_col          (load_col),
        .load_data         (load_data),
        .write_enable      (app_write_enable),
        .write_address     (app_write_address),
        .write_data        (app_write_data),
        .write_mask        (app_write_mask),
        .w_valid           (w_valid),
        .w_column          (w_column),
        .w_first           (w_first),
        .w_final_half      (w_final_half),
        .w_iteration_last  (w_iteration_last)
    );

    madura_dec_termination #(
        .LANES (LANES)
    ) u_termination (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_en           (scan_en),
        .q_valid           (q_valid),
        .q_first           (q_first),
        .q_last            (q_last),
        .q_layer_zero      (q_layer_zero),
        .q_layer_last      (q_layer_last),
        .q_hards           (q_hards),
        .i_valid           (i_valid),
        .i_column          (i_column),
        .i_half            (i_half),
        .i_iteration_first (i_iteration_first),
        .i_values          (i_values),
        .i_hards           (i_hards),
        .pass              (pass)
    );

endmodule
