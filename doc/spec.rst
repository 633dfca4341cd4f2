Madura-LDEC specification
=========================

Madura-LDEC is the receive decoder of a terrestrial free-space-optical modem.
It takes one 3-bit soft sample per ``rx_clk`` cycle, marks fades as erasures,
carries the samples into the ``dec_clk`` domain through a circular buffer,
deinterleaves them, adds every copy of a codeword into 4-bit saturating LLRs,
and decodes each codeword with an 8-lane layered offset min-sum decoder. A
decoded codeword leaves as a status word and 576 data bits on a 32-bit stream.
A codeword that fails raises an 8-bit retransmission request and stays in the
soft buffer until its next copy arrives. Firmware controls the block over
AHB-Lite. A 144-bit transmit-path bus crosses the block through two ``hclk``
register stages.

The block is one flat level, ``madura_ldec``, on IHP SG13G2. From release 2.0
``dec_clk`` runs at 130 MHz (7.692 ns), and up to release 1.3 it ran at
115 MHz (8.695 ns). Every cycle count of the function is the same at both.
The port-level behaviour, the register map and every ordering rule are in the
interface specification. This document fixes the
algorithms bit-exactly, the units and their internal interfaces, and the
floorplan and clocking. The reference model in ``model/`` follows it bit for
bit.

Units
-----

========  ==========  =============================================================
instance  clock       job
========  ==========  =============================================================
u_clk     all         OCCs, hclk test clock mux, reset synchronizers
u_rx      rx_clk      capture, fade marking, histogram, packing, RXBUF write, Gray pointer
u_rxbuf   rx / dec    RXBUF wrapper (port A write on rx_clk, port B read on dec_clk)
u_comb    dec_clk     RXBUF reader, header decode, deinterleaving, window staging
u_sbuf    dec_clk     soft buffer banks, arbiter, page and descriptor manager, decode queue
u_dec     dec_clk     APP and check-message memories, load, schedule, shifters, lanes
u_out     dec_clk     output buffer, decoded stream, release FIFO, request queue
u_stats   dec_clk     event counters, performance registers, dec-side snapshot and apply
u_regs    hclk        AHB-Lite slave, configuration, apply and snapshot handshakes
u_pt      hclk        two register stages on the 144-bit pass-through bus
========  ==========  =============================================================

Every SRAM, clock gate, clock mux and synchronizer is instantiated through a
wrapper module (``madura_sram_*``, ``madura_clock_gate``, ``madura_clock_mux``,
``madura_sync``, ``madura_reset_sync``). The lane count is the parameter
``LANES`` of ``madura_dec`` (legal values 8 and 16); the top sets it to 8 (see Lane count).

Memories
--------

========  ==================================  ============  ==========================
instance  macro                               clock         use
========  ==================================  ============  ==========================
RXBUF     RM_IHPSG13_2P_512x32_c2_bm_bist     A rx, B dec   circular sample buffer
SOFT0/1   RM_IHPSG13_1P_512x64_c2_bm_bist     dec_clk       soft buffer banks 0 and 1
APP0..3   RM_IHPSG13_2P_256x32_c2_bm_bist     dec_clk       APP values, lanes 4m..4m+3
CHK0/1    RM_IHPSG13_1P_64x64_c2_bm_bist      dec_clk       check messages, even / odd layers
========  ==================================  ============  ==========================

Wrapper instance names are ``u_rxbuf``, ``u_sbuf/u_soft0``, ``u_sbuf/u_soft1``,
``u_dec/u_app0`` .. ``u_dec/u_app3``, ``u_dec/u_chk0``, ``u_dec/u_chk1``, and
the macro inside each wrapper is ``u_mem``. Read data of every macro is
registered in the using unit in the cycle after the read (the register is
placed at the macro pins). ``A_DLY``/``B_DLY`` are tied to 1, BIST inputs to 0,
bit masks to all ones except the APP masks at ``LANES = 8``. A macro returns on
DOUT the word of its last read and holds it until the next read.

Samples and the receive unit
----------------------------

``rx_sample`` is a two's-complement value ``s`` in -4..3, captured with
``rx_sof`` in four registers at the west pins. Its LLR is ``l = 2s + 1``
(odd, -7..7); a positive LLR means bit 0.

A sample is *weak* when ``s`` is -1 or 0. A *fade* is a run of at least
``fade_min`` consecutive weak samples (configuration, 2..15, default 6). Every
sample of a fade, including the first ``fade_min - 1``, is erased (LLR 0). The
receive unit delays the stream by 16 samples to do this. ``rx_sof`` travels
with its sample. Each weak sample is judged as it enters the delay line,
against the ``fade_min`` in effect then. A run becomes a fade at its first
sample that brings its length to at least ``fade_min``, and stays one until
it ends, even if ``fade_min`` is raised meanwhile. The contents of the delay
line after reset are never packed.

The fade-length histogram has 16 saturating 16-bit bins. When a fade ends (a
sample that is not weak follows it), bin ``min(floor(log2(length)), 15)`` is
incremented, where ``length`` is the run length, saturating at 65,535. A fade
that is still open when ``rx_rst_n`` is asserted is not counted.

The stream is packed into 32-bit RXBUF words of seven samples. Sample ``j``
(0 = oldest) of a word is in bits ``4j+3:4j`` as a 4-bit two's-complement LLR
(0 for an erasure). Bit 31 is set when one of the seven samples carried
``rx_sof``, and bits 30:28 give its index (the later one if two samples of the
word carried it). Words are written at consecutive
addresses from 0 after reset, one every seven samples. The write pointer is a
10-bit binary count (9 address bits and a wrap bit); its Gray code is held in a
register in the rx domain and is the only signal that crosses to the reader.

RXBUF crossing
--------------

The reader follows the circular-buffer scheme of the reference design report
(Real-time High Dynamic Range Video Processing, section 4.5): the writer fills
a dual-port memory and the reader, on its own clock, reads a fixed distance
behind. The Gray pointer passes a two-flop synchronizer and one more
``dec_clk`` register, and is converted to binary into a second register. The
reader reads word ``rd`` when the distance ``(wr - rd) mod 1024`` is at least 3.
When the distance exceeds 480 the reader has lost the writer. In the next
cycle it sets ``rd = wr - 2`` and hunts for the next ``rx_sof``. If a block
was in progress (header or body), it is abandoned and counted (see below).
While the reader is hunting, an overrun only moves it.

``rx_rst_n`` sets a ``dec_clk`` flag asynchronously; the flag is released
through a reset synchronizer (two flops) and then passes two more ``dec_clk``
registers before any logic reads it. While the flag is set, ``rd`` follows
the synchronized pointer in every cycle, so no word is read, and a block in
progress is abandoned and counted. When the flag clears, the combiner hunts
for the next ``rx_sof`` from the pointer's position.

After ``dec_rst_n`` the reader starts at the write pointer in the same way.
The flag's path is held raised for the first four ``dec_clk`` cycles after
the reset, which the synchronized pointer needs to reach its binary register,
and the combiner then hunts for the next ``rx_sof``. No word written before
the reset is read, and a block that starts after the release is received as
usual.

Block format
------------

A block starts with the sample that carries ``rx_sof``. It is a header of 624
samples followed by a body of 768 D samples, where D (1..16) is the depth.

The header is four identical copies of a 156-bit header word, sent one after
the other, one sample per bit. The header word is, in order of transmission,
each field most significant bit first:

* depth minus one, 4 bits;
* sixteen entries of 9 bits: the codeword tag (8 bits) and the first-copy bit.
  Entries D..15 are transmitted as zeros and are covered by the CRC, but the
  receiver does not check them;
* CRC-8 of the 148 preceding bits, polynomial x^8 + x^2 + x + 1, initial
  value 0, no final inversion.

Bit ``i`` of the header word is decided on the sum of the LLRs of its four
copies (samples ``i``, ``156 + i``, ``312 + i`` and ``468 + i`` of the block):
it is 1 when the sum is negative. The partial sums are saturated to -16..15,
which leaves every decision exact, because after a saturated partial sum the
last copy (magnitude at most 7) cannot change the sign. The padding to the
16-codeword length puts the copies at fixed places, so the depth field is
summed like every other bit. A header whose CRC fails drops the block: the body is not
read, the error is counted and the combiner hunts for the next ``rx_sof``.

A block is complete with its last body sample. An ``rx_sof`` that comes
before that, in the header or in the body, abandons the block, is counted as
an abandoned block and starts a new one.

Body sample ``k`` belongs to codeword ``k mod D`` and is its bit ``k div D``.
Bit ``b`` of a codeword is in block column ``b div 16``, lane ``b mod 16``.

Combining
---------

The combiner stages one *window*: the 16 D samples of block column ``w`` of
every codeword of the block. Staging is double-buffered. At the end of window
``w`` the combiner issues one soft-buffer write for each codeword of the
block: a new codeword is written with its staged LLRs, a copy is read,
combined and written back. Combining adds each staged LLR to the stored LLR
and saturates the result to -7..7 (4-bit two's complement; -8 never occurs).
An erased sample adds 0.

A soft-buffer word holds one block column of one codeword: lane ``j`` in bits
``4j+3:4j``. Block column ``c`` of a codeword is in bank ``c mod 2``.

Pages and descriptors
---------------------

The soft buffer is managed in 128 pages. A page is eight block columns: four
words in each bank, at bank addresses ``4p`` .. ``4p+3``. Block column ``c`` of
a codeword whose page list is ``P[0..5]`` is at bank address
``4 P[c div 8] + (c mod 8) div 2`` in bank ``c mod 2``. Pages of group ``g``
are allocated in the flush of window ``8g``, entry by entry, each just before
that entry's write, and the lowest free page number is taken. A codeword
dropped there for lack of a page frees its descriptor at once, and its pages
go to the later entries of the same flush, so one drop can spare the rest.

The descriptor table has 34 entries. Each holds the tag, the state (free,
filling, held, queued, decoding), the copy count (1..15), the age (0..255) and
the page list. Every decision below is made in the order of the header's
entries, entry 0 first.

The manager handles a pending decoder result before a pending header. A
result is taken between the codeword writes of a window flush, but the
processing of a header is never interrupted.

Codeword lifecycle
------------------

When a header passes its CRC, for each entry ``i < D`` with tag ``t`` and
first-copy bit ``f``:

1. If an earlier entry of the same header has claimed tag ``t``, either as a
   new codeword or as a copy that pinned a held one, the entry is a late copy
   whatever ``f`` is. It is counted and its samples are discarded.
2. If ``f`` is 1 and a held codeword has tag ``t``, that codeword is released
   with reason *tag reused* (the tag has wrapped). The entry is then new.
3. If ``f`` is 0 and a held codeword has tag ``t``, the entry is a copy of it.
   Its copy count increases by one (saturating at 15), its age is set to 0,
   and it is pinned until the block ends. Where two held codewords have tag
   ``t``, the one with the lowest descriptor is taken.
4. If ``f`` is 0 and a queued or decoding codeword has tag ``t``, the entry is a
   late copy. It is counted and its samples are discarded.
5. Otherwise the entry is new. It takes the lowest free descriptor with copy
   count 1 and state filling. With no free descriptor it is dropped for the
   whole block and counted.

Because of rule 1 a header never opens two codewords of one tag, and a
codeword is matched by at most one entry, so it is queued once, at that
entry's position. A copy whose codeword has already been released matches
nothing and is new, with copy count 1.

Then every held codeword that the header did not match ages by D (saturating
at 255). A header that fails its CRC ages every held codeword by 16, the
largest depth, because its own depth is unknown and ageing must go on through
a fade. A held codeword whose age now exceeds ``age_limit`` (configuration,
default 128) is released with reason *aged out*.

The far end must reuse a tag only after its previous codeword has been
decoded, released or answered. The tag period of 256 codewords against the
age limit of 128 provides this in normal operation. If the far end reuses a
tag while its codeword is queued or decoding, the first copy is new by rule 5
and two live codewords share the tag until one of them leaves. A later copy
of that tag then goes to the held one with the lowest descriptor.

A new codeword that cannot get a page when its page group is due is dropped for
the rest of the block, its pages are freed and it is counted. Nothing else
is released to make room.

When window 47 has been written and the last of its writes has landed in the
soft buffer, every codeword of the block that was not dropped is appended to
the decode queue in entry order, and becomes queued. A load therefore never
reads a column ahead of its pending write. The codewords are appended one at
a time, an entry every two cycles, so the first load of a block that finds
the decoder idle can start before the rest are queued. The interval after
that load is then not measured in ``load_interval`` (a D = 2 block on an
idle decoder leaves it at 0).

When the decoder reports the result of a codeword:

* success: its pages and descriptor are freed at the result, and the status
  record and data are sent from the APP slot;
* failure: if its copy count is below ``copy_limit`` (configuration, default 4)
  and the number of held codewords is below the budget for the depth of the
  most recent good header, it becomes held with age 0 and a request for its
  tag is queued; otherwise it is released with reason *failed*.

A queued request is not withdrawn when its codeword is released (tag reused
or aged out) before the request has left. The copy that the far end sends in
answer then arrives for a codeword that is no longer held, and is new with
copy count 1.

The held budget is ``B(D) = floor((128 - 7 D) / 6)``:

== == == == == == == == == == == == == == == ==
1  2  3  4  5  6  7  8  9  10 11 12 13 14 15 16
== == == == == == == == == == == == == == == ==
20 19 17 16 15 14 13 12 10 9  8  7  6  5  3  2
== == == == == == == == == == == == == == == ==

Pinned held codewords count toward the budget. After ``dec_rst_n`` the depth
of the last good header reads as D = 1 until a header passes.

A release frees the pages and the descriptor at once and pushes a one-beat
status record into the release FIFO. It never waits for the output or the
decoder. Codewords that are pinned, queued or decoding are never released.

An abandoned block (CRC failures aside: an ``rx_sof`` inside a block, an
overrun, or the rx reset flag) frees the pages and descriptors of its new
codewords without any record, and counts one abandoned block. The pages are
freed only after the block's pending writes have landed, so no write goes into
a page that has been handed on. Held codewords that it matched stay held
with their raised copy count and age 0, and are unpinned. No new request is
made for them. When an ``rx_sof`` abandons the block, every window of the copy
that ended before the ``rx_sof`` is combined into their LLRs, except that the
last one can be missing from some or all of them when the ``rx_sof`` follows
its end within 46 samples. The bound holds for ``dec_clk`` at 115 MHz or
faster and ``rx_clk`` periods of 19.7 ns or longer (41 samples at 130 MHz).

The bound comes from the write-out of the last window. Its D staged words
go into the soft buffer one entry at a time, and the abandon clears the
staging, so an entry not yet taken from it misses the window. An entry taken
in the cycle of the ``rx_sof`` is still written. At D = 16 the last entry is
taken at most 99 ``dec_clk`` cycles after the combiner takes the window's
last sample:

* 4 cycles to the first entry and 6 for each of the other 15, the length of
  a read-add-write (94);
* 2 for a page taken for a new entry at the first window of a page group;
* 2 for a decode result, which the sequencer handles first;
* 1 for a decoder load, which takes the bank in every other cycle and
  leaves the write engine in step after one wait. Two loads, or two
  results, are at least a load and an iteration apart (428 cycles), so
  at most one of each falls in the write-out.

The reader takes a word's samples one a cycle once the pointer shows two
more words behind it. An ``rx_sof`` that is ``7 k + m`` samples after the
window's last sample (``m`` below 7) therefore reaches the combiner at least
``floor(7 k Trx / Tdec) - 1 + m`` cycles after it. The 1 allows for the
pointer synchronizer taking a change one edge late. With ``Tdec`` 8.696 ns
and ``Trx`` 19.7 ns this reaches 99 cycles at 47 samples (``k`` 6, ``m`` 5).

Decoder
-------

The code is a rate-3/4 quasi-cyclic LDPC code with a 12 x 48 base matrix of
16 x 16 circulants, generated by ``model/gen_code.py`` into
``model/code.json`` and ``rtl/madura_dec_schedule.sv``. Columns 0..35 carry
data and have weight 3; columns 36..47 are the dual-diagonal parity part
(column 36 has weight 3, the others 2). There are 133 edges; girth is at
least 6. An edge of layer ``L`` in column ``c`` with shift ``s`` joins check
``16 L + r`` to bit ``16 c + (r + s) mod 16`` for ``r`` in 0..15. Each layer's
edges are stored in a fixed processing order; the edge's *position* ``k``
(0..11) is its index in that order.

APP values are 8-bit two's complement, saturated to -127..127. At the load,
``APP = 4 x LLR``. For check lane ``r`` of layer ``L`` the decoder reads, for
each edge ``k`` in position order, ``a_k = APP[c_k][(r + s_k) mod 16]`` and
computes:

* ``R_old_k`` from the record of layer ``L`` stored in the previous
  iteration (0 in the first iteration, which reads no records);
* ``Q_k = sat(a_k - R_old_k)``;
* ``min1`` = least ``|Q_k|``, ``idx`` = the first position that has it, ``min2``
  = least ``|Q_k|`` over the other positions (127 if the layer had one edge),
  ``sign_k = (Q_k < 0)``, ``S`` = XOR of all ``sign_k``;
* ``R_new_k = (-1)^(S xor sign_k) x min(max((k == idx ? min2 : min1) - 2, 0), 31)``;
* ``APP[c_k][(r + s_k) mod 16] = sat(Q_k + R_new_k)``.

``R_old_k`` is computed by the same formula as ``R_new_k`` from the stored
record. The limit of 31 on a check message keeps the largest APP value
(4 x 7 + 3 x 31 = 121) below saturation; without it the messages reach 125,
APP clips, ``Q`` loses the channel value and decoding diverges from the third
iteration. The record of a layer is 32 bits per lane: ``min1`` in bits 6:0,
``min2`` in 13:7, ``idx`` in 17:14, ``sign_k`` in bit ``18 + k``, bits 31:30
and the sign bits of unused positions zero. A record is written in every
iteration. Lane ``r`` of layer ``L`` is in CHK``L mod 2`` at word
``8 (L div 2) + r div 2``, bits ``32 (r mod 2) + 31 : 32 (r mod 2)``.

Layers are processed in order 0..11 within an iteration. The hard decision of
an APP value is 1 when it is negative. During each iteration the decoder
tracks:

* for each layer, whether every check of the layer is satisfied by the hard
  decisions of the values ``a_k`` as read;
* whether any write changed a hard decision (``hard(new) != hard(a_k)``);
* for each column, whether its last write in the iteration left any lane at 0.

An iteration *passes* when all 12 layers were satisfied, no hard decision
changed and no column holds a zero. With early termination on (configuration,
default on), the decode ends with success after the first iteration that
passes. Otherwise it runs ``max_iter`` iterations (configuration, 1..15,
default 4 from release 1.3, 5 before) and succeeds when the last one passes. The zero rule makes a fully
or largely erased codeword fail instead of passing as the all-zero word.
Both settings are taken when the codeword's load starts, so an apply during a
decode does not change it.

Data bits are the hard decisions of columns 0..35: data bit ``16 c + j`` is
the hard decision of ``APP[c][j]``.

Decoder schedule and pipeline
-----------------------------

=====  ===========================================================
stage  work
=====  ===========================================================
R      APP read address issued (port B)
D      read data registered at the macro pins
S      cyclic shift by ``s_k``
Q      ``Q = a - R_old``, sign and magnitude
M      per-lane serial min finder
F      layer record finalized after its last column
U      ``R_new``, ``APP_new = Q + R_new`` with Q from the flop FIFO
I      inverse shift
W      APP write (port A)
=====  ===========================================================

A column read in cycle ``t`` is written back in cycle ``t + 8 + (d - 1)`` where
``d`` is the layer's degree and the column is the first of its layer; the
layer loop (read of a layer's last column to write-back of its first) is 8
cycles. The first read of the next layer is issued in the cycle after the
write-back of the current layer's first column, so a layer takes ``d + 8``
cycles and, at 16 lanes, an iteration 133 + 12 x 8 = 229 cycles when nothing stalls. A
scoreboard holds a read while the column's write-back from the previous layer
is still pending, and a write-back issued in the cycle of the read decision
counts as done. The generator orders each layer's edges so that the column
shared with the previous layer comes last and the one shared with the next
comes first, so no stall occurs with the committed code. On the unit bench a
reordered schedule ROM, which does stall, still gave exact results, with a
longest iteration of 396 cycles at 8 lanes and 263 at 16. The iteration
length of the built 8 lanes is given under Lane count.

With early termination on and fewer than ``max_iter`` iterations done, the
reads of the next iteration start before the pass decision of the current
one. The iteration figures above rely on this. If the iteration passes, these
reads are discarded before any APP or check-message write and are not counted
as an iteration.

The check-message record of layer ``L + 1`` is prefetched from its CHK macro
into a register during layer ``L``; the record of layer ``L`` is written back
to its CHK macro after F. The two macros see each access pattern in separate
cycles. One record register is enough only because the next layer's record
arrives exactly between the last S stage of this layer and the first of the
next. A shorter layer loop would need a second register.

A codeword is loaded from the soft buffer into the lowest free of two APP
slots (48 addresses each) and decoded there. While a slot is decoded, the output unit may
read the other on any cycle in which the decoder does not use the read port. A
load into a slot waits until the output unit has read it.

The figure ``iteration_cycles`` is the longest iteration: cycles from the
first read of layer 0 to the first read of layer 0 of the next iteration, or
for the last iteration to the cycle after its last write-back. The figure
``load_interval`` is the longest time in cycles between two consecutive load
starts where the queue was not empty at the first of them. Both are held in
performance registers until cleared by a snapshot with clear.

At ``LANES = 8`` each layer runs as two half-layers (lanes 0..7, then 8..15 of
the shifted word); shifters stay 16 wide and the write-back uses the APP bit
masks. The second half follows the first directly, so a layer takes
``2 d + 8`` cycles and an iteration 2 x 133 + 12 x 8 = 362 cycles (372 for
the last, counted to the cycle after its last write-back). The forward
shifter turns the second half eight lanes further, so the eight lanes read
the same shifter outputs in both halves. Only the first half checks the
scoreboard. For the zero rule a column's flag is the OR over both halves'
writes in its last layer.

Lane count
----------

The lane count was fixed by the first synthesis of the whole block, as the
plan required: of 16 and 8 lanes, the count whose netlist comes nearest the
size first planned is used. The run record "First synthesis at 16 and 8
lanes" gives the cell counts of both, and 8 lanes came nearer, so the top
sets ``LANES = 8``. The planned size of the block is that first synthesis at
8 lanes, and the size limit of 62,000 cells is a ceiling above it.

At 8 lanes the customer requirement is that two iterations keep up with the
line. Sign-off checks it as the capacity with two iterations forced and early
termination off, which must be at least 50 Mb/s. The bench states capacity
at 115 MHz, as 768 x 115 / ``load_interval`` in Mb/s, and the figure at
130 MHz is 130 / 115 times that. The bench run ``line_rate`` measures it on
D = 16 blocks sent back to back at the line rate and gives 111.8 Mb/s as the
bench states it, or 126.4 Mb/s at 130 MHz. Release 2.0 adds a goal for five
iterations, forced with early termination off in the bench run
``workload``: their capacity at 130 MHz must be at least 50 Mb/s, so
``load_interval`` may not exceed 1,996 cycles.

The limits written for 16 lanes (iteration at most 280 cycles, capacity at
least 60 Mb/s with five iterations) no longer apply. At 8 lanes an iteration
takes 362 cycles (372 the last), and a five-iteration codeword 1,876 from
load start to load start: a 56-cycle load, four iterations of 362 and the
last of 372. That is 53.2 Mb/s at 130 MHz and 47.1 Mb/s at 115 MHz. Both
figures are still reported beside those of a 16-lane trial, and from
release 2.0 the second has a limit.

A D = 16 block lasts 12,912 samples, or 29,701 ``dec_clk`` cycles at
115 MHz and 33,573 at 130 MHz, and the decoder keeps up only if it decodes
the block's 16 codewords in that time. We forced each iteration count in the
``line_rate`` run at 115 MHz, on its three blocks and on a stream of twenty
(run record, Line rate at 8 lanes). The last column is that run's, and the
130 MHz column follows from the same cycle counts:

========  ======================  =======  =======  ====================================
max_iter  load_interval (cycles)  115 MHz  130 MHz  at line rate, 115 MHz
                                  (Mb/s)   (Mb/s)
========  ======================  =======  =======  ====================================
2         790                     111.8    126.4    decoder idle 17,051 cycles a block
3         1,152                   76.7     86.7     decoder idle 11,259 cycles a block
4         1,514                   58.3     65.9     decoder idle 5,467 cycles a block
5         1,876                   47.1     53.2     never idle, first drop in block 18
6         2,238                   39.5     44.6     three drops in the first 3 blocks
========  ======================  =======  =======  ====================================

At 115 MHz firmware must therefore keep ``max_iter`` at 4 or less when the
far end can send D = 16 blocks back to back, with early termination on or
off. Release 1.2 reset it to 5. Release 1.3 resets ``max_iter`` to 4
(DEC_CONFIG 0x0080_0414 in place of 0x0080_0415), so a decoder whose
configuration is never written keeps up with the line. That fix was made in
the metal and via layers of release 1.2 alone, with its spare cells. Five
iterations fall behind the line at 115 MHz and drop codewords once the
queue has used up the free pages (design review, M6).

At 130 MHz the 16 decodes of a D = 16 block take 30,016 cycles at five
iterations, about 3,560 fewer than the block lasts, so firmware may set
``max_iter`` to 5. Six iterations take 35,808 and fall behind. The reset
value stays 4, which keeps up at either clock. The ``workload`` run forces
five iterations with early termination off, which gives the power analysis
its activity on its first two blocks, and after a quiet stretch sends six
D = 16 blocks back to back. Its check requires the decoder to be idle at every block boundary and
no codeword to be dropped. At 8.695 ns the same run must fail.

The bench judges every boundary between consecutive blocks of a line-rate
run, from the block in which the reset configuration ends where a run
starts on it. A boundary is idle when every codeword of the block before it
has left before the first codeword of the next block can be loaded. A
codeword leaves at its first exit at the ports, which is its decoded record,
the release record of its failed decode or its retransmission request. A
held codeword has already left with its request, so its later release for
age or a reused tag is not an exit. The bench reads the headers from the
stimulus and gives each entry the earliest exit of its tag that no earlier
entry has taken. A header that reuses the tag of a held codeword releases
that codeword, and the release never stands in for the new codeword of the
same tag. A late copy by rule 1 has no exit of its own.

No codeword of a block is queued before its last sample has been captured,
has passed the fade delay of 16 samples and has two more RXBUF words of
seven samples written behind its own word, which the reader needs before it
reads that word. The write pointer then passes the two synchronizer flops,
the extra register and the binary register. The next block can therefore be
loaded no earlier than 30 ``rx_clk`` cycles (600 ns) and 4 ``dec_clk``
cycles after its last sample is captured, and the bench uses this bound.
The flush of window 47 and the load come on top of it, and a record or
request trails the end of its decode, so the check can miss an idle
boundary but never counts a busy one.

The case ``workload_failures`` lies outside the twelve runs and is run by
``make workload-failures``. It sends three D = 16 blocks back to back at
five iterations with early termination off, and two codewords of each block
fail. Tags 3, 10 and 21 are held and requested, and 28, 39 and 46 are
released with the budget B(16) = 2 full. The third header reuses tag 3,
which releases the held codeword, and the new one decodes. The case must
pass at 7.692 ns and fail at 8.695 ns. The bench of release 2.0 counted
every gap between decoded record starts that was longer than the shortest
by more than 304 cycles, so each failed decode passed for an idle decoder,
and it passed this case at both periods.

Output
------

Each codeword leaves as records on the decoded stream:

* a decoded codeword: the status word and 18 data words (19 beats), data word
  ``n`` holding data bits ``32 n`` .. ``32 n + 31`` (bit ``32 n`` in bit 0);
* a released codeword: the status word alone.

``out_last`` is set on the last beat of a record. Decoded records leave in
decode order. When both APP slots hold finished decodes while ``out_ready`` is
low, the results wait in a two-entry queue in arrival order, so the older
decode is read and sent first. The output unit copies a decoded codeword from
its APP slot into a buffer of its own once the record before it has left the
port, which frees the slot. While ``out_ready`` is low, up to three decoded
codewords therefore wait (one in the buffer and one in each slot) before
loads stop, and failed decodes go on while a slot is free. The order between
a release record and other records is given in the interface specification.

Protocol checks
---------------

We check the retransmission protocol and the page pipeline of the soft buffer
with two explicit-state models in ``protocol/`` (``make model``). Their sizes,
state counts and deliberately broken variants are listed in the
"Protocol models" notes beside them.

* The messages model follows headers, entries, decode outcomes, requests,
  releases and records between the far end and the block. It has 2-bit tags,
  3 descriptors, depths 1 and 2, a copy limit of 2, an age limit of 2, a
  request queue of 2 and a release FIFO of 1. It leaves out the samples, the
  pages and the timing of windows.
* The pages model runs the page and descriptor pipeline cycle by cycle, with
  7 pages, 4 descriptors and codewords of 4 block columns in 2 page groups. It
  leaves out the tag logic, the samples and the output side.

Both check ownership (one live codeword per tag, no page owned twice), data
(a copy combines only into the codeword the far end meant), order and
progress. The rules as first written failed them in the cases below, and each
case is now closed by a rule of this document.

===================================  ==========================  ==========================================
case                                 closing rule                covered by
===================================  ==========================  ==========================================
two entries of one tag in a header   rule 1 of the lifecycle     messages model, model tests
                                                                 ``test_two_entries_of_one_tag_*`` and
                                                                 ``test_entry_after_a_pinned_copy_is_late``,
                                                                 bench run ``copies``
request outlives its codeword        the request stays queued    messages model, model test
                                     and its answer is new       ``test_request_outlives_its_codeword``
first copy meets a queued codeword   far-end assumption, second  messages model, model test
                                     live codeword if broken     ``test_first_copy_during_decode_*``
ageing stops during CRC failures     a failed header ages held   messages model, model test
                                     codewords by 16             ``test_failed_headers_age_held_codewords``,
                                                                 bench run ``crc``
both slots finished, stream blocked  the older decode is sent    messages model, bench run ``backpressure``
                                     first
load races a pending write           queue after the last        pages model
                                     writes land
abandon with writes pending          free pages after the        pages model
                                     pending writes land
===================================  ==========================  ==========================================

The models assume an honest far end, which reuses a tag neither inside one
header nor while its codeword is queued or decoding, and sends a copy of a
reused tag only once more codewords than the age limit have passed since the
reuse. With the second assumption dropped, the messages model shows the two
live codewords of one tag described above.

Clocks, modes and resets
------------------------

See the clocking section of the plan for the OCCs, the test
clock mux and the mode table, and the interface specification for each
reset's effect and minimum length.

Spare cells
-----------

From release 1.2 the layout holds 114 clusters of spare cells, each with two
scan flip-flops with reset, 17 gates and its own tie cells. They take no
part in the function: every input is tied low, every output is open, and
no spare is on a scan chain or a clock tree. They are the block's repair
path after tape-out, so that a functional fix can be made in the metal and
via layers alone. Their names begin with ``spare_c`` followed by the cluster
number. The plan's section Spare cells gives the mix and the placement.

Release 1.3 used three spare inverters of cluster 85 for the new reset
value of ``max_iter``. Release 2.0 has that value in its RTL and a layout
built again from synthesis, so every spare keeps its ties.
