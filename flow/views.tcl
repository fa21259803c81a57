source flow/config.tcl
set out $::env(BUILD_DIR)
set_thread_count $threads
set view $::env(VIEW)
set corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : $slow_corner}]
set mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : "func"}]

# one corner a session
# With both corners loaded, a fast-corner view takes the slow corner's clock-to-output and hides
# hold misses at the top.
define_corners $corner
read_liberty $cell_lib_dir/sky130_fd_sc_hd__$corner.lib
foreach master $sram_masters {
  read_liberty $out/lib/$master.lib
}
read_db $out/6_final.odb
set ::clock_tree_built 1
file mkdir $out/views

# netlists with and without supply pins
if {$view eq "netlist"} {
  write_verilog $out/views/$design.v
  write_verilog -include_pwr_gnd $out/views/${design}_pg.v
  exit
}

# parasitics of a corner that the final stage does not extract
if {![file exists $out/6_final_$corner.spef]} {
  set rc [dict get {ss max tt nom ff min} [string range $corner 0 1]]
  dict for {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rc.calibre
  write_spef $out/6_final_$corner.spef
}

# constraints as timed
# Port budgets are written out against the built tree, so the file needs no helper procedures.
if {$view eq "sdc"} {
  read_sdc constraints/$mode.sdc
  read_spef $out/6_final_$corner.spef
  write_sdc -no_timestamp -digits 4 $out/views/${design}_$mode.sdc

  # Insertion delay of each clock at this corner, for the integrator to balance the top against.
  set stream [open $out/views/${design}_$mode.sdc a]
  puts $stream "\n# clock latency at $corner as built, from each clock port to its sinks"
  utl::teeStringBegin
  report_clock_latency -include_internal_latency
  foreach line [split [utl::teeStringEnd] "\n"] {
    puts $stream "# $line"
  }
  close $stream
  exit
}

# timing model
# The driving cell on the ports would be counted into every arc of the model, so the model is
# written from the functional constraints without it.
set sdc_text [read [open constraints/$mode.sdc]]
set model_sdc $out/views/${design}_${mode}_model.sdc
set stream [open $model_sdc w]
foreach line [split $sdc_text "\n"] {
  if {![string match "set_driving_cell *" $line]} {
    puts $stream $line
  }
}
close $stream
read_sdc $model_sdc
read_spef $out/6_final_$corner.spef
write_timing_model -library_name ${design}_$corner -cell_name $design $out/views/${design}_$corner.lib
