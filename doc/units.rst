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
the synchronized trigger seen while the synchronized ``scan_en`` is low. A
trigger seen while the synchronized ``scan_en`` is high is ignored, and every
new trigger gives a fresh pair of pulses. The pulse logic is not gated by
``test_mode``.

The hclk test mux is ``mux(select = test_mode, hclk, scan_clk)`` with no
glitch protection (see the plan for when ``test_mode`` may change).

The synchronizer flops that release ``rx_reset_flag_dec`` are reset by
``rx_rst_n`` alone. A ``dec_rst_n`` during an rx reset leaves the flag set.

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

The capture registers at the pins and the staging registers behind them are
reset by the ``rx_rst_n`` pin and not by ``rx_rst_n_sync``. They keep the sample of the first
``rx_clk`` edge after the pin rises, at the cost of one more ``rx_clk`` cycle
of latency. ``wr_ptr_gray`` moves one cycle after the RXBUF write of the word
it counts.

madura_comb and madura_sbuf
---------------------------

``madura_comb`` reads RXBUF port B (``rxbuf_rd_en``, ``rxbuf_rd_addr[8:0]``,
``rxbuf_rd_data[31:0]`` from the macro, registered inside comb), takes
``wr_ptr_gray[9:0]`` from rx (asynchronous, synchronized inside) and
``rx_reset_flag_dec`` (two more flops inside). It emits ``ev_crc_error``
and ``ev_abandoned``, and passes each good header and the staged windows to
``madura_sbuf`` over the ports below (directions as seen from comb).

======================  ===  ================================================
header_valid            out  pulse: a header passed its CRC, the body follows
header_depth[3:0]       out  D - 1, set with ``header_valid`` and held until
                             the next good header
header_tags[127:0]      out  tag of entry i in bits 8i+7:8i
header_first[15:0]      out  first-copy bit of entry i in bit i
block_abandon           out  pulse: a block with a good header ended before
                             its last body sample
header_failed           out  pulse: a header failed its CRC (the combiner's
                             ``ev_crc_error``, wired to sbuf at the top)
stage_valid             out  a staged word is offered
stage_data[63:0]        out  16 LLRs, lane j in bits 4j+3:4j
stage_pop               in   sbuf takes the word (combinational, only while
                             ``stage_valid`` is high)
======================  ===  ================================================

The staged words follow these rules:

* Words come in entry order, D words a window, windows 0 to 47 in turn.
  sbuf pops all D words of a window, those of dropped or discarded entries
  included, and counts the windows itself.
* ``header_tags`` and ``header_first`` stay unchanged until the last copy of
  the next header is summed, which starts 468 samples after that block's
  ``rx_sof``. sbuf may read them at any time during the block.
* After ``block_abandon`` comb clears its staging and offers no more words of
  that block.
* comb holds its RXBUF reader only while both staging buffers are full. This
  never happens at line rate.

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
``load_first``. ``load_first`` comes 6 cycles after the codeword leaves the
queue.

``queue_count`` does not include the codeword being loaded or decoded, and
``perf_load_queued`` is high when another codeword is still queued after the
one that starts. ``last_depth`` resets to 0. ``rel_valid`` may be high in
consecutive cycles, for instance when several codewords age out at one
header, because the release FIFO takes one record a cycle.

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

A codeword is loaded into the lowest free APP slot, and the word of column
47 ends the load. A load shares the APP write port with the decode and never
overlaps one, so ``load_ready`` rises in the cycle after ``result_valid``.
``cfg_max_iter`` and ``cfg_et_enable`` are sampled at ``load_first``, and a
``cfg_max_iter`` of 0 acts as 1.

``result_valid`` comes in the cycle after the last write-back of a decode.
``perf_iter_valid`` follows the end of every iteration by one cycle, so for
the last iteration it comes one cycle after ``result_valid``.

A slot whose decode succeeded stays busy until ``slot_read_done``. A failed
decode frees its slot at ``result_valid``. dec grants ``hd_req`` only in cycles
in which its own APP read port is idle, and the speculative reads of the next
iteration (see the specification, Decoder schedule) use the port as well.
The read address is taken from ``hd_slot`` and ``hd_col`` in the grant cycle,
so out must hold them with ``hd_req`` until the grant.

madura_out
----------

Takes ``result_*`` from dec (only ``result_ok`` results make a decoded
record), reads the slot through ``hd_*``, pulses ``slot_read_done``, takes
``rel_*`` and ``reqq_*`` from sbuf, drives the stream and request ports, and
emits ``ev_req_dropped`` and ``ev_rel_dropped``. Its one-codeword buffer holds
the status word and 18 data words. It starts reading a finished slot when the
buffer is empty.

Results wait in a queue of two entries, one for each APP slot, in the order
they arrive. ``slot_read_done`` is pulsed after the last ``hd_valid`` of the
slot. The release FIFO holds 16 records behind the one on the port.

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

Every ``ev_*`` pulse is registered once before it is counted. The hclk side
raises an apply request only when the dec and rx acknowledges are both low,
and the apply completes when both have risen. A snapshot is copied on the
hclk side once both acknowledges are high. ``ahb_hreadyout`` is a register.
The data that crosses with a handshake (the configuration to apply and the
clear bit in ``madura_regs``, the snapshot copies in ``madura_stats`` and the
rx side) sits in registers without reset that load only when a request
starts, so a reset of one side cannot change it while the other side reads
it.

In the RTL ``scan_out`` is tied to 0. The chains are stitched in the layout
flow.
