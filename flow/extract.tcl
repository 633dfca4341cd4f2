source [file join [file dirname [info script]] views.tcl]

# Extraction drops the router's patches from the database, so it runs in
# a session of its own that writes no database.
read_views
read_db $::env(EXTRACT_DB)

# VIA RESISTANCE
# The platform's wire estimates leave each via a tenth of the resistance
# that the technology LEF gives its cut layer, and the database keeps that
# value. Extraction takes the LEF's, as sign-off's does.
set channel [open $TECH_LEF]
set layer ""
set cut 0
while {[gets $channel line] >= 0} {
    if {[regexp {^LAYER (\S+)} $line -> layer]} {
        set cut 0
    } elseif {[regexp {^\s+TYPE\s+CUT ;} $line]} {
        set cut 1
    } elseif {$cut && [regexp {^\s+RESISTANCE ([0-9.eE+-]+) ;} $line -> ohms]} {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
        puts "via resistance $layer $ohms"
    }
}
close $channel

extract_parasitics -ext_model_file $PLATFORM_DIR/$EXTRACTION_RULES
write_spef $::env(EXTRACT_SPEF)

# CORNERS
# One copy a corner, its capacitance scaled in the header.
set channel [open $::env(EXTRACT_SPEF)]
set text [read $channel]
close $channel
dict for {corner scale} $EXTRACTION_CAP_SCALE {
    if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" scaled]} {
        error "no capacitance unit of 1 PF in $::env(EXTRACT_SPEF)"
    }
    set channel [open [file rootname $::env(EXTRACT_SPEF)]_$corner.spef w]
    puts -nonewline $channel $scaled
    close $channel
}
