source flow/corners.tcl

# Detailed routing is the longest stage, so it takes 14 threads; the result repeats at a fixed count.
set_thread_count 14

read_db $build/5_global.odb

# Revision B: the global-route stage's obstructions over the SRAMs' top strips and met4, and in the routing rows over
# their top edges, shape the global router's capacity only; the placed and clock-tree databases hold none. With them
# left in, revision B's first detailed route ended with two met4 NS Metal violations at the addr1[0] pins of bar 0's
# and bar 1's east SRAMs, whose met3 access they closed, and its first ECO round's incremental global route stopped
# on a heap underflow (GRT-0183) on a net that crosses bar 2's west SRAM. The detailed router and the ECO rounds see
# the SRAMs' own obstructions and the guides.
if {[info exists ::env(FLOW_REVISION)] && $::env(FLOW_REVISION) eq "b"} {
    set obstructions [[ord::get_db_block] getObstructions]
    if {[llength $obstructions] == 0} {
        error "revision B: the global-route stage's obstructions are missing"
    }
    foreach obstruction $obstructions {
        odb::dbObstruction_destroy $obstruction
    }
    puts "global-route obstructions removed: [llength $obstructions]"
}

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
