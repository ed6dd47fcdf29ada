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
# spreads those cells. In its own west region the routability mode alone spread the lanes over the whole region
# (-4.3 ns placed, 9,087 overflow), and without it they packed into dense columns (9,899 overflow); with the
# timing-driven mode as well the lanes stay together (+1.2 ns placed, 2 overflow in the region). That mode keeps the
# buffers of its own repair, which belong to no region; in a trial with the register file in band 0 about 11,600 of
# them were left up to 2 mm from their drivers, so the result is checked at placement (runs, floorplan revision 2).
set_placement_padding -global -left 1 -right 1
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 2 -right 2

global_placement -skip_nesterov_place -density 0.40
source flow/band_regions.tcl
global_placement -skip_initial_place -density 0.40 -routability_driven -timing_driven
global_connect

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

write_db $build/3_global.odb
