source flow/load.tcl
read_db $out/5_7_antenna.odb
set block [ord::get_db_block]

# nets that share a cell's name
# The tree step names a local gate copy's clock net and a branch buffer after the cell, which a
# Verilog netlist cannot hold, so those nets take a suffix.
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
puts "nets renamed apart from cells: $renamed"

# filler cells
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement

# metal fill
density_fill -rules $platform_dir/fill.json
check_antennas -report_file $out/reports/final_antenna.rpt

# final views
# The database and the DEF are written before extraction, which drops the router's patches.
write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog $out/6_final.v
write_abstract_lef -bloat_occupied_layers $out/6_final.lef
report_design_area

# parasitics at each corner
# Parasitics of other corners, which the views and the clock report extract when they find none,
# are deleted with the old final database's, so that none outlives the database it was taken from
# (runs 22 and 24, built in a reused folder, read run 20's typical corner).
file delete {*}[glob -nocomplain $out/6_final_*.spef]
set rcx_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set via_ohms {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38}
dict for {layer ohms} $via_ohms {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
foreach corner $corners {
  set rc [dict get {ss max tt nom ff min} [string range $corner 0 1]]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rcx_dir/rules.openrcx.sky130A.$rc.calibre
  write_spef $out/6_final_$corner.spef
  read_spef -corner $corner $out/6_final_$corner.spef
}
set names [open_nets]
if {[llength $names] > 0} {
  error "final: [llength $names] open nets: [join $names {, }]"
}
puts "final: 0 open nets"

# final timing
set ::clock_tree_built 1
read_constraints
set_case_analysis 0 [get_ports {scan_en test_mode}]
puts [format "final: setup %.3f ns, hold %.3f ns" \
  [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}]]
report_checks -path_delay max -group_path_count 20 -format end > $out/reports/final_setup.txt
report_checks -path_delay min -group_path_count 20 -format end > $out/reports/final_hold.txt
# Each corner gets the list of violators and the worst pin of each check: on the release run the
# list (and the resizer's count) left out an o21ai_0 0.16 fF over its capacitance limit at ss,
# which the worst-pin report showed, as sign-off did.
set report_file $out/reports/final_electrical.txt
file delete $report_file
foreach corner $corners {
  set report [open $report_file a]
  puts $report "corner $corner"
  close $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators -corner $corner >> $report_file
  report_check_types -max_slew -max_capacitance -max_fanout -digits 4 -corner $corner >> $report_file
}

# GDS
set lef_files [list $tech_lef $cell_lef]
foreach master $sram_masters {
  lappend lef_files $sram_dir/lef/$master.lef
}
set gds_files [list $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds]
foreach master $sram_masters {
  lappend gds_files $sram_dir/gds/$master.gds
}
puts [exec klayout -zz -r flow/stream_gds.py \
  -rd design=$design \
  -rd def_file=$out/6_final.def \
  -rd gds_file=$out/6_final.gds \
  -rd image_file=$out/reports/6_final.png \
  -rd lyt_file=$platform_dir/sky130hd.lyt \
  -rd lef_files=[join $lef_files] \
  -rd cell_gds_files=[join $gds_files] 2>@1]
