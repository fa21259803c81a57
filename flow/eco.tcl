source flow/load.tcl
set eco_input $::env(ECO_INPUT)
read_db $out/$eco_input.odb
set ::clock_tree_built 1
read_constraints
set_false_path -from [get_ports {scan_en test_mode}]

set block [ord::get_db_block]
set top_layer [lindex $signal_layers end]

# parasitics from the routed wires
foreach corner $corners {
  read_spef -corner $corner $out/${eco_input}_$corner.spef
}

# late arrival of the rising clock edge at the slow corner, in ns
proc slow_latency {pin_name} {
  set vertex [lindex [[sta::find_pin $pin_name] vertices] 0]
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

# clock pins of the flops and SRAMs below the given pins
proc clock_sinks_below {iterms} {
  set result {}
  while {[llength $iterms]} {
    set iterms [lassign $iterms iterm]
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || ![regexp {__(clkbuf|clkinv|s?dlclkp)_\d+$} [[$inst getMaster] getName]]} {
      lappend result $iterm
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        foreach load [[$output getNet] getITerms] {
          if {[$load isInputSignal]} {
            lappend iterms $load
          }
        }
      }
    }
  }
  return $result
}

proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# the slack commands give seconds
proc show_slack {stage} {
  puts [format "%s: setup %.3f ns (tns %.3f), hold %.3f ns (tns %.3f), %d slew, %d capacitance" $stage \
    [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::total_negative_slack_cmd max] * 1e9}] \
    [expr {[sta::worst_slack_cmd min] * 1e9}] [expr {[sta::total_negative_slack_cmd min] * 1e9}] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

proc placed_cells {block} {
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [[$inst getMaster] getName]
  }
  return $cells
}

# each signal net with the place, master and pin of every cell on it
proc net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

show_slack "routed"
report_checks -path_delay max -group_path_count 20 -format end > $out/reports/eco_setup_before.txt
report_checks -path_delay min -group_path_count 20 -format end > $out/reports/eco_hold_before.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/eco_electrical_before.txt

# SRAM clock pins far from their driver
# An SRAM clock pin that still sees more than the tree's slew limit after routing gets a buffer
# every 300 um on the line from its driver to the pin itself. Before the tree step aimed its slew
# buffers at the pin instead of the middle of the macro, such pins were left at the end of 700 to
# 900 um of wire.
proc far_macro_clock_pins {block limit} {
  set far {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![string match clk* [[$iterm getMTerm] getName]] || $net eq "NULL"} {
        continue
      }
      set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {[get_property $pin slew_max] > $limit} {
        lappend far $iterm
      }
    }
  }
  return $far
}

set far_clock_pins [far_macro_clock_pins $block $clock_sizing_slew_ns]
puts "eco: [llength $far_clock_pins] SRAM clock pins over [format %.2f $clock_sizing_slew_ns] ns at ss"

set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]
# Hold is repaired whenever it is below a floor, not only below zero, so that routing's last moves
# leave the block some margin at ff (release 1.4's first round left +0.0004 ns, and no later round
# repaired it). The slack commands give seconds.
set hold_floor [expr {0.01e-9}]
set hold_margin_ns 0.03

# endpoints below the hold floor on the routed wires, before any edit of the round
set hold_endpoints {}
foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
                -slack_max [expr {$hold_floor * 1e9}]] {
  set pin [get_property $path endpoint]
  if {[get_property $pin is_port]} {
    continue
  }
  set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[llength $drivers] == 1} {
    dict set hold_endpoints [get_full_name $pin] [get_full_name $drivers]
  }
}
puts "eco: [dict size $hold_endpoints] endpoints below [format %.3f [expr {$hold_floor * 1e9}]] ns of hold"
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
set antenna_nets [check_antennas -report_file $out/reports/eco_antenna_before.rpt]
puts "eco: $electrical slew and capacitance misses, $antenna_nets antenna nets"

# nets that the extraction of the input found open, routed again in the round
set open_nets [read_open_nets $out/${eco_input}_open.txt]
puts "eco: [llength $open_nets] open nets in the input"

# repair round
# ECO_ROUND=0 passes the routed block on as it is, and stops on an open net.
set round_wanted [expr {![info exists ::env(ECO_ROUND)] || $::env(ECO_ROUND)}]
if {!$round_wanted && [llength $open_nets] > 0} {
  error "eco: [llength $open_nets] open nets and ECO_ROUND=0"
}
if {$round_wanted && ($setup_slack < 0 || $hold_slack < $hold_floor || $electrical > 0 || $antenna_nets > 0
                      || [llength $far_clock_pins] > 0 || [llength $open_nets] > 0)} {
  set before [placed_cells $block]
  set pins_before [net_pins $block]

  set_routing_layers -signal met1-$top_layer -clock met3-$top_layer
  dict for {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -start_incremental

  set dbu [$block getDbUnitsPerMicron]
  set clock_buffer_number 0
  foreach iterm $far_clock_pins {
    set driver ""
    foreach term [[$iterm getNet] getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq ""} {
      continue
    }
    set box [$driver getBBox]
    set from_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set from_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set box [$iterm getBBox]
    set to_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set to_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set segments [expr {int(ceil((abs($to_x - $from_x) + abs($to_y - $from_y)) / 300.0))}]
    set load $iterm
    for {set k [expr {$segments - 1}]} {$k >= 1} {incr k -1} {
      set name eco_macro_clock_[incr clock_buffer_number]
      insert_buffer -load_pins [list [sta::find_pin "[[$load getInst] getName]/[[$load getMTerm] getName]"]] \
        -buffer_cell sky130_fd_sc_hd__clkbuf_16 \
        -location [list [expr {$from_x + ($to_x - $from_x) * $k / $segments}] \
          [expr {$from_y + ($to_y - $from_y) * $k / $segments}]] \
        -buffer_name $name -net_name $name
      foreach term [[$load getNet] getITerms] {
        if {[$term isOutputSignal]} {
          set load [[$term getInst] findITerm A]
        }
      }
    }
  }
  puts "eco: $clock_buffer_number buffers on SRAM clock wires"

  # scan inputs
  # The chains are stitched after the ports are buffered, so a scan input can reach its first flop
  # with no buffer between (run 11: scan_in[0] and scan_in[5]). Each such input gets one beside its pin.
  set scan_buffers 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {![string match scan_in* [$bterm getName]] || $net eq "NULL"} {
      continue
    }
    set sinks [$net getITerms]
    if {[llength $sinks] == 1 && [string match *__buf_* [[[[lindex $sinks 0] getInst] getMaster] getName]]} {
      continue
    }
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set core [$block getCoreArea]
    set y [expr {max($y, [$core yMin] / double($dbu) + 5.0)}]
    set name eco_scan_in_[incr scan_buffers]
    insert_buffer -load_pins [lmap iterm $sinks {sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}] \
      -buffer_cell sky130_fd_sc_hd__buf_4 -location [list $x $y] -buffer_name $name -net_name $name
  }
  puts "eco: $scan_buffers buffers at scan inputs"

  # clock parts on extracted wires
  # The tree stage balances its parts on placement estimates, and the routed wires move them. In
  # the first round a padded part whose latest sink is more than clock_trim_ns after the latest
  # part without padding loses padding stages next to its root, at 0.3 ns a stage rounded up,
  # since the latest sink of run 20 sat behind the padding of a part whose root net ran slower
  # than its estimate. Then each part of a clock whose latest sink is more than clock_trim_ns
  # before the latest part of that clock gets clkbuf_2 stages before its root, at 0.2 ns a stage
  # rounded down.
  if {$eco_input eq "5_3_route"} {
    set part_latest {}
    sta::worst_slack_cmd max
    foreach inst [$block getInsts] {
      if {![regexp {^(clk_[a-z]+)_\w+_root$} [$inst getName] -> clock]} {
        continue
      }
      set latest ""
      foreach iterm [clock_sinks_below [list [$inst findITerm A]]] {
        set value [slow_latency "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {$value ne "" && ($latest eq "" || $value > $latest)} {
          set latest $value
        }
      }
      if {$latest ne ""} {
        dict set part_latest [$inst getName] [list $clock $latest]
      }
    }
    set part_pads {}
    set unpadded_latest {}
    dict for {root figures} $part_latest {
      lassign $figures clock latest
      set pads {}
      set iterm [[$block findInst $root] findITerm A]
      while {[set source [clock_driver [$iterm getNet]]] ne "NULL" && [regexp {_pad_\d+$} [[$source getInst] getName]]} {
        lappend pads [$source getInst]
        set iterm [[$source getInst] findITerm A]
      }
      dict set part_pads $root $pads
      if {![llength $pads] && (![dict exists $unpadded_latest $clock] || $latest > [dict get $unpadded_latest $clock])} {
        dict set unpadded_latest $clock $latest
      }
    }
    set removed_stages 0
    set lifted_parts 0
    dict for {root figures} $part_latest {
      lassign $figures clock latest
      set pads [dict get $part_pads $root]
      if {![dict exists $unpadded_latest $clock] || ![llength $pads]} {
        continue
      }
      set excess [expr {$latest - [dict get $unpadded_latest $clock]}]
      if {$excess <= $clock_trim_ns} {
        continue
      }
      set count [expr {min([llength $pads], int(ceil($excess / 0.3)))}]
      set removed [lrange $pads 0 [expr {$count - 1}]]
      set input [[[lindex $removed end] findITerm A] getNet]
      set root_pin [[$block findInst $root] findITerm A]
      $root_pin disconnect
      foreach pad $removed {
        set output [[$pad findITerm X] getNet]
        odb::dbInst_destroy $pad
        odb::dbNet_destroy $output
      }
      $root_pin connect $input
      dict set part_latest $root [list $clock [expr {$latest - 0.3 * $count}]]
      incr removed_stages $count
      incr lifted_parts
    }
    puts "eco: $removed_stages padding stages removed from $lifted_parts parts"
    set clock_latest {}
    dict for {root figures} $part_latest {
      lassign $figures clock latest
      if {![dict exists $clock_latest $clock] || $latest > [dict get $clock_latest $clock]} {
        dict set clock_latest $clock $latest
      }
    }
    set trim_stages 0
    set trimmed_parts 0
    dict for {root figures} $part_latest {
      lassign $figures clock latest
      set gap [expr {[dict get $clock_latest $clock] - $latest}]
      if {$gap <= $clock_trim_ns} {
        continue
      }
      set count [expr {int(floor($gap / 0.2))}]
      if {!$count} {
        continue
      }
      set pin [sta::find_pin $root/A]
      set location [list [expr {[[[$block findInst $root] getBBox] xMin] / double([$block getDbUnitsPerMicron])}] \
        [expr {[[[$block findInst $root] getBBox] yMin] / double([$block getDbUnitsPerMicron])}]]
      for {set index 0} {$index < $count} {incr index} {
        set name ${root}_trim_pad_[incr trim_stages]
        set buffer [insert_buffer -load_pins [list $pin] -buffer_cell sky130_fd_sc_hd__clkbuf_2 \
          -location $location -buffer_name $name -net_name ${name}_clock]
        set pin [sta::find_pin [get_full_name $buffer]/A]
      }
      incr trimmed_parts
    }
    dict for {clock latest} $clock_latest {
      puts [format "eco: %s latest part %.3f ns at ss" $clock $latest]
    }
    puts "eco: $trim_stages clock stages before the roots of $trimmed_parts parts"
  }
  # Electrical repair with a margin
  # On the release run's parasitics, the resizer's count (max_capacitance_violation_count) and
  # report_check_types -violators read no miss at an o21ai_0 on a local gate enable, while the
  # worst-pin report_check_types at ss read 26.72 fF against 26.56 fF (its load pin is 1.70 fF
  # rising, 1.99 fF falling), as sign-off did, so no round repaired it. Every round therefore repairs drivers within 5% of their slew and
  # capacitance limits (one cell resized on the release database).
  set electrical_margin_pct 5
  repair_design -slew_margin $electrical_margin_pct -cap_margin $electrical_margin_pct
  # Rerouting the changed nets moves the slack of the paths through them, by up to 0.08 ns on the
  # release run's second round, so a setup repair aims 0.1 ns above zero.
  # The resizer can stop on a net whose global route reaches fewer pins than the net has (RSZ-0074,
  # on one net of a 3,000-net round), so a repair that stops leaves its round's other edits in
  # place and the next round repairs again.
  # Pin swaps are left out: the resizer times a swap on estimates of the nets it touches, and on
  # the routed wires of the inverter-pair tree (run 37) the same swap read +0.045 ns in two rounds
  # running and -0.046 ns once rerouted, after which the round stopped. Every violating endpoint
  # is worked on, since a round sees only a handful.
  set setup_margin_ns 0.1
  if {$setup_slack < 0 && [catch {
    repair_timing -setup -setup_margin $setup_margin_ns -repair_tns 100 -max_iterations 300 -skip_pin_swap
  } message]} {
    puts "eco: setup repair stopped: $message"
  }
  if {[sta::worst_slack_cmd min] < $hold_floor && [catch {
    repair_timing -hold -hold_margin $hold_margin_ns -max_buffer_percent 2
  } message]} {
    puts "eco: hold repair stopped: $message"
  }

  # delay cells at endpoints the hold repair passed over
  # Within a round the resizer times the nets it has touched on estimates, and on release 1.4's
  # routed block it counted the worst scan hop (+0.000 ns at ff) as mended with no cell added. Each
  # endpoint that read below the floor on the routed wires, and whose driver the repair left in
  # place, gets a delay cell next to it when its setup slack allows.
  set delay_cells 0
  dict for {endpoint driver} $hold_endpoints {
    set pin [sta::find_pin $endpoint]
    set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $drivers] != 1 || [get_full_name $drivers] ne $driver || [get_property $pin slack_max] < 1.0} {
      continue
    }
    set inst [[sta::sta_to_db_pin $pin] getInst]
    set box [$inst getBBox]
    set name eco_hold_delay_[incr delay_cells]
    insert_buffer -load_pins [list $pin] -buffer_cell sky130_fd_sc_hd__dlygate4sd3_1 \
      -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
      -buffer_name $name -net_name $name
  }
  puts "eco: $delay_cells delay cells at hold endpoints"

  # legalize new and resized cells only
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"} {
      if {[dict get $before $name] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
  }
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $conb_padding -right $conb_padding
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # antenna diodes from the routed wires
  # Diodes go into free sites with every other cell locked, so that no routed pin moves.
  if {$antenna_nets > 0} {
    set locked {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    repair_antennas $antenna_diode -iterations 1 -ratio_margin $antenna_ratio_margin
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
  }
  global_connect

  # wires of changed nets
  # Every net that gained, lost or moved a pin loses its wires, because a removed or moved cell
  # leaves its old wire behind on the net (seen after a buffer removal).
  set pins_after [net_pins $block]
  set rerouted 0
  dict for {name terms} $pins_after {
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $terms} {
      continue
    }
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
  foreach name $open_nets {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [llength $open_nets] open nets routed again"
  set after [placed_cells $block]
  set added [llength [dict keys [dict remove $after {*}[dict keys $before]]]]
  set removed [llength [dict keys [dict remove $before {*}[dict keys $after]]]]
  puts "eco: $added cells added, $removed removed, $rerouted nets to route"
  global_route -end_incremental -congestion_report_file $out/reports/eco_congestion.rpt

  # detailed route of the changed nets
  # The router can stop on a pin of an untouched net (DRT-1231) where the first route ended the wire
  # on the pin shape away from every access point, as it does on run 08's block with nothing
  # changed. That net loses its wires and the route starts again.
  for {set attempt 1} {$attempt <= 4} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {
      detailed_route -droute_end_iter $route_end_iteration -or_seed 42 \
        -output_drc $out/reports/eco_drc.rpt -verbose 1
    } message]
    set messages [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    if {![string match *DRT-1231* $message] || $attempt == 4} {
      error $message
    }
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $messages]
    foreach {line pin} $pins {
      set slash [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
      set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
      puts "eco: [$net getName] routed again for $pin"
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  set antenna_nets [check_antennas -report_file $out/reports/eco_antenna.rpt]
  puts "eco: $antenna_nets antenna nets after the round"
}

write_db $out/$::env(ECO_OUTPUT).odb
