`timescale 1ns/1ps

module madura_ldec_tb;

    // REGISTER MAP
    localparam logic [11:0] ADDR_ID          = 12'h000;
    localparam logic [11:0] ADDR_RX_CONFIG   = 12'h004;
    localparam logic [11:0] ADDR_DEC_CONFIG  = 12'h008;
    localparam logic [11:0] ADDR_APPLY       = 12'h00C;
    localparam logic [11:0] ADDR_SNAPSHOT    = 12'h010;
    localparam logic [11:0] ADDR_COUNTERS    = 12'h020;
    localparam logic [11:0] ADDR_DROPPED     = 12'h02C;
    localparam logic [11:0] ADDR_ABANDONED   = 12'h038;
    localparam logic [11:0] ADDR_ITER_CYCLES = 12'h044;
    localparam logic [11:0] ADDR_LOAD_INTVL  = 12'h048;
    localparam logic [11:0] ADDR_STATE       = 12'h04C;
    localparam logic [11:0] ADDR_HIST        = 12'h100;

    localparam logic [31:0] ID_VALUE          = 32'h4C44_4543;
    localparam logic [31:0] RX_CONFIG_RESET   = 32'h0000_0006;
    localparam logic [31:0] DEC_CONFIG_RESET  = 32'h0080_0414;
    localparam logic [31:0] RX_CONFIG_FIELDS  = 32'h0000_000F;
    localparam logic [31:0] DEC_CONFIG_FIELDS = 32'h00FF_0F1F;

    localparam int COUNTER_REGISTERS = 12;
    localparam int HIST_BINS         = 16;

    // AHB
    localparam logic [1:0] HTRANS_IDLE   = 2'b00;
    localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
    localparam logic [2:0] HSIZE_WORD    = 3'd2;

    localparam int AHB_OKAY  = 0;
    localparam int AHB_ERROR = 1;
    localparam int AHB_RESET = 2;
    localparam int AHB_HUNG  = 3;

    // CLOCKS
    localparam real RX_PERIOD   = 20.0;
    localparam real HCLK_PERIOD = 20.0;
    localparam real SCAN_PERIOD = 40.0;
    localparam real SKEW        = 1.0;      // inputs change this long after their clock edge

    localparam int RESET_MIN_CYCLES = 4;

    // STREAM
    localparam int DECODED_BEATS = 19;
    localparam int HEADER_BITS = 156;
    localparam int HEADER_SAMPLES = 4 * HEADER_BITS;
    localparam int CODEWORD_SAMPLES = 768;
    localparam int DEEPEST_BLOCK_SAMPLES = HEADER_SAMPLES + 16 * CODEWORD_SAMPLES;
    localparam logic [1:0] REASON_FAILED = 2'd1;

    // Record starts trail load starts by a read of the finished slot, 48 to 181
    // cycles depending on how many of the decoder's 133 reads an iteration fall
    // into it, and by up to one record of 19 beats.
    localparam int FIGURE_TOLERANCE = 133 + DECODED_BEATS;

    // Earliest load of a block after its last sample is captured: the fade
    // delay of 16 samples and two more RXBUF words of seven before the reader
    // may read the last one, then the pointer's synchronizer and two
    // registers. The window flush and the load itself are left out, so the
    // bound is early.
    localparam int LOAD_BOUND_SAMPLES = 16 + 2 * 7;
    localparam int LOAD_BOUND_CYCLES = 4;

    // CASE FILE LIMITS
    localparam int MAX_STIM     = 1 << 18;
    localparam int MAX_BEATS    = 1 << 16;
    localparam int MAX_REQUESTS = 1 << 12;
    localparam int MAX_EVENTS   = 1024;
    localparam int META_WORDS   = 8;

    // PORTS
    logic         dec_clk = 1'b0;
    logic         rx_clk = 1'b0;
    logic         hclk = 1'b0;
    logic         scan_clk = 1'b0;
    logic         dec_rst_n = 1'b1;
    logic         rx_rst_n = 1'b1;
    logic         hresetn = 1'b1;
    logic [2:0]   rx_sample = 3'd0;
    logic         rx_sof = 1'b0;
    logic [31:0]  out_data;
    logic         out_valid;
    logic         out_last;
    logic         out_ready = 1'b1;
    logic [7:0]   req_tag;
    logic         req_valid;
    logic         req_ready = 1'b1;
    logic         ahb_hsel = 1'b0;
    logic [11:0]  ahb_haddr = 12'h000;
    logic [1:0]   ahb_htrans = HTRANS_IDLE;
    logic         ahb_hwrite = 1'b0;
    logic [2:0]   ahb_hsize = HSIZE_WORD;
    logic [31:0]  ahb_hwdata = 32'h0;
    logic         ahb_hready;
    logic         ahb_hreadyout;
    logic [31:0]  ahb_hrdata;
    logic         ahb_hresp;
    logic [143:0] pt_in = '0;
    logic [143:0] pt_out;
    logic         test_mode = 1'b0;
    logic         scan_en = 1'b0;
    logic [7:0]   scan_in = 8'h00;
    logic [7:0]   scan_out;
    logic         occ_trig_dec = 1'b0;
    logic         occ_trig_rx = 1'b0;

    // A single slave on the bus, so its own ready is the bus ready.
    assign ahb_hready = ahb_hreadyout;

    madura_ldec dut (
        .dec_clk       (dec_clk),
        .rx_clk        (rx_clk),
        .hclk          (hclk),
        .scan_clk      (scan_clk),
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
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_out),
        .occ_trig_dec  (occ_trig_dec),
        .occ_trig_rx   (occ_trig_rx)
    );

    // RESULT
    int errors = 0;
    int notes = 0;
    int matched_records [0:1] = '{0, 0};
    int skipped_records = 0;
    int matched_requests = 0;

    task automatic finish_run();
        $display("[%t] %0d errors, %0d decoded and %0d release records matched, %0d optional records absent, %0d requests matched",
                 $realtime, errors, matched_records[0], matched_records[1], skipped_records, matched_requests);
        if (errors == 0) begin
            $display("BENCH PASS");
            $finish;
        end else begin
            $display("BENCH FAIL: %0d errors", errors);
            $fatal(1, "the run failed");
        end
    endtask

    task automatic fail(input string message);
        errors++;
        if (errors <= 25) begin
            $display("[%t] ERROR: %s", $realtime, message);
        end
        if (errors == 60) begin
            $display("[%t] too many errors, stopping", $realtime);
            finish_run();
        end
    endtask

    task automatic note(input string message);
        notes++;
        if (notes <= 40) begin
            $display("[%t] note: %s", $realtime, message);
        end
    endtask

    // CLOCK GENERATION
    real dec_period = 8.695;

    initial begin
        $timeformat(-9, 3, " ns", 12);
        if ($value$plusargs("period_ns=%f", dec_period)) begin
            $display("dec_clk period %0.3f ns", dec_period);
        end
        forever begin
            #(dec_period / 2.0);
            dec_clk = ~dec_clk;
        end
    end

    initial begin
        #(RX_PERIOD / 4.0);
        forever begin
            #(RX_PERIOD / 2.0);
            rx_clk = ~rx_clk;
        end
    end

    // hclk and scan_clk stop low and start again in their own phase.
    bit hclk_running = 1'b1;
    bit scan_clk_running = 1'b1;
    bit hclk_phase = 1'b0;
    bit scan_clk_phase = 1'b0;

    initial begin
        #(HCLK_PERIOD / 8.0);
        forever begin
            #(HCLK_PERIOD / 2.0);
            hclk_phase = ~hclk_phase;
            hclk = hclk_phase & hclk_running;
        end
    end

    initial begin
        forever begin
            #(SCAN_PERIOD / 2.0);
            scan_clk_phase = ~scan_clk_phase;
            scan_clk = scan_clk_phase & scan_clk_running;
        end
    end

    longint dec_cycle = 0;
    longint hclk_cycle = 0;

    always @(posedge dec_clk) dec_cycle <= dec_cycle + 1;
    always @(posedge hclk) hclk_cycle <= hclk_cycle + 1;

    // CASE FILES
    string test_name = "";
    string case_dir = "";

    logic [32:0] meta [0:META_WORDS];
    logic [7:0]  stim [0:MAX_STIM-1];
    logic [39:0] beats [0:MAX_BEATS-1];
    logic [11:0] requests [0:MAX_REQUESTS-1];
    logic [32:0] counters [0:2*COUNTER_REGISTERS];
    logic [32:0] event_words [0:3*MAX_EVENTS];

    int stim_lines = 0;
    int beat_lines = 0;
    int request_lines = 0;
    int event_count = 0;
    logic [31:0] rx_config = RX_CONFIG_RESET;
    logic [31:0] dec_config = DEC_CONFIG_RESET;
    logic [31:0] run_flags = 32'h0;
    int drain_cycles = 0;

    int event_line [0:MAX_EVENTS-1];
    int event_code [0:MAX_EVENTS-1];
    logic [31:0] event_argument [0:MAX_EVENTS-1];

    int record_first [$];
    int record_length [$];
    bit record_optional [$];
    bit record_release [$];

    function automatic bit file_exists(input string path);
        int fd;
        fd = $fopen(path, "r");
        if (fd == 0) begin
            return 1'b0;
        end
        $fclose(fd);
        return 1'b1;
    endfunction

    task automatic load_case();
        string path;
        int count;

        if (!$value$plusargs("test=%s", test_name)) begin
            fail("no +test=NAME given");
            finish_run();
        end
        if (!$value$plusargs("cases=%s", case_dir)) begin
            case_dir = "tests/cases";
        end
        case_dir = {case_dir, "/", test_name};

        path = {case_dir, "/meta.hex"};
        if (!file_exists(path)) begin
            fail({"missing case file ", path});
            finish_run();
        end
        foreach (meta[i]) meta[i] = '1;
        $readmemh(path, meta);
        count = 0;
        while (count <= META_WORDS && !meta[count][32]) count++;
        if (count != META_WORDS) begin
            fail($sformatf("%s holds %0d words, expected %0d", path, count, META_WORDS));
            finish_run();
        end

        stim_lines = meta[0][31:0];
        beat_lines = meta[1][31:0];
        request_lines = meta[2][31:0];
        rx_config = meta[3][31:0];
        dec_config = meta[4][31:0];
        run_flags = meta[5][31:0];
        event_count = meta[6][31:0] / 3;
        if (meta[6][31:0] % 3 != 0) fail($sformatf("meta.hex gives %0d event lines, not a multiple of 3", meta[6][31:0]));
        drain_cycles = meta[7][31:0];
        if (stim_lines > MAX_STIM || beat_lines > MAX_BEATS || request_lines > MAX_REQUESTS ||
            event_count > MAX_EVENTS) begin
            fail($sformatf("case %s is larger than the bench holds", test_name));
            finish_run();
        end

        // stimulus
        foreach (stim[i]) stim[i] = 8'hFF;
        if (stim_lines > 0) begin
            path = {case_dir, "/stimulus.hex"};
            if (!file_exists(path)) fail({"missing case file ", path});
            else $readmemh(path, stim);
        end
        count = 0;
        while (count < MAX_STIM && stim[count][7:4] == 4'h0) count++;
        if (count != stim_lines) fail($sformatf("stimulus.hex holds %0d lines, meta says %0d", count, stim_lines));

        // decoded stream
        foreach (beats[i]) beats[i] = '1;
        if (beat_lines > 0) begin
            path = {case_dir, "/records.hex"};
            if (!file_exists(path)) fail({"missing case file ", path});
            else $readmemh(path, beats);
        end
        count = 0;
        while (count < MAX_BEATS && beats[count][39:35] == 5'h0) count++;
        if (count != beat_lines) fail($sformatf("records.hex holds %0d lines, meta says %0d", count, beat_lines));
        build_records();

        // requests
        foreach (requests[i]) requests[i] = '1;
        if (request_lines > 0) begin
            path = {case_dir, "/requests.hex"};
            if (!file_exists(path)) fail({"missing case file ", path});
            else $readmemh(path, requests);
        end
        count = 0;
        while (count < MAX_REQUESTS && requests[count][11:9] == 3'h0) count++;
        if (count != request_lines) fail($sformatf("requests.hex holds %0d lines, meta says %0d", count, request_lines));

        // counters
        foreach (counters[i]) counters[i] = '1;
        if (run_flags[1]) begin
            path = {case_dir, "/counters.hex"};
            if (!file_exists(path)) fail({"missing case file ", path});
            else $readmemh(path, counters);
            count = 0;
            while (count <= 2 * COUNTER_REGISTERS && !counters[count][32]) count++;
            if (count != 2 * COUNTER_REGISTERS) fail($sformatf("counters.hex holds %0d lines, expected %0d", count, 2 * COUNTER_REGISTERS));
        end

        // events
        foreach (event_words[i]) event_words[i] = '1;
        if (event_count > 0) begin
            path = {case_dir, "/events.hex"};
            if (!file_exists(path)) fail({"missing case file ", path});
            else $readmemh(path, event_words);
            count = 0;
            while (count <= 3 * MAX_EVENTS && !event_words[count][32]) count++;
            if (count != 3 * event_count) fail($sformatf("events.hex holds %0d lines, meta says %0d", count, 3 * event_count));
            sort_events();
        end
        if (event_count > 0 && !run_flags[2]) note("events.hex is given but flag bit 2 is clear; the events are applied");
        if (run_flags[3]) find_blocks();

        $display("case %s: %0d samples, %0d beats in %0d records, %0d requests, %0d events, RX_CONFIG %08h, DEC_CONFIG %08h, flags %0h, drain %0d",
                 test_name, stim_lines, beat_lines, record_first.size(), request_lines, event_count,
                 rx_config, dec_config, run_flags, drain_cycles);
    endtask

    task automatic build_records();
        int line;
        int first;
        int length;
        bit optional;
        bit release_record;

        line = 0;
        while (line < beat_lines) begin
            first = line;
            while (line < beat_lines && !beats[line][32]) line++;
            if (line == beat_lines) begin
                fail("records.hex: the last record has no out_last");
                return;
            end
            line++;
            length = line - first;
            optional = beats[first][33];
            release_record = beats[first][34];
            for (int b = first; b < line; b++) begin
                if (beats[b][33] != optional || beats[b][34] != release_record) begin
                    fail($sformatf("records.hex line %0d: flags differ within a record", b));
                end
            end
            if (release_record && (length != 1 || beats[first][9])) begin
                fail($sformatf("records.hex line %0d: a release record is one beat with status bit 9 clear", first));
            end
            if (!release_record && (length != DECODED_BEATS || !beats[first][9])) begin
                fail($sformatf("records.hex line %0d: a decoded record is %0d beats with status bit 9 set", first, DECODED_BEATS));
            end
            record_first.push_back(first);
            record_length.push_back(length);
            record_optional.push_back(optional);
            record_release.push_back(release_record);
        end
    endtask

    task automatic sort_events();
        int key_line;
        int key_code;
        logic [31:0] key_argument;
        int j;

        for (int i = 0; i < event_count; i++) begin
            event_line[i] = event_words[3 * i][31:0];
            event_code[i] = event_words[3 * i + 1][31:0];
            event_argument[i] = event_words[3 * i + 2][31:0];
        end
        for (int i = 1; i < event_count; i++) begin
            key_line = event_line[i];
            key_code = event_code[i];
            key_argument = event_argument[i];
            j = i - 1;
            while (j >= 0 && event_line[j] > key_line) begin
                event_line[j + 1] = event_line[j];
                event_code[j + 1] = event_code[j];
                event_argument[j + 1] = event_argument[j];
                j--;
            end
            event_line[j + 1] = key_line;
            event_code[j + 1] = key_code;
            event_argument[j + 1] = key_argument;
        end
    endtask

    // BLOCKS OF A LINE-RATE CASE
    int block_first_line [$];
    int block_last_line [$];
    int block_first_entry [$];
    real block_captured_ns [$];
    int entry_tag [$];
    bit entry_late [$];

    function automatic bit weak_line(input int line);
        return line >= stim_lines || stim[line][2:0] == 3'b111 || stim[line][2:0] == 3'b000;
    endfunction

    // A weak sample in a run of fade_min or more is erased. The bench drives
    // weak samples after the stimulus, so a run at its end stays open.
    function automatic int line_llr(input int line, input int fade_min);
        int first;
        int last;
        if (!weak_line(line)) return 2 * int'($signed(stim[line][2:0])) + 1;
        first = line;
        while (first > 0 && weak_line(first - 1)) first--;
        last = line;
        while (last < stim_lines && weak_line(last + 1)) last++;
        if (last >= stim_lines || last - first + 1 >= fade_min) return 0;
        return 2 * int'($signed(stim[line][2:0])) + 1;
    endfunction

    // Headers are read from the stimulus as the combiner reads them, with
    // rule 1 of the lifecycle marking a repeated tag as a late copy.
    task automatic find_blocks();
        int fade_min;
        int total;
        bit bits [0:HEADER_BITS-1];
        logic [7:0] crc;
        bit top;
        int depth;
        int tag;
        int last;

        fade_min = int'(rx_readback(rx_config));
        for (int line = 0; line < stim_lines; line++) begin
            if (!stim[line][3]) continue;
            if (line + HEADER_SAMPLES > stim_lines) begin
                fail($sformatf("line-rate check: the block at line %0d ends inside its header", line));
                return;
            end

            crc = 8'h00;
            for (int i = 0; i < HEADER_BITS; i++) begin
                total = 0;
                for (int copy = 0; copy < 4; copy++) total += line_llr(line + i + HEADER_BITS * copy, fade_min);
                bits[i] = total < 0;
                top = crc[7];
                crc = {crc[6:0], 1'b0};
                if (top ^ bits[i]) crc ^= 8'h07;
            end
            if (crc != 8'h00) begin
                fail($sformatf("line-rate check: the header at line %0d fails its CRC, so its codewords cannot be followed", line));
                return;
            end

            depth = 1;
            for (int i = 0; i < 4; i++) depth += int'(bits[i]) << (3 - i);
            last = line + HEADER_SAMPLES + CODEWORD_SAMPLES * depth - 1;
            for (int later = line + 1; later <= last && later < stim_lines; later++) begin
                if (stim[later][3]) begin
                    fail($sformatf("line-rate check: the block at line %0d is cut by rx_sof at line %0d", line, later));
                    return;
                end
            end
            if (last >= stim_lines) begin
                fail($sformatf("line-rate check: the block at line %0d runs past the stimulus", line));
                return;
            end

            block_first_line.push_back(line);
            block_last_line.push_back(last);
            block_first_entry.push_back(entry_tag.size());
            block_captured_ns.push_back(-1.0);
            for (int entry = 0; entry < depth; entry++) begin
                tag = 0;
                for (int i = 0; i < 8; i++) tag += int'(bits[4 + 9 * entry + i]) << (7 - i);
                entry_late.push_back(1'b0);
                for (int earlier = block_first_entry[$]; earlier < entry_tag.size(); earlier++) begin
                    if (entry_tag[earlier] == tag) entry_late[$] = 1'b1;
                end
                entry_tag.push_back(tag);
            end
            line = last;
        end
    endtask

    // RESET DRIVERS
    int dec_reset_holds = 0;
    int rx_reset_holds = 0;
    int h_reset_holds = 0;
    bit ahb_reserved = 1'b0;
    bit ahb_busy = 1'b0;
    logic [31:0] shadow_rx_config = RX_CONFIG_RESET;
    logic [31:0] shadow_dec_config = DEC_CONFIG_RESET;

    task automatic dec_reset(input int cycles);
        @(posedge dec_clk);
        #(SKEW);
        dec_reset_holds++;
        dec_rst_n = 1'b0;
        repeat (cycles) @(posedge dec_clk);
        #(SKEW);
        dec_reset_holds--;
        if (dec_reset_holds == 0) dec_rst_n = 1'b1;
    endtask

    // Called at an rx_clk edge plus SKEW, so that a stimulus line and the
    // reset start together.
    task automatic rx_reset_now(input int cycles);
        rx_reset_holds++;
        rx_rst_n = 1'b0;
        repeat (cycles) @(posedge rx_clk);
        #(SKEW);
        rx_reset_holds--;
        if (rx_reset_holds == 0) rx_rst_n = 1'b1;
    endtask

    task automatic rx_reset(input int cycles);
        @(posedge rx_clk);
        #(SKEW);
        rx_reset_now(cycles);
    endtask

    // Entered at a clock edge plus SKEW with the bus reserved.
    task automatic reserved_read(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                                 input string what);
        logic [31:0] data;
        int status;
        ahb_address(1'b0, address, HSIZE_WORD);
        ahb_complete(1'b0, 32'h0, data, status);
        if (status != AHB_OKAY || ((data ^ expected) & mask) != 32'h0 || $isunknown(data & mask)) begin
            fail($sformatf("%s: status %0d, data %08h, expected %08h (mask %08h)", what, status, data, expected, mask));
        end
    endtask

    // The bus is reserved from assertion until the read that follows the
    // release, which is issued in the first cycle after the reset ends. With
    // read_config a read of DEC_CONFIG follows it, in the first cycle in
    // which the slave takes a transfer (address phase at the third edge).
    task automatic h_reset(input int cycles, input bit read_after, input bit read_config = 1'b0);
        @(posedge hclk);
        #(SKEW);
        h_reset_now(cycles, read_after, read_config);
    endtask

    task automatic h_reset_now(input int cycles, input bit read_after, input bit read_config = 1'b0);
        h_reset_holds++;
        ahb_reserved = 1'b1;
        hresetn = 1'b0;
        shadow_rx_config = RX_CONFIG_RESET;
        shadow_dec_config = DEC_CONFIG_RESET;
        ahb_idle();
        repeat (cycles) @(posedge hclk);
        #(SKEW);
        h_reset_holds--;
        if (h_reset_holds == 0) begin
            hresetn = 1'b1;
            if (read_after) reserved_read(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "read of ID in the first cycle after hresetn");
            if (read_after && read_config) begin
                @(posedge hclk);
                #(SKEW);
                reserved_read(ADDR_DEC_CONFIG, DEC_CONFIG_RESET, DEC_CONFIG_FIELDS, "first transfer after hresetn, DEC_CONFIG");
            end
            ahb_reserved = 1'b0;
        end
    endtask

    // A coverage build of Verilator loses the join of a fork that it splits
    // across functions, so the three resets are started apart and counted back.
    int resets_running = 0;

    task automatic reset_domains(input int dec_cycles, input int rx_cycles, input int h_cycles, input bit rx_aligned,
                                 input bit read_config = 1'b0);
        resets_running += 3;
        fork
            begin
                dec_reset(dec_cycles);
                resets_running--;
            end
            begin
                if (rx_aligned) rx_reset_now(rx_cycles);
                else rx_reset(rx_cycles);
                resets_running--;
            end
            begin
                h_reset(h_cycles, 1'b1, read_config);
                resets_running--;
            end
        join_none
        while (resets_running != 0) @(posedge hclk);
    endtask

    task automatic all_reset(input int length_ns);
        reset_domains(int'($ceil(real'(length_ns) / dec_period)), int'($ceil(real'(length_ns) / RX_PERIOD)),
                      int'($ceil(real'(length_ns) / HCLK_PERIOD)), 1'b1, 1'b1);
    endtask

    // AHB MASTER
    task automatic ahb_idle();
        ahb_hsel = 1'b0;
        ahb_htrans = HTRANS_IDLE;
        ahb_hwrite = 1'b0;
    endtask

    task automatic ahb_address(input logic write, input logic [11:0] address, input logic [2:0] size);
        ahb_hsel = 1'b1;
        ahb_htrans = HTRANS_NONSEQ;
        ahb_hwrite = write;
        ahb_haddr = address;
        ahb_hsize = size;
    endtask

    // Entered with the address phase on the bus, at a clock edge plus SKEW.
    // Returns in the middle of the last data-phase cycle.
    task automatic ahb_complete(input logic write, input logic [31:0] write_data,
                                output logic [31:0] read_data, output int status);
        int waits;

        read_data = 32'h0;
        status = AHB_HUNG;
        waits = 0;

        // address phase
        forever begin
            @(negedge hclk);
            if (hresetn !== 1'b1) begin
                ahb_idle();
                status = AHB_RESET;
                return;
            end
            if (ahb_hreadyout === 1'b1) begin
                if (waits > 0) note($sformatf("ahb_hreadyout held an address phase for %0d cycles", waits));
                break;
            end
            waits++;
            if (waits > 64) begin
                fail($sformatf("ahb_hreadyout low for %0d cycles before an address phase", waits));
                ahb_idle();
                return;
            end
        end
        @(posedge hclk);
        #(SKEW);
        ahb_idle();
        if (write) ahb_hwdata = write_data;

        // data phase
        waits = 0;
        forever begin
            @(negedge hclk);
            if (hresetn !== 1'b1) begin
                status = AHB_RESET;
                return;
            end
            if (ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0) begin
                read_data = ahb_hrdata;
                status = AHB_OKAY;
                return;
            end
            if (ahb_hreadyout === 1'b0 && ahb_hresp === 1'b1) begin
                @(negedge hclk);
                if (hresetn !== 1'b1) begin
                    status = AHB_RESET;
                    return;
                end
                if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b1) begin
                    fail($sformatf("second cycle of an ERROR response to %03h has hreadyout %b hresp %b",
                                   ahb_haddr, ahb_hreadyout, ahb_hresp));
                end
                status = AHB_ERROR;
                return;
            end
            if (ahb_hreadyout === 1'b0 && ahb_hresp === 1'b0) begin
                if (waits == 0) fail($sformatf("wait state in a transfer to %03h", ahb_haddr));
                waits++;
                if (waits > 64) begin
                    fail($sformatf("transfer to %03h never completed", ahb_haddr));
                    return;
                end
            end else begin
                fail($sformatf("bad response to %03h: hreadyout %b hresp %b", ahb_haddr, ahb_hreadyout, ahb_hresp));
                status = AHB_HUNG;
                return;
            end
        end
    endtask

    task automatic ahb_acquire();
        while (ahb_busy || ahb_reserved || hresetn !== 1'b1) @(posedge hclk);
        ahb_busy = 1'b1;
    endtask

    task automatic ahb_release();
        ahb_busy = 1'b0;
    endtask

    task automatic ahb_transfer(input logic write, input logic [11:0] address, input logic [31:0] write_data,
                                input logic [2:0] size, output logic [31:0] read_data, output int status);
        ahb_acquire();
        @(posedge hclk);
        #(SKEW);
        ahb_address(write, address, size);
        ahb_complete(write, write_data, read_data, status);
        if (write && status == AHB_OKAY && size == HSIZE_WORD) begin
            if (address == ADDR_RX_CONFIG) shadow_rx_config = write_data;
            if (address == ADDR_DEC_CONFIG) shadow_dec_config = write_data;
        end
        ahb_release();
    endtask

    task automatic ahb_read(input logic [11:0] address, output logic [31:0] data, output int status);
        ahb_transfer(1'b0, address, 32'h0, HSIZE_WORD, data, status);
    endtask

    task automatic ahb_write(input logic [11:0] address, input logic [31:0] data, output int status);
        logic [31:0] unused;
        ahb_transfer(1'b1, address, data, HSIZE_WORD, unused, status);
    endtask

    function automatic string pick(input bit condition, input string when_true, input string when_false);
        return condition ? when_true : when_false;
    endfunction

    function automatic string status_name(input int status);
        case (status)
            AHB_OKAY:  return "OKAY";
            AHB_ERROR: return "ERROR";
            AHB_RESET: return "reset";
            default:   return "hung";
        endcase
    endfunction

    task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                               input string what);
        logic [31:0] data;
        int status;
        ahb_read(address, data, status);
        if (status == AHB_RESET) begin
            note($sformatf("%s: read of %03h cut by hresetn", what, address));
        end else if (status != AHB_OKAY) begin
            fail($sformatf("%s: read of %03h got %s", what, address, status_name(status)));
        end else if (((data ^ expected) & mask) != 32'h0 || $isunknown(data & mask)) begin
            fail($sformatf("%s: %03h reads %08h, expected %08h (mask %08h)", what, address, data, expected, mask));
        end
    endtask

    task automatic expect_write(input logic [11:0] address, input logic [31:0] data, input int expected_status,
                                input string what);
        int status;
        ahb_write(address, data, status);
        if (status == AHB_RESET) begin
            note($sformatf("%s: write to %03h cut by hresetn", what, address));
        end else if (status != expected_status) begin
            fail($sformatf("%s: write of %08h to %03h got %s, expected %s", what, data, address,
                           status_name(status), status_name(expected_status)));
        end
    endtask

    task automatic expect_sized(input logic write, input logic [11:0] address, input logic [2:0] size,
                                input string what);
        logic [31:0] data;
        int status;
        ahb_transfer(write, address, 32'hFFFF_FFFF, size, data, status);
        if (status != AHB_ERROR) begin
            fail($sformatf("%s: %s of %03h with hsize %0d got %s, expected ERROR", what,
                           pick(write, "write", "read"), address, size, status_name(status)));
        end
    endtask

    // Polls bit 0 of APPLY or SNAPSHOT until it clears.
    task automatic wait_idle(input logic [11:0] address, input int limit_cycles, input string what,
                             output int cycles, output bit done);
        logic [31:0] data;
        int status;
        longint start;

        start = hclk_cycle;
        done = 1'b0;
        cycles = 0;
        while (hclk_cycle - start < limit_cycles) begin
            ahb_read(address, data, status);
            if (status == AHB_OKAY && data[0] === 1'b0) begin
                done = 1'b1;
                break;
            end
            if (status == AHB_ERROR) fail($sformatf("%s: read of %03h got ERROR", what, address));
        end
        cycles = int'(hclk_cycle - start);
        if (!done) fail($sformatf("%s: %03h bit 0 still set after %0d hclk cycles", what, address, cycles));
    endtask

    task automatic apply_config(input logic [31:0] rx_value, input logic [31:0] dec_value, input string what);
        int cycles;
        bit done;
        expect_write(ADDR_RX_CONFIG, rx_value, AHB_OKAY, what);
        expect_write(ADDR_DEC_CONFIG, dec_value, AHB_OKAY, what);
        expect_write(ADDR_APPLY, 32'h1, AHB_OKAY, what);
        wait_idle(ADDR_APPLY, 4000, what, cycles, done);
    endtask

    task automatic take_snapshot(input bit clear, input string what);
        int cycles;
        bit done;
        expect_write(ADDR_SNAPSHOT, clear ? 32'h3 : 32'h1, AHB_OKAY, what);
        wait_idle(ADDR_SNAPSHOT, 4000, what, cycles, done);
    endtask

    function automatic logic [31:0] rx_readback(input logic [31:0] value);
        logic [3:0] fade_min;
        fade_min = value[3:0] < 4'd2 ? 4'd2 : value[3:0];
        return {28'h0, fade_min};
    endfunction

    function automatic logic [31:0] dec_readback(input logic [31:0] value);
        logic [31:0] result;
        result = value & DEC_CONFIG_FIELDS;
        if (result[3:0] == 4'd0) result[3:0] = 4'd1;
        return result;
    endfunction

    // STREAM CHECKER
    logic [32:0] got [0:DECODED_BEATS-1];
    int got_count = 0;
    int got_length = 0;
    int next_record [0:1] = '{0, 0};
    int next_request = 0;
    longint decoded_starts [$];
    real got_start_ns = 0.0;

    // Decode outcomes that matched the expected stream: decoded records,
    // releases of failed decodes and requests
    int outcome_tag [$];
    real outcome_ns [$];

    bit out_waiting = 1'b0;
    logic [32:0] out_held = '0;
    bit req_waiting = 1'b0;
    logic [7:0] req_held = 8'h0;
    bit dec_checks = 1'b0;

    function automatic string status_text(input logic [31:0] status);
        return $sformatf("%08h (tag %0d, %s, data %0d, iterations %0d, copies %0d, reason %0d)", status,
                         status[7:0], pick(status[8], "decoded", "uncorrected"), status[9], status[13:10],
                         status[17:14], status[19:18]);
    endfunction

    function automatic bit record_matches(input int index);
        if (record_length[index] != got_count) return 1'b0;
        for (int b = 0; b < got_count; b++) begin
            if (beats[record_first[index] + b][32:0] !== got[b]) return 1'b0;
        end
        return 1'b1;
    endfunction

    task automatic report_mismatch(input int kind, input int index);
        int first;
        $display("    got      status %s, %0d beats", status_text(got[0][31:0]), got_count);
        if (index >= record_first.size()) begin
            $display("    expected no further %s record", pick(kind != 0, "release", "decoded"));
            return;
        end
        first = record_first[index];
        $display("    expected status %s, %0d beats%s (records.hex line %0d)", status_text(beats[first][31:0]),
                 record_length[index], pick(record_optional[index], ", optional", ""), first + 1);
        for (int b = 0; b < got_count && b < record_length[index]; b++) begin
            if (beats[first + b][32:0] !== got[b]) begin
                $display("    first difference at beat %0d: got %09h, expected %09h", b, got[b], beats[first + b][32:0]);
                break;
            end
        end
    endtask

    task automatic take_record();
        int kind;
        int index;
        int found;
        int lost;

        kind = got[0][9] ? 0 : 1;
        index = next_record[kind];
        found = -1;
        while (index < record_first.size()) begin
            if (record_release[index] == kind[0]) begin
                if (record_matches(index)) begin
                    found = index;
                    break;
                end
                if (!record_optional[index]) break;
            end
            index++;
        end

        // A match further on means that the records before it were lost.
        // They count as one error, and the stream is followed from the match.
        if (found < 0) begin
            for (int later = index + 1; later < record_first.size(); later++) begin
                if (record_release[later] == kind[0] && record_matches(later)) begin
                    found = later;
                    break;
                end
            end
            if (found >= 0) begin
                lost = 0;
                for (int i = next_record[kind]; i < found; i++) begin
                    if (record_release[i] == kind[0] && !record_optional[i]) lost++;
                end
                fail($sformatf("%0d %s records lost, the first with status %s (records.hex line %0d)", lost,
                               pick(kind != 0, "release", "decoded"), status_text(beats[record_first[index]][31:0]),
                               record_first[index] + 1));
            end
        end

        if (found < 0) begin
            fail($sformatf("%s record %0d does not match", pick(kind != 0, "release", "decoded"), matched_records[kind]));
            index = next_record[kind];
            while (index < record_first.size() && record_release[index] != kind[0]) index++;
            report_mismatch(kind, index);
            return;
        end

        for (int i = next_record[kind]; i < found; i++) begin
            if (record_release[i] == kind[0] && record_optional[i]) skipped_records++;
        end
        next_record[kind] = found + 1;
        matched_records[kind]++;
        if (kind == 0 || got[0][19:18] == REASON_FAILED) begin
            outcome_tag.push_back(int'(got[0][7:0]));
            outcome_ns.push_back(got_start_ns);
        end
    endtask

    // Records that a directed check reads itself, outside the expected stream
    bit keep_records = 1'b0;
    logic [32:0] kept_beats [$];
    int kept_lengths [$];

    task automatic keep_record();
        for (int b = 0; b < got_count; b++) kept_beats.push_back(got[b]);
        kept_lengths.push_back(got_count);
    endtask

    task automatic take_request(input logic [7:0] tag);
        int index;
        index = next_request;
        while (index < request_lines) begin
            if (requests[index][7:0] == tag) break;
            if (!requests[index][8]) begin
                index = request_lines;
                break;
            end
            index++;
        end
        if (index >= request_lines) begin
            if (next_request < request_lines) begin
                fail($sformatf("request %0d has tag %0d, expected %0d%s", matched_requests, tag,
                               requests[next_request][7:0], pick(requests[next_request][8], " (optional)", "")));
            end else begin
                fail($sformatf("request %0d has tag %0d, no further request expected", matched_requests, tag));
            end
            return;
        end
        next_request = index + 1;
        matched_requests++;
        outcome_tag.push_back(int'(tag));
        outcome_ns.push_back($realtime);
    endtask

    // Outputs are sampled at the falling edge, where everything the bench
    // drives for the coming rising edge is already in place.
    always @(negedge dec_clk) begin
        if (dec_checks) begin
            if ($isunknown(out_valid)) fail("out_valid is unknown");
            if ($isunknown(req_valid)) fail("req_valid is unknown");
            if (dec_rst_n !== 1'b1) begin
                if (out_valid !== 1'b0) fail("out_valid is high during dec_rst_n");
                if (req_valid !== 1'b0) fail("req_valid is high during dec_rst_n");
                if (got_count != 0) begin
                    note($sformatf("dec_rst_n cut a record after %0d beats", got_count));
                    got_count = 0;
                end
                out_waiting = 1'b0;
                req_waiting = 1'b0;
            end else begin
                if (out_waiting && (out_valid !== 1'b1 || {out_last, out_data} !== out_held)) begin
                    fail($sformatf("decoded stream changed while stalled: valid %b, %09h after %09h",
                                   out_valid, {out_last, out_data}, out_held));
                end
                if (req_waiting && (req_valid !== 1'b1 || req_tag !== req_held)) begin
                    fail($sformatf("request changed while stalled: valid %b, tag %02h after %02h",
                                   req_valid, req_tag, req_held));
                end
                out_waiting = out_valid === 1'b1 && out_ready !== 1'b1;
                out_held = {out_last, out_data};
                req_waiting = req_valid === 1'b1 && req_ready !== 1'b1;
                req_held = req_tag;

                if (out_valid === 1'b1 && out_ready === 1'b1) begin
                    if (got_count == 0) begin
                        got_length = out_data[9] ? DECODED_BEATS : 1;
                        got_start_ns = $realtime;
                        if (out_data[9]) decoded_starts.push_back(dec_cycle);
                    end
                    got[got_count] = {out_last, out_data};
                    got_count++;
                    if (out_last !== (got_count == got_length)) begin
                        fail($sformatf("out_last is %b on beat %0d of a %0d-beat record", out_last, got_count - 1, got_length));
                    end
                    if (out_last === 1'b1 || got_count == got_length) begin
                        if (keep_records) keep_record();
                        else take_record();
                        got_count = 0;
                    end
                end
                if (req_valid === 1'b1 && req_ready === 1'b1) begin
                    take_request(req_tag);
                end
            end
        end
    end

    // AHB DOMAIN CHECKS
    logic [143:0] pt_history [0:2];
    int pt_edges_out_of_reset = 0;
    bit h_checks = 1'b0;
    int pt_errors = 0;

    always @(posedge hclk) begin
        #(SKEW);
        pt_history[2] = pt_history[1];
        pt_history[1] = pt_history[0];
        pt_history[0] = {$urandom, $urandom, $urandom, $urandom, 16'($urandom)};
        pt_in = pt_history[0];
        if (hresetn !== 1'b1) pt_edges_out_of_reset = 0;
        else if (pt_edges_out_of_reset < 8) pt_edges_out_of_reset++;
    end

    always @(negedge hclk) begin
        if (h_checks) begin
            if ($isunknown(ahb_hreadyout)) fail("ahb_hreadyout is unknown");
            if ($isunknown(ahb_hresp)) fail("ahb_hresp is unknown");
            if (hresetn !== 1'b1) begin
                if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
                    fail($sformatf("during hresetn ahb_hreadyout is %b and ahb_hresp is %b", ahb_hreadyout, ahb_hresp));
                end
                if (pt_out !== '0 && pt_errors < 3) begin
                    pt_errors++;
                    fail("pt_out is not cleared during hresetn");
                end
            end else if (pt_edges_out_of_reset >= 5 && pt_out !== pt_history[2] && pt_errors < 3) begin
                pt_errors++;
                fail($sformatf("pt_out %036h, expected %036h from two hclk cycles earlier", pt_out, pt_history[2]));
            end
        end
    end

    // STIMULUS AND EVENTS
    int out_holds = 0;
    int req_holds = 0;
    int actions_running = 0;
    int stream_line = 0;
    bit traffic = 1'b0;

    localparam logic [2:0] SAMPLE_IDLE   = 3'b000;
    localparam logic [2:0] SAMPLE_STRONG = 3'b011;

    task automatic drive_line(input int line);
        if (line < stim_lines) begin
            rx_sof = stim[line][3];
            rx_sample = stim[line][2:0];
        end else begin
            rx_sof = 1'b0;
            rx_sample = SAMPLE_IDLE;
        end
    endtask

    task automatic hold_out_ready(input int cycles);
        @(posedge dec_clk);
        #(SKEW);
        out_holds++;
        out_ready = 1'b0;
        repeat (cycles) @(posedge dec_clk);
        #(SKEW);
        out_holds--;
        if (out_holds == 0) out_ready = 1'b1;
    endtask

    task automatic hold_req_ready(input int cycles);
        @(posedge dec_clk);
        #(SKEW);
        req_holds++;
        req_ready = 1'b0;
        repeat (cycles) @(posedge dec_clk);
        #(SKEW);
        req_holds--;
        if (req_holds == 0) req_ready = 1'b1;
    endtask

    task automatic run_action(input int code, input logic [31:0] argument);
        actions_running++;
        case (code)
            1: hold_out_ready(int'(argument));
            2: hold_req_ready(int'(argument));
            3: begin
                dec_reset(int'(argument));
                expect_read(ADDR_DEC_CONFIG, dec_readback(shadow_dec_config), DEC_CONFIG_FIELDS, "DEC_CONFIG after dec_rst_n");
            end
            4: rx_reset_now(int'(argument));
            5: h_reset(int'(argument), 1'b1, 1'b1);
            6: all_reset(int'(argument));
            7: take_snapshot(1'b0, "snapshot event");
            8: begin
                expect_write(ADDR_DEC_CONFIG, argument, AHB_OKAY, "apply event");
                begin
                    int cycles;
                    bit done;
                    expect_write(ADDR_APPLY, 32'h1, AHB_OKAY, "apply event");
                    wait_idle(ADDR_APPLY, 4000, "apply event", cycles, done);
                end
            end
            9: check_reset_config_line_rate();
            default: fail($sformatf("unknown event code %0d", code));
        endcase
        actions_running--;
    endtask

    // Register accesses are kept in one process while traffic runs, so that
    // snapshot and apply events keep their order.
    int ahb_job_code [$];
    logic [31:0] ahb_job_argument [$];
    bit ahb_worker_busy = 1'b0;

    initial begin
        forever begin
            while (ahb_job_code.size() == 0) @(posedge hclk);
            ahb_worker_busy = 1'b1;
            begin
                int code;
                logic [31:0] argument;
                code = ahb_job_code.pop_front();
                argument = ahb_job_argument.pop_front();
                if (code == 0) exercise_registers();
                else run_action(code, argument);
            end
            ahb_worker_busy = 1'b0;
        end
    end

    task automatic start_action(input int code, input logic [31:0] argument);
        if (code >= 7) begin
            ahb_job_code.push_back(code);
            ahb_job_argument.push_back(argument);
        end else begin
            fork
                run_action(code, argument);
            join_none
        end
    endtask

    int next_event = 0;

    task automatic dispatch_events(input int line);
        while (next_event < event_count && event_line[next_event] <= line) begin
            start_action(event_code[next_event], event_argument[next_event]);
            next_event++;
        end
    endtask

    // One line per rx_clk cycle from the edge after the call; events fire
    // with the line of their index, and lines past the end are idle.
    task automatic run_stimulus(input bit start_now);
        longint drain_end;
        int next_block;

        traffic = 1'b1;
        stream_line = 0;
        next_block = 0;
        while (stream_line < stim_lines) begin
            if (!start_now || stream_line != 0) begin
                @(posedge rx_clk);
                #(SKEW);
            end
            drive_line(stream_line);
            dispatch_events(stream_line);

            // captured at the coming rx_clk edge
            if (next_block < block_last_line.size() && stream_line == block_last_line[next_block]) begin
                block_captured_ns[next_block] = $realtime - SKEW + RX_PERIOD;
                next_block++;
            end
            stream_line++;
        end
        drain_end = dec_cycle + longint'(drain_cycles);
        while (dec_cycle < drain_end) begin
            @(posedge rx_clk);
            #(SKEW);
            drive_line(stream_line);
            dispatch_events(stream_line);
            stream_line++;
        end
        if (next_event < event_count) fail($sformatf("%0d events lie past the end of the drain", event_count - next_event));
        while (actions_running != 0 || ahb_job_code.size() != 0 || ahb_worker_busy) @(posedge hclk);
        traffic = 1'b0;
    endtask

    // FINAL CHECKS
    logic [31:0] snapshot_words [0:COUNTER_REGISTERS-1];
    logic [31:0] hist_words [0:HIST_BINS-1];
    int abandon_extra = 0;

    task automatic read_snapshot_words(input bit with_hist);
        int status;
        for (int i = 0; i < COUNTER_REGISTERS; i++) begin
            ahb_read(ADDR_COUNTERS + 12'(4 * i), snapshot_words[i], status);
            if (status != AHB_OKAY) fail($sformatf("read of %03h got %s", ADDR_COUNTERS + 12'(4 * i), status_name(status)));
        end
        if (with_hist) begin
            for (int n = 0; n < HIST_BINS; n++) begin
                ahb_read(ADDR_HIST + 12'(4 * n), hist_words[n], status);
                if (status != AHB_OKAY) fail($sformatf("read of HIST[%0d] got %s", n, status_name(status)));
            end
        end
    endtask

    task automatic check_counters();
        logic [31:0] expected;
        logic [31:0] mask;
        logic [11:0] address;
        for (int i = 0; i < COUNTER_REGISTERS; i++) begin
            address = ADDR_COUNTERS + 12'(4 * i);
            expected = counters[2 * i][31:0];
            mask = counters[2 * i + 1][31:0];
            if (address == ADDR_ABANDONED && abandon_extra != 0) begin
                expected = expected + 32'(abandon_extra);
                if (expected > 32'hFFFF) expected = 32'hFFFF;
            end
            if (((snapshot_words[i] ^ expected) & mask) != 32'h0) begin
                fail($sformatf("counter %03h reads %0d (%08h), expected %0d (%08h) under mask %08h", address,
                               snapshot_words[i], snapshot_words[i], expected, expected, mask));
            end
        end
    endtask

    function automatic longint shortest_record_interval();
        longint shortest;
        shortest = 0;
        for (int i = 1; i < decoded_starts.size(); i++) begin
            if (shortest == 0 || decoded_starts[i] - decoded_starts[i - 1] < shortest) begin
                shortest = decoded_starts[i] - decoded_starts[i - 1];
            end
        end
        return shortest;
    endfunction

    // Capacity from LOAD_INTVL, checked against the decoded record starts;
    // 0 when LOAD_INTVL reads 0.
    task automatic measure_capacity(output real capacity);
        int iteration_cycles;
        int load_interval;
        longint measured;
        int iterations;

        capacity = 0.0;
        iteration_cycles = int'(snapshot_words[(ADDR_ITER_CYCLES - ADDR_COUNTERS) / 4]);
        load_interval = int'(snapshot_words[(ADDR_LOAD_INTVL - ADDR_COUNTERS) / 4]);
        if (load_interval == 0) begin
            fail("LOAD_INTVL reads 0");
            return;
        end
        capacity = 768.0 * 115.0 / real'(load_interval);

        measured = shortest_record_interval();
        if (measured == 0) begin
            fail("fewer than two decoded records, so the load interval cannot be cross-checked");
            return;
        end
        iterations = dec_config[3:0] == 4'd0 ? 1 : int'(dec_config[3:0]);
        $display("shortest interval between decoded record starts %0d cycles (%0.2f Mb/s), LOAD_INTVL %0d, tolerance %0d",
                 measured, 768.0 * 115.0 / real'(measured), load_interval, FIGURE_TOLERANCE);
        if (measured > longint'(load_interval) + FIGURE_TOLERANCE || longint'(load_interval) > measured + FIGURE_TOLERANCE) begin
            fail($sformatf("LOAD_INTVL %0d and the measured record interval %0d differ by more than %0d",
                           load_interval, measured, FIGURE_TOLERANCE));
        end
        if (longint'(iterations * iteration_cycles + 48) > measured + FIGURE_TOLERANCE) begin
            fail($sformatf("%0d iterations of %0d cycles and the load do not fit the measured interval %0d",
                           iterations, iteration_cycles, measured));
        end
    endtask

    task automatic check_figures();
        real capacity;
        $display("FIGURE iteration_cycles %0d", snapshot_words[(ADDR_ITER_CYCLES - ADDR_COUNTERS) / 4]);
        measure_capacity(capacity);
        if (capacity > 0.0) $display("FIGURE capacity_mbps %0.2f", capacity);
    endtask

    // The decoder keeps up with the line when it idles between blocks, since
    // every block then finds it as the first one did. Without that idle the
    // queue grows at each block until the pages run out, which a short run
    // need not reach.
    //
    // A boundary is idle when every codeword of the block before it has left
    // by the earliest load of the next block. Each header entry takes the
    // earliest decode outcome of its tag that no earlier entry took. The
    // release of an aged or reused tag is left out, because its codeword had
    // already made its request, and a reused tag's release comes with a later
    // header that can carry the same tag as a new codeword. An outcome at the
    // ports trails its decode, so the check can miss an idle boundary but
    // never counts a busy one.
    task automatic check_line_rate();
        real capacity;
        int dropped;
        int first_line;
        int first_block;
        int boundaries;
        int idle_boundaries;
        int entry_outcome [$];
        bit taken [$];
        int best;
        real load_ns;
        real last_ns;
        bit unfollowed;
        longint margin;
        longint least_margin;
        int expected_decoded;

        dropped = int'(snapshot_words[(ADDR_DROPPED - ADDR_COUNTERS) / 4]);

        // Blocks count from the one in which the reset configuration ends.
        first_line = 0;
        if (run_flags[4]) begin
            for (int i = 0; i < event_count; i++) begin
                if (event_code[i] == 9) first_line = event_line[i];
            end
            while (first_line > 0 && !stim[first_line][3]) first_line--;
        end
        first_block = 0;
        while (first_block < block_first_line.size() && block_first_line[first_block] < first_line) first_block++;
        boundaries = block_first_line.size() - first_block - 1;
        expected_decoded = 0;
        foreach (record_first[i]) begin
            if (!record_release[i] && !record_optional[i]) expected_decoded++;
        end

        // Outcomes go to the entries of every block from the first, so that a
        // codeword ahead of the checked blocks keeps its own.
        foreach (outcome_tag[i]) taken.push_back(1'b0);
        foreach (entry_tag[entry]) begin
            best = -1;
            if (!entry_late[entry]) begin
                foreach (outcome_tag[i]) begin
                    if (!taken[i] && outcome_tag[i] == entry_tag[entry] && (best < 0 || outcome_ns[i] < outcome_ns[best])) best = i;
                end
            end
            if (best >= 0) taken[best] = 1'b1;
            entry_outcome.push_back(best);
        end

        idle_boundaries = 0;
        least_margin = 0;
        for (int block = first_block; block < first_block + boundaries; block++) begin
            if (block_captured_ns[block + 1] < 0.0) begin
                fail($sformatf("line-rate check: the last sample of the block at line %0d was never driven", block_first_line[block + 1]));
                continue;
            end
            load_ns = block_captured_ns[block + 1] + LOAD_BOUND_SAMPLES * RX_PERIOD + LOAD_BOUND_CYCLES * dec_period;
            last_ns = 0.0;
            unfollowed = 1'b0;
            for (int entry = block_first_entry[block]; entry < block_first_entry[block + 1]; entry++) begin
                if (entry_late[entry]) continue;
                if (entry_outcome[entry] < 0) unfollowed = 1'b1;
                else if (outcome_ns[entry_outcome[entry]] > last_ns) last_ns = outcome_ns[entry_outcome[entry]];
            end
            margin = longint'($floor((load_ns - last_ns) / dec_period));
            if (unfollowed) begin
                $display("block at line %0d: a codeword never left, so the decoder cannot be seen idle before the next block",
                         block_first_line[block]);
            end else if (margin < 0) begin
                $display("block at line %0d: its last codeword left %0d cycles after the next block could load",
                         block_first_line[block], -margin);
            end else begin
                if (idle_boundaries == 0 || margin < least_margin) least_margin = margin;
                idle_boundaries++;
            end
        end

        measure_capacity(capacity);
        $display("line rate: max_iter %0d, %0d of %0d codewords decoded, %0d dropped, LOAD_INTVL %0d cycles, %0.2f Mb/s, decoder idle at %0d of %0d block boundaries, least idle %0d cycles",
                 dec_config[3:0], matched_records[0], expected_decoded, dropped,
                 snapshot_words[(ADDR_LOAD_INTVL - ADDR_COUNTERS) / 4], capacity, idle_boundaries, boundaries, least_margin);
        if (dec_config[3:0] == 4'd2 && capacity > 0.0) $display("FIGURE capacity_two_iterations_mbps %0.2f", capacity);

        if (dropped != 0) fail($sformatf("%0d codewords dropped at line rate", dropped));
        if (boundaries < 1) fail("line-rate check: fewer than two blocks, so no boundary can be judged");
        if (idle_boundaries < boundaries) begin
            fail($sformatf("the decoder was idle at only %0d of %0d block boundaries, so it falls behind the line",
                           idle_boundaries, boundaries));
        end
    endtask

    // A run that starts on the reset configuration ends that stretch here, in
    // a quiet spell after its last load. The snapshot clears LOAD_INTVL and
    // ITER_CYCLES for the rest of the run. A D = 16 block keeps up only if
    // its 16 decodes at the longest load interval fit in the block's time.
    task automatic check_reset_config_line_rate();
        logic [31:0] dropped;
        logic [31:0] load_interval;
        int status;
        real block_cycles;

        take_snapshot(1'b1, "snapshot at the end of the reset configuration");
        ahb_read(ADDR_DROPPED, dropped, status);
        if (status != AHB_OKAY) fail($sformatf("read of DROPPED got %s", status_name(status)));
        ahb_read(ADDR_LOAD_INTVL, load_interval, status);
        if (status != AHB_OKAY) fail($sformatf("read of LOAD_INTVL got %s", status_name(status)));

        block_cycles = real'(DEEPEST_BLOCK_SAMPLES) * RX_PERIOD / dec_period;
        $display("reset configuration at line rate: %0d dropped, LOAD_INTVL %0d cycles, 16 decodes take %0d of the %0.0f cycles of a D = 16 block",
                 dropped, load_interval, 16 * load_interval, block_cycles);
        $display("FIGURE reset_value_line_rate_dropped %0d", dropped);
        if (dropped != 0) fail($sformatf("%0d codewords dropped at line rate on the reset configuration", dropped));
        if (load_interval == 0) begin
            fail("LOAD_INTVL reads 0 after the reset configuration, so its decode time cannot be seen");
        end else if (16.0 * real'(load_interval) > block_cycles) begin
            fail($sformatf("16 decodes of %0d cycles on the reset configuration exceed a D = 16 block of %0.0f cycles, so it falls behind the line",
                           load_interval, block_cycles));
        end
    endtask

    task automatic check_stream_complete();
        for (int index = 0; index < record_first.size(); index++) begin
            if (index >= next_record[record_release[index]] && !record_optional[index]) begin
                fail($sformatf("%s record missing: status %s (records.hex line %0d)",
                               pick(record_release[index], "release", "decoded"),
                               status_text(beats[record_first[index]][31:0]), record_first[index] + 1));
                break;
            end
            if (index >= next_record[record_release[index]] && record_optional[index]) skipped_records++;
        end
        for (int index = next_request; index < request_lines; index++) begin
            if (!requests[index][8]) begin
                fail($sformatf("request missing: tag %0d (requests.hex line %0d)", requests[index][7:0], index + 1));
                break;
            end
        end
        if (got_count != 0) fail($sformatf("the stream ended inside a record after %0d beats", got_count));
    endtask

    // DIRECTED CHECKS
    task automatic check_reset_values();
        expect_read(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "reset value");
        expect_read(ADDR_RX_CONFIG, RX_CONFIG_RESET, RX_CONFIG_FIELDS, "reset value");
        expect_read(ADDR_DEC_CONFIG, DEC_CONFIG_RESET, DEC_CONFIG_FIELDS, "reset value");
        expect_read(ADDR_APPLY, 32'h0, 32'h1, "reset value");
        expect_read(ADDR_SNAPSHOT, 32'h0, 32'h1, "reset value");
        for (int i = 0; i < COUNTER_REGISTERS; i++) begin
            expect_read(ADDR_COUNTERS + 12'(4 * i), 32'h0, 32'hFFFF_FFFF, "reset value");
        end
        for (int n = 0; n < HIST_BINS; n++) begin
            expect_read(ADDR_HIST + 12'(4 * n), 32'h0, 32'hFFFF_FFFF, "reset value");
        end
    endtask

    task automatic check_read_write();
        logic [31:0] value;

        for (int v = 0; v < 16; v++) begin
            expect_write(ADDR_RX_CONFIG, 32'(v), AHB_OKAY, "RX_CONFIG");
            expect_read(ADDR_RX_CONFIG, rx_readback(32'(v)), RX_CONFIG_FIELDS, $sformatf("RX_CONFIG fade_min %0d", v));
        end
        expect_write(ADDR_RX_CONFIG, 32'hFFFF_FFF5, AHB_OKAY, "RX_CONFIG");
        expect_read(ADDR_RX_CONFIG, 32'h5, RX_CONFIG_FIELDS, "RX_CONFIG with upper bits set");

        for (int v = 0; v < 16; v++) begin
            value = {8'h00, 8'(8 * v + 3), 4'h0, 4'(v == 0 ? 1 : v), 3'h0, v[0], 4'(v)};
            expect_write(ADDR_DEC_CONFIG, value, AHB_OKAY, "DEC_CONFIG");
            expect_read(ADDR_DEC_CONFIG, dec_readback(value), DEC_CONFIG_FIELDS, $sformatf("DEC_CONFIG max_iter %0d", v));
        end
        value = 32'hFFFF_FFFF;
        expect_write(ADDR_DEC_CONFIG, value, AHB_OKAY, "DEC_CONFIG");
        expect_read(ADDR_DEC_CONFIG, dec_readback(value), DEC_CONFIG_FIELDS, "DEC_CONFIG all ones");
        value = 32'h0000_0100;
        expect_write(ADDR_DEC_CONFIG, value, AHB_OKAY, "DEC_CONFIG");
        expect_read(ADDR_DEC_CONFIG, dec_readback(value), DEC_CONFIG_FIELDS, "DEC_CONFIG max_iter 0, age_limit 0");

        expect_write(ADDR_RX_CONFIG, RX_CONFIG_RESET, AHB_OKAY, "RX_CONFIG");
        expect_write(ADDR_DEC_CONFIG, DEC_CONFIG_RESET, AHB_OKAY, "DEC_CONFIG");
    endtask

    task automatic check_refused();
        logic [11:0] unmapped [0:6] = '{12'h014, 12'h018, 12'h01C, 12'h050, 12'h0FC, 12'h140, 12'hFFC};
        logic [11:0] read_only [0:5] = '{ADDR_ID, ADDR_COUNTERS, ADDR_ITER_CYCLES, ADDR_STATE, ADDR_HIST, ADDR_HIST + 12'h03C};
        logic [31:0] data;
        int status;

        foreach (unmapped[i]) begin
            ahb_read(unmapped[i], data, status);
            if (status != AHB_ERROR) fail($sformatf("read of unmapped %03h got %s", unmapped[i], status_name(status)));
            expect_write(unmapped[i], 32'hFFFF_FFFF, AHB_ERROR, "unmapped address");
        end

        foreach (read_only[i]) begin
            expect_write(read_only[i], 32'hFFFF_FFFF, AHB_ERROR, "read-only register");
        end
        expect_read(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a refused write");
        expect_read(ADDR_COUNTERS, 32'h0, 32'hFFFF_FFFF, "DECODED after a refused write");
        expect_read(ADDR_STATE, 32'h0, 32'hFFFF_FFFF, "STATE after a refused write");

        expect_write(ADDR_RX_CONFIG, 32'h9, AHB_OKAY, "RX_CONFIG");
        expect_sized(1'b1, ADDR_RX_CONFIG, 3'd0, "byte write");
        expect_sized(1'b1, ADDR_RX_CONFIG, 3'd1, "halfword write");
        expect_sized(1'b1, ADDR_RX_CONFIG, 3'd3, "doubleword write");
        expect_sized(1'b0, ADDR_ID, 3'd1, "halfword read");
        expect_sized(1'b0, ADDR_RX_CONFIG, 3'd0, "byte read");
        expect_read(ADDR_RX_CONFIG, 32'h9, RX_CONFIG_FIELDS, "RX_CONFIG after refused sizes");
        expect_sized(1'b1, ADDR_APPLY, 3'd0, "byte write of APPLY");
        expect_read(ADDR_APPLY, 32'h0, 32'h1, "APPLY after a refused byte write");
        expect_write(ADDR_RX_CONFIG, RX_CONFIG_RESET, AHB_OKAY, "RX_CONFIG");
    endtask

    // dec_rst_n is held low so that the apply or snapshot cannot be answered
    // and stays in progress for as long as the checks need.
    task automatic check_apply_in_progress();
        logic [31:0] data;
        int status;
        int cycles;
        bit done;

        expect_write(ADDR_RX_CONFIG, rx_config, AHB_OKAY, "configuration");
        expect_write(ADDR_DEC_CONFIG, dec_config, AHB_OKAY, "configuration");
        expect_write(ADDR_APPLY, 32'h1, AHB_OKAY, "APPLY");
        expect_write(ADDR_DEC_CONFIG, dec_config ^ 32'h0000_0300, AHB_ERROR, "DEC_CONFIG write just after APPLY");
        wait_idle(ADDR_APPLY, 4000, "apply", cycles, done);

        @(posedge dec_clk);
        #(SKEW);
        dec_reset_holds++;
        dec_rst_n = 1'b0;
        expect_write(ADDR_APPLY, 32'h1, AHB_OKAY, "APPLY");
        expect_write(ADDR_DEC_CONFIG, dec_config ^ 32'h0000_0300, AHB_ERROR, "DEC_CONFIG write during an apply");
        expect_write(ADDR_RX_CONFIG, rx_config ^ 32'h0000_0001, AHB_ERROR, "RX_CONFIG write during an apply");
        expect_write(ADDR_APPLY, 32'h1, AHB_ERROR, "APPLY during an apply");
        expect_read(ADDR_APPLY, 32'h1, 32'h1, "APPLY while dec_rst_n holds the apply");
        expect_read(ADDR_RX_CONFIG, rx_readback(rx_config), RX_CONFIG_FIELDS, "RX_CONFIG after a refused write");
        expect_read(ADDR_DEC_CONFIG, dec_readback(dec_config), DEC_CONFIG_FIELDS, "DEC_CONFIG after a refused write");
        @(posedge dec_clk);
        #(SKEW);
        dec_reset_holds--;
        dec_rst_n = 1'b1;
        wait_idle(ADDR_APPLY, 4000, "apply after dec_rst_n", cycles, done);
    endtask

    task automatic check_snapshot_in_progress();
        int cycles;
        bit done;

        expect_write(ADDR_SNAPSHOT, 32'h1, AHB_OKAY, "SNAPSHOT");
        expect_write(ADDR_SNAPSHOT, 32'h1, AHB_ERROR, "SNAPSHOT just after SNAPSHOT");
        wait_idle(ADDR_SNAPSHOT, 4000, "snapshot", cycles, done);

        @(posedge dec_clk);
        #(SKEW);
        dec_reset_holds++;
        dec_rst_n = 1'b0;
        expect_write(ADDR_SNAPSHOT, 32'h1, AHB_OKAY, "SNAPSHOT");
        expect_write(ADDR_SNAPSHOT, 32'h1, AHB_ERROR, "SNAPSHOT during a snapshot");
        expect_write(ADDR_SNAPSHOT, 32'h3, AHB_ERROR, "SNAPSHOT with clear during a snapshot");
        expect_read(ADDR_SNAPSHOT, 32'h1, 32'h1, "SNAPSHOT while dec_rst_n holds the snapshot");
        @(posedge dec_clk);
        #(SKEW);
        dec_reset_holds--;
        dec_rst_n = 1'b1;
        wait_idle(ADDR_SNAPSHOT, 4000, "snapshot after dec_rst_n", cycles, done);
    endtask

    // The copy is taken before the clear, so the second snapshot repeats the
    // first and only the third shows the cleared registers.
    task automatic check_snapshot_clear();
        logic [31:0] first [0:COUNTER_REGISTERS-1];
        logic [31:0] first_hist [0:HIST_BINS-1];
        logic [11:0] address;
        bit cleared;

        read_snapshot_words(1'b1);
        first = snapshot_words;
        first_hist = hist_words;
        if (first[(ADDR_ITER_CYCLES - ADDR_COUNTERS) / 4] == 32'h0) fail("ITER_CYCLES is 0 after traffic, so its clear cannot be seen");

        take_snapshot(1'b1, "snapshot with clear");
        read_snapshot_words(1'b1);
        for (int i = 0; i < COUNTER_REGISTERS; i++) begin
            if (snapshot_words[i] != first[i]) begin
                fail($sformatf("snapshot with clear: %03h reads %08h, the snapshot before read %08h",
                               ADDR_COUNTERS + 12'(4 * i), snapshot_words[i], first[i]));
            end
        end
        for (int n = 0; n < HIST_BINS; n++) begin
            if (hist_words[n] != first_hist[n]) begin
                fail($sformatf("snapshot with clear: HIST[%0d] reads %08h, the snapshot before read %08h",
                               n, hist_words[n], first_hist[n]));
            end
        end

        take_snapshot(1'b0, "snapshot after the clear");
        read_snapshot_words(1'b1);
        for (int i = 0; i < COUNTER_REGISTERS; i++) begin
            address = ADDR_COUNTERS + 12'(4 * i);
            cleared = address == ADDR_ITER_CYCLES || address == ADDR_LOAD_INTVL;
            if (snapshot_words[i] != (cleared ? 32'h0 : first[i])) begin
                fail($sformatf("after a snapshot with clear %03h reads %08h, expected %08h", address,
                               snapshot_words[i], cleared ? 32'h0 : first[i]));
            end
        end
        for (int n = 0; n < HIST_BINS; n++) begin
            if (hist_words[n] != 32'h0) fail($sformatf("after a snapshot with clear HIST[%0d] reads %08h", n, hist_words[n]));
        end
    endtask

    task automatic exercise_registers();
        logic [31:0] data;
        int status;
        expect_read(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID during traffic");
        expect_read(ADDR_RX_CONFIG, rx_readback(shadow_rx_config), RX_CONFIG_FIELDS, "RX_CONFIG during traffic");
        expect_read(ADDR_DEC_CONFIG, dec_readback(shadow_dec_config), DEC_CONFIG_FIELDS, "DEC_CONFIG during traffic");
        ahb_read(12'h0F0, data, status);
        if (status != AHB_ERROR && status != AHB_RESET) fail($sformatf("read of unmapped 0F0 during traffic got %s", status_name(status)));
        expect_write(ADDR_STATE, 32'h0, AHB_ERROR, "write of STATE during traffic");
    endtask

    // FADE PROBE
    task automatic drive_samples(input logic [2:0] sample, input int count);
        repeat (count) begin
            @(posedge rx_clk);
            #(SKEW);
            rx_sof = 1'b0;
            rx_sample = sample;
        end
    endtask

    // A run of exactly fade_min weak samples is a fade and one sample shorter
    // is not, so exactly one count in bin floor(log2(fade_min)) shows that the
    // applied fade_min is in use.
    task automatic fade_probe(input int fade_min, input string what);
        logic [31:0] count_before;
        logic [31:0] count_after;
        int status;
        int bin;

        bin = fade_min >= 8 ? 3 : (fade_min >= 4 ? 2 : 1);
        drive_samples(SAMPLE_STRONG, 40);
        take_snapshot(1'b0, what);
        ahb_read(ADDR_HIST + 12'(4 * bin), count_before, status);
        drive_samples(SAMPLE_IDLE, fade_min);
        drive_samples(SAMPLE_STRONG, 1);
        drive_samples(SAMPLE_IDLE, fade_min - 1);
        drive_samples(SAMPLE_STRONG, 40);
        take_snapshot(1'b0, what);
        ahb_read(ADDR_HIST + 12'(4 * bin), count_after, status);
        rx_sample = SAMPLE_IDLE;
        if (count_after !== count_before + 32'h1) begin
            fail($sformatf("%s: HIST[%0d] went from %0d to %0d over one fade of %0d samples", what, bin, count_before, count_after, fade_min));
        end
    endtask

    // RESET SEQUENCES
    task automatic measure_apply(output int cycles);
        bit done;
        expect_write(ADDR_RX_CONFIG, rx_config, AHB_OKAY, "configuration");
        expect_write(ADDR_DEC_CONFIG, dec_config, AHB_OKAY, "configuration");
        expect_write(ADDR_APPLY, 32'h1, AHB_OKAY, "APPLY");
        wait_idle(ADDR_APPLY, 4000, "apply", cycles, done);
        $display("apply completes within %0d hclk cycles", cycles);
    endtask

    // kind: 0 dec_rst_n, 1 rx_rst_n, 2 hresetn; target: APPLY or SNAPSHOT
    task automatic reset_during_handshake(input int kind, input logic [11:0] target, input int offset);
        int cycles;
        bit done;
        int fade_min;
        string what;

        what = $sformatf("%s %0d cycles into %s", pick(kind == 0, "dec_rst_n", pick(kind == 1, "rx_rst_n", "hresetn")),
                         offset, pick(target == ADDR_APPLY, "an apply", "a snapshot"));
        expect_write(target, 32'h1, AHB_OKAY, what);
        case (kind)
            0: begin
                repeat (offset) @(posedge dec_clk);
                dec_reset(RESET_MIN_CYCLES);
            end
            1: begin
                repeat (offset) @(posedge rx_clk);
                rx_reset(RESET_MIN_CYCLES);
            end
            default: begin
                repeat (offset) @(posedge hclk);
                h_reset(RESET_MIN_CYCLES, 1'b1);
            end
        endcase
        wait_idle(target, 4000, what, cycles, done);

        if (target == ADDR_APPLY) begin
            fade_min = 2 + offset % 4;
            apply_config({28'h0, 4'(fade_min)}, dec_config, {what, ", then a fresh apply"});
            if (kind != 0) fade_probe(fade_min, {what, ", then a fresh apply"});
        end else begin
            take_snapshot(1'b0, {what, ", then a fresh snapshot"});
        end
    endtask

    task automatic handshake_offsets(input int kind, input int apply_cycles);
        int offsets;
        real period;
        period = kind == 0 ? dec_period : (kind == 1 ? RX_PERIOD : HCLK_PERIOD);
        offsets = int'($ceil(real'(apply_cycles) * HCLK_PERIOD / period)) + 3;
        $display("reset kind %0d at %0d offsets of an apply and of a snapshot", kind, offsets);
        for (int offset = 0; offset < offsets; offset++) begin
            reset_during_handshake(kind, ADDR_APPLY, offset);
        end
        for (int offset = 0; offset < offsets; offset++) begin
            reset_during_handshake(kind, ADDR_SNAPSHOT, offset);
        end
    endtask

    task automatic reset_dec_sequence();
        int apply_cycles;
        dec_reset(RESET_MIN_CYCLES);
        measure_apply(apply_cycles);
        handshake_offsets(0, apply_cycles);
    endtask

    task automatic reset_all_sequence();
        int apply_cycles;
        h_reset(RESET_MIN_CYCLES, 1'b1);
        measure_apply(apply_cycles);
        handshake_offsets(2, apply_cycles);
        reset_domains(RESET_MIN_CYCLES, RESET_MIN_CYCLES, RESET_MIN_CYCLES, 1'b0);
        check_reset_values();
    endtask

    // Each pass replays the case from line 0, which starts in the first cycle
    // after the previous rx_rst_n, and resets one sample later into the body
    // of the first block, so that the seven passes cover every sample of an
    // RXBUF word. Every pass abandons one block. rx_sof is held high during
    // the reset, where it must be ignored.
    task automatic rx_word_offsets(output bit started);
        int first_sof;
        int reset_line;

        started = 1'b0;
        first_sof = 0;
        while (first_sof < stim_lines && !stim[first_sof][3]) first_sof++;
        reset_line = first_sof + 800;
        if (reset_line + 7 >= stim_lines) begin
            fail("the case is too short for rx_rst_n inside its first block");
            return;
        end

        @(posedge rx_clk);
        #(SKEW);
        for (int pass = 0; pass < 7; pass++) begin
            for (int line = 0; line < reset_line + pass; line++) begin
                drive_line(line);
                @(posedge rx_clk);
                #(SKEW);
            end
            drive_line(reset_line + pass);
            rx_sof = 1'b1;
            rx_reset_now(RESET_MIN_CYCLES);
            abandon_extra++;
        end

        if (rx_readback(rx_config) == RX_CONFIG_RESET) begin
            started = 1'b1;
        end else begin
            note("RX_CONFIG differs from its reset value, so the case starts after a fresh apply");
            drive_line(stim_lines);
        end
    endtask

    task automatic reset_rx_sequence(output bit started);
        int apply_cycles;
        rx_reset(RESET_MIN_CYCLES);
        measure_apply(apply_cycles);
        handshake_offsets(1, apply_cycles);
        check_rx_fade_min_source();
        capture_pulse_probe();
        dec_reset(RESET_MIN_CYCLES);
        apply_config(rx_config, dec_config, "configuration");
        rx_word_offsets(started);
        if (!started) apply_config(rx_config, dec_config, "configuration");
    endtask

    // FORCED ITERATION COUNT
    // With early termination off every decode runs max_iter iterations, so
    // the model's records hold for another count once their iteration
    // fields carry it. A codeword whose outcome depends on the count shows
    // as a mismatch. The drain grows with the count.
    task automatic force_iterations(input int iterations);
        int planned;
        if (iterations < 1 || iterations > 15) begin
            fail($sformatf("+max_iter=%0d lies outside 1..15", iterations));
            finish_run();
        end
        if (dec_config[4]) begin
            fail("+max_iter needs a run with early termination off");
            finish_run();
        end
        planned = dec_config[3:0] == 4'd0 ? 1 : int'(dec_config[3:0]);
        if (iterations > planned) drain_cycles = (drain_cycles * iterations + planned - 1) / planned;
        for (int i = 0; i < event_count; i++) begin
            if (event_code[i] == 8 && event_argument[i] == dec_config) event_argument[i][3:0] = 4'(iterations);
        end
        dec_config[3:0] = 4'(iterations);

        // Failed decodes come only from a stretch on the reset configuration,
        // which keeps its own count.
        foreach (record_first[i]) begin
            if (!record_release[i] && beats[record_first[i]][13:10] != 4'd0) beats[record_first[i]][13:10] = 4'(iterations);
        end
        $display("max_iter forced to %0d, drain %0d", iterations, drain_cycles);
    endtask

    // RECEIVE CONFIGURATION
    // RX_CONFIG reaches the receive unit only through APPLY, and rx_rst_n
    // takes the applied fade_min back to its reset value of 6.
    task automatic check_rx_fade_min_source();
        apply_config(RX_CONFIG_RESET, dec_config, "fade_min 6 applied");
        expect_write(ADDR_RX_CONFIG, 32'h3, AHB_OKAY, "RX_CONFIG written without APPLY");
        fade_probe(6, "RX_CONFIG 3 written but not applied");
        apply_config(32'h3, dec_config, "fade_min 3 applied");
        fade_probe(3, "fade_min 3 applied");
        rx_reset(RESET_MIN_CYCLES);
        fade_probe(6, "rx_rst_n after fade_min 3 was applied");
    endtask

    // CAPTURE PULSES
    longint rx_cycle = 0;

    always @(posedge rx_clk) rx_cycle <= rx_cycle + 1;

    // The hclk root moves between hclk and scan_clk with test_mode, so the
    // switch is made while both are low.
    task automatic switch_test_mode(input logic value);
        @(negedge scan_clk);
        if (hclk) @(negedge hclk);
        #(SKEW);
        if (hclk !== 1'b0 || scan_clk !== 1'b0) fail("test_mode switched while hclk or scan_clk was high");
        test_mode = value;
    endtask

    // Capture mode is entered one rx_clk edge after rx_rst_n rises. Test
    // mode passes the pin straight past the reset synchronizer, so the first
    // pulse already clocks the fade logic, which then reads a staging
    // register that the reset must have left empty. The weak run is seven
    // samples with the pulse pair, a fade in bin 2. It is five without the
    // pulses (no fade), and eight if the capture register's valid bit
    // survives the reset (bin 3).
    task automatic capture_pulse_probe();
        longint release_cycle;
        int status;
        logic [31:0] count;

        // pt_out follows scan_clk in test mode
        h_checks = 1'b0;
        rx_sample = SAMPLE_STRONG;
        rx_sof = 1'b0;

        // release 15 ns after a scan_clk fall, so that the switch falls
        // between the first and the second rx_clk edge after it
        @(negedge scan_clk);
        @(posedge rx_clk);
        #(SKEW);
        rx_reset_now(RESET_MIN_CYCLES);
        rx_sample = SAMPLE_IDLE;
        release_cycle = rx_cycle;
        switch_test_mode(1'b1);
        if (rx_cycle != release_cycle + 1) begin
            fail($sformatf("capture mode entered %0d rx_clk edges after rx_rst_n, not 1", rx_cycle - release_cycle));
        end

        // pulse pair
        @(posedge rx_clk);
        #(SKEW);
        occ_trig_rx = 1'b1;
        repeat (8) @(posedge rx_clk);
        #(SKEW);
        occ_trig_rx = 1'b0;
        repeat (4) @(posedge rx_clk);
        switch_test_mode(1'b0);

        repeat (4) @(posedge rx_clk);
        #(SKEW);
        rx_sample = SAMPLE_STRONG;
        repeat (40) @(posedge rx_clk);
        #(SKEW);
        rx_sample = SAMPLE_IDLE;
        repeat (3) @(posedge hclk);
        h_checks = 1'b1;

        take_snapshot(1'b0, "capture pulse pair");
        for (int n = 0; n < HIST_BINS; n++) begin
            ahb_read(ADDR_HIST + 12'(4 * n), count, status);
            if (status != AHB_OKAY || count !== (n == 2 ? 32'h1 : 32'h0)) begin
                fail($sformatf("after a capture pulse pair in a run of weak samples HIST[%0d] reads %08h (%s), expected %0d",
                               n, count, status_name(status), n == 2 ? 1 : 0));
            end
        end
    endtask

    // STATE COPY ACROSS RESETS
    // The STATE copy is kept in the hclk domain, so hresetn clears it and
    // dec_rst_n leaves it alone.
    task automatic check_state_copy_resets();
        logic [31:0] state;
        int status;

        ahb_read(ADDR_STATE, state, status);
        if (status != AHB_OKAY || state == 32'h0) begin
            fail($sformatf("STATE reads %08h (%s) at the end of the run, so its resets cannot be seen", state, status_name(status)));
            return;
        end
        h_reset(RESET_MIN_CYCLES, 1'b1);
        expect_read(ADDR_STATE, 32'h0, 32'hFFFF_FFFF, "STATE after hresetn");
        take_snapshot(1'b0, "snapshot after hresetn");
        expect_read(ADDR_STATE, state, 32'hFFFF_FFFF, "STATE in a new snapshot");
        dec_reset(RESET_MIN_CYCLES);
        expect_read(ADDR_STATE, state, 32'hFFFF_FFFF, "STATE after dec_rst_n");
    endtask

    // SHIFT
    // Steps 1, 2 and 5 of Test and scan in the integration notes, then all
    // three resets. In shift every register runs on scan_clk with scan data,
    // so the bench's own output checks stay off until the resets are over.
    localparam int SHIFT_CYCLES = 500;

    task automatic scan_shift_probe();
        dec_checks = 1'b0;
        h_checks = 1'b0;
        rx_sample = SAMPLE_IDLE;
        rx_sof = 1'b0;

        // enter test mode
        hclk_running = 1'b0;
        scan_clk_running = 1'b0;
        #(SCAN_PERIOD);
        if (hclk !== 1'b0 || scan_clk !== 1'b0) fail("hclk or scan_clk did not stop low before test_mode");
        test_mode = 1'b1;
        #(200.0);

        // shift
        scan_en = 1'b1;
        #(100.0);
        scan_clk_running = 1'b1;
        repeat (SHIFT_CYCLES) begin
            @(negedge scan_clk);
            scan_in = 8'($urandom);
        end

        // leave test mode
        scan_clk_running = 1'b0;
        #(SCAN_PERIOD);
        scan_en = 1'b0;
        #(200.0);
        test_mode = 1'b0;
        scan_in = 8'h00;
        hclk_running = 1'b1;
        $display("[%t] %0d scan_clk cycles of shift", $realtime, SHIFT_CYCLES);

        reset_domains(RESET_MIN_CYCLES, RESET_MIN_CYCLES, RESET_MIN_CYCLES, 1'b0);
        dec_checks = 1'b1;
        h_checks = 1'b1;
    endtask

    // APPLY CUT BY HRESETN
    // An apply of max_iter 7 and fade_min 12 follows one of max_iter 2 and
    // fade_min 3, both with early termination off, and hresetn falls at a
    // sweep of moments after the APPLY write. The decoder and the receive
    // unit must each end on one of the two, never on the reset values.
    // The last block of the case, a clean D = 1 codeword, then runs exactly
    // max_iter iterations (one on the reset values), and of two weak runs of
    // 4 and 8 samples fade_min 3 counts both, 12 neither and 6 the second.
    // Each block is sent while the previous one decodes, so the registers
    // of a point must be in place before its block ends.
    localparam logic [31:0] SWEEP_RX_BEFORE  = 32'h0000_0003;
    localparam logic [31:0] SWEEP_DEC_BEFORE = 32'h00FF_0402;
    localparam logic [31:0] SWEEP_RX_AFTER   = 32'h0000_000C;
    localparam logic [31:0] SWEEP_DEC_AFTER  = 32'h00FF_0407;
    localparam int SWEEP_STEP_NS = 5;
    localparam int SWEEP_LAST_NS = 110;
    localparam int SWEEP_POINTS = SWEEP_LAST_NS / SWEEP_STEP_NS + 1;
    localparam int SWEEP_BLOCK_LINES = HEADER_SAMPLES + CODEWORD_SAMPLES;
    localparam int SWEEP_GAP_LINES = 96;
    localparam logic [31:0] ITERATION_FIELD = 32'h0000_3C00;

    int sweep_first_line = -1;
    int sweep_record = -1;
    bit sweep_configured = 1'b0;
    int sweep_point = 0;
    int sweep_running = 0;
    logic [31:0] sweep_fades [2:3];
    int sweep_counts [0:3] = '{0, 0, 0, 0};

    function automatic real sweep_offset(input int point);
        return SKEW + real'(point * SWEEP_STEP_NS);
    endfunction

    task automatic find_sweep_block(output bit found);
        found = 1'b0;
        for (int line = 0; line < stim_lines; line++) begin
            if (stim[line][3]) sweep_first_line = line;
        end
        foreach (record_first[i]) begin
            if (!record_release[i]) sweep_record = i;
        end
        if (sweep_first_line < 0 || sweep_first_line + SWEEP_BLOCK_LINES > stim_lines) begin
            fail("hresetn sweep: the case has no D = 1 block at its end to replay");
        end else if (sweep_record < 0 || record_optional[sweep_record] || record_length[sweep_record] != DECODED_BEATS) begin
            fail("hresetn sweep: the case has no decoded record for its last block");
        end else begin
            found = 1'b1;
        end
    endtask

    task automatic sweep_stream(input int point);
        for (int line = sweep_first_line; line < sweep_first_line + SWEEP_BLOCK_LINES; line++) begin
            @(posedge rx_clk);
            #(SKEW);
            drive_line(line);
        end
        if (!sweep_configured) begin
            fail($sformatf("hresetn sweep: the registers of point %0d were not in place when its block ended", point));
        end
        drive_samples(SAMPLE_STRONG, 24);
        drive_samples(SAMPLE_IDLE, 4);
        drive_samples(SAMPLE_STRONG, 24);
        drive_samples(SAMPLE_IDLE, 8);
        drive_samples(SAMPLE_STRONG, SWEEP_GAP_LINES - 60);
    endtask

    task automatic read_sweep_fades(output logic [31:0] fades [2:3], input string what);
        int status;
        take_snapshot(1'b0, what);
        for (int n = 2; n <= 3; n++) begin
            ahb_read(ADDR_HIST + 12'(4 * n), fades[n], status);
            if (status != AHB_OKAY) fail($sformatf("%s: read of HIST[%0d] got %s", what, n, status_name(status)));
        end
    endtask

    task automatic sweep_configure(input int point);
        string what;
        what = $sformatf("hresetn %0.1f ns after APPLY", sweep_offset(point));
        apply_config(SWEEP_RX_BEFORE, SWEEP_DEC_BEFORE, what);
        expect_write(ADDR_RX_CONFIG, SWEEP_RX_AFTER, AHB_OKAY, what);
        expect_write(ADDR_DEC_CONFIG, SWEEP_DEC_AFTER, AHB_OKAY, what);
        expect_write(ADDR_APPLY, 32'h1, AHB_OKAY, what);

        // the data phase ends at this edge
        @(posedge hclk);
        #(sweep_offset(point));
        h_reset_now(RESET_MIN_CYCLES + 1, 1'b1);
        expect_read(ADDR_APPLY, 32'h0, 32'h1, {what, ", APPLY"});
        expect_read(ADDR_DEC_CONFIG, DEC_CONFIG_RESET, DEC_CONFIG_FIELDS, what);
        repeat (8) @(posedge rx_clk);
        sweep_configured = 1'b1;
    endtask

    task automatic sweep_check(input int point);
        string what;
        logic [31:0] fades [2:3];
        logic [31:0] counted [2:3];
        logic [31:0] status;
        logic [31:0] expected;
        int base;
        longint start;
        int iterations;

        what = $sformatf("hresetn %0.1f ns after APPLY", sweep_offset(point));
        read_sweep_fades(fades, what);
        for (int n = 2; n <= 3; n++) counted[n] = fades[n] - sweep_fades[n];
        sweep_fades = fades;
        if (counted[2] == 32'd1 && counted[3] == 32'd1) begin
            sweep_counts[2]++;
        end else if (counted[2] == 32'd0 && counted[3] == 32'd0) begin
            sweep_counts[3]++;
        end else begin
            fail($sformatf("%s: weak runs of 4 and 8 counted %0d and %0d times, so fade_min is neither 3 nor 12",
                           what, counted[2], counted[3]));
        end

        start = dec_cycle;
        while (kept_lengths.size() <= point && dec_cycle - start < 8000) @(posedge dec_clk);
        if (kept_lengths.size() <= point) begin
            fail($sformatf("%s: no record within 8000 dec_clk cycles", what));
            return;
        end
        base = 0;
        for (int i = 0; i < point; i++) base += kept_lengths[i];
        status = kept_beats[base][31:0];
        expected = beats[record_first[sweep_record]][31:0];
        iterations = int'(status[13:10]);
        if (kept_lengths[point] != DECODED_BEATS || ((status ^ expected) & ~ITERATION_FIELD) != 32'h0) begin
            fail($sformatf("%s: record status %s, %0d beats, expected %s", what, status_text(status),
                           kept_lengths[point], status_text(expected)));
            return;
        end
        for (int b = 1; b < DECODED_BEATS; b++) begin
            if (kept_beats[base + b] !== beats[record_first[sweep_record] + b][32:0]) begin
                fail($sformatf("%s: beat %0d of the record is %09h, expected %09h", what, b, kept_beats[base + b],
                               beats[record_first[sweep_record] + b][32:0]));
                return;
            end
        end
        if (iterations == 2) begin
            sweep_counts[0]++;
        end else if (iterations == 7) begin
            sweep_counts[1]++;
        end else begin
            fail($sformatf("%s: the clean codeword ran %0d iterations, so max_iter is neither 2 nor 7", what, iterations));
        end
    endtask

    task automatic apply_reset_sweep();
        bit found;

        find_sweep_block(found);
        if (!found) return;
        keep_records = 1'b1;
        kept_beats.delete();
        kept_lengths.delete();
        rx_sample = SAMPLE_STRONG;
        rx_sof = 1'b0;
        read_sweep_fades(sweep_fades, "hresetn sweep start");

        // started apart and counted back, as the resets are
        for (int point = 0; point < SWEEP_POINTS; point++) begin
            sweep_configured = 1'b0;
            sweep_point = point;
            sweep_running = 2;
            fork
                begin
                    sweep_stream(sweep_point);
                    sweep_running--;
                end
                begin
                    if (sweep_point > 0) sweep_check(sweep_point - 1);
                    sweep_configure(sweep_point);
                    sweep_running--;
                end
            join_none
            while (sweep_running != 0) @(posedge rx_clk);
        end
        sweep_check(SWEEP_POINTS - 1);

        keep_records = 1'b0;
        rx_sample = SAMPLE_IDLE;
        $display("hresetn at %0d moments after APPLY: decoder on max_iter 2 %0d times and 7 %0d times, receive unit on fade_min 3 %0d times and 12 %0d times",
                 SWEEP_POINTS, sweep_counts[0], sweep_counts[1], sweep_counts[2], sweep_counts[3]);
    endtask

    // MAIN
    // The resets fall before the first clock edge, so that no register is
    // clocked from an unknown state.
    task automatic initial_reset();
        #(2.0);
        dec_rst_n = 1'b0;
        rx_rst_n = 1'b0;
        hresetn = 1'b0;
        fork
            begin
                repeat (4) @(negedge dec_clk);
                dec_checks = 1'b1;
            end
            begin
                repeat (4) @(negedge hclk);
                h_checks = 1'b1;
            end
        join_none
        reset_domains(10, 10, 10, 1'b0);
        repeat (4) @(posedge hclk);
    endtask

    initial begin
        bit started;
        real budget_ns;
        int iterations;

        load_case();
        if ($value$plusargs("max_iter=%d", iterations)) force_iterations(iterations);
        budget_ns = 400000.0 + 2.0 * RX_PERIOD * real'(stim_lines) + 1.5 * dec_period * real'(drain_cycles);
        if (test_name == "reset_rx") budget_ns += 8.0 * RX_PERIOD * real'(stim_lines < 2000 ? stim_lines : 2000);
        if (test_name == "reset_all") budget_ns += 2.0 * RX_PERIOD * real'(SWEEP_POINTS * (SWEEP_BLOCK_LINES + SWEEP_GAP_LINES));
        fork
            begin
                #(budget_ns);
                fail($sformatf("watchdog: the run did not end within %0.0f ns", budget_ns));
                finish_run();
            end
        join_none

        initial_reset();

        started = 1'b0;
        case (test_name)
            "ahb": begin
                check_reset_values();
                check_read_write();
                check_refused();
                check_snapshot_in_progress();
                check_apply_in_progress();
                fork
                    forever begin
                        #(10000.0);
                        if (traffic && stream_line < stim_lines && ahb_job_code.size() == 0) begin
                            ahb_job_code.push_back(0);
                            ahb_job_argument.push_back(32'h0);
                        end
                    end
                join_none
            end
            "reset_dec": begin
                reset_dec_sequence();
                apply_config(rx_config, dec_config, "configuration");
            end
            "reset_rx": reset_rx_sequence(started);
            "reset_all": begin
                apply_reset_sweep();
                scan_shift_probe();
                reset_all_sequence();
                apply_config(rx_config, dec_config, "configuration");
            end
            default: begin
                if (!run_flags[4]) apply_config(rx_config, dec_config, "configuration");
                else if (rx_readback(rx_config) != RX_CONFIG_RESET) fail("a run on the reset configuration needs RX_CONFIG at its reset value");
            end
        endcase

        run_stimulus(started);

        if (run_flags[1:0] != 2'b00 || run_flags[3] || test_name == "ahb") begin
            take_snapshot(1'b0, "final snapshot");
            read_snapshot_words(1'b0);
            if (run_flags[1]) check_counters();
            if (run_flags[0]) check_figures();
            if (run_flags[3]) check_line_rate();
        end
        check_stream_complete();
        if (test_name == "ahb") check_snapshot_clear();
        if (test_name == "reset_dec") check_state_copy_resets();
        finish_run();
    end

endmodule
