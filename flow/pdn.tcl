source flow/setup.tcl

read_db $build/2_floorplan.odb

# SUPPLY NETS
add_global_connection -net VPWR -pin_pattern {^(VPWR|VPB)$} -power
add_global_connection -net VGND -pin_pattern {^(VGND|VNB)$} -ground
add_global_connection -net VPWR -inst_pattern .* -pin_pattern {^vccd1$} -power
add_global_connection -net VGND -inst_pattern .* -pin_pattern {^vssd1$} -ground
global_connect
set_voltage_domain -name CORE -power VPWR -ground VGND

# CORE GRID
# The met5 straps are the block's supply pins; met4 straps stop at the SRAMs, whose rings reach met5 by via4.
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 27.14 -offset 13.57
add_pdn_stripe -grid core -layer met5 -width 1.6 -pitch 27.2 -offset 13.6
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAM GRID
define_pdn_grid -name sram -voltage_domains CORE -macro -cells sky130_sram_2kbyte_1rw1r_32x512_8 -halo {2 2 2 2} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# CHECKS
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
            incr unconnected
        }
    }
}
if {$unconnected} {
    error "$unconnected supply pins are unconnected"
}
check_power_grid -net VPWR
check_power_grid -net VGND

# The east strip's taps and tie cells reach both supplies only through met4 straps inside the strip.
set block [ord::get_db_block]
set strip_left 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set strip_left [expr {max($strip_left, [[$inst getBBox] xMax])}]
    }
}
set strip_right [[$block getCoreArea] xMax]
foreach net {VPWR VGND} {
    set straps 0
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getName] eq "met4" && [$box xMin] > $strip_left && [$box xMax] < $strip_right} {
                incr straps
            }
        }
    }
    puts "east strip: $straps met4 shapes of $net"
    if {!$straps} {
        error "the east strip holds no met4 strap of $net"
    }
}

write_db $build/2_pdn.odb
