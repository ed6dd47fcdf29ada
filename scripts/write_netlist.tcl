read_db $::env(DATABASE)

# Taps, fillers and decaps have no function, and leaving them out halves the netlist.
set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}]] {
    if {[regexp {__(tapvpwrvgnd|fill|decap|fakediode)_[0-9]+$} $master]} {
        lappend physical $master
    }
}
write_verilog -remove_cells $physical $::env(NETLIST)

# The netlist with supply pins keeps every cell, as the layout has them.
if {[info exists ::env(SUPPLY_NETLIST)]} {
    write_verilog -include_pwr_gnd $::env(SUPPLY_NETLIST)
}
