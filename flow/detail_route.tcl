source flow/corners.tcl

# Detailed routing is the longest stage, so it takes 12 threads; the result repeats at a fixed count.
set_thread_count 12

read_db $build/5_global.odb

# FILL AND DECAP
# Placed ahead of routing, so the router sees them; they have no signal pins.
filler_placement {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
check_placement -verbose
global_connect

# DETAILED ROUTE
# Signals end on met4; met5 holds only the supply straps.
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1
check_antennas -report_file $reports/antenna_route.txt

write_db $build/5_route.odb
