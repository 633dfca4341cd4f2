# HOLD REPAIR
# By default the layout tool also pads ends that meet the margin narrowly.
# The flow derives its margins by stage and corner, so the repair places
# cells only at ends that miss them.
proc repair_hold {margin} {
    repair_timing -hold -hold_margin $margin -hold_missed_only
}
