source [file join [file dirname [info script]] views.tcl]

read_views
read_db $flow_dir/place.odb
read_timing_ideal
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
estimate_parasitics -placement

# CLOCK TREES
# Every mode's clocks are built at once, so scan_clk gets its own wires
# from the pin to the three roots, timed into the trees below them. The
# skew bound keeps the builder from trading skew for setup slack. Without
# -no_insertion_delay the builder takes the delay of each clock gate and
# the subtree behind it as the latency of the gate's clock pin, so the
# free-running registers and SRAM clock pins are delayed to match.
clock_tree_synthesis -sink_clustering_size $CTS_CLUSTER_SIZE -max_skew $CTS_MAX_SKEW -max_slew $CTS_MAX_SLEW \
    -buf_list $CTS_CELLS

write_db $flow_dir/cts_tree.odb
