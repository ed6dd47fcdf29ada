source flow/setup.tcl

read_db $build/3_stitch.odb
read_flow_constraints
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set_routing_layers -signal met1-met4 -clock met3-met4
set_dont_use {*probe* *lpflow* *clkdlybuf* *dlymetal*}

# Port buffers come after stitching, which rewires the scan ports.
buffer_ports

# REPAIR
estimate_parasitics -placement
repair_design
report_design_area

# DETAILED PLACEMENT
set_placement_padding -global -left 0 -right 0
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

write_db $build/3_place.odb

# TIMING AT THE SLOW CORNER
# Reports use the functional constraints as signed off, with scan_en and scan_mode held at 0 again.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]
estimate_parasitics -placement
set timing $reports/place_timing.txt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 > $timing
report_checks -path_delay min -group_path_count 3 -digits 3 >> $timing
report_worst_slack -max -digits 3 >> $timing
report_worst_slack -min -digits 3 >> $timing
report_tns -digits 3 >> $timing
set handle [open $timing a]
foreach clock {clk_line clk_cam clk_img clk_ring} {
    set path [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1 -to [get_clocks $clock]]
    set slack [expr {[llength $path] ? [format %.3f [get_property [lindex $path 0] slack]] : "none"}]
    puts $handle [format "worst setup slack to %-9s %s" $clock $slack]
}
close $handle
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt
with_output_to_variable area { report_design_area }
set handle [open $reports/place_area.txt w]
puts $handle $area
close $handle
puts $area
report_worst_slack -max -digits 3
report_tns -digits 3

# PICTURE
save_image -width 2000 $reports/place.png
