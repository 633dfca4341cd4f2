Tighter clock trees
===================

The third layout ran the RTL of commit 97301bb with the clock tree and
repair settings that ``layout-2`` called for.

=================================  ===========  ===========
figure                             layout-2     layout-3
=================================  ===========  ===========
dec_clk skew, func (ns)            0.316        0.155
dec_clk insertion, shift (ns)      1.924        1.810
rx_clk insertion, shift (ns)       1.791        1.709
hclk insertion, shift (ns)         1.766        1.863
setup WNS at global route (ns)     1.18         1.09
hold at global route (ns)          0.05         0.06
overflow (tracks)                  5            9
design area (um2)                  2,321,731    2,335,169
=================================  ===========  ===========

Clock figures are late arrivals at slow from the clock pin, extracted
with the kit's pattern rules and scaled by 1.12 as sign-off does. The
clock tree check, with its own extraction, read 0.305 ns of skew and at
most 2.613 ns of insertion, and passed in every domain.

The tree builder now reports a dec_clk latency of 1.79 to 1.89 ns with
100 ps of skew. Repair after the global route added 352 buffers on nets
that the routes had made too long, which cost 14,000 um2 and 4 more
tracks of overflow at the mouth of the APP2/APP3 channel. Detailed
routing ended with no violation.
