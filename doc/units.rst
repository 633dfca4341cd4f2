Unit interfaces
===============

Internal interfaces between the units of ``madura_ldec``. All signals of one
unit are on its own clock unless stated. Pulses last one cycle. ``cfg_*``
inputs are static between applies.

madura_clk
----------

====================  ===  ==================================================
port                  dir  function
====================  ===  ==================================================
dec_clk, rx_clk,      in   clock pins
hclk, scan_clk
test_mode, scan_en    in   mode pins
occ_trig_dec,         in   capture triggers (asynchronous)
occ_trig_rx
dec_rst_n, rx_rst_n,  in   reset pins
hresetn
dec_clk_root          out  dec_clk tree root (OCC output)
rx_clk_root           out  rx_clk tree root (OCC output)
hclk_root             out  hclk tree root (test clock mux output)
dec_rst_n_sync        out  dec domain reset
rx_rst_n_sync         out  rx domain reset
hresetn_sync          out  hclk domain reset
rx_reset_flag_dec     out  dec_clk: rx_rst_n seen, asserted asynchronously,
                           released through two dec_clk flops (active high)
====================  ===  ==================================================

madura_occ (one per fast clock): ``fast_gated = ICG(func_clk, ~test_mode |
pulse_enable)``; ``clk_out = mux(select = test_mode & scan_en, fast_gated,
scan_clk)``. Its control registers run on ``func_clk``, are reset from the raw
reset pin and are not scanned: a two-flop synchronizer for the trigger and one
for ``scan_en``, an edge detector, and a two-cycle pulse counter that raises
``pulse_enable`` for exactly two ``func_clk`` cycles after each rising edge of
the synchronized trigger seen while the synchronized ``scan_en`` is low. The
hclk test mux is ``mux(select = test_mode, hclk, scan_clk)``.

madura_rx
---------

====================  ===  ==================================================
clk, rst_n            in   rx_clk_root, rx_rst_n_sync
rx_sample[2:0],       in   pins
rx_sof
cfg_fade_min[3:0]     in   applied configuration
ram_wr_en             out  RXBUF port A
ram_wr_addr[8:0]      out
ram_wr_data[31:0]     out
wr_ptr_gray[9:0]      out  registered Gray write pointer
hist[255:0]           out  live histogram, bin n in bits 16n+15:16n
hist_clear            in   pulse: clear all bins
====================  ===  ==================================================

madura_comb and madura_sbuf
---------------------------

``madura_comb`` reads RXBUF port B (``rxbuf_rd_en``, ``rxbuf_rd_addr[8:0]``,
``rxbuf_rd_data[31:0]`` from the macro, registered inside comb), takes
``wr_ptr_gray[9:0]`` from rx (asynchronous, synchronized inside) and
``rx_reset_flag_dec`` (two more flops inside). Its interface to
``madura_sbuf`` is private to the two. It emits ``ev_crc_error`` and
``ev_abandoned``.

``madura_sbuf`` holds both soft-buffer banks, the arbiter, the page and
descriptor manager and the decode queue.

======================  ===  ================================================
cfg_copy_limit[3:0]     in   applied configuration
cfg_age_limit[7:0]      in
load_ready              in   from dec: the decoder can take a codeword
load_valid              out  one of 48 words of a load
load_first              out  with the first word: the sidebands are valid
load_col[5:0]           out  block column of the word
load_data[63:0]         out  16 LLRs, lane j in bits 4j+3:4j
load_desc[5:0]          out  descriptor index
load_tag[7:0]           out
load_copies[3:0]        out
result_valid            in   from dec: a decode ended
result_desc[5:0]        in
result_ok               in
result_iters[3:0]       in
rel_valid               out  to out: a release record
rel_tag[7:0]            out
rel_reason[1:0]         out  1 failed, 2 aged out, 3 tag reused
rel_copies[3:0]         out
rel_iters[3:0]          out  decode's iterations for reason 1, else 0
reqq_push               out  to out: queue a request
reqq_tag[7:0]           out
ev_decoded              out  events for the counters
ev_held                 out
ev_released             out
ev_dropped              out
ev_late_copy            out
perf_load_start         out  a load starts
perf_load_queued        out  with it: another codeword is still queued
held_count[7:0]         out  state for the STATE register
queue_count[7:0]        out
last_depth[3:0]         out  depth minus one of the last good header
======================  ===  ================================================

A load streams the 48 block columns in order 0..47, one word per cycle once it
has begun; ``load_valid`` may have gaps. sbuf starts a load only while
``load_ready`` is high, and dec drops ``load_ready`` in the cycle after
``load_first``.

madura_dec
----------

======================  ===  ================================================
cfg_max_iter[3:0]       in
cfg_et_enable           in
load_*                  in   as above
load_ready              out
result_valid            out  pulse at the end of a decode
result_desc[5:0]        out
result_ok               out
result_iters[3:0]       out
result_tag[7:0]         out
result_copies[3:0]      out
result_slot             out  APP slot that holds the codeword
hd_req                  in   from out: read column hd_col of slot hd_slot
hd_slot                 in
hd_col[5:0]             in
hd_grant                out  the read is taken this cycle
hd_valid                out  two cycles after hd_grant
hd_bits[15:0]           out  hard decisions of lanes 0..15
slot_read_done          in   pulse from out: slot_read_slot has been read
slot_read_slot          in
perf_iter_valid         out  pulse at the end of each iteration
perf_iter_cycles[15:0]  out  its length
======================  ===  ================================================

A slot whose decode succeeded stays busy until ``slot_read_done``. A failed
decode frees its slot at ``result_valid``. dec grants ``hd_req`` only in cycles
in which its own APP read port is idle.

madura_out
----------

Takes ``result_*`` from dec (only ``result_ok`` results make a decoded
record), reads the slot through ``hd_*``, pulses ``slot_read_done``, takes
``rel_*`` and ``reqq_*`` from sbuf, drives the stream and request ports, and
emits ``ev_req_dropped`` and ``ev_rel_dropped``. Its one-codeword buffer holds
the status word and 18 data words; it starts reading a finished slot when the
buffer is empty.

madura_stats and madura_regs
----------------------------

``madura_stats`` (dec_clk) holds the 16-bit saturating counters of every
``ev_*`` pulse, the performance registers (``perf_iter_*``, and the load
interval measured from ``perf_load_start``), the dec side of the apply and
snapshot handshakes, and drives ``cfg_max_iter``, ``cfg_et_enable``,
``cfg_copy_limit`` and ``cfg_age_limit``. The rx side of the handshakes sits in
a small module on ``rx_clk`` that drives ``cfg_fade_min`` and ``hist_clear``.
``madura_regs`` (hclk) is the AHB-Lite slave with the hclk side of both
handshakes.
