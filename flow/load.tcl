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

  wire_parasitics
  set_dont_use $::flow_dont_use
}

# wire parasitics for estimates
# The technology LEF gives about 0.08 fF/um on met1 to met3, while the slow corner's extraction of
# the routed block read 0.198 fF/um over 3,726 mm of wire. Each layer gets the flow platform's
# correlated figures scaled to that extraction's totals (capacitance 1.19 times, wire resistance
# 1.35 times), so placement, the tree and repair see the wires that sign-off times.
proc wire_parasitics {} {
  foreach {layer capacitance resistance} {
    li1  1.784e-4 9.69e-2
    met1 2.051e-4 1.205e-3
    met2 1.621e-4 1.205e-3
    met3 2.558e-4 2.115e-4
    met4 1.763e-4 2.115e-4
    met5 1.834e-4 2.40e-5
  } {
    set_layer_rc -layer $layer -capacitance $capacitance -resistance $resistance
  }
  foreach {via resistance} {mcon 9.3e-3 via 4.5e-3 via2 3.41e-3 via3 3.41e-3 via4 0.38e-3} {
    set_layer_rc -via $via -resistance $resistance
  }

  # Signal wires are a mix of met1 to met4 and run about 10% longer than their Steiner trees,
  # and clock wires are mostly met3 and met4.
  set_wire_rc -signal -capacitance 2.17e-4 -resistance 1.3e-3
  set_wire_rc -clock -capacitance 2.3e-4 -resistance 3.5e-4
}

# open nets
# A net whose extracted wires reach only some of its pins is open. The detailed router of an ECO
# round can leave one: in a release run, round 2 took the via off a flop's output pin while it
# rerouted a neighbour, reported no violation, and left the net open to sign-off's LVS. Read after
# the extracted parasitics, the timer names the driver of every partly annotated net; nets with no
# parasitics at all are tie cells and other nets without wires, which are not counted.
proc open_nets {} {
  utl::redirectStringBegin
  report_parasitic_annotation -report_unannotated
  set report [utl::redirectStringEnd]
  set block [ord::get_db_block]
  set names {}
  set section ""
  set seen 0
  foreach line [split $report "\n"] {
    if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count partial]} {
      set section [expr {$partial ne "" ? "partial" : "none"}]
      if {$section eq "partial"} {
        set seen 1
        set expected $count
      }
      continue
    }
    if {$section eq "partial" && [regexp {^ (\S+)$} $line -> pin]} {
      set slash [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} {
        error "open nets: no cell for the driver $pin"
      }
      set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
      lappend names [[$iterm getNet] getName]
    }
  }
  if {!$seen} {
    error "open nets: the annotation report has no line on partly annotated drivers"
  }
  if {[llength $names] != $expected} {
    error "open nets: $expected partly annotated drivers reported, [llength $names] read"
  }
  return $names
}

# the open nets that an extraction wrote beside its database
proc read_open_nets {file} {
  if {![file exists $file]} {
    error "open nets: $file is missing (the extraction of the database writes it)"
  }
  set stream [open $file]
  set names [lsearch -all -inline -not [split [read $stream] "\n"] {}]
  close $stream
  set block [ord::get_db_block]
  foreach name $names {
    if {[$block findNet $name] eq "NULL"} {
      error "open nets: $file names $name, which the database does not hold"
    }
  }
  return $names
}
