First synthesis at 16 and 8 lanes
=================================

The plan fixed the lane count by the first synthesis of the whole block:
the count whose netlist comes nearest the planned size of about 31,000
cells is built. We synthesized the block at ``LANES`` = 16 and 8 with
``make synth`` from a clean export of commit 877ee58, with only the
``LANES`` setting of the top changed for the 16-lane run.

Results
-------

=====  ============  ===========  =========  =========  ================
LANES  logic cells   all cells    registers  area (um2)  worst slack (ns)
=====  ============  ===========  =========  =========  ================
16     61,299        66,753       14,312     2,109,644  -2.29
8      55,973        61,286       13,595     2,028,577  -2.29
=====  ============  ===========  =========  =========  ================

The area includes the nine SRAMs (936,900 um2). The slack is the
synthesis estimate with ideal clocks. The lane count had been chosen on
an earlier netlist of the same RTL, which gave 61,070 and 56,194 logic
cells. Both sets of figures put 8 lanes nearer the planned size, so the
block is built with ``LANES`` = 8.

Neither count comes near 31,000 cells. Registers are 24% of the logic
cells and 33% of the area at both counts, because the soft-buffer tables,
the Q FIFO and the pass-through stages do not scale with the lanes.

The worst path of both netlists runs from the ``hresetn`` pin to
``ahb_hreadyout``::

    Endpoint ahb_hreadyout, slack -2.2853
    Startpoint hresetn
        0.0715     0.0715 v      4     0.0329     0.1004  hresetn (port) hresetn
        0.2138     0.2853 ^      1     0.0238     0.2012  _080994_/A1 -> Y (sg13g2_a21oi_2) ahb_hreadyout
                  -2.0000   required

The pin is bounded at 8 ns and the output budget takes 10 ns of it, so the
path cannot meet however short it is. It was passed to the RTL, where
``ahb_hreadyout`` is now registered (commit 0c73f43).

At 8 lanes the worst ``dec_clk`` path misses by 1.56 ns in synthesis, from
``u_dec.u_sequencer.edge_index`` to ``u_dec.u_sequencer.iteration``.
Placement and repair closed it (see ``layout-2.rst``).
