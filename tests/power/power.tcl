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

# clock network
# The walk goes from each clock port through buffers, inverters and the clock pins of clock gates, and
# stops at any other cell, so flops, SRAM clock pins and logic that reads a clock keep their own class.
set block [ord::get_db_block]
set clock_nets {}
foreach port {clk_core clk_rxa clk_rxb clk_tx clk_cfg} {
  lappend clock_nets [get_nets [[[$block findBTerm $port] getNet] getName]]
}
set clock_cells [dict create]
while {[llength $clock_nets] > 0} {
  set next_nets {}
  foreach net $clock_nets {
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      set name [get_full_name $cell]
      if {[dict exists $clock_cells $name]} {
        continue
      }
      set master [get_lib_cells -of_objects $cell]
      set ref [get_property $cell ref_name]
      set repeater [expr {[get_property $master is_buffer] || [get_property $master is_inverter]}]
      set gate [expr {[regexp {__s?dlclkp_} $ref] && [get_property $pin lib_pin_name] eq "CLK"}]
      if {!$repeater && !$gate} {
        continue
      }
      dict set clock_cells $name 1
      # dummy loads leave their outputs open
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        set net [get_nets -quiet -of_objects $output]
        if {$net ne "" && $net ne "NULL"} {
          lappend next_nets $net
        }
      }
    }
  }
  set clock_nets $next_nets
}

# cell classes
set registers [dict create]
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}
set classes {tree padding flops other srams}
foreach class $classes {
  set members($class) {}
}
set stray_padding 0
set physical 0
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set ref [get_property $cell ref_name]
  if {[string match sky130_sram_* $ref]} {
    set class srams
  } elseif {[dict exists $clock_cells $name]} {
    set class [expr {[string match *_pad_* $name] ? "padding" : "tree"}]
  } elseif {[dict exists $registers $name]} {
    set class flops
  } else {
    set class other
    if {[string match *_pad_* $name]} {
      incr stray_padding
    }
    if {[regexp {__(fill|tapvpwrvgnd|decap|diode)_} $ref]} {
      incr physical
    }
  }
  lappend members($class) $cell
}

# power by class
foreach corner $corners {
  set scene [sta::find_scene $corner]
  set entries {}
  foreach class $classes {
    set sums {0.0 0.0 0.0 0.0}
    foreach cell $members($class) {
      set sums [lmap sum $sums value [sta::instance_power $cell $scene] {expr {$sum + $value}}]
    }
    lassign $sums internal switching leakage total
    lappend entries [format {"%s": {"cells": %d, "internal": %.6e, "switching": %.6e, "leakage": %.6e, "total": %.6e}} \
      $class [llength $members($class)] $internal $switching $leakage $total]
  }
  set design_total [lindex [sta::design_power $scene] 3]
  set file [open $result_dir/classes_$corner.json w]
  puts $file "{\"classes\": {[join $entries {, }]}, \"design_total\": [format %.6e $design_total], \"stray_padding\": $stray_padding, \"physical\": $physical}"
  close $file
}
