source flow/corners.tcl
source flow/clock_taps.tcl

read_db $build/4_cts_placed.odb
set ::clock_tree_built 1
read_flow_constraints
source flow/layer_rc.tcl
source flow/clock_rc.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

optimize_mirroring
check_placement -verbose
global_connect

write_db $build/4_cts.odb

# REPORTS
# Functional timing as signed off, with scan_en and scan_mode held at 0 again.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]
estimate_parasitics -placement
clock_report $reports/cts_clock.txt
set timing $reports/cts_timing.txt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 > $timing
report_checks -path_delay min -group_path_count 3 -digits 3 >> $timing
foreach corner {slow fast} {
    puts "worst slack at the $corner corner"
    report_checks -path_delay max -scenes $corner -format slack_only -digits 3
    report_checks -path_delay min -scenes $corner -format slack_only -digits 3
}
report_tns -digits 3
report_worst_slack -max -digits 3 >> $timing
report_worst_slack -min -digits 3 >> $timing
report_tns -digits 3 >> $timing

# Each regional gate's enable, at the gate's own clock pin
set enables {}
foreach iterm [[clock_root_net] getITerms] {
    if {[$iterm isInputSignal] && [is_clock_gate [$iterm getInst]]} {
        lappend enables [get_pins [[$iterm getInst] getName]/GATE]
    }
}
set gates $reports/cts_gate_enables.txt
report_checks -path_delay max -to $enables -group_path_count 5 -endpoint_path_count 1 -digits 3 > $gates
report_checks -path_delay min -to $enables -group_path_count 5 -endpoint_path_count 1 -digits 3 >> $gates
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.txt
report_design_area
save_image -width 2000 -display_option {Nets/Power false} -display_option {Nets/Ground false} $reports/cts.png
