source flow/load.tcl
# the flow's setting asks for more threads than this check may take
set_thread_count 3

set database $::env(POWER_DB)
set spef_prefix $::env(POWER_SPEF)
set vcd_file $::env(POWER_VCD)
set result_dir $::env(POWER_RESULT)
file mkdir $result_dir

read_db $database
read_constraints
set_case_analysis 0 [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]

# parasitics
if {$spef_prefix eq "placement"} {
  estimate_parasitics -placement
} else {
  foreach corner $corners {
    read_spef -corner $corner ${spef_prefix}_$corner.spef
  }
}

# activity
read_vcd -scope $::env(POWER_SCOPE) $vcd_file
report_activity_annotation > $result_dir/annotation.txt
report_activity_annotation -report_unannotated > $result_dir/unannotated.txt

# Clock ports and clock gate outputs are listed with the activity that the power report uses, so that
# the check can compare them with the simulation. OpenSTA caps a pin's activity at one transition per
# slew, which a slow gated clock net would hide.
set clock_file [open $result_dir/clock_activity.txt w]
foreach port [get_ports {clk_core clk_rxa clk_rxb clk_tx clk_cfg}] {
  puts $clock_file "[get_full_name $port] [get_property $port activity]"
}
foreach gate [get_cells -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp_*" *] {
  set pin [get_pins -of_objects $gate -filter "direction == output"]
  puts $clock_file "[get_full_name $pin] [get_property $pin activity]"
}
close $clock_file

# power by scene
set srams [get_cells -filter "ref_name =~ sky130_sram_*" *]
foreach corner $corners {
  report_power -scene $corner > $result_dir/power_$corner.txt
  report_power -scene $corner -format json > $result_dir/power_$corner.json
  report_power -scene $corner -instances $srams -format json > $result_dir/sram_$corner.json
}
