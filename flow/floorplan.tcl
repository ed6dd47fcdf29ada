source flow/setup.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_verilog $build/1_synth.v
link_design corvus_rce

# CORE
# The outline was sized at the first synthesis for 46% utilization, 3:2, with a margin for the pins outside the
# core, and is frozen: it no longer follows the cell area.
initialize_floorplan -die_area {0 0 2988.375 1998.915} -core_area {10.12 10.88 2978.04 1988.32} -site unithd
source $::env(FLOW_HOME)/platforms/sky130hd/make_tracks.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [$core xMin]
set core_bottom [$core yMin]
set core_right [$core xMax]
set core_top [$core yMax]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

# SRAM ARRAY
# Rows come from the instance path (bar b, row r gives the numbers b r), sorted as numbers.
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sky130_sram_2kbyte_1rw1r_32x512_8"} {
        lappend srams [list [regexp -all -inline {[0-9]+} [$inst getName]] $inst]
    }
}
if {[llength $srams] != 8} {
    error "expected 8 SRAMs, found [llength $srams]"
}
set srams [lsort -command {apply {{a b} {
    foreach x [lindex $a 0] y [lindex $b 0] {
        if {$x eq ""} { return -1 }
        if {$y eq ""} { return 1 }
        if {$x != $y} { return [expr {$x < $y ? -1 : 1}] }
    }
    return 0
}}} $srams]

set sram_master [[lindex $srams 0 1] getMaster]
set sram_width [$sram_master getWidth]
set sram_height [$sram_master getHeight]
set channel [expr {round(60.0 * $dbu)}]
set min_strip [expr {round(14.0 * $dbu)}]

# COLUMNS
# West to east: the logic region, the west SRAM column mirrored (MY), the gap, the east SRAM column (R0) and the east
# strip. Mirrored, the west SRAM turns its port-0 pins (east edge and the south edge's east part) to the gap, where
# the east SRAM's port-0 pins face it too, so each band's bar, its line buffers and the register file's bus sit
# between its two SRAMs and no channel mouth carries them. The gap width comes from the bars, register file,
# encoder and image intake (doc/plan.rst). The east strip must hold a VPWR and a VGND met4 strap (13.57 um apart).
set gap [expr {round(560.0 * $dbu)}]
set east_strip [expr {round(28.0 * $dbu)}]

# ROUTER GRID
# Global routing uses gcells of 6.9 um (15 met2 pitches) from the die origin, and a gcell that an SRAM covers has no
# capacity. An SRAM pin is a 1.06 um deep rectangle at the edge, so a pin edge lies 4.8 to 5.84 um into its gcell:
# the macro then covers at most 2.1 um of that gcell and every pin lies wholly inside it. With 6.44 um (run B and
# the first trial of this floorplan) the pins' inner ends fell into the covered gcell, whose zero capacity held most
# of the overflow at the SRAM edges. The SRAM is exactly 99 gcells wide, so a mirrored SRAM's east pin edge has its
# west edge's offset, which lies 1.06 to 1.7 um into a gcell for the same reason.
set gcell [expr {round(6.9 * $dbu)}]
proc off_grid {value low high} {
    set offset [expr {$value % $::gcell}]
    return [expr {$offset < round($low * $::dbu) || $offset > round($high * $::dbu)}]
}

set east_x [expr {$core_left + (($core_right - $east_strip - $sram_width - $core_left) / $site_width) * $site_width}]
while {[off_grid $east_x 4.8 5.84]} {
    incr east_x -$site_width
}
set west_x [expr {$core_left + (($east_x - $gap - $sram_width - $core_left) / $site_width) * $site_width}]
while {[off_grid $west_x 1.06 1.7]} {
    incr west_x -$site_width
}
set gap_left [expr {$west_x + $sram_width}]
set gap_right $east_x

proc row_above {y} {
    set offset [expr {$y - $::core_bottom}]
    set y [expr {$::core_bottom + (($offset + $::row_height - 1) / $::row_height) * $::row_height}]
    while {[off_grid $y 4.8 5.84]} {
        incr y $::row_height
    }
    return $y
}

set band_y [list [row_above [expr {$core_bottom + $channel}]]]
for {set band 1} {$band < 4} {incr band} {
    lappend band_y [row_above [expr {[lindex $band_y end] + $sram_height + $channel}]]
}
set north_strip [expr {$core_top - [lindex $band_y 3] - $sram_height}]
if {$north_strip < 0} {
    error "core height [expr {($core_top - $core_bottom) / double($dbu)}] um is too small for four SRAM bands"
}
# A north strip under 14 um would hold rows without taps, so band 3 then moves flush with the core edge.
if {$north_strip < $min_strip} {
    lset band_y 3 [expr {$core_top - $sram_height}]
}

set row 0
foreach entry $srams {
    set inst [lindex $entry 1]
    set band [expr {$row / 2}]
    if {$row % 2 == 0} {
        $inst setOrient MY
        $inst setLocation $west_x [lindex $band_y $band]
    } else {
        $inst setOrient R0
        $inst setLocation $east_x [lindex $band_y $band]
    }
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts "SRAM row $row band $band [$inst getName] [$inst getOrient] at [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]"
    incr row
}
puts "gap [expr {($gap_right - $gap_left) / double($dbu)}] um, east strip [expr {($core_right - $east_x - $sram_width) / double($dbu)}] um"

# ROWS AND TAPS
# The 2 um halo keeps cells off the SRAM edges, and tapcell cuts the rows there.
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 -halo_width_x 2 -halo_width_y 2 -row_min_width 14

# PINS
proc ports_matching {block pattern} {
    set names {}
    foreach term [$block getBTerms] {
        if {[string match $pattern [$term getName]]} {
            lappend names [$term getName]
        }
    }
    return $names
}

proc microns {value} {
    return [format %.2f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}

set placed_ports {}
proc pin_region {block side low high patterns} {
    set names {}
    foreach pattern $patterns {
        lappend names {*}[ports_matching $block $pattern]
    }
    if {![llength $names]} {
        error "no port matches $patterns"
    }
    set_io_pin_constraint -pin_names $names -region $side:[microns $low]-[microns $high]
    lappend ::placed_ports {*}$names
}

set height [expr {$core_top - $core_bottom}]
proc at_height {fraction} {
    return [expr {$::core_bottom + round($fraction * $::height)}]
}

# West edge, south to north: the main clock at the corner, then resets and encoder, ring, scan and mark records.
pin_region $block left $core_bottom [at_height 0.01] {clk_line}
pin_region $block left [at_height 0.02] [at_height 0.08] {rst_* enc_*}
pin_region $block left [at_height 0.08] [at_height 0.18] {ring_* clk_ring}
pin_region $block left [at_height 0.18] [at_height 0.36] {scan_*}
pin_region $block left [at_height 0.38] [at_height 0.62] {mark_* clk_cam}

# North edge, above the gap, where the image intake and line writer sit
pin_region $block top [expr {$gap_left + round(40.0 * $dbu)}] [expr {$gap_right - round(40.0 * $dbu)}] {img_* clk_img}

# East edge: rows 2b and 2b+1 in band b's channel, the even row in its lower half. The head-port registers sit at
# the gap's east side level with their pins, and each net runs east along the channel.
for {set head 0} {$head < 8} {incr head} {
    set band [expr {$head / 2}]
    set channel_bottom [expr {$band == 0 ? $core_bottom : [lindex $band_y [expr {$band - 1}]] + $sram_height}]
    set half [expr {([lindex $band_y $band] - $channel_bottom) / 2}]
    set low [expr {$channel_bottom + ($head % 2) * $half}]
    pin_region $block right $low [expr {$low + $half}] "head${head}_*"
}

foreach term [$block getBTerms] {
    if {[$term getSigType] ni {POWER GROUND} && [$term getName] ni $placed_ports} {
        error "port [$term getName] has no pin region"
    }
}

place_pins -hor_layers met3 -ver_layers met2 -min_distance 2 -corner_avoidance 20

# REPORT
set cell_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE_WELLTAP"} {
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    }
}
set core_area [expr {double($core_right - $core_left) * ($core_top - $core_bottom)}]
set report [open $reports/floorplan.txt w]
puts $report "core_um [microns $core_left] [microns $core_bottom] [microns $core_right] [microns $core_top]"
set die [$block getDieArea]
puts $report "die_um [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]"
puts $report "utilization_pct [format %.2f [expr {100.0 * $cell_area / $core_area}]]"
puts $report "north_strip_um [microns $north_strip]"
puts $report "gap_um [microns [expr {$gap_right - $gap_left}]]"
puts $report "east_strip_um [microns [expr {$core_right - $east_x - $sram_width}]]"
close $report
puts [exec cat $reports/floorplan.txt]

write_db $build/2_floorplan.odb
