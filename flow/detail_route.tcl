source flow/corners.tcl

# Detailed routing is the longest stage, so it takes 14 threads; the result repeats at a fixed count.
set_thread_count 14

read_db $build/5_global.odb

# DETAILED ROUTE
# Signals end on met4; met5 holds only the supply straps.
set_routing_layers -signal met1-met4 -clock met3-met4
# The router stops after pass 29, its thirtieth. With the committed placement it reached no violation at pass 20
# (41,187 after the first), in 56 minutes on 14 threads.
set route_args {-verbose 1 -droute_end_iter 29}
detailed_route -output_drc $reports/route_drc.rpt {*}$route_args

# ANTENNAS
# Diodes went in at global routing; what is left stands in the report.
check_antennas -report_file $reports/antenna_route.txt

# FILL AND DECAP
# After the diodes, so that every gap is filled; the cells have no signal pins.
filler_placement {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
check_placement -verbose
global_connect

write_db $build/5_route.odb
