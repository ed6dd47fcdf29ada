source flow/corners.tcl

set input [expr {[info exists ::env(EXTRACT_INPUT)] ? $::env(EXTRACT_INPUT) : "$build/5_route.odb"}]
set output [expr {[info exists ::env(EXTRACT_OUTPUT)] ? $::env(EXTRACT_OUTPUT) : "$build/5_route"}]
read_db $input

# Extraction rewrites the database's wires, so it runs in a session of its own and only the SPEFs are kept. The
# kit's OpenRCX rules give the slow corner's maximum and the fast corner's minimum wiring, with the kit's
# resistance for each cut, as sign-off extracts them.
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
foreach corner {max min} {
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$corner.calibre
    write_spef ${output}_$corner.spef
}
