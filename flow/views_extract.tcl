set_thread_count 1

read_db $::env(BUILD)/6_final.odb

# CUT RESISTANCE
# The flow's tech LEF gives the vias no resistance, so every corner takes the kit's nominal figure per cut, read
# from the kit's own tech LEF. Sign-off's extraction uses the same figures.
set tech [ord::get_db_tech]
set layer ""
set handle [open $::env(KIT_TECH_LEF)]
foreach line [split [read $handle] "\n"] {
    if {[regexp {^LAYER (\S+)} $line -> name]} {
        set layer $name
    } elseif {[regexp {^\s*RESISTANCE ([0-9.]+) ;} $line -> ohms] && [regexp {^(mcon|via[0-9]*)$} $layer]} {
        [$tech findLayer $layer] setResistance $ohms
        puts "cut $layer $ohms ohm"
    }
}
close $handle

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RULES)
write_spef $::env(SPEF)
