// AHB-Lite register slave with the hclk side of the apply and snapshot handshakes.
module madura_regs (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    input  logic         ahb_hsel,
    input  logic [11:0]  ahb_haddr,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [1:0]   ahb_htrans,      // bit 0 only tells SEQ from NONSEQ
    input  logic         ahb_hwrite,
    input  logic [2:0]   ahb_hsize,
    input  logic [31:0]  ahb_hwdata,      // only the register fields are stored
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic         ahb_hready,
    output logic         ahb_hreadyout,
    output logic [31:0]  ahb_hrdata,
    output logic         ahb_hresp,

    output logic         apply_req,
    input  logic         apply_ack_dec,
    input  logic         apply_ack_rx,
    output logic [3:0]   apply_fade_min,
    output logic [3:0]   apply_max_iter,
    output logic         apply_et_enable,
    output logic [3:0]   apply_copy_limit,
    output logic [7:0]   apply_age_limit,

    output logic         snapshot_req,
    output logic         snapshot_clear,
    input  logic         snapshot_ack_dec,
    input  logic         snapshot_ack_rx,
    input  logic [175:0] snapshot_counters,   // held in the decoder domain
    input  logic [19:0]  snapshot_state,
    input  logic [255:0] snapshot_hist        // held in the receive domain
);

    localparam logic [9:0] ID          = 10'h000;
    localparam logic [9:0] RX_CONFIG   = 10'h001;
    localparam logic [9:0] DEC_CONFIG  = 10'h002;
    localparam logic [9:0] APPLY       = 10'h003;
    localparam logic [9:0] SNAPSHOT    = 10'h004;
    localparam logic [9:0] COUNTER_LOW = 10'h008;   // DECODED
    localparam logic [9:0] STATE       = 10'h013;
    localparam logic [9:0] HIST_LOW    = 10'h040;

    localparam int COUNTERS = 11;

    logic [9:0]   word_address;
    logic         listed;
    logic         writable;
    logic         address_error;
    logic         transfer;

    logic         data_valid;
    logic         data_write;
    logic [9:0]   data_address;
    logic         data_address_error;
    logic         busy_error;
    logic         error_first;
    logic         error_second;
    logic         commit;

    logic         apply_start;
    logic         apply_busy;
    logic         snapshot_start;
    logic         snapshot_busy;
    logic         snapshot_done;

    logic [15:0]  counters [COUNTERS];
    logic [19:0]  state_copy;
    logic [15:0]  hist_copy [16];

    logic [3:0]   written_fade_min;
    logic [3:0]   written_max_iter;

    logic [3:0]   config_fade_min;
    logic [3:0]   config_max_iter;
    logic         config_et_enable;
    logic [3:0]   config_copy_limit;
    logic [7:0]   config_age_limit;

    logic         data_phase_load;
    logic         data_phase_clk;
    logic         rx_config_load;
    logic         rx_config_clk;
    logic         dec_config_load;
    logic         dec_config_clk;
    logic         apply_held_load;
    logic         apply_held_clk;
    logic         snapshot_copy_load;
    logic         snapshot_copy_clk;

    // ADDRESS PHASE
    assign word_address = ahb_haddr[11:2];
    assign transfer     = ahb_hsel & ahb_htrans[1] & ahb_hready;

    assign listed = (word_address <= SNAPSHOT)
                  | (word_address >= COUNTER_LOW && word_address <= STATE)
                  | (word_address >= HIST_LOW && word_address <= HIST_LOW + 10'd15);
    assign writable = word_address >= RX_CONFIG && word_address <= SNAPSHOT;

    assign address_error = ~listed
                         | (ahb_haddr[1:0] != 2'b00)
                         | (ahb_hsize != 3'd2)
                         | (ahb_hwrite & ~writable);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            data_valid <= 1'b0;
        end else if (ahb_hready) begin
            data_valid <= transfer;
        end else if (error_first) begin
            data_valid <= 1'b0;
        end
    end

    assign data_phase_load = ahb_hready;

    madura_scan_clock_gate u_gate_data_phase (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .enable  (data_phase_load),
        .gclk    (data_phase_clk)
    );

    always_ff @(posedge data_phase_clk or negedge rst_n) begin
        if (!rst_n) begin
            data_write         <= 1'b0;
            data_address       <= 10'd0;
            data_address_error <= 1'b0;
        end else begin
            data_write         <= ahb_hwrite;
            data_address       <= word_address;
            data_address_error <= address_error;
        end
    end

    // DATA PHASE
    // Refusals that depend on a handshake in progress are decided here, so
    // that a write in the previous data phase is already seen.
    assign busy_error = data_write
                      & (((data_address == RX_CONFIG || data_address == DEC_CONFIG
                           || data_address == APPLY) && apply_busy)
                         | ((data_address == SNAPSHOT) && snapshot_busy));

    assign error_first = data_valid & (data_address_error | busy_error);
    assign commit      = data_valid & data_write & ~error_first;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            error_second <= 1'b0;
        end else begin
            error_second <= error_first;
        end
    end

    assign ahb_hreadyout = ~error_first;
    assign ahb_hresp     = error_first | error_second;

    // CONFIGURATION
    assign written_fade_min = (ahb_hwdata[3:1] == 3'd0) ? 4'd2 : ahb_hwdata[3:0];
    assign written_max_iter = (ahb_hwdata[3:0] == 4'd0) ? 4'd1 : ahb_hwdata[3:0];

    // Both gates also open during reset, so that the non-zero reset values
    // load at a clock edge too. A two-state simulator starts the reset
    // synchronizer at zero, and rst_n then never falls at start-up.
    assign rx_config_load  = (commit & (data_address == RX_CONFIG));
    assign dec_config_load = (commit & (data_address == DEC_CONFIG));

    madura_scan_clock_gate u_gate_rx_config (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .enable  (rx_config_load),
        .gclk    (rx_config_clk)
    );

    always_ff @(posedge rx_config_clk or negedge rst_n) begin
        if (!rst_n) begin
            config_fade_min <= 4'd6;
        end else begin
            config_fade_min <= written_fade_min;
        end
    end

    madura_scan_clock_gate u_gate_dec_config (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .enable  (dec_config_load),
        .gclk    (dec_config_clk)
    );

    always_ff @(posedge dec_config_clk or negedge rst_n) begin
        if (!rst_n) begin
            config_max_iter   <= 4'd4;
            config_et_enable  <= 1'b1;
            config_copy_limit <= 4'd4;
            config_age_limit  <= 8'd128;
        end else begin
            config_max_iter   <= written_max_iter;
            config_et_enable  <= ahb_hwdata[4];
            config_copy_limit <= ahb_hwdata[11:8];
            config_age_limit  <= ahb_hwdata[23:16];
        end
    end

    // HELD FOR THE OTHER DOMAINS
    // The configuration to apply and the clear bit cross to dec_clk and
    // rx_clk, which load them while their synchronized request is high, up
    // to two of their edges after this side's reset has dropped the request.
    // So these registers have no reset, and their gate stays shut during
    // reset: a reset of this side alone leaves them as they were, and the
    // other domains load either the applied configuration or the written
    // one, never the reset values or a mix of bits. Each loads only when a
    // request starts, and every other domain reads it only on a request.
    assign apply_held_load = apply_start;

    madura_scan_clock_gate u_gate_apply_held (
        .clk     (clk),
        .rst_n   (1'b1),
        .scan_en (scan_en),
        .enable  (apply_held_load),
        .gclk    (apply_held_clk)
    );

    always_ff @(posedge apply_held_clk) begin
        apply_fade_min   <= config_fade_min;
        apply_max_iter   <= config_max_iter;
        apply_et_enable  <= config_et_enable;
        apply_copy_limit <= config_copy_limit;
        apply_age_limit  <= config_age_limit;
    end

    always_ff @(posedge clk) begin
        if (snapshot_start) begin
            snapshot_clear <= ahb_hwdata[1];
        end
    end

    // HANDSHAKES
    assign apply_start    = commit & (data_address == APPLY) & ahb_hwdata[0];
    assign snapshot_start = commit & (data_address == SNAPSHOT) & ahb_hwdata[0];

    // An apply has no data to bring back, so its done pulse is not used.
    /* verilator lint_off PINCONNECTEMPTY */
    madura_handshake_source u_apply (
        .clk   (clk),
        .rst_n (rst_n),
        .start (apply_start),
        .ack   ({apply_ack_rx, apply_ack_dec}),
        .req   (apply_req),
        .busy  (apply_busy),
        .done  ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    madura_handshake_source u_snapshot (
        .clk   (clk),
        .rst_n (rst_n),
        .start (snapshot_start),
        .ack   ({snapshot_ack_rx, snapshot_ack_dec}),
        .req   (snapshot_req),
        .busy  (snapshot_busy),
        .done  (snapshot_done)
    );

    // SNAPSHOT COPIES
    assign snapshot_copy_load = snapshot_done;

    madura_scan_clock_gate u_gate_snapshot_copy (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .enable  (snapshot_copy_load),
        .gclk    (snapshot_copy_clk)
    );

    always_ff @(posedge snapshot_copy_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int index = 0; index < COUNTERS; index++) begin
                counters[index] <= 16'd0;
            end
            state_copy <= 20'd0;
            for (int bin = 0; bin < 16; bin++) begin
                hist_copy[bin] <= 16'd0;
            end
        end else begin
            for (int index = 0; index < COUNTERS; index++) begin
                counters[index] <= snapshot_counters[16*index +: 16];
            end
            state_copy <= snapshot_state;
            for (int bin = 0; bin < 16; bin++) begin
                hist_copy[bin] <= snapshot_hist[16*bin +: 16];
            end
        end
    end

    // READ DATA
    always_comb begin
        ahb_hrdata = 32'd0;
        case (data_address)
            ID:         ahb_hrdata = 32'h4C44_4543;
            RX_CONFIG:  ahb_hrdata[3:0] = config_fade_min;
            DEC_CONFIG: ahb_hrdata = {8'd0, config_age_limit, 4'd0, config_copy_limit, 3'd0, config_et_enable, config_max_iter};
            APPLY:      ahb_hrdata[0] = apply_busy;
            SNAPSHOT:   ahb_hrdata[0] = snapshot_busy;
            STATE:      ahb_hrdata[19:0] = state_copy;
            default:    ahb_hrdata = 32'd0;
        endcase
        for (int index = 0; index < COUNTERS; index++) begin
            if (data_address == COUNTER_LOW + 10'(index)) begin
                ahb_hrdata[15:0] = counters[index];
            end
        end
        if (data_address[9:4] == HIST_LOW[9:4]) begin
            ahb_hrdata[15:0] = hist_copy[data_address[3:0]];
        end
    end

endmodule
