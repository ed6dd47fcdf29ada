source flow/corners.tcl
source flow/clock_taps.tcl

read_db $::env(FINAL_INPUT)
global_connect

# The database and DEF are written before extraction, which drops the router's patches.
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v

# TIMING WITH EXTRACTED PARASITICS
set ::clock_tree_built 1
read_flow_constraints
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/sky130hd/rcx_patterns.rules
write_spef $build/6_final.spef
read_spef $build/6_final.spef
set timing $reports/final_timing.txt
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
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.txt
clock_report $reports/final_clock.txt
report_design_area

# PICTURES
save_image -width 2400 -display_option {Nets/Power false} -display_option {Nets/Ground false} $reports/final.png
save_image -width 2400 -display_option {Nets/Power false} -display_option {Nets/Ground false} -display_option {Nets/Signal false} $reports/final_clock.png
