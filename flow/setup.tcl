set_thread_count 8

set build $::env(BUILD)
set reports $build/reports
file mkdir $reports

read_liberty $::env(CELL_LIB_SLOW)
read_liberty $::env(SRAM_LIB)

# The flow leaves scan_en and scan_mode free, so the shift paths are timed in functional clocks and get hold repair.
proc read_flow_constraints {} {
    read_sdc constraints/func.sdc
    unset_case_analysis [get_ports scan_en]
    unset_case_analysis [get_ports scan_mode]
}
