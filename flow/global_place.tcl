source flow/setup.tcl

read_db $build/2_scan.odb
read_flow_constraints
source flow/layer_rc.tcl
set_dont_use {*probe* *lpflow* *clkdlybuf* *dlymetal* sky130_fd_sc_hd__and2_0}

# BUFFERS
# Nets of thousands of pins (resets, scan_en) are split by fanout before placement.
remove_buffers
set_max_fanout 32 [current_design]
repair_design -pre_placement

# GLOBAL PLACEMENT
# The free core is about 15% full; a target density of 0.40 keeps each unit together near its pins and SRAMs.
# At 0.55 global routing on met1 to met4 overflowed by 172,000 (92,000 on met2) across the west logic.
# The band regions need their cells inside them from the start: a region holding none of its cells gets no density
# force, and placement diverged (GPL-0305). So a first pass only makes the initial placement, the band cells are then
# scattered over their regions, and the second pass spreads everything. The estimator's lane and covariance buses
# packed its cells to about 55% in places, and global routing overflowed by 1,300 there; the routability mode
# spreads those cells, within the west region's bounds (flow/band_regions.tcl).
set_placement_padding -global -left 1 -right 1
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 2 -right 2

global_placement -skip_nesterov_place -density 0.40
source flow/band_regions.tcl
global_placement -skip_initial_place -density 0.40 -routability_driven
global_connect

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

write_db $build/3_global.odb
