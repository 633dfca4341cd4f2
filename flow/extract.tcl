source [file join [file dirname [info script]] views.tcl]

# Extraction drops the router's patches from the database, so it runs in
# a session of its own that writes no database.
read_views
read_db $::env(EXTRACT_DB)
extract_parasitics -ext_model_file $PLATFORM_DIR/$EXTRACTION_RULES
write_spef $::env(EXTRACT_SPEF)
