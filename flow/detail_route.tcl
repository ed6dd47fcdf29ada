source flow/corners.tcl

# Detailed routing is the longest stage, so it takes 14 threads; the result repeats at a fixed count.
set_thread_count 14

read_db $build/5_global.odb

# DETAILED ROUTE
# Signals end on met4; met5 holds only the supply straps.
set_routing_layers -signal met1-met4 -clock met3-met4
# The router stops after pass 29, its thirtieth. Passes that end with the same few violations repeat them, and on
# the first banded floorplan, five passes left 38,178 of 82,846.
set route_args {-verbose 1 -droute_end_iter 29}
detailed_route -output_drc $reports/route_drc.rpt {*}$route_args

# ANTENNAS
# Repaired here and not at global routing, where the incremental route after each round of diodes ran for over
# 15 minutes in the congested channels. Each round costs another pass of the router over the changed nets.
# The diodes are added only to a route without violations, since each round reroutes every net it touches.
set violations [regexp -all {violation type} [read [open $reports/route_drc.rpt]]]
puts "detailed route violations: $violations"
for {set round 0} {$round < 2 && $violations == 0 && [check_antennas]} {incr round} {
    repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
    detailed_route -output_drc $reports/route_drc.rpt {*}$route_args
}
check_antennas -report_file $reports/antenna_route.txt

# FILL AND DECAP
# After the diodes, so that every gap is filled; the cells have no signal pins.
filler_placement {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
check_placement -verbose
global_connect

write_db $build/5_route.odb
