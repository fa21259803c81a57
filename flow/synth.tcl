yosys -import
source flow/config.tcl

set out $::env(BUILD_DIR)
set liberty $cell_lib_dir/sky130_fd_sc_hd__$slow_corner.lib

# cells and macros as black boxes
read_liberty -lib $liberty
foreach master $sram_masters {
  read_liberty -lib $out/lib/$master.lib
}

# elaborate
read_slang --top $design {*}$::env(DESIGN_FILES)
hierarchy -check -top $design
setattr -unset init

# generic synthesis
synth -flatten -top $design -noabc
opt_clean -purge

# register names from the rtl
splitnets
yosys rename -wire t:*DFF*

# flops
set dont_use_args {}
foreach cell $synth_dont_use {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $liberty {*}$dont_use_args
opt

# logic, mapped for delay at the core period
setundef -zero
set target $clock_period_ps
abc -liberty $liberty {*}$dont_use_args \
  -script "+strash;ifraig;scorr;dc2;strash;dch,-f;map,-D,$target;topo;buffer,-c;upsize,-D,$target;dnsize,-D,$target;stime,-p"
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}[lrange $tie_cell 0 1] -locell [lindex $tie_cell 0] [lindex $tie_cell 2]

# reports and netlist
tee -o $out/reports/synth_check.txt check -mapped -assert
tee -o $out/reports/synth_stat.txt stat -liberty $liberty
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
