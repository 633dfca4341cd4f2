Global route through the APP2/APP3 row
======================================

The first global route of the scanned block ran on the RTL of commit
877ee58 with the flow that commit 969cee7 later took in, then still
without the passage blockages and timed in func alone. It ended with
overflow in one place only, the central channel beside APP2 and APP3::

    [INFO GRT-9010] 46 gcell edges exceed the adjusted capacity by 54 tracks; all have free tracks.
    violation type: Vertical congestion
        comment: capacity:15 usage:18 congestion:3
        bbox = (792.0000, 1159.2000) - (799.2000, 1166.4000) on Layer -

Every overflowing edge lay between x 792 and 878 um and y 1,051 and
1,166 um, which is the channel between APP2 and APP3. Bands C and D
exchange the check messages, the load data and the lane records through
the three gaps in that row, and only Metal2 and Metal4 cross it, so the
gaps carry all of that traffic on vertical layers. Global placement had
also filled the rows of the channel with cells, whose pins take Metal2
tracks there.

We kept global placement out of the three gaps with soft placement
blockages over the height of the row (``ROUTING PASSAGES`` in
``flow/floorplan.tcl``). The channel then carries only wires.

===========================  ===============  ==============
figure                       before           after
===========================  ===============  ==============
overflow after global route  54 tracks on 46  3 tracks on 3
dec_clk slack (ns)           0.98             1.12
wire length (um)             5,880,940        5,815,863
===========================  ===============  ==============

The 3 tracks left are on edges at the top of APP2 and APP3 where the
capacity is the adjusted one, and the router reports free tracks on all
of them. A trial with less held back on Metal2 (0.6 in place of 0.65)
left 5 tracks, within the spread of the router, so the setting stayed.
Detailed routing on the blocked floorplan ended with no violation.
