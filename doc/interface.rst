Madura-LDEC interface specification
===================================

This document states what is seen at the ports and registers of
``madura_ldec``, fully enough to verify the block from outside. The
algorithms behind it are in the specification.

Ports
-----

===================  ===  =====  =========  ==============================================
port                 dir  width  clock      function
===================  ===  =====  =========  ==============================================
dec_clk              in   1                 decoder clock, 130 MHz
rx_clk               in   1                 forwarded sample clock, 50 MHz
hclk                 in   1                 AHB and pass-through clock, 50 MHz
scan_clk             in   1                 scan shift clock, 25 MHz
dec_rst_n            in   1      async      decoder-domain reset, active low
rx_rst_n             in   1      async      receive-domain reset, active low
hresetn              in   1      async      AHB-domain reset, active low
rx_sample            in   3      rx_clk     soft sample, two's complement
rx_sof               in   1      rx_clk     first sample of a block
out_data             out  32     dec_clk    decoded stream data
out_valid            out  1      dec_clk    decoded stream valid
out_last             out  1      dec_clk    last beat of a record
out_ready            in   1      dec_clk    decoded stream ready
req_tag              out  8      dec_clk    retransmission request tag
req_valid            out  1      dec_clk    request valid
req_ready            in   1      dec_clk    request ready
ahb_hsel             in   1      hclk       AHB-Lite slave select
ahb_haddr            in   12     hclk       byte address
ahb_htrans           in   2      hclk       transfer type
ahb_hwrite           in   1      hclk       write
ahb_hsize            in   3      hclk       transfer size
ahb_hwdata           in   32     hclk       write data
ahb_hready           in   1      hclk       bus ready in
ahb_hreadyout        out  1      hclk       slave ready
ahb_hrdata           out  32     hclk       read data
ahb_hresp            out  1      hclk       error response
pt_in                in   144    hclk       pass-through bus in (north)
pt_out               out  144    hclk       pass-through bus out (south), two stages later
test_mode            in   1      static     1 in shift and capture
scan_en              in   1      scan_clk   scan shift enable
scan_in              in   8      scan_clk   scan chain inputs
scan_out             out  8      scan_clk   scan chain outputs
occ_trig_dec         in   1      async      capture trigger of the dec_clk OCC
occ_trig_rx          in   1      async      capture trigger of the rx_clk OCC
===================  ===  =====  =========  ==============================================

Both valid/ready outputs follow the usual rule: once valid is high, valid and
the payload hold until the cycle in which ready is high.

Release 2.0 runs ``dec_clk`` at 130 MHz (7.692 ns). Up to release 1.3 it
ran at 115 MHz (8.695 ns). Every cycle count in this document is the same
at both.

Decoded stream
--------------

A record is one status word, followed by 18 data words for a decoded
codeword. ``out_last`` marks the last beat of each record.

==========  ================================================================
bits        status word field
==========  ================================================================
7:0         tag
8           1 when the codeword decoded, 0 when it is released uncorrected
9           1 when 18 data words follow
13:10       iterations of the decode (decoded, or released with reason 1), else 0
17:14       copy count
19:18       release reason: 0 decoded, 1 failed, 2 aged out, 3 tag reused
31:20       0
==========  ================================================================

Data word ``n`` holds data bits ``32 n`` .. ``32 n + 31`` of the codeword,
bit ``32 n`` in bit 0.

Decoded records leave in the order in which their decodes end. Release
records wait in a FIFO of 16 entries behind the one on the port. One is sent
whenever no decoded record is in progress or pending, so a release record can
pass decoded records that are still being decoded but never splits a record.
A release record may start in the cycle in which a decode ends, and the
decoded record then follows it. Codewords that age out at one header are
released in ascending descriptor order. A release that finds the FIFO full is
counted and not sent, unless a record leaves the FIFO in the same cycle.

Retransmission requests
-----------------------

A request carries the tag of a codeword that failed and was held when the
request was queued. A queued request is not withdrawn when its codeword is
released, so a copy sent in answer may arrive for a codeword that is no longer
held. Such a copy is new, with copy count 1.

Requests wait in an 8-entry FIFO. When a request must be queued while the FIFO
is full, the oldest entry that is not on the port is dropped and counted; the
entry on the port is never dropped or changed. If ``req_ready`` accepts the entry on the
port in the same cycle, nothing is dropped.

Where requests meet
-------------------

========================================  =================================================
case                                      outcome
========================================  =================================================
combiner write and decoder load on one    the load wins; the combiner's write waits; the
soft-buffer bank in one cycle             combiner never loses data (its staging is double
                                          buffered and its writes fit in the next window)
AHB write to a configuration register     the write is refused with an ERROR response and
while an apply is in progress             changes nothing
AHB write of APPLY or SNAPSHOT while the  refused with an ERROR response
same operation is in progress
copy for a codeword that is queued or in  the copy is discarded and counted as a late copy;
decode                                    the decode is not affected
first copy reusing the tag of a held      the held codeword is released (reason 3), then the
codeword                                  new codeword takes a fresh descriptor
release while the output is blocked       the release takes effect at once (pages freed);
                                          its record waits in the release FIFO
two entries with one tag in one header    the first is judged by the usual rules. Once an
                                          entry has claimed the tag, as a new codeword or
                                          as a pinned copy, every later one is discarded
                                          and counted as a late copy whatever its
                                          first-copy bit. An entry dropped for want of a
                                          descriptor claims no tag, so a later entry of
                                          that tag is judged again
first copy for a tag whose codeword is    the entry is new and two codewords share the tag
queued or in decode                       until one leaves. A later copy combines into the
                                          held one with the lowest descriptor. The far end
                                          must not reuse a tag this early
request queue full, request accepted in   the accepted entry leaves, the new one is queued,
the same cycle                            nothing is dropped
apply that changes age_limit while a      the new value applies from the next descriptor,
header ages the held codewords            and lower descriptors are judged against the old
                                          one
========================================  =================================================

Registers
---------

Every register is 32 bits wide at a word-aligned byte address. Only 32-bit
transfers (``ahb_hsize = 2``) are accepted. A transfer to an unaligned address
or to one that is not listed, a write to a read-only register, or a transfer
of another size gets the two-cycle ERROR response (``ahb_hresp`` high with
``ahb_hreadyout`` low, then both high) and changes nothing. IDLE and BUSY
transfers complete with OKAY and have no effect. Whether a transfer is refused
is decided in its data phase. Otherwise every transfer completes with zero
wait states.

=========  ===========  ====  =============================================
address    name         type  content
=========  ===========  ====  =============================================
0x000      ID           RO    0x4C444543
0x004      RX_CONFIG    RW    3:0 fade_min (2..15; 0 and 1 read back as 2), reset 6
0x008      DEC_CONFIG   RW    3:0 max_iter (1..15; 0 reads back as 1), reset 4
                              (from release 1.3) or 5 (release 1.2);
                              4 et_enable, reset 1; 11:8 copy_limit (0 acts as 1),
                              reset 4;
                              23:16 age_limit, reset 128
0x00C      APPLY        RW    write 1 to bit 0: apply RX_CONFIG and DEC_CONFIG;
                              reads bit 0 = apply in progress
0x010      SNAPSHOT     RW    write 1 to bit 0: copy the counters and histogram;
                              bit 1 with it: then clear the histogram and the
                              performance registers; reads bit 0 = in progress,
                              bit 1 = 0
0x020      DECODED      RO    codewords decoded (snapshot)
0x024      HELD         RO    failed decodes that were held
0x028      RELEASED     RO    releases (all reasons), lost records included
0x02C      DROPPED      RO    new codewords dropped (no descriptor or no page)
0x030      CRC_ERRORS   RO    headers that failed their CRC
0x034      REQ_DROPPED  RO    requests dropped from a full queue
0x038      ABANDONED    RO    blocks abandoned (overrun, rx reset, early rx_sof)
0x03C      LATE_COPIES  RO    copies for codewords queued or in decode, and
                              later entries of a tag already in the header
0x040      REL_DROPPED  RO    release records lost to a full release FIFO
0x044      ITER_CYCLES  RO    longest iteration in dec_clk cycles
0x048      LOAD_INTVL   RO    longest interval between load starts while queued
0x04C      STATE        RO    7:0 held codewords, 15:8 queued codewords,
                              19:16 depth of the last good header minus one
0x100+4n   HIST[n]      RO    fade-length histogram bin n, n = 0..15 (snapshot)
=========  ===========  ====  =============================================

Bits that the table does not list read 0, and writes to them are ignored.
``copy_limit`` reads back as written (0 reads 0).

Counters are 16 bits wide (bits 31:16 read 0) and saturate. ITER_CYCLES and
LOAD_INTVL are 16 bits wide too, and LOAD_INTVL saturates. An iteration is far
shorter than 65,535 cycles, so ITER_CYCLES never reaches the limit. Counters
are kept in the ``dec_clk`` domain, the histogram in the ``rx_clk`` domain;
the values read over AHB are those of the last completed snapshot (0 after
``hresetn``). The same holds for ITER_CYCLES, LOAD_INTVL and STATE.
Configuration written over AHB takes effect in the other domains only through
APPLY; until then both domains run with their reset values.

A snapshot copies every ``dec_clk`` field in the same cycle. An operation of
several cycles (a header's entries and ageing, a decoder result, the queueing
of a block) can therefore show in some fields before others, for example in
the held count of STATE before HELD.

HELD counts a codeword when it is held, even if its request is later dropped
from the queue. RELEASED counts every release, including those whose record
was lost to a full release FIFO. The last iteration of a decode is always its
longest (372 cycles at ``LANES = 8``), so ITER_CYCLES reads the length of a
last iteration. The queued count in STATE leaves out the codeword being
loaded or decoded, and the depth field reads 0 after ``dec_rst_n``.

The refusal of an APPLY or SNAPSHOT write during its own operation does not
depend on the data written. When no operation is in progress, writing 0 to
APPLY, or SNAPSHOT with bit 1 alone, does nothing. A snapshot with clear
keeps a new maximum that arrives in the cycle of the clear, and a
load-interval measurement in progress runs on through the clear. A histogram
clear in the cycle of an increment leaves that bin at 1.

Resets
------

==========  ==================  ===============================================
reset       minimum length      what it clears
==========  ==================  ===============================================
dec_rst_n   4 dec_clk cycles    every dec_clk register but the snapshot
                                copies: combiner, soft-buffer tables, decoder,
                                output, counters, applied configuration (back
                                to reset values). The dec OCC control is reset
                                from the pin.
rx_rst_n    4 rx_clk cycles     every rx_clk register but the snapshot copy:
                                capture, fade state, histogram, write pointer,
                                applied fade_min. Also sets the dec-side rx
                                reset flag
hresetn     4 hclk cycles       AHB slave, configuration registers, snapshot
                                copies, pass-through stages
==========  ==================  ===============================================

A reset of one domain clears that domain only, so the written and the
applied configuration can differ after it. With ``max_iter`` 5 written and
applied from release 1.3 on, ``hresetn`` alone makes DEC_CONFIG read 0x0080_0414
while the decoder still runs up to five iterations until the next apply.
``dec_rst_n`` alone leaves DEC_CONFIG at 5, and the next codeword runs up
to four iterations. Both resets give four and four. In release 1.2 the
reset value is 5 on both sides, so DEC_CONFIG reads 0x0080_0415.

While a domain is in reset its
ports accept nothing: ``out_valid`` and ``req_valid`` are 0 during
``dec_rst_n``, samples are ignored during ``rx_rst_n``, and
``ahb_hreadyout`` is 1 with ``ahb_hresp`` 0 during ``hresetn``. A domain leaves
reset on the second rising edge of its own clock after its pin rises, when its
reset synchronizer releases. The AHB slave takes its first transfer in the
cycle after that edge, so a master must leave the bus idle for the two
``hclk`` cycles after ``hresetn`` rises. The receive unit's capture and
staging registers are reset from the ``rx_rst_n`` pin itself, so the sample of
the first ``rx_clk`` edge after the pin rises is kept. The decoded-stream and
request ports show valid low until the ``dec_clk`` domain runs, and a
handshake may complete in any cycle after that.

An apply or snapshot that one side's reset interrupts completes or is dropped
cleanly: the handshakes are four-phase with level request and acknowledge,
each side returning to idle from its own reset. A domain that leaves reset
while the other's request is still raised answers it as a new request.

The configuration held for an apply on the ``hclk`` side and the snapshot
copies held in the ``dec_clk`` domain (counters, performance registers and
STATE) and the ``rx_clk`` domain (histogram) have no reset. They load only
when a request starts, so a reset of one side alone leaves them as they were.
An apply that ``hresetn`` interrupts therefore leaves each of the other
domains with the configuration applied before it or with the one written,
never with the reset values or a mix of the two. A snapshot with clear that
``hresetn`` interrupts can still clear the histogram and the performance
registers.

An apply needs the acknowledge of both the ``dec_clk`` and the ``rx_clk``
domain. While either domain is held in reset APPLY reads 1, and the apply
completes after that domain leaves reset. A snapshot that ``dec_rst_n`` or
``rx_rst_n`` interrupts gives each field of that domain either 0 or the value
it had before the reset. The copies that AHB reads are cleared by ``hresetn``.

After ``dec_rst_n`` alone the combiner starts reading RXBUF at the write
pointer, as it does after ``rx_rst_n``, and hunts for the next ``rx_sof``. No
block written before the reset is taken again, and a block that starts after
the release is received as usual.
