source flow/load.tcl
read_db $out/4_place.odb
read_constraints

# scan_en and test_mode are constants in every sign-off mode, so their own transitions are not timed
set_false_path -from [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# probe cells
# The probe buffers carry metal up to met5, above the signal layers, so repair must not pick them.
# Any that placement left are swapped for the plain buffer of the same drive.
set_dont_use {sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*}
set probes 0
foreach inst [$block getInsts] {
  if {[regexp {__probec?_p_8$} [[$inst getMaster] getName]]} {
    $inst swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__buf_8]
    incr probes
  }
}
puts "probe cells swapped: $probes"

set regions {ingress seq buffer queue egress}

proc place_cell {master name x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc make_clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

proc centre_x {iterms} {
  set sum 0.0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
  }
  return [expr {$sum / [llength $iterms] / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Everything below a clock net that is not a buffer, an inverter or a clock gate is a sink.
proc clock_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {__(clk)?(buf|inv|dlybuf4s\d+)_\d+$|__s?dlclkp_\d+$} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } else {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "[$net getName] has no driver"
}

proc sta_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# late arrival of the rising clock edge at the slow corner, in ns
proc latency {iterm} {
  set vertex [lindex [[sta_pin $iterm] vertices] 0]
  set paths [$vertex path_iterator rise max]
  set worst ""
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp "^\\S+ $::slow_corner \\S+ (\\S+) \\^ \\(clock prop\\)" [$path tag] -> clock]} {
      set time [expr {([$path arrival] - [[sta::find_clock $clock] time rise]) * 1e9}]
      if {$worst eq "" || $time > $worst} {
        set worst $time
      }
    }
  }
  $paths finish
  return $worst
}

proc mean_latency {iterms} {
  sta::worst_slack_cmd max
  set sum 0.0
  set count 0
  foreach iterm $iterms {
    set time [latency $iterm]
    if {$time ne ""} {
      set sum [expr {$sum + $time}]
      incr count
    }
  }
  return [expr {$sum / $count}]
}

# branches of clk_core
# Each regional gate feeds its own region. Flops on clk_core itself form the ungated branch, and the
# local gates of the counters and settings hang on a branch of their own so that it can be balanced
# separately from the flops.
set root [[$block findBTerm clk_core] getNet]
set feeds {}
set region_gates {}
foreach region $regions {
  set gate [$block findInst u_clocks.u_gate_$region.u_cell]
  if {$gate eq "NULL"} {
    error "no clock gate for region $region"
  }
  dict set region_gates $region $gate
  dict set feeds $region [list [$gate findITerm CLK]]
}
foreach iterm [$root getITerms] {
  set inst [$iterm getInst]
  if {$inst in [dict values $region_gates]} {
    continue
  }
  if {[regexp {__s?dlclkp_\d+$} [[$inst getMaster] getName]]} {
    dict lappend feeds counters $iterm
  } else {
    dict lappend feeds free $iterm
  }
}

# gates on the channel centre line
# Each regional gate sits on the trunk above the middle of its sinks, with its enable flop beside it.
set pin_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set trunk_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
set trunk_y [expr {floor($trunk_y / $row_height) * $row_height}]
dict for {region gate} $region_gates {
  set x [centre_x [clock_sinks [[$gate findITerm GCLK] getNet]]]
  $gate setLocation [expr {round($x * $dbu)}] [expr {round(($trunk_y + $row_height) * $dbu)}]
  set enable [[[$gate findITerm GATE] getNet] getDrivingITerm]
  if {$enable ne "NULL"} {
    [$enable getInst] setLocation [expr {round($x * $dbu)}] [expr {round(($trunk_y + 2 * $row_height) * $dbu)}]
  }
}

# trunk
# Buffers run east along the centre line from the clock pin. A clkbuf_16 drives about 1.1 mm of
# trunk in 0.4 ns at ss, so a long pitch keeps the east end near 1.2 ns. The regional gates hang
# straight on the trunk segment above them, and the ungated flops and the local gates each get a
# tap buffer that roots their trees.
set trunk_cell sky130_fd_sc_hd__clkbuf_16
set tap_cell sky130_fd_sc_hd__clkbuf_8
set trunk_pitch 1100.0
set core [$block getCoreArea]
set trunk_start [expr {[$core xMin] / double($dbu) + 10.0}]

set branch_x {}
dict for {feed loads} $feeds {
  dict set branch_x $feed [centre_x $loads]
}
set trunk_end [tcl::mathfunc::max {*}[dict values $branch_x]]

set driver_net $root
set segments {}
for {set index 0} {$trunk_start + $index * $trunk_pitch < $trunk_end} {incr index} {
  set x [expr {$trunk_start + $index * $trunk_pitch}]
  set buffer [place_cell $trunk_cell clk_core_trunk_$index $x $trunk_y]
  set net [make_clock_net clk_core_trunk_net_$index]
  [$buffer findITerm A] connect $driver_net
  [$buffer findITerm X] connect $net
  lappend segments $x $net
  set driver_net $net
}

set branch_pins {}
set branch_nets {}
dict for {feed loads} $feeds {
  set x [dict get $branch_x $feed]
  foreach {start net} $segments {
    if {$start <= $x} {
      set segment $net
    }
  }
  if {[dict exists $region_gates $feed]} {
    set gate [dict get $region_gates $feed]
    [$gate findITerm CLK] disconnect
    [$gate findITerm CLK] connect $segment
    dict set branch_pins $feed [$gate getName]/CLK
    dict set branch_nets $feed [[$gate findITerm GCLK] getNet]
    continue
  }
  set tap [place_cell $tap_cell clk_core_tap_$feed $x [expr {$trunk_y - $row_height}]]
  set net [make_clock_net clk_core_$feed]
  [$tap findITerm A] connect $segment
  [$tap findITerm X] connect $net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  dict set branch_pins $feed clk_core_tap_$feed/A
  dict set branch_nets $feed $net
}
global_connect

# tree nets
# The trunk is left as built. Every net below a tap or a gate gets a tree of its own, and the
# other four clocks get ordinary trees from their ports.
set tree_nets [list [dict get $branch_nets free] [dict get $branch_nets counters]]
foreach inst [$block getInsts] {
  if {[regexp {__s?dlclkp_\d+$} [[$inst getMaster] getName]]} {
    lappend tree_nets [[$inst findITerm GCLK] getNet]
  }
}
foreach port {clk_rxa clk_rxb clk_tx clk_cfg} {
  lappend tree_nets [[$block findBTerm $port] getNet]
}
set tree_names [lmap net $tree_nets {$net getName}]

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $conb_padding -right $conb_padding
clock_tree_synthesis -clk_nets [join $tree_names " "] \
  -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 80 -apply_ndr none

# local gates
# Below a local gate the tree builder puts a root buffer that only drives two or three leaf
# buffers. The gate drives those itself, which takes about 0.25 ns off the latest sinks at ss.
set root_buffers {}
foreach inst [$block getInsts] {
  if {![regexp {__s?dlclkp_\d+$} [[$inst getMaster] getName]] || [string match u_clocks.* [$inst getName]]} {
    continue
  }
  set loads [lsearch -all -inline -not [lmap iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    expr {[$iterm isInputSignal] ? [$iterm getInst] : "NULL"}
  }] NULL]
  if {[llength $loads] != 1} {
    continue
  }
  set root [lindex $loads 0]
  if {![string match clkbuf_0_* [$root getName]]} {
    continue
  }
  set fanout [llength [lsearch -all [lmap iterm [[[$root findITerm X] getNet] getITerms] {$iterm isInputSignal}] 1]]
  if {$fanout <= 4} {
    lappend root_buffers $root
  }
}
foreach root $root_buffers {
  set input_net [[$root findITerm A] getNet]
  set output_net [[$root findITerm X] getNet]
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] ne $root} {
      $iterm disconnect
      $iterm connect $input_net
    }
  }
  odb::dbInst_destroy $root
  odb::dbNet_destroy $output_net
}
puts "local gate root buffers removed: [llength $root_buffers]"
detailed_placement
estimate_parasitics -placement

# balance at the sinks
# Sinks are grouped by the net that drives them, and SRAM clock pins form groups of their own. A
# group that is the whole load of its net is padded ahead of the net's driver, and any other group
# at its own pins. Each branch is first padded at its pin until its latest group reaches the target,
# then every group until its mean latency does. The target is the latest group's mean after the
# tree, or 3.2 ns at ss if that is later, and it stays fixed so that an overshoot drags nothing up.
# The first guess for a padding stage is 0.17 ns at ss, and later rounds use what the stages added.
set pad_cell sky130_fd_sc_hd__clkbuf_2
set clock_target_ns 3.2

proc leaf_groups {net} {
  set groups {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    set flops {}
    set macros {}
    set others 0
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {__(clk)?(buf|inv|dlybuf4s\d+)_\d+$|__s?dlclkp_\d+$} [[$inst getMaster] getName]]} {
        incr others
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } elseif {[[$inst getMaster] isBlock]} {
        lappend macros $iterm
      } elseif {![regexp {__diode_\d+$} [[$inst getMaster] getName]]} {
        lappend flops $iterm
      }
    }
    foreach sinks [list $flops $macros] {
      if {![llength $sinks]} {
        continue
      }
      set input NULL
      if {!$others && [llength $sinks] == [llength $flops] + [llength $macros] && $driver ne "NULL"} {
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL"} {
          set input [[$driver getInst] findITerm CLK]
        }
      }
      lappend groups [list $sinks $input]
    }
  }
  return $groups
}

# A group that shares its net and needs padding gets a buffer of its own first, which counts as
# its first stage, so that the rest of its stages go in at one input pin.
proc group_pad_pin {group} {
  lassign $group sinks input
  if {$input ne "NULL"} {
    return [sta_pin_name $input]
  }
  set name clk_core_group_[incr ::pad_number]
  set pins [lmap iterm $sinks {sta::find_pin [sta_pin_name $iterm]}]
  insert_buffer -load_pins $pins -buffer_cell sky130_fd_sc_hd__clkbuf_8 \
    -location [pad_location [sta_pin_name [lindex $sinks 0]]] -buffer_name $name -net_name $name
  foreach iterm [[[lindex $sinks 0] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return "[[$iterm getInst] getName]/A"
    }
  }
  error "no buffer drives [sta_pin_name [lindex $sinks 0]]"
}

proc sta_pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc pad_location {pin_name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set box [[$block findInst [file dirname $pin_name]] getBBox]
  return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

proc add_pads {pins count prefix} {
  for {set index 0} {$index < $count} {incr index} {
    set name ${prefix}_[incr ::pad_number]
    insert_buffer -load_pins [lmap pin $pins {sta::find_pin $pin}] -buffer_cell $::pad_cell \
      -location [pad_location [lindex $pins 0]] -buffer_name $name -net_name $name
  }
}

set pad_number 0
set branch_groups {}
set pad_pins {}
dict for {feed net} $branch_nets {
  set groups [leaf_groups $net]
  dict set branch_groups $feed $groups
  foreach group $groups {
    lassign $group sinks input
    if {$input ne "NULL"} {
      dict set pad_pins [sta_pin_name [lindex $sinks 0]] [sta_pin_name $input]
    }
  }
}

proc group_means {} {
  set means {}
  dict for {feed groups} $::branch_groups {
    dict set means $feed [lmap group $groups {mean_latency [lindex $group 0]}]
  }
  return $means
}

# branches
set means [group_means]
set target [tcl::mathfunc::max $clock_target_ns {*}[concat {*}[dict values $means]]]
set branch_delay 0.17
for {set round 0} {$round < 3} {incr round} {
  set added 0
  dict for {feed values} $means {
    set latest [tcl::mathfunc::max {*}$values]
    puts [format "branch round %d: %s latest group %.3f ns, target %.3f ns" $round $feed $latest $target]
    set count [expr {int(floor(($target - $latest) / $branch_delay))}]
    if {$count > 0} {
      add_pads [list [dict get $branch_pins $feed]] $count clk_core_pad_$feed
      incr added $count
    }
  }
  if {!$added} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
  set means [group_means]
}

# other clocks
# Each of the other four clocks is balanced on its own, to its latest group, so that the registers
# behind its FIFO gates line up with the rest.
set targets {}
dict for {feed groups} $branch_groups {
  dict set targets $feed $target
}
foreach port {clk_rxa clk_rxb clk_tx clk_cfg} {
  set groups [leaf_groups [[$block findBTerm $port] getNet]]
  dict set branch_groups $port $groups
  foreach group $groups {
    lassign $group sinks input
    if {$input ne "NULL"} {
      dict set pad_pins [sta_pin_name [lindex $sinks 0]] [sta_pin_name $input]
    }
  }
}
set means [group_means]
foreach port {clk_rxa clk_rxb clk_tx clk_cfg} {
  dict set targets $port [tcl::mathfunc::max {*}[dict get $means $port]]
  puts [format "%s: %d groups, target %.3f ns" $port [llength [dict get $means $port]] [dict get $targets $port]]
}

# groups
set stage_delay {}
set before {}
for {set round 0} {$round < 4} {incr round} {
  set added {}
  set all_means {}
  dict for {feed groups} $branch_groups {
    foreach group $groups mean [dict get $means $feed] {
      lappend all_means $mean
      set key [sta_pin_name [lindex $group 0 0]]
      if {[dict exists $before $key]} {
        lassign [dict get $before $key] old_mean count
        set gained [expr {$mean - $old_mean}]
        if {$count && $gained > 0.02} {
          dict set stage_delay $key [expr {$gained / $count}]
        }
      }
      set delay [expr {[dict exists $stage_delay $key] ? [dict get $stage_delay $key] : 0.17}]
      set count [expr {int(floor(([dict get $targets $feed] - $mean) / $delay + 0.3))}]
      set prefix [expr {[dict exists $::branch_nets $feed] ? "clk_core_pad" : "${feed}_pad"}]
      if {$count > 0} {
        if {![dict exists $pad_pins $key]} {
          dict set pad_pins $key [group_pad_pin $group]
          add_pads [list [dict get $pad_pins $key]] [expr {$count - 1}] $prefix
        } else {
          add_pads [list [dict get $pad_pins $key]] $count $prefix
        }
        dict set added $key [list $mean $count]
      }
    }
  }
  puts [format "group round %d: %d groups, mean latency %.3f to %.3f ns, %d groups padded" $round \
    [llength $all_means] [tcl::mathfunc::min {*}$all_means] [tcl::mathfunc::max {*}$all_means] [dict size $added]]
  if {![dict size $added]} {
    break
  }
  set before $added
  detailed_placement
  estimate_parasitics -placement
  set means [group_means]
}
puts "clock padding stages: $pad_number"

report_clock_skew -setup
write_db $out/5_1_cts_tree.odb

# timing repair
# Port budgets follow the built tree, so the constraints are read again with the tree marked as built.
set ::clock_tree_built 1
read_constraints
set_false_path -from [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_design

# Both corners are loaded, so setup is repaired at ss and hold at both. The hold margin covers the
# difference between placement estimates and extracted wires. Setup repair stops after a bounded
# number of moves, because a path that misses by nanoseconds needs the logic changed and buffering
# it only costs run time.
set hold_margin_ns 0.1
set setup_moves 600
repair_timing -setup -repair_tns 10 -max_iterations $setup_moves
repair_timing -hold -hold_margin $hold_margin_ns -max_buffer_percent 10
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# reports
set_case_analysis 0 [get_ports {scan_en test_mode}]
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_checks -path_delay max -group_path_count 20 -format end > $out/reports/cts_setup_endpoints.txt
report_checks -path_delay min -group_path_count 20 -format end > $out/reports/cts_hold_endpoints.txt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} > $out/reports/cts_paths.txt
report_clock_skew -setup > $out/reports/cts_skew.txt
report_clock_skew -hold >> $out/reports/cts_skew.txt
report_design_area

write_db $out/5_1_cts.odb
