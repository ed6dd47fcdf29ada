yosys -import

set build $::env(BUILD)
set reports $build/reports
file mkdir $reports

# LIBRARIES
set cell_lib $::env(CELL_LIB_SLOW)
read_liberty -overwrite -setattr liberty_cell -lib $cell_lib
read_liberty -overwrite -setattr liberty_cell -lib $::env(SRAM_LIB)

# ELABORATION
read_slang -D SYNTHESIS --keep-hierarchy --ignore-assertions --top corvus_rce {*}$::env(DESIGN_FILES)
setattr -unset init
hierarchy -check -top corvus_rce

# Scan leaves the synchronizer flops out and finds them by these instance paths. The frontend names each
# instance's module copy after its path (rce_sync$corvus_rce.u_encoder.u_sync_a).
set sync_count 0
set sync_file [open $build/sync_instances.txt w]
foreach module {rce_sync rce_reset_sync} {
    foreach copy [tee -q -s result.string select -list-mod "$module\$*"] {
        if {![regexp "^$module\\\$corvus_rce\\.(.+)\$" $copy -> path]} {
            error "no instance path in the module name $copy"
        }
        puts $sync_file "$module $path"
        incr sync_count
    }
}
close $sync_file
if {$sync_count == 0} {
    error "no rce_sync or rce_reset_sync instance found"
}

# COARSE SYNTHESIS
# Hierarchy is kept through mapping, so equal registers of the four bars and the lanes are never merged, and
# constants still cross module edges (-hieropt).
synth -top corvus_rce -booth -hieropt -run :fine
synth -top corvus_rce -booth -hieropt -noabc -run fine:check
chformal -remove
delete t:\$print

# FLOP NAMES
splitnets
yosys rename -wire t:*DFF*
opt -purge

# CELL MAPPING
set dont_use {}
foreach pattern {*probe* *lpflow* *edf* *sedf* *sdf* *dlclkp* *sdlclkp* *dlx* *dlr* *fah* *clkdlybuf* *dlygate* *dlymetal*} {
    lappend dont_use -dont_use $pattern
}
dfflibmap -liberty $cell_lib {*}$dont_use
opt

setundef -zero

# The area script maps for delay as well; it met the clock where the speed script and the stock adder map did not.
set period [expr {$::env(CLOCK_PERIOD_NS) * 1000}]
set abc_constraints $build/abc.constr
set constraints_file [open $abc_constraints w]
puts $constraints_file "set_driving_cell sky130_fd_sc_hd__buf_1"
puts $constraints_file "set_load 5"
close $constraints_file
abc -script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c" -D $period -constr $abc_constraints -liberty $cell_lib {*}$dont_use

splitnets
opt_clean -purge
hilomap -singleton -hicell sky130_fd_sc_hd__conb_1 HI -locell sky130_fd_sc_hd__conb_1 LO
insbuf -buf sky130_fd_sc_hd__buf_4 A X

# REPORTS
tee -o $reports/synth_cells_by_module.txt stat -liberty $cell_lib -liberty $::env(SRAM_LIB)
flatten
opt_clean -purge
tee -a $reports/synth_cells_by_module.txt stat -liberty $cell_lib -liberty $::env(SRAM_LIB)
tee -o $reports/synth_check.txt check
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
