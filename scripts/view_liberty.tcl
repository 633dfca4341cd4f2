source [file join [file dirname [info script]] view_corners.tcl]

# One corner a session: with several loaded, the fast view would take the
# slow corner's clock-to-output.
set corner $::env(VIEW_CORNER)
read_layout_views
foreach file [corner_libraries $corner] {
    read_liberty $file
}
read_db $::env(VIEW_DB)
read_spef $::env(VIEW_SPEF)

# The constraints name no driving cell, which the model would otherwise
# count into every arc from a clock port.
read_sdc $::env(VIEW_SDC)
write_timing_model -library_name $::env(VIEW_LIBRARY) -cell_name $::env(TOP) $::env(VIEW_OUT)
