--- a/model/ldec_model.py
+++ b/model/ldec_model.py
@@ -82,7 +82,7 @@ DEC_CLOCK_MHZ = 115
 
 # REGISTERS
 DEFAULT_RX_CONFIG = 6
-DEFAULT_DEC_CONFIG = 5 | 1 << 4 | 4 << 8 | 128 << 16
+DEFAULT_DEC_CONFIG = 4 | 1 << 4 | 4 << 8 | 128 << 16
 COUNTER_NAMES = ("DECODED", "HELD", "RELEASED", "DROPPED", "CRC_ERRORS", "REQ_DROPPED",
                  "ABANDONED", "LATE_COPIES", "REL_DROPPED", "ITER_CYCLES", "LOAD_INTVL", "STATE")
 
@@ -95,6 +95,7 @@ EVENT_AHB_RESET = 5
 EVENT_ALL_RESETS = 6
 EVENT_SNAPSHOT = 7
 EVENT_APPLY = 8
+EVENT_RESET_CONFIG_END = 9
 
 
 def held_budget(depth):
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -19,6 +19,9 @@ TAIL_SAMPLES = 100
 WORKLOAD_NOISE = 1.8
 LINE_RATE_NOISE = 1.0
 LINE_RATE_BLOCKS = 3
+LINE_RATE_SETTLE_SAMPLES = 12100    # into the first line-rate block, past the last reset-configuration load
+PROBE_NOISE = 2.0
+PROBE_SEEDS = 2000
 CLEAN_NOISE = 0.5
 HEAVY_NOISE = 2.8
 MIXED_SAMPLES = 26000
@@ -30,9 +33,10 @@ FLAG_FIGURES = 1
 FLAG_COUNTERS = 2
 FLAG_EVENTS = 4
 FLAG_LINE_RATE = 8
+FLAG_RESET_CONFIG = 16
 
 
-def dec_config(max_iter=5, et=1, copy_limit=4, age_limit=128):
+def dec_config(max_iter=4, et=1, copy_limit=4, age_limit=128):
     return max_iter | et << 4 | copy_limit << 8 | age_limit << 16
 
 
@@ -43,7 +47,7 @@ class CaseError(Exception):
 # STIMULUS BUILDER
 class Case:
     def __init__(self, name, seed, rx_config=model.DEFAULT_RX_CONFIG, dec_config=model.DEFAULT_DEC_CONFIG,
-                 figures=False, line_rate=False, both_arithmetics=True):
+                 figures=False, line_rate=False, both_arithmetics=True, reset_config=False):
         self.name = name
         self.channel = model.Channel(seed)
         self.code = model.default_code()
@@ -51,6 +55,7 @@ class Case:
         self.dec_config = dec_config
         self.figures = figures
         self.line_rate = line_rate
+        self.reset_config = reset_config
         self.both_arithmetics = both_arithmetics
         self.lines = []
         self.events = []
@@ -65,12 +70,14 @@ class Case:
         for index, sample in enumerate(self.channel.garbage(count)):
             self.lines.append(model.stimulus_line(sample, index == sof_at))
 
-    def codeword(self, tag, first):
-        if first or tag not in self.data:
+    def codeword(self, tag, first, zero_data=False):
+        if zero_data:
+            self.data[tag] = [0] * model.DATA_BITS
+        elif first or tag not in self.data:
             self.data[tag] = self.channel.random_bits(model.DATA_BITS)
         return self.code.encode(self.data[tag])
 
-    def block(self, entries, noise=0.0, fades=(), flip_header_bit=None, truncate=None):
+    def block(self, entries, noise=0.0, fades=(), flip_header_bit=None, truncate=None, zero_data=False):
         """Append one block; noise is one value or one per entry ("garbage" for random samples)."""
         depth = len(entries)
         noises = noise if isinstance(noise, (list, tuple)) else [noise] * depth
@@ -81,7 +88,7 @@ class Case:
 
         streams = []
         for (tag, first), level in zip(entries, noises):
-            bits = self.codeword(tag, first)
+            bits = self.codeword(tag, first, zero_data)
             if level == "garbage":
                 streams.append(self.channel.garbage(model.CODE_BITS))
             else:
@@ -128,16 +135,18 @@ def merge_sequences(sequences, what):
 
 
 def expected(case, resets):
+    # A case that starts on the reset configuration gets its own by an apply event.
+    start_config = model.DEFAULT_DEC_CONFIG if case.reset_config else case.dec_config
     outcomes = []
     labels = []
     for timing in model.TIMING_VARIANTS:
-        outcomes.append(model.simulate(case.lines, case.events, case.rx_config, case.dec_config, timing))
+        outcomes.append(model.simulate(case.lines, case.events, case.rx_config, start_config, timing))
         labels.append(timing.name)
     nominal = outcomes[0]
 
     # Every decode must give the same record with the proposed message limit.
     if case.both_arithmetics:
-        bounded = model.simulate(case.lines, case.events, case.rx_config, case.dec_config,
+        bounded = model.simulate(case.lines, case.events, case.rx_config, start_config,
                                  model.TIMING_VARIANTS[0], message_limit=model.PROPOSED_MESSAGE_LIMIT)
         left = [(record.key, record.beats) for record in nominal.records]
         right = [(record.key, record.beats) for record in bounded.records]
@@ -254,6 +263,7 @@ def case_files(case):
     result = expected(case, resets)
     flags = FLAG_COUNTERS | (FLAG_FIGURES if case.figures else 0) | (FLAG_EVENTS if case.events else 0)
     flags |= FLAG_LINE_RATE if case.line_rate else 0
+    flags |= FLAG_RESET_CONFIG if case.reset_config else 0
     meta = [len(case.lines), len(result["records"]), len(result["requests"]), case.rx_config,
             case.dec_config, flags, 3 * len(case.events), result["drain"]]
     counter_lines = []
@@ -302,6 +312,14 @@ def depths_fades():
     case.block([(49, 1), (50, 1), (51, 1), (52, 1)], noise=1.0, fades=[(body + 1000, 120)])
     case.idle(1000)
     case.block([(45, 0), (46, 0), (47, 0), (48, 0)], noise=1.0)
+
+    # ZERO-COLUMN BLOCK
+    # Column 21 shares a layer with each of 39, 43 and 47, and those three get
+    # their last messages after column 21's last write. With all four erased,
+    # column 21 is the only one left at zero after iteration 1, so the decode
+    # needs exactly two iterations and a stale zero flag passes it in one.
+    columns = (21, 39, 43, 47)
+    case.block([(32, 1)], fades=[(body + model.Z * column, model.Z) for column in columns], zero_data=True)
     case.finish()
     return case
 
@@ -352,17 +370,35 @@ def workload():
 
 
 @run
-def line_rate(blocks=LINE_RATE_BLOCKS):
-    case = Case("line_rate", 1313, dec_config=dec_config(max_iter=2, et=0), line_rate=True)
-    for block in range(blocks):
+def line_rate(blocks=None):
+    # The committed case opens with a block of random samples on the reset
+    # configuration, so that every decode runs the reset max_iter while the
+    # next block comes in at the line rate. Its tags are those of the second
+    # line-rate block, whose header releases the two that are held. The
+    # written configuration is applied once the last of them has loaded.
+    reset_block = blocks is None
+    case = Case("line_rate", 1313, dec_config=dec_config(max_iter=2, et=0), line_rate=True,
+                reset_config=reset_block)
+    if reset_block:
+        channel = case.channel
+        case.channel = model.Channel(2626)
+        case.block([(16 + index, 1) for index in range(16)], noise="garbage")
+        case.channel = channel
+    first_block = len(case.lines)
+    for block in range(blocks or LINE_RATE_BLOCKS):
         case.block([((16 * block + index) % 256, 1) for index in range(16)], noise=LINE_RATE_NOISE)
+    if reset_block:
+        settled = first_block + LINE_RATE_SETTLE_SAMPLES
+        case.event(settled, model.EVENT_RESET_CONFIG_END, 0)
+        case.event(settled + 1, model.EVENT_APPLY, case.dec_config)
     case.finish()
     return case
 
 
 @run
 def copies():
-    case = Case("copies", 303, dec_config=dec_config(copy_limit=2, age_limit=6))
+    # The failing copies were chosen at five iterations.
+    case = Case("copies", 303, dec_config=dec_config(max_iter=5, copy_limit=2, age_limit=6))
     case.block([(1, 1)], noise=HEAVY_NOISE)
     case.block([(2, 1)], noise=CLEAN_NOISE)
     case.block([(3, 1)], noise=CLEAN_NOISE)
@@ -448,18 +484,58 @@ def reset_rx():
     return case
 
 
+def iteration_seed(tags, iterations, first_seed):
+    """Channel seed whose block of these new tags decodes entry i in exactly iterations[i]."""
+    fade_min = model.rx_config_fade_min(model.DEFAULT_RX_CONFIG)
+    for seed in range(first_seed, first_seed + PROBE_SEEDS):
+        probe = Case("probe", seed)
+        probe.block([(tag, 1) for tag in tags], noise=PROBE_NOISE)
+        llrs, _ended = model.mark_fades([model.sample_value(line) for line in probe.lines], fade_min)
+        body = llrs[model.HEADER_SAMPLES:]
+        found = []
+        for entry, tag in enumerate(tags):
+            ok, count, data_bits = model.decode_cached(body[entry::len(tags)], 15, 1)
+            found.append(ok and list(data_bits) == probe.data[tag] and count == iterations[entry])
+        if all(found):
+            return seed
+    raise CaseError(f"no seed from {first_seed} decodes tags {tags} in {iterations} iterations")
+
+
+def iteration_probe(case, tags, iterations, first_seed, idle):
+    """Append a block whose decodes show the max_iter in use, then idle on the same channel."""
+    channel = case.channel
+    case.channel = model.Channel(iteration_seed(tags, iterations, first_seed))
+    case.block([(tag, 1) for tag in tags], noise=PROBE_NOISE)
+    case.idle(idle)
+    case.channel = channel
+
+
 @run
 def reset_all():
-    case = Case("reset_all", 909)
+    case = Case("reset_all", 909, dec_config=dec_config(max_iter=5))
     case.masked.add("ABANDONED")
     case.block([(1, 1), (2, 1)], noise=CLEAN_NOISE)
     start = case.block([(3, 1), (4, 1)], noise=CLEAN_NOISE)
     shortest = max(4 * model.DEC_PERIOD_NS, 4 * model.RX_PERIOD_NS, 4 * model.HCLK_PERIOD_NS)
     case.event(case.body_line(start, 2, 0.8), model.EVENT_ALL_RESETS, math.ceil(shortest))
     case.idle(300)
+
+    # RESET VALUE OF MAX_ITER
+    # Each probe block holds a codeword that needs five iterations and, where
+    # the decoder runs four, one that needs exactly four. After both resets
+    # the first fails and is held. Five is applied again before hresetn
+    # alone, which leaves the decoder at five, and before dec_rst_n alone,
+    # which takes it back to four.
+    iteration_probe(case, (20, 21), (5, 4), 5000, 2000)
+    case.event(len(case.lines) - 200, model.EVENT_APPLY, case.dec_config)
     start = case.block([(5, 1), (6, 1)], noise=CLEAN_NOISE)
     case.event(case.body_line(start, 2, 0.5), model.EVENT_AHB_RESET, 4)
+    iteration_probe(case, (22,), (5,), 5000, 300)
     case.block([(7, 1)], noise=CLEAN_NOISE)
+    case.idle(1500)
+    case.event(len(case.lines) - 1000, model.EVENT_APPLY, case.dec_config)
+    case.event(len(case.lines) - 200, model.EVENT_DEC_RESET, 4)
+    iteration_probe(case, (24, 25), (5, 4), 5000, 0)
     case.finish()
     return case
 
--- a/tb/madura_ldec_tb.sv
+++ b/tb/madura_ldec_tb.sv
@@ -18,7 +18,7 @@ module madura_ldec_tb;
 
     localparam logic [31:0] ID_VALUE          = 32'h4C44_4543;
     localparam logic [31:0] RX_CONFIG_RESET   = 32'h0000_0006;
-    localparam logic [31:0] DEC_CONFIG_RESET  = 32'h0080_0415;
+    localparam logic [31:0] DEC_CONFIG_RESET  = 32'h0080_0414;
     localparam logic [31:0] RX_CONFIG_FIELDS  = 32'h0000_000F;
     localparam logic [31:0] DEC_CONFIG_FIELDS = 32'h00FF_0F1F;
 
@@ -45,6 +45,7 @@ module madura_ldec_tb;
 
     // STREAM
     localparam int DECODED_BEATS = 19;
+    localparam int DEEPEST_BLOCK_SAMPLES = 624 + 16 * 768;    // header and body at D = 16
 
     // Record starts trail load starts by a read of the finished slot, 48 to 181
     // cycles depending on how many of the decoder's 133 reads an iteration fall
@@ -464,12 +465,23 @@ module madura_ldec_tb;
         rx_reset_now(cycles);
     endtask
 
-    // The bus is reserved from assertion until the read that follows the
-    // release, which is issued in the first cycle after the reset ends.
-    task automatic h_reset(input int cycles, input bit read_after);
+    // Entered at a clock edge plus SKEW with the bus reserved.
+    task automatic reserved_read(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
+                                 input string what);
         logic [31:0] data;
         int status;
+        ahb_address(1'b0, address, HSIZE_WORD);
+        ahb_complete(1'b0, 32'h0, data, status);
+        if (status != AHB_OKAY || ((data ^ expected) & mask) != 32'h0 || $isunknown(data & mask)) begin
+            fail($sformatf("%s: status %0d, data %08h, expected %08h (mask %08h)", what, status, data, expected, mask));
+        end
+    endtask
 
+    // The bus is reserved from assertion until the read that follows the
+    // release, which is issued in the first cycle after the reset ends. With
+    // read_config a read of DEC_CONFIG follows it, in the first cycle in
+    // which the slave takes a transfer (address phase at the third edge).
+    task automatic h_reset(input int cycles, input bit read_after, input bit read_config = 1'b0);
         @(posedge hclk);
         #(SKEW);
         h_reset_holds++;
@@ -483,12 +495,11 @@ module madura_ldec_tb;
         h_reset_holds--;
         if (h_reset_holds == 0) begin
             hresetn = 1'b1;
-            if (read_after) begin
-                ahb_address(1'b0, ADDR_ID, HSIZE_WORD);
-                ahb_complete(1'b0, 32'h0, data, status);
-                if (status != AHB_OKAY || data !== ID_VALUE) begin
-                    fail($sformatf("read of ID in the first cycle after hresetn: status %0d, data %08h", status, data));
-                end
+            if (read_after) reserved_read(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "read of ID in the first cycle after hresetn");
+            if (read_after && read_config) begin
+                @(posedge hclk);
+                #(SKEW);
+                reserved_read(ADDR_DEC_CONFIG, DEC_CONFIG_RESET, DEC_CONFIG_FIELDS, "first transfer after hresetn, DEC_CONFIG");
             end
             ahb_reserved = 1'b0;
         end
@@ -498,7 +509,8 @@ module madura_ldec_tb;
     // across functions, so the three resets are started apart and counted back.
     int resets_running = 0;
 
-    task automatic reset_domains(input int dec_cycles, input int rx_cycles, input int h_cycles, input bit rx_aligned);
+    task automatic reset_domains(input int dec_cycles, input int rx_cycles, input int h_cycles, input bit rx_aligned,
+                                 input bit read_config = 1'b0);
         resets_running += 3;
         fork
             begin
@@ -511,7 +523,7 @@ module madura_ldec_tb;
                 resets_running--;
             end
             begin
-                h_reset(h_cycles, 1'b1);
+                h_reset(h_cycles, 1'b1, read_config);
                 resets_running--;
             end
         join_none
@@ -520,7 +532,7 @@ module madura_ldec_tb;
 
     task automatic all_reset(input int length_ns);
         reset_domains(int'($ceil(real'(length_ns) / dec_period)), int'($ceil(real'(length_ns) / RX_PERIOD)),
-                      int'($ceil(real'(length_ns) / HCLK_PERIOD)), 1'b1);
+                      int'($ceil(real'(length_ns) / HCLK_PERIOD)), 1'b1, 1'b1);
     endtask
 
     // AHB MASTER
@@ -1004,9 +1016,12 @@ module madura_ldec_tb;
         case (code)
             1: hold_out_ready(int'(argument));
             2: hold_req_ready(int'(argument));
-            3: dec_reset(int'(argument));
+            3: begin
+                dec_reset(int'(argument));
+                expect_read(ADDR_DEC_CONFIG, dec_readback(shadow_dec_config), DEC_CONFIG_FIELDS, "DEC_CONFIG after dec_rst_n");
+            end
             4: rx_reset_now(int'(argument));
-            5: h_reset(int'(argument), 1'b1);
+            5: h_reset(int'(argument), 1'b1, 1'b1);
             6: all_reset(int'(argument));
             7: take_snapshot(1'b0, "snapshot event");
             8: begin
@@ -1018,6 +1033,7 @@ module madura_ldec_tb;
                     wait_idle(ADDR_APPLY, 4000, "apply event", cycles, done);
                 end
             end
+            9: check_reset_config_line_rate();
             default: fail($sformatf("unknown event code %0d", code));
         endcase
         actions_running--;
@@ -1046,7 +1062,7 @@ module madura_ldec_tb;
     end
 
     task automatic start_action(input int code, input logic [31:0] argument);
-        if (code == 7 || code == 8) begin
+        if (code >= 7) begin
             ahb_job_code.push_back(code);
             ahb_job_argument.push_back(argument);
         end else begin
@@ -1192,6 +1208,7 @@ module madura_ldec_tb;
     task automatic check_line_rate();
         real capacity;
         int dropped;
+        int first_line;
         int blocks;
         int expected_decoded;
         int idle_gaps;
@@ -1200,8 +1217,17 @@ module madura_ldec_tb;
         longint least_idle;
 
         dropped = int'(snapshot_words[(ADDR_DROPPED - ADDR_COUNTERS) / 4]);
+
+        // Blocks count from the one in which the reset configuration ends.
+        first_line = 0;
+        if (run_flags[4]) begin
+            for (int i = 0; i < event_count; i++) begin
+                if (event_code[i] == 9) first_line = event_line[i];
+            end
+            while (first_line > 0 && !stim[first_line][3]) first_line--;
+        end
         blocks = 0;
-        for (int line = 0; line < stim_lines; line++) begin
+        for (int line = first_line; line < stim_lines; line++) begin
             if (stim[line][3]) blocks++;
         end
         expected_decoded = 0;
@@ -1233,6 +1259,35 @@ module madura_ldec_tb;
         end
     endtask
 
+    // A run that starts on the reset configuration ends that stretch here, in
+    // a quiet spell after its last load. The snapshot clears LOAD_INTVL and
+    // ITER_CYCLES for the rest of the run. A D = 16 block keeps up only if
+    // its 16 decodes at the longest load interval fit in the block's time.
+    task automatic check_reset_config_line_rate();
+        logic [31:0] dropped;
+        logic [31:0] load_interval;
+        int status;
+        real block_cycles;
+
+        take_snapshot(1'b1, "snapshot at the end of the reset configuration");
+        ahb_read(ADDR_DROPPED, dropped, status);
+        if (status != AHB_OKAY) fail($sformatf("read of DROPPED got %s", status_name(status)));
+        ahb_read(ADDR_LOAD_INTVL, load_interval, status);
+        if (status != AHB_OKAY) fail($sformatf("read of LOAD_INTVL got %s", status_name(status)));
+
+        block_cycles = real'(DEEPEST_BLOCK_SAMPLES) * RX_PERIOD / dec_period;
+        $display("reset configuration at line rate: %0d dropped, LOAD_INTVL %0d cycles, 16 decodes take %0d of the %0.0f cycles of a D = 16 block",
+                 dropped, load_interval, 16 * load_interval, block_cycles);
+        $display("FIGURE reset_value_line_rate_dropped %0d", dropped);
+        if (dropped != 0) fail($sformatf("%0d codewords dropped at line rate on the reset configuration", dropped));
+        if (load_interval == 0) begin
+            fail("LOAD_INTVL reads 0 after the reset configuration, so its decode time cannot be seen");
+        end else if (16.0 * real'(load_interval) > block_cycles) begin
+            fail($sformatf("16 decodes of %0d cycles on the reset configuration exceed a D = 16 block of %0.0f cycles, so it falls behind the line",
+                           load_interval, block_cycles));
+        end
+    endtask
+
     task automatic check_stream_complete();
         for (int index = 0; index < record_first.size(); index++) begin
             if (index >= next_record[record_release[index]] && !record_optional[index]) begin
@@ -1613,9 +1668,15 @@ module madura_ldec_tb;
         end
         planned = dec_config[3:0] == 4'd0 ? 1 : int'(dec_config[3:0]);
         if (iterations > planned) drain_cycles = (drain_cycles * iterations + planned - 1) / planned;
+        for (int i = 0; i < event_count; i++) begin
+            if (event_code[i] == 8 && event_argument[i] == dec_config) event_argument[i][3:0] = 4'(iterations);
+        end
         dec_config[3:0] = 4'(iterations);
+
+        // Failed decodes come only from a stretch on the reset configuration,
+        // which keeps its own count.
         foreach (record_first[i]) begin
-            if (beats[record_first[i]][13:10] != 4'd0) beats[record_first[i]][13:10] = 4'(iterations);
+            if (!record_release[i] && beats[record_first[i]][13:10] != 4'd0) beats[record_first[i]][13:10] = 4'(iterations);
         end
         $display("max_iter forced to %0d, drain %0d", iterations, drain_cycles);
     endtask
@@ -1795,7 +1856,10 @@ module madura_ldec_tb;
                 reset_all_sequence();
                 apply_config(rx_config, dec_config, "configuration");
             end
-            default: apply_config(rx_config, dec_config, "configuration");
+            default: begin
+                if (!run_flags[4]) apply_config(rx_config, dec_config, "configuration");
+                else if (rx_readback(rx_config) != RX_CONFIG_RESET) fail("a run on the reset configuration needs RX_CONFIG at its reset value");
+            end
         endcase
 
         run_stimulus(started);
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -205,7 +205,7 @@ def test_fades_are_erased_and_counted():
 def test_config_fields():
     assert model.rx_config_fade_min(0) == 2
     fields = model.dec_config_fields(model.DEFAULT_DEC_CONFIG)
-    assert fields == {"max_iter": 5, "et": 1, "copy_limit": 4, "age_limit": 128}
+    assert fields == {"max_iter": 4, "et": 1, "copy_limit": 4, "age_limit": 128}
     assert model.dec_config_fields(0)["max_iter"] == 1
 
 
@@ -262,7 +262,7 @@ def test_request_queue_drops_oldest_not_on_port():
 
 
 def held_budget_at_line_rate(depth):
-    case = make_cases.Case("unit", 20 + depth, dec_config=make_cases.dec_config(age_limit=255))
+    case = make_cases.Case("unit", 20 + depth, dec_config=make_cases.dec_config(max_iter=5, age_limit=255))
     tag = 0
     while tag < model.held_budget(depth):
         case.block([(tag + index, 1) for index in range(depth)], noise="garbage")
@@ -407,20 +407,28 @@ def test_case_files_follow_the_contract():
         assert not records or records[-1] >> 32 & 1
         stimulus = [int(line, 16) for line in (folder / "stimulus.hex").read_text().split()]
         assert not any(line & 8 for line in stimulus[-make_cases.TAIL_SAMPLES:])
-        assert meta[0] < 45000 and meta[7] > 0
+        assert meta[0] < 55000 and meta[7] > 0
     assert total < 2 * 1024 * 1024
 
 
-def test_line_rate_case_sends_three_blocks_back_to_back():
+def test_line_rate_case_sends_four_blocks_back_to_back():
     folder = ROOT / "tests" / "cases" / "line_rate"
     meta = [int(line, 16) for line in (folder / "meta.hex").read_text().split()]
     fields = model.dec_config_fields(meta[4])
     assert (fields["max_iter"], fields["et"]) == (2, 0)
     assert meta[5] & make_cases.FLAG_LINE_RATE
+    assert meta[5] & make_cases.FLAG_RESET_CONFIG
     stimulus = [int(line, 16) for line in (folder / "stimulus.hex").read_text().split()]
     starts = [index for index, line in enumerate(stimulus) if line & 8]
     block = model.HEADER_SAMPLES + model.MAX_DEPTH * model.CODE_BITS
-    assert starts == [block * index for index in range(3)]
+    assert starts == [block * index for index in range(4)]
+
+    # The first block runs on the reset configuration, which ends inside the second.
+    words = [int(line, 16) for line in (folder / "events.hex").read_text().split()]
+    events = [tuple(words[index:index + 3]) for index in range(0, len(words), 3)]
+    assert [code for _line, code, _argument in events] == [model.EVENT_RESET_CONFIG_END, model.EVENT_APPLY]
+    assert block < events[0][0] < events[1][0] < 2 * block
+    assert events[1][2] == meta[4]
     counters = [int(line, 16) for line in (folder / "counters.hex").read_text().split()]
     dropped = model.COUNTER_NAMES.index("DROPPED")
     assert counters[2 * dropped:2 * dropped + 2] == [0, 0xFFFFFFFF]
