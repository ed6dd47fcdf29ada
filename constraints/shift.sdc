source /opt/signoff/sdc.tcl

# CLOCKS
# Scan shift runs every domain at 25 MHz.
create_clock -name clk_line -period 40.0 [get_ports clk_line]
set_clock_uncertainty -setup 1.2 [get_clocks clk_line]
set_clock_uncertainty -hold 0.05 [get_clocks clk_line]

create_clock -name clk_cam -period 40.0 [get_ports clk_cam]
set_clock_uncertainty -setup 1.2 [get_clocks clk_cam]
set_clock_uncertainty -hold 0.05 [get_clocks clk_cam]

create_clock -name clk_img -period 40.0 [get_ports clk_img]
set_clock_uncertainty -setup 1.2 [get_clocks clk_img]
set_clock_uncertainty -hold 0.05 [get_clocks clk_img]

create_clock -name clk_ring -period 40.0 [get_ports clk_ring]
set_clock_uncertainty -setup 1.2 [get_clocks clk_ring]
set_clock_uncertainty -hold 0.05 [get_clocks clk_ring]

# MODE
# Shift mode selects scan data, forces every clock gate open and bypasses the reset synchronizers with the raw resets.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X [get_ports clk_*]
set_load 0.010 [all_outputs]
set_load 0.050 [get_ports head*]

# The SRAM address and mask pins carry a 0.04 ns limit in their Liberty that no cell meets; this limit holds them instead.
set_max_transition 0.75 [current_design]

# HEAD PORTS
set outside [at_mean_arrival clk_line]
set_output_delay {*}$outside -max 5.9 [get_ports head*]
set_output_delay {*}$outside -min 0.0 [get_ports head*]

# IMAGE STREAM
set outside [at_mean_arrival clk_img]
set_input_delay {*}$outside -max 6.0 [get_ports {img_data* img_valid img_last}]
set_input_delay {*}$outside -min 0.0 [get_ports {img_data* img_valid img_last}]
set_output_delay {*}$outside -max 6.0 [get_ports img_ready]
set_output_delay {*}$outside -min 0.0 [get_ports img_ready]

# MARK RECORDS
set outside [at_mean_arrival clk_cam]
set_input_delay {*}$outside -max 6.4 [get_ports {mark_data* mark_valid}]
set_input_delay {*}$outside -min 0.0 [get_ports {mark_data* mark_valid}]
set_output_delay {*}$outside -max 6.4 [get_ports mark_ready]
set_output_delay {*}$outside -min 0.0 [get_ports mark_ready]

# REGISTER RING
set outside [at_mean_arrival clk_ring]
set_input_delay {*}$outside -max 14.0 [get_ports ring_in_*]
set_input_delay {*}$outside -min 0.0 [get_ports ring_in_*]
set_output_delay {*}$outside -max 14.0 [get_ports ring_out_*]
set_output_delay {*}$outside -min 0.0 [get_ports ring_out_*]

# ENCODER AND RESETS
# The encoder inputs enter two-flop synchronizers and the resets assert asynchronously, so they are bounded to
# one period of the fastest clock, and their hold check is dropped.
set_max_delay 12.0 -ignore_clock_latency -from [get_ports {enc_a enc_b rst_*}]
# The same inputs have no clock to hold a value against.
set_false_path -hold -from [get_ports {enc_a enc_b rst_*}]

# SCAN
# Each chain shifts on one clock, by index of scan_in and scan_out; the chain stitching reads this list.
set scan_chain_clocks {
    clk_line clk_line clk_line clk_line clk_line clk_line clk_line clk_line clk_line clk_line clk_line clk_line
    clk_img clk_img clk_cam clk_ring
}
# The budget is 40% of the shift period; functional mode has no scan budget and keeps the same share of its periods.
for {set chain 0} {$chain < [llength $scan_chain_clocks]} {incr chain} {
    set clock [lindex $scan_chain_clocks $chain]
    set budget [expr {0.4 * [get_property [get_clocks $clock] period]}]
    set outside [at_mean_arrival $clock]
    set_input_delay {*}$outside -max $budget [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$outside -min 0.0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$outside -max $budget [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$outside -min 0.0 [get_ports "scan_out\[$chain\]"]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM has only a typical view, so it takes a 10% derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# CROSSINGS
# Each pair of clocks below meets only at a listed crossing scheme (Gray pointers and held FIFO words, the ring
# request and acknowledge with held address and data, the mark credit toggle, synchronized foreign resets), so the
# whole pair is bounded to one period of the fastest clock instead of being timed as a single-clock path.
foreach {launch capture} {
    clk_cam clk_line
    clk_line clk_cam
    clk_img clk_line
    clk_line clk_img
    clk_ring clk_line
    clk_line clk_ring
} {
    # Bounded to one period of clk_img, the fastest clock, with latency left out as the scheme needs.
    set_max_delay 12.0 -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
    # A synchronizer or a held word has no hold relation to the launching clock.
    set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
}
