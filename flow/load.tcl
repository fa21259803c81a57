source flow/config.tcl
set out $::env(BUILD_DIR)
set_thread_count $threads

# timing views
# The macros have a typical view only, which both corners read.
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $cell_lib_dir/sky130_fd_sc_hd__$corner.lib
  foreach master $sram_masters {
    read_liberty -corner $corner $out/lib/$master.lib
  }
}

proc read_constraints {} {
  read_sdc constraints/func.sdc

  # scan_en and test_mode stay free in the flow, so that repair sees the shift paths too
  set test_ports [get_ports {scan_en test_mode}]
  unset_case_analysis $test_ports
  set_input_delay -clock clk_core -max 4.0 $test_ports
  set_input_delay -clock clk_core -min 0.0 $test_ports

  set_wire_rc -signal -layer $::signal_wire_layer
  set_wire_rc -clock -layer $::clock_wire_layer
}
