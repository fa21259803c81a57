source flow/load.tcl
read_db $out/4_place.odb
read_constraints

# scan_en and test_mode are constants in every sign-off mode, so their own transitions are not timed
set_false_path -from [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set gate_pattern {__s?dlclkp_\d+$}

proc is_gate {inst} {
  return [regexp $::gate_pattern [[$inst getMaster] getName]]
}

proc is_regional_gate {inst} {
  return [string match u_clocks.u_gate_* [$inst getName]]
}

# Cells and nets of the tree get names of two different forms, since the timer reads a parasitic
# node named like a cell as a pin of that cell and drops it (STA-1652).
proc place_cell {master name x y} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  set x [expr {min(max($x, [$::core xMin] / double($::dbu)), [$::core xMax] / double($::dbu) - 20.0)}]
  set y [expr {min(max($y, [$::core yMin] / double($::dbu)), [$::core yMax] / double($::dbu) - 3.0)}]
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc make_clock_net {name} {
  set net [odb::dbNet_create $::block ${name}_clock]
  $net setSigType CLOCK
  return $net
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# An SRAM's clock pin lies on its edge, hundreds of um from the middle of the macro, so a macro
# sink is taken at its pin.
proc sink_location {iterm} {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
  }
  return [inst_centre [$iterm getInst]]
}

proc centre {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [sink_location $iterm] px py
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
  }
  set count [llength $iterms]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc extent {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [sink_location $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
    [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

proc loads {net} {
  set result {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend result $iterm
    }
  }
  return $result
}

proc move_loads {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

proc sta_pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# splitting by location
# A set of pins is cut at the median of the longer side of its box, into parts of given counts.
proc split_in {iterms parts} {
  if {$parts <= 1 || [llength $iterms] <= 1} {
    return [list $iterms]
  }
  lassign [extent $iterms] width height
  set axis [expr {$width >= $height ? 0 : 1}]
  set keyed {}
  foreach iterm $iterms {
    lappend keyed [list [lindex [sink_location $iterm] $axis] $iterm]
  }
  set keyed [lsort -real -index 0 $keyed]
  set low_parts [expr {$parts / 2}]
  set cut [expr {round([llength $keyed] * double($low_parts) / $parts)}]
  set low [lmap item [lrange $keyed 0 [expr {$cut - 1}]] {lindex $item 1}]
  set high [lmap item [lrange $keyed $cut end] {lindex $item 1}]
  return [concat [split_in $low $low_parts] [split_in $high [expr {$parts - $low_parts}]]]
}

# Halving the longer side until every part holds at most the given count within the given box.
proc clusters {iterms count span} {
  lassign [extent $iterms] width height
  if {[llength $iterms] <= $count && max($width, $height) <= $span} {
    return [list $iterms]
  }
  set result {}
  foreach part [split_in $iterms 2] {
    lappend result {*}[clusters $part $count $span]
  }
  return $result
}

# tree below a driver
# Every level splits its pins into about the same number of groups, each behind a clkbuf_16 at
# its middle, so that every pin below the driver sits the same number of stages down.
proc build_tree {net iterms levels name} {
  if {$levels == 0} {
    move_loads $iterms $net
    return
  }
  set groups [expr {max(1, int(ceil(pow([llength $iterms], 1.0 / ($levels + 1)))))}]
  set index 0
  foreach part [split_in $iterms $groups] {
    if {![llength $part]} {
      continue
    }
    set part_name ${name}_[incr index]
    lassign [centre $part] x y
    set buffer [place_cell $::tree_cell $part_name $x $y]
    set part_net [make_clock_net $part_name]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $part_net
    incr ::tree_buffers
    build_tree $part_net $part [expr {$levels - 1}] $part_name
  }
}

set tree_cell sky130_fd_sc_hd__clkbuf_16
set leaf_cell sky130_fd_sc_hd__clkbuf_16
set tree_buffers 0
set tap_buffers 0
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $conb_padding -right $conb_padding

# leaves
# Every local gate is copied for each cluster of its flops, and each copy drives its cluster. Flops
# without a local gate and SRAM clock pins get leaf buffers of their own. A copy's clock pin or a
# leaf buffer's input stands for its cluster in the tree above it.
set copy_number 0
set leaf_number 0

proc leaf_buffer {iterms prefix} {
  set name ${prefix}_leaf_[incr ::leaf_number]
  lassign [centre $iterms] x y
  set buffer [place_cell $::leaf_cell $name $x $y]
  set net [make_clock_net $name]
  move_loads $iterms $net
  [$buffer findITerm X] connect $net
  return [$buffer findITerm A]
}

proc gated_leaves {gate prefix} {
  set sinks [loads [[$gate findITerm GCLK] getNet]]
  set result {}
  set first 1
  foreach part [clusters $sinks $::gate_flops $::gate_span] {
    lassign [centre $part] x y
    if {$first} {
      set copy $gate
      $copy setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
      set first 0
    } else {
      set name local_gate_copy_[incr ::copy_number]
      set copy [place_cell [[$gate getMaster] getName] $name $x $y]
      foreach pin {GATE SCE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [make_clock_net $name]
      [$copy findITerm GCLK] connect $net
    }
    move_loads $part [[$copy findITerm GCLK] getNet]
    [$copy findITerm CLK] disconnect
    lappend result [$copy findITerm CLK]
  }
  return $result
}

# A region's loads: local gates become gated leaves, flops and SRAM pins shallow leaves.
proc region_leaves {iterms prefix} {
  set gated {}
  set flops {}
  set shallow {}
  foreach iterm $iterms {
    set inst [$iterm getInst]
    if {[is_gate $inst]} {
      lappend gated {*}[gated_leaves $inst $prefix]
    } elseif {[[$inst getMaster] isBlock]} {
      lappend shallow [leaf_buffer [list $iterm] $prefix]
    } else {
      lappend flops $iterm
    }
  }
  foreach part [clusters $flops $::leaf_flops $::leaf_span] {
    lappend shallow [leaf_buffer $part $prefix]
  }
  return [list $gated $shallow]
}

# port buffers
# Every clock port drives one strong buffer at its pin, so that the port sees one input pin and
# the wire to the tree is driven by a cell.
proc port_buffer {port} {
  set bterm [$::block findBTerm $port]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
  set port_net [$bterm getNet]
  set buffer [place_cell $::tree_cell ${port}_port $x $y]
  set net [make_clock_net ${port}_port]
  move_loads [loads $port_net] $net
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm X] connect $net
  return $net
}

# leaves of a clock
# Each regional gate and the other loads of the port buffer are turned into leaves. The regional
# gates of clk_core give one region each, and the rest of a clock's loads the region free.
proc flop_count {leaf_pins} {
  set count 0
  foreach pin $leaf_pins {
    set inst [$pin getInst]
    set net [[expr {[is_gate $inst] ? [$inst findITerm GCLK] : [$inst findITerm X]}] getNet]
    foreach iterm [loads $net] {
      set below [$iterm getInst]
      if {[[$below getMaster] isBlock] || ![regexp {__clkbuf_} [[$below getMaster] getName]]} {
        incr count
      } else {
        incr count [llength [loads [[$below findITerm X] getNet]]]
      }
    }
  }
  return $count
}

# Halving the longer side until every part has at most region_part_flops flops within a box of at
# most region_part_span um, half perimeter.
proc region_parts {pins} {
  lassign [extent $pins] width height
  if {[llength $pins] <= 1 || ([flop_count $pins] <= $::region_part_flops && $width + $height <= $::region_part_span)} {
    return [list $pins]
  }
  set result {}
  foreach part [split_in $pins 2] {
    lappend result {*}[region_parts $part]
  }
  return $result
}

# parts
# Each part has a copy of its regional gate on the same enable (or, for the region free, a buffer
# in its place) on the trunk line at the part's x, and a root buffer beside it, which drives one
# tree to the part's local gate copies and leaf buffers.
proc build_parts {clock region gate gated shallow y} {
  set index 0
  foreach part [region_parts [concat $gated $shallow]] {
    set name ${clock}_${region}_[incr index]
    set x [expr {[lindex [centre $part] 0] - 10.0}]
    if {$gate eq "NULL"} {
      set head [place_cell $::head_cell ${name}_head $x [expr {$y - $::row_height}]]
      set head_input [$head findITerm A]
      set head_output [$head findITerm X]
    } elseif {$index == 1} {
      set head $gate
      $head setLocation [expr {round($x * $::dbu)}] [expr {round(($y + $::row_height) * $::dbu)}]
      set head_input [$head findITerm CLK]
      set head_output [$head findITerm GCLK]
      $head_input disconnect
      odb::dbNet_destroy [$head_output getNet]
    } else {
      set head [place_cell [[$gate getMaster] getName] ${name}_gate $x [expr {$y + $::row_height}]]
      foreach pin {GATE SCE} {
        [$head findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set head_input [$head findITerm CLK]
      set head_output [$head findITerm GCLK]
    }
    set head_net [make_clock_net ${name}_head]
    $head_output connect $head_net
    set root [place_cell $::tree_cell ${name}_root [expr {$x + 12.0}] [expr {$y + $::row_height}]]
    [$root findITerm A] connect $head_net
    set root_net [make_clock_net ${name}_root]
    [$root findITerm X] connect $root_net
    set part_gated [lmap pin $part {expr {$pin in $gated ? $pin : [continue]}}]
    set part_shallow [lmap pin $part {expr {$pin in $shallow ? $pin : [continue]}}]
    build_tree $root_net $part $::tree_levels ${name}_tree
    dict set ::parts $name [dict create clock $clock x $x input $head_input root $root_net gated $part_gated \
      shallow $part_shallow]
  }
}

# trunk
# Inverters, trunk_parallel of them in parallel for each clock, run along the trunk line from the
# port buffer towards the far end of the clock's parts, one stage every trunk_pitch um. After an
# odd number of inversions the parts of a stretch hang on a rail beside the trunk, driven by one
# more set of inverters, so that every part sees the clock the right way up. On the other
# stretches the trunk net also carries the next stage, so its parts hang on tap buffers of up to
# trunk_tap_heads heads within trunk_tap_span um, which keep their load off the path to the far
# end; the last stretch carries its parts itself.
proc build_trunk {clock port_net y} {
  set xs [lmap {name part} $::parts {expr {[dict get $part clock] eq $clock ? [dict get $part x] : [continue]}}]
  set port_x [lindex [inst_centre [$::block findInst ${clock}_port]] 0]
  set far [expr {abs([tcl::mathfunc::max {*}$xs] - $port_x) > abs([tcl::mathfunc::min {*}$xs] - $port_x) ?
    [tcl::mathfunc::max {*}$xs] : [tcl::mathfunc::min {*}$xs]}]
  set step [expr {$far >= $port_x ? $::trunk_pitch : -$::trunk_pitch}]
  set length [expr {abs($far - $port_x)}]
  if {$length < $::trunk_pitch / 2.0} {
    foreach {name part} $::parts {
      if {[dict get $part clock] eq $clock} {
        [dict get $part input] connect $port_net
      }
    }
    return 0
  }
  set parallel [dict get $::trunk_parallel $clock]
  set driver_net $port_net
  set segments {}
  set inverted 0
  set x [expr {$port_x + ($step > 0 ? 5.0 : -25.0)}]
  for {set index 0} {$index == 0 || abs($x - $port_x) < $length - $::trunk_pitch / 2.0} {incr index} {
    set net [make_clock_net ${clock}_trunk_$index]
    for {set copy 0} {$copy < $parallel} {incr copy} {
      set stage [place_cell $::trunk_cell ${clock}_trunk_${index}_$copy $x [expr {$y + $copy * $::row_height}]]
      [$stage findITerm A] connect $driver_net
      [$stage findITerm Y] connect $net
    }
    set inverted [expr {!$inverted}]
    if {$inverted} {
      set rail [make_clock_net ${clock}_rail_$index]
      for {set copy 0} {$copy < $parallel} {incr copy} {
        set stage [place_cell $::trunk_cell ${clock}_rail_${index}_$copy [expr {$x + 12.0}] \
          [expr {$y - ($copy + 1) * $::row_height}]]
        [$stage findITerm A] connect $net
        [$stage findITerm Y] connect $rail
      }
      lappend segments $x $rail
    } else {
      lappend segments $x $net
    }
    set driver_net $net
    set x [expr {$x + $step}]
  }
  set members {}
  foreach {name part} $::parts {
    if {[dict get $part clock] ne $clock} {
      continue
    }
    set part_x [dict get $part x]
    set position 0
    set segment 0
    foreach {start net} $segments {
      if {($step > 0 && $start <= $part_x) || ($step < 0 && $start >= $part_x)} {
        set segment [expr {$position / 2}]
      }
      incr position 2
    }
    dict lappend members $segment [list $part_x [dict get $part input]]
  }
  set last [expr {[llength $segments] / 2 - 1}]
  dict for {segment entries} $members {
    set net [lindex $segments [expr {2 * $segment + 1}]]
    if {$segment == $last || [string match *_rail_* [$net getName]]} {
      foreach entry $entries {
        [lindex $entry 1] connect $net
      }
      continue
    }
    set groups {}
    set group {}
    foreach entry [lsort -real -index 0 $entries] {
      if {[llength $group] && ([llength $group] >= $::trunk_tap_heads ||
          abs([lindex $entry 0] - [lindex $group 0 0]) > $::trunk_tap_span)} {
        lappend groups $group
        set group {}
      }
      lappend group $entry
    }
    lappend groups $group
    set number 0
    foreach group $groups {
      set xs [lmap entry $group {lindex $entry 0}]
      set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
      set name ${clock}_tap_${segment}_[incr number]
      set tap [place_cell $::tree_cell $name $x [expr {$y + ($parallel + 1) * $::row_height}]]
      set tap_net [make_clock_net $name]
      [$tap findITerm A] connect $net
      [$tap findITerm X] connect $tap_net
      foreach entry $group {
        [lindex $entry 1] connect $tap_net
      }
      incr ::tap_buffers
    }
  }
  return [expr {[llength $segments] / 2}]
}

# channel between the macro rows
set middle [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
set channel_south [expr {[$core yMin] / double($dbu)}]
set channel_north [expr {[$core yMax] / double($dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {[$box yMax] / double($dbu) < $middle} {
      set channel_south [expr {max($channel_south, [$box yMax] / double($dbu))}]
    } else {
      set channel_north [expr {min($channel_north, [$box yMin] / double($dbu))}]
    }
  }
}

set parts {}
foreach clock {clk_core clk_rxa clk_rxb clk_tx clk_cfg} {
  set pin_box [[lindex [[$block findBTerm $clock] getBPins] 0] getBBox]
  set port_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
  set trunk_y [expr {floor(min(max($port_y, $channel_south + 20.0), $channel_north - 20.0) / $row_height) * $row_height}]
  set port_net [port_buffer $clock]
  set loads_left {}
  foreach iterm [loads $port_net] {
    set inst [$iterm getInst]
    if {[is_regional_gate $inst]} {
      set region [regsub {^u_clocks\.u_gate_(\w+)\.u_cell$} [$inst getName] {\1}]
      lassign [region_leaves [loads [[$inst findITerm GCLK] getNet]] ${clock}_$region] gated shallow
      build_parts $clock $region $inst $gated $shallow $trunk_y
    } else {
      lappend loads_left $iterm
    }
  }
  if {[llength $loads_left]} {
    lassign [region_leaves $loads_left ${clock}_free] gated shallow
    build_parts $clock free NULL $gated $shallow $trunk_y
  }
  set stages [build_trunk $clock $port_net $trunk_y]
  set count [llength [lmap {name part} $parts {expr {[dict get $part clock] eq $clock ? $name : [continue]}}]]
  puts "$clock: $count parts, $stages trunk stages"
}
puts "tree: $copy_number local gate copies, $leaf_number leaves, $tree_buffers tree buffers, $tap_buffers trunk taps"
global_connect
detailed_placement
estimate_parasitics -placement

# drivers over the slew limit
# A tree buffer, leaf buffer or local gate copy whose loads see more than clock_sizing_slew_ns at
# ss gets a sibling on the same input, and the loads are halved between them by location. The
# siblings sit at the same level, so the balance below the part is kept. The limit at ss stands
# for the clock-path limit of the constraints with a margin for the routed wires.
proc load_slew {inst} {
  set worst 0.0
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    foreach iterm [loads [$output getNet]] {
      set worst [expr {max($worst, [get_property [sta::find_pin [sta_pin_name $iterm]] slew_max])}]
    }
  }
  return $worst
}

set leaf_parts {}
dict for {name part} $parts {
  foreach branch {gated shallow} {
    foreach pin [dict get $part $branch] {
      dict set leaf_parts [sta_pin_name $pin] [list $name $branch]
    }
  }
}
set sibling_number 0
for {set round 0} {$round < 3} {incr round} {
  sta::worst_slack_cmd max
  set split 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set tree_driver [regexp {_leaf_\d+$|_tree_[\d_]+$} $name]
    set gate_copy [expr {[is_gate $inst] && ![is_regional_gate $inst] && ![regexp {^clk_} $name]}]
    if {!$tree_driver && !$gate_copy} {
      continue
    }
    set output [$inst findITerm [expr {$gate_copy ? "GCLK" : "X"}]]
    set sinks [loads [$output getNet]]
    if {[llength $sinks] < 2 || [load_slew $inst] <= $clock_sizing_slew_ns} {
      continue
    }
    lassign [split_in $sinks 2] low high
    lassign [centre $high] x y
    set sibling_name ${name}_sibling_[incr sibling_number]
    set sibling [place_cell $master $sibling_name $x $y]
    foreach pin [expr {$gate_copy ? {CLK GATE SCE} : {A}}] {
      [$sibling findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    set net [make_clock_net $sibling_name]
    [$sibling findITerm [expr {$gate_copy ? "GCLK" : "X"}]] connect $net
    move_loads $high $net
    set input [expr {$gate_copy ? "CLK" : "A"}]
    if {[dict exists $leaf_parts $name/$input]} {
      lassign [dict get $leaf_parts $name/$input] part_name branch
      dict set parts $part_name $branch [concat [dict get $parts $part_name $branch] [list [$sibling findITerm $input]]]
      dict set leaf_parts $sibling_name/$input [list $part_name $branch]
    }
    lassign [centre $low] x y
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    incr split
  }
  puts "slew round $round: $split drivers split"
  if {!$split} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}

# buffer sizes of the free parts
# The parts without a regional gate (the free region of clk_core and the whole of the other
# clocks) run with no traffic, so their roots, tree buffers and leaf buffers start as a clkbuf_4
# and grow to the next size only while their loads see more than clock_sizing_slew_ns at ss. The
# balance below pads them less for the delay that this adds.
set sizes {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set sized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp $clock_sized_parts $name] && [regexp {_root$|_tree_[\d_]+$|_leaf_\d+$|_sibling_\d+$} $name] &&
      [regexp {__clkbuf_} [[$inst getMaster] getName]]} {
    $inst swapMaster [[ord::get_db] findMaster [lindex $sizes 0]]
    lappend sized $inst
  }
}
estimate_parasitics -placement
foreach size [lrange $sizes 1 end] {
  sta::worst_slack_cmd max
  set grown 0
  foreach inst $sized {
    set from [[$inst getMaster] getName]
    if {$from ne [lindex $sizes end] && [load_slew $inst] > $clock_sizing_slew_ns} {
      $inst swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {[lsearch $sizes $from] + 1}]]]
      incr grown
    }
  }
  estimate_parasitics -placement
  puts "free part buffers grown to $size: $grown"
}
set counts {}
foreach inst $sized {
  dict incr counts [regsub {^sky130_fd_sc_hd__} [[$inst getMaster] getName] {}]
}
puts "free part buffers: $counts"

# names
set clashes 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    incr clashes
  }
}
puts "nets named like cells: $clashes"
if {$clashes} {
  error "$clashes clock nets are named like cells"
}

write_db $out/5_1_cts_built.odb

# latencies
# late arrival of the rising clock edge at the slow corner, in ns
proc latency {pin_name} {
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
proc sinks_below {iterms} {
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
        lappend iterms {*}[loads [$output getNet]]
      }
    }
  }
  return $result
}

# earliest and latest sink below the given pins, and the latest sink's pin
proc range_of {iterms} {
  set low ""
  set high ""
  set latest ""
  foreach iterm [sinks_below $iterms] {
    set value [latency [sta_pin_name $iterm]]
    if {$value eq ""} {
      continue
    }
    if {$high eq "" || $value > $high} {
      set high $value
      set latest [sta_pin_name $iterm]
    }
    if {$low eq "" || $value < $low} {
      set low $value
    }
  }
  return [list $low $high $latest]
}

proc part_latest {name} {
  return [tcl::mathfunc::max {*}[lmap value [dict values [dict get $::branch_latest $name]] \
    {expr {$value eq "" ? [continue] : $value}}]]
}

proc part_report {label} {
  sta::worst_slack_cmd max
  set lines {}
  dict for {name part} $::parts {
    set figures {}
    set latest_pin ""
    set latest_value ""
    foreach branch {gated shallow} {
      lassign [range_of [dict get $part $branch]] low high latest
      dict set ::branch_latest $name $branch $high
      lappend figures [expr {$low eq "" ? "          -" : [format "%5.3f-%5.3f" $low $high]}]
      if {$high ne "" && ($latest_value eq "" || $high > $latest_value)} {
        set latest_value $high
        set latest_pin $latest
      }
    }
    puts [format "%s: %-20s x %5.0f input %5.3f gated %s shallow %s latest %s" $label $name [dict get $part x] \
      [latency [sta_pin_name [dict get $part input]]] {*}$figures $latest_pin]
  }
}

# balance
# Each part is padded at its root buffer's input to the latest part of its clock, so that the
# trunk sees the same loads whatever the padding. Each round
# takes the delay that a part's stages gave in the round before, and the target stays at the latest
# part after the tree, so that an overshoot drags nothing up.
proc pad {pins count prefix} {
  set location [inst_centre [[sta::sta_to_db_pin [sta::find_pin [lindex $pins 0]]] getInst]]
  for {set index 0} {$index < $count} {incr index} {
    set name ${prefix}_pad_[incr ::pad_number]
    set buffer [insert_buffer -load_pins [lmap pin $pins {sta::find_pin $pin}] -buffer_cell $::pad_cell \
      -location $location -buffer_name $name -net_name ${name}_clock]
    set pins [list [get_full_name $buffer]/A]
  }
}

# A first guess of 0.3 ns a stage at ss stays below the delay of a chain behind a slow trunk edge,
# so the first round pads no part past the target.
set pad_cell sky130_fd_sc_hd__clkbuf_2
set first_pad_delay 0.3
set pad_number 0
set stage_delay {}
set padded {}
set branch_latest {}
part_report "after the tree"
set targets {}
dict for {name part} $parts {
  set clock [dict get $part clock]
  set latest [part_latest $name]
  if {![dict exists $targets $clock] || $latest > [dict get $targets $clock]} {
    dict set targets $clock $latest
  }
}

# root feeds
# A root whose loads see more than clock_sizing_slew_ns at ss drives a long wire to its part. Where
# the part's latest sink has room to its clock's target, clkbuf_16 feeds at the part and every
# feed_pitch um on the way take the place of padding, as many as the room takes at feed_delay_ns
# a stage. Where the room takes no feed, a clkbuf_16 root becomes an inverter pair, which costs
# the part no more than the buffer: pair_root_cell in its place, and pair_cell at pair_share of
# the way along the wire (named as the part's first feed), which drives the part's tree.
set feed_number 0
set pair_number 0
set feed_siblings 0
set feed_parts {}
dict for {name part} $parts {
  set room [expr {[dict get $targets [dict get $part clock]] - [part_latest $name]}]
  set root [$block findInst ${name}_root]
  if {[load_slew $root] <= $clock_sizing_slew_ns} {
    continue
  }
  set root_net [[$root findITerm X] getNet]
  set targets_below [loads $root_net]
  lassign [centre $targets_below] x y
  lassign [inst_centre $root] root_x root_y
  set distance [expr {abs($x - $root_x) + abs($y - $root_y)}]
  set count [expr {min(int(ceil($distance / $feed_pitch)), int(floor($room / $feed_delay_ns)))}]
  if {$count < 1} {
    if {[[$root getMaster] getName] eq $tree_cell} {
      set head_net [[$root findITerm A] getNet]
      lassign [$root getLocation] location_x location_y
      odb::dbInst_destroy $root
      set root [odb::dbInst_create $block [[ord::get_db] findMaster $pair_root_cell] ${name}_root]
      $root setLocation $location_x $location_y
      $root setPlacementStatus PLACED
      [$root findITerm A] connect $head_net
      [$root findITerm Y] connect $root_net
      set pair [place_cell $pair_cell ${name}_feed_1 [expr {$root_x + ($x - $root_x) * $pair_share}] \
        [expr {$root_y + ($y - $root_y) * $pair_share}]]
      set net [make_clock_net ${name}_feed_1]
      [$pair findITerm A] connect $root_net
      move_loads $targets_below $net
      [$pair findITerm Y] connect $net
      incr pair_number
    }
    continue
  }
  set driver_net $root_net
  for {set index 1} {$index <= $count} {incr index} {
    set fraction [expr {double($index) / $count}]
    set feed_name ${name}_feed_$index
    set feed [place_cell $tree_cell $feed_name [expr {$root_x + ($x - $root_x) * $fraction}] \
      [expr {$root_y + ($y - $root_y) * $fraction}]]
    set net [make_clock_net $feed_name]
    [$feed findITerm A] connect $driver_net
    if {$index == $count} {
      move_loads $targets_below $net
    }
    [$feed findITerm X] connect $net
    set driver_net $net
    incr feed_number
  }
  set feed_parts [linsert $feed_parts end $name]
}
estimate_parasitics -placement
sta::worst_slack_cmd max
foreach name $feed_parts {
  set feed [$block findInst ${name}_feed_1]
  set index 1
  while {[$block findInst ${name}_feed_[expr {$index + 1}]] ne "NULL"} {
    set feed [$block findInst ${name}_feed_[incr index]]
  }
  set sinks [loads [[$feed findITerm X] getNet]]
  if {[llength $sinks] < 2 || [load_slew $feed] <= $clock_sizing_slew_ns} {
    continue
  }
  lassign [split_in $sinks 2] low high
  lassign [centre $high] x y
  set sibling_name ${name}_feed_${index}_sibling_[incr sibling_number]
  set sibling [place_cell $tree_cell $sibling_name $x $y]
  [$sibling findITerm A] connect [[$feed findITerm A] getNet]
  set net [make_clock_net $sibling_name]
  [$sibling findITerm X] connect $net
  move_loads $high $net
  lassign [centre $low] x y
  $feed setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  incr feed_siblings
}
puts "root feeds: $feed_number, feed siblings: $feed_siblings, inverter-pair roots: $pair_number"
if {$feed_number || $pair_number} {
  detailed_placement
  estimate_parasitics -placement
  part_report "after the feeds"
}

for {set round 0} {$round < 4} {incr round} {
  set added 0
  set next_padded {}
  dict for {name part} $parts {
    set latest_gated [dict get $branch_latest $name gated]
    set latest_shallow [dict get $branch_latest $name shallow]
    set latest [expr {$latest_gated eq "" ? $latest_shallow : ($latest_shallow eq "" ? $latest_gated :
      max($latest_gated, $latest_shallow))}]
    if {[dict exists $padded $name]} {
      lassign [dict get $padded $name] old_latest old_count
      if {$latest - $old_latest > 0.02} {
        dict set stage_delay $name [expr {($latest - $old_latest) / $old_count}]
      }
    }
    set delay [expr {[dict exists $stage_delay $name] ? [dict get $stage_delay $name] : $first_pad_delay}]
    set count [expr {int(floor(([dict get $targets [dict get $part clock]] - $latest) / $delay + 0.2))}]
    if {$count > 0} {
      pad [list ${name}_root/A] $count $name
      dict set next_padded $name [list $latest $count]
      incr added $count
    }
  }
  set padded $next_padded
  puts [format "balance round %d: %d padding stages" $round $added]
  if {!$added} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
  part_report "balance round $round"
}

# leaves
# A leaf whose latest sink is still more than leaf_trim_ns before its clock's target gets padding
# stages at its own input, so that the spread inside a part does not add to the skew.
set trimmed 0
dict for {name part} $parts {
  set target [dict get $targets [dict get $part clock]]
  foreach pin [concat [dict get $part gated] [dict get $part shallow]] {
    lassign [range_of [list $pin]] low high latest
    if {$high eq "" || $target - $high <= $leaf_trim_ns} {
      continue
    }
    set count [expr {int(floor(($target - $high) / $first_pad_delay))}]
    if {$count > 0} {
      pad [list [sta_pin_name $pin]] $count ${name}_leaf
      incr trimmed
    }
  }
}
puts "leaves trimmed: $trimmed"
detailed_placement
estimate_parasitics -placement
part_report "after the leaves"

# free part buffers after the balance
# Padding and trimmed leaves change what the buffers of the free parts drive, so one still over
# clock_sizing_slew_ns grows again.
set grown_late 0
for {set pass 0} {$pass < 2} {incr pass} {
  sta::worst_slack_cmd max
  set grown 0
  foreach inst $sized {
    set from [[$inst getMaster] getName]
    if {$from ne [lindex $sizes end] && [load_slew $inst] > $clock_sizing_slew_ns} {
      $inst swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {[lsearch $sizes $from] + 1}]]]
      incr grown
    }
  }
  incr grown_late $grown
  if {!$grown} {
    break
  }
  estimate_parasitics -placement
}
puts "free part buffers grown after the balance: $grown_late"
puts "clock padding stages: $pad_number"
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
# The mirroring of cells runs at the start of the global route stage, on the database read from
# its file (flow/route_global.tcl).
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
