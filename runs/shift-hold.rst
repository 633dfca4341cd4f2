Hold in shift across the clock trees
====================================

The flow first repaired timing in func alone. The same global route timed
in the other two modes met setup everywhere and hold in capture, but
missed hold in shift::

    min_delay/hold group scan_clk
    u_rx_handshake.clear_held$_DFF_PP0_/D (sg13g2_sdfrbpq_1)    2.16    1.92   -0.24 (VIOLATED)
    u_rx_handshake.u_snapshot.u_req_sync.stage1$_DFF_PP0_/D (sg13g2_sdfrbpq_1)    2.14    1.92   -0.22 (VIOLATED)

136 endpoints missed, by 4.46 ns in all. In shift all three trees take
``scan_clk``, so the functional crossings (here ``hclk`` to ``rx_clk``)
become paths within one clock, launched from one tree and captured in
another that is up to 0.3 ns later. The library's setup and hold arcs on
``D`` have no condition on ``SCE``, so the timer checks these paths in
shift although the scan input is selected. Sign-off times them the same
way.

Every stage of the flow now reads the constraints of all three modes and
times each at both corners (``MODES`` in ``flow/settings.tcl``), so the
repairs see the shift paths as well. The clock tree step then also
builds ``scan_clk`` from its pin to the three roots, timed into the
trees below them.

=========================  ===========  ===========
worst hold slack (ns)      before       after
=========================  ===========  ===========
func                       0.05         0.05
shift                      -0.24        0.05
capture                    0.05         0.05
=========================  ===========  ===========

Both runs are at global route with the placement estimate of the clock
trees. The figures after are those of ``layout-2``.
