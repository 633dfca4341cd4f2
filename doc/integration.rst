Madura-LDEC integration notes
=============================

Madura-LDEC is a flat hard block for IHP SG13G2 with a core of about
2,325 x 1,746 um (sized from the first synthesis). It takes soft samples from
the optical front end on its west edge, sends decoded data and retransmission
requests from its east edge, is controlled over AHB-Lite from the north, and
carries the transmit path's 144-bit packet bus from its north edge to its
south edge through two ``hclk`` register stages. Clocks, resets and test pins
enter on the south edge.

The port functions, the register map and the resets are defined in the
interface specification. The floorplan and the clock trees are derived in
the floorplan and clocking plan. Figures marked as estimates come from the
calculations in that plan and are replaced by measured ones as the layout
runs are made.

Clocks
------

============  ========  ==================================  ========================================
port          rate      source                              notes
============  ========  ==================================  ========================================
``dec_clk``   115 MHz   SoC clock generator                 must run in every mode, test included
``rx_clk``    50 MHz    forwarded by the front end with     tracks the far transmitter, must run in
                        the samples                         every mode, test included
``hclk``      50 MHz    SoC fabric                          AHB-Lite and the pass-through stages
``scan_clk``  25 MHz    test controller                     shift, and capture of ``hclk`` registers
============  ========  ==================================  ========================================

The functional clocks are asynchronous to each other. Inside the block each
has at most 2.7 ns of insertion delay from its pin and 0.6 ns of skew. The
Liberty views give the latency of each clock port, and the chip balances its
own launch and capture registers against it.

``dec_clk`` and ``rx_clk`` must keep running in shift and capture. The OCCs
that sit at the roots of their trees run on them, and the capture pulses are
cut from them. The front end may not forward ``rx_clk`` during test, so the
chip must then supply a 50 MHz clock at the ``rx_clk`` pin by a test mux of
its own.

Resets
------

``dec_rst_n``, ``rx_rst_n`` and ``hresetn`` are active low. They may be
asserted asynchronously and are released through a synchronizer inside the
block. Each may be asserted alone, and its minimum length and effect are
given in the interface specification (Resets).

The AHB slave takes its first transfer two ``hclk`` cycles after ``hresetn``
rises, so masters must leave the bus idle for those two cycles. The capture
and staging registers of the receive unit are reset from the ``rx_rst_n`` pin
itself, so the sample at the first ``rx_clk`` edge after the pin rises is
kept.

In test mode the synchronizers pass their pins straight through, so a low
reset pin clears its domain at once. All three resets must be held high in
shift and capture. ``dec_rst_n`` and ``rx_rst_n`` also reset their OCCs
directly, and an OCC gives no capture pulses while its reset is low.

Test and scan
-------------

==================  =======  ========  ============================================
port                func     shift     capture
==================  =======  ========  ============================================
``test_mode``       0        1         1
``scan_en``         0        1         0
``scan_in[7:0]``    any      data      any
``scan_out[7:0]``   ignored  data      ignored
``occ_trig_dec``    0        any       one rising edge per ``dec_clk`` capture
``occ_trig_rx``     0        any       one rising edge per ``rx_clk`` capture
``scan_clk``        any      25 MHz    pulses for the ``hclk`` registers only
==================  =======  ========  ============================================

There are eight chains, ``scan_in[i]`` to ``scan_out[i]``, balanced within
5%. Their order and lengths are in the scan definition. The block expects
the sequence below. The OCC testbench drives steps 1, 2, 3 and 5 with these
times.

1. Enter test mode with ``scan_en`` and ``scan_clk`` low. Raise
   ``test_mode`` and wait 200 ns. Each OCC closes its clock gate before its
   mux can switch.
2. Shift. Raise ``scan_en`` with ``scan_clk`` low, wait 100 ns, and clock
   ``scan_clk`` at up to 25 MHz. Every register in the block, the OCC
   registers excepted, then runs on ``scan_clk``.
3. Capture ``dec_clk`` or ``rx_clk`` registers. With ``scan_clk`` low, lower
   ``scan_en`` and wait 200 ns, so that the OCCs have seen it. Raise one
   trigger for 120 ns and lower it. The OCC gives two pulses of its own
   functional clock within six cycles of that clock after the trigger rises,
   and none narrower than half a period. Wait 400 ns after the trigger falls
   before the next trigger or before raising ``scan_en``.
4. Capture ``hclk`` registers. With ``scan_en`` low, pulse ``scan_clk``.
5. Leave test mode with ``scan_en`` and ``scan_clk`` low. Wait 200 ns and
   lower ``test_mode``.

Each capture procedure triggers one OCC only, and the ``hclk`` registers are
captured in procedures of their own. Paths between the domains are then
never captured in one procedure, because they are not timed against each
other. A procedure may trigger its OCC more than once, and each trigger gives
two pulses.

The ``hclk`` test mux is a plain multiplexer. If ``test_mode`` changes while
``hclk`` runs, a short pulse can reach the ``hclk`` registers, so
``test_mode`` must change only while ``hclk`` is stopped or ``hresetn`` is
asserted.

Power
-----

The block has one supply, ``VDD`` at 1.2 V nominal (1.08 V at the slow corner
and 1.32 V at the fast one), and ``VSS``. Its supply pins are the TopMetal1
stripes that run north to south across the whole block, macros included.
TopMetal2 is left free for the chip, whose straps should cross the stripes
along their length. The SRAM array supply is joined to ``VDD`` inside the
block.

We estimate 110 mW at the typical corner with the decoder running without a
break. The estimated static drop inside the block is about 7 mV per rail if
the stripes are fed only at their ends and about 1 mV if TopMetal2 straps
cross them. The specification's limit is 3% per rail (36 mV) for the block
and the chip together, since their drops add. The block aims to stay under
1%, which leaves 2% to the chip grid.

Pins
----

=====  ======================================================  ====
edge   ports                                                   pins
=====  ======================================================  ====
north  ``ahb_*`` (west part), ``pt_in`` (east part)            230
south  ``pt_out`` (east part), clocks, resets, test and scan   171
east   ``out_*``, ``req_*``                                    45
west   ``rx_sample``, ``rx_sof``                               4
=====  ======================================================  ====

Exact pin positions are in the LEF view. The ``pt_in`` pins sit directly
above the ``pt_out`` pins, in the east 420 um of the block.

Port budgets
------------

Budgets are the outside's share of the period. They count from the mean
arrival of the block's clock at its port registers, except for the samples,
which count from ``rx_clk`` at the pin. Every input is taken as driven by a
sg13g2_buf_2 and every output as loaded with 20 fF. The inside column is
the period less the outside share and the setup uncertainty.

================  ======================================  ============  ====================================  ===========
interface         ports                                   clock         outside                               inside (ns)
================  ======================================  ============  ====================================  ===========
samples           ``rx_sample``, ``rx_sof``               ``rx_clk``    valid 9 ns after the edge at the      10.4
                                                                        pin, held 1 ns
decoded stream    ``out_data``, ``out_valid``,            ``dec_clk``   3.9 ns each way                       4.5
                  ``out_last``, ``out_ready``
requests          ``req_tag``, ``req_valid``,             ``dec_clk``   3.9 ns each way                       4.5
                  ``req_ready``
AHB-Lite          ``ahb_*``                               ``hclk``      10 ns each way                        9.4
pass-through      ``pt_in``, ``pt_out``                   ``hclk``      11 ns in and out                      8.4
scan              ``scan_in``, ``scan_out``               ``scan_clk``  10 ns each way, in shift              29.4
================  ======================================  ============  ====================================  ===========

The decoded stream and request budgets state only an output delay, so we
read 3.9 ns as the outside's share in both directions and give
``out_ready`` and ``req_ready`` 3.9 ns of input delay. The sample window must
hold at the block's pins, so the chip routes ``rx_clk`` and the samples from
the front end with matched delays.

Pass-through bus
----------------

``pt_in[143:0]`` enters on the north edge into the first ``hclk`` stage,
which sits under its pins. ``pt_out[143:0]`` leaves on the south edge from
the second stage, which sits over its pins. The bus therefore has two
``hclk`` cycles of latency through the block, and the 1.7 mm between the
stages take one whole cycle. The northern neighbour may use 11 ns of the
20 ns period to deliver ``pt_in``, and the southern neighbour 11 ns to take
``pt_out``. ``hresetn`` clears both stages.

The stages are on the scan chains. In test mode they run on ``scan_clk`` and
``pt_out`` toggles during shift, so the southern neighbour must ignore it
then.

Hand-off views
--------------

The Makefile builds these views from the routed block.

=================  ==========================================================================
view               content
=================  ==========================================================================
GDS                the block merged with the standard cells and the SRAMs
LEF                outline, signal pins, ``VDD`` and ``VSS`` pins on TopMetal1, obstructions
                   on Metal1 to Metal5 and on TopMetal1
Liberty            one view for each corner (slow_1p08V_125C, typ_1p20V_25C,
                   fast_1p32V_m40C), each written alone, with the clock latency at every
                   clock port and the port timing of the routed block
netlist            final Verilog netlist with scan chains, clock trees and hold buffers
SPEF               one for each corner, maximum RC at slow, minimum RC at fast, nominal at
                   typical
SDC                one for each mode (func, shift, capture)
scan definition    the eight chains with their order, lengths and lockup latches, and the
                   pins held constant in shift and capture
=================  ==========================================================================

Known limits
------------

* Memory test is not in the block. The SRAM BIST pins are tied off, and
  test generation sees the macros as black boxes.
* At-speed capture covers each of ``dec_clk`` and ``rx_clk`` on its own.
  Paths between domains and every ``hclk`` path are captured at the
  ``scan_clk`` rate or not at all.
* The decoder is built with 8 lanes, the count whose first synthesis came
  nearer the planned size. The throughput limits (capacity of at least
  60 Mb/s, at most 280 cycles an iteration) are written for 16 lanes. At 8
  lanes only two iterations keep up with the line.
* At 8 lanes with five iterations the decoder frees soft-buffer pages more
  slowly than a stream of D = 16 blocks at line rate takes them, and the
  third such block in a row drops a codeword. After 20 codewords are held
  at D = 1, a following D = 2 block also drops one. Every drop is counted in
  DROPPED.
* The kit's fast SRAM views are characterized at -55 C and the fast cell
  views at -40 C. The block's fast view combines the two as the kit ships
  them.
* ``dec_rst_n`` alone discards the held codewords and any decode in
  progress. ``rx_rst_n`` alone abandons the block being received and keeps
  held codewords.
* After ``dec_rst_n`` alone the combiner starts again at RXBUF word 0 and
  can find an old block among the words written before the reset. Resetting
  the rx domain with the decoder domain avoids this, because the writer then
  restarts at word 0 too.
* Power, drop and the ``dec_clk`` insertion delay (estimated at 2.52 ns of
  the 2.7 ns allowed) are estimates until the layout runs measure them.
