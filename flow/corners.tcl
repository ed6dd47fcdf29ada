set_thread_count 8

set build $::env(BUILD)
set reports $build/reports
file mkdir $reports

# The SRAM has only a typical view, which serves both corners under the SDC's 10% derate.
define_corners slow fast
read_liberty -corner slow $::env(CELL_LIB_SLOW)
read_liberty -corner slow $::env(SRAM_LIB)
read_liberty -corner fast $::env(CELL_LIB_FAST)
read_liberty -corner fast $::env(SRAM_LIB_FAST)

# As in the single-corner stages, scan_en and scan_mode stay free so that shift paths get hold repair.
proc read_flow_constraints {} {
    read_sdc constraints/func.sdc
    unset_case_analysis [get_ports scan_en]
    unset_case_analysis [get_ports scan_mode]
}
