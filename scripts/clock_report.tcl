source flow/config.tcl
set out $::env(BUILD_DIR)
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$out/6_final.odb"}]
set corner [expr {[info exists ::env(CLOCK_CORNER)] ? $::env(CLOCK_CORNER) : $slow_corner}]
set mode [expr {[info exists ::env(CLOCK_MODE)] ? $::env(CLOCK_MODE) : "func"}]
if {$mode ni {func shift}} {
  error "CLOCK_MODE is $mode, not func or shift"
}

# CLOCK_LIMITS=targets judges the specification's insertion, skew and enable targets, slew the
# slew at every pin of the clock network, and all (the default) both. Every miss is printed.
set limits [expr {[info exists ::env(CLOCK_LIMITS)] ? $::env(CLOCK_LIMITS) : "all"}]
if {$limits ni {all targets slew}} {
  error "CLOCK_LIMITS is $limits, not all, targets or slew"
}

# one corner and mode a session
define_corners $corner
read_liberty $cell_lib_dir/sky130_fd_sc_hd__$corner.lib
foreach master $sram_masters {
  read_liberty $out/lib/$master.lib
}
read_db $database
set block [ord::get_db_block]

# The flow's load script sets up both flow corners, so only its procedures are taken from it.
set command ""
foreach line [split [read [open flow/load.tcl]] "\n"] {
  append command $line "\n"
  if {[info complete $command]} {
    if {[string match "proc *" $command]} {
      eval $command
    }
    set command ""
  }
}

set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

# The tree is built, so the clocks of either mode are propagated.
set_propagated_clock [all_clocks]

# parasitics
# The flow extracts the slow and fast corners of a routed database. Any other corner of a routed
# database is extracted here with the kit's rules for it, and an unrouted one gets the flow's wire
# estimates.
set spef [file rootname $database]_$corner.spef
set routed [expr {[[[$block findBTerm clk_core] getNet] getWire] ne "NULL"}]
if {[file exists $spef]} {
  read_spef $spef
  set parasitics "extracted, [file tail $spef]"
} elseif {$routed} {
  set rcx_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
  dict for {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  set rc [dict get {ss max tt nom ff min} [string range $corner 0 1]]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rcx_dir/rules.openrcx.sky130A.$rc.calibre
  set spef $out/reports/clock_report_$corner.spef
  write_spef $spef
  read_spef $spef
  set parasitics "extracted here, $rc rules"
} else {
  wire_parasitics
  set spef $out/reports/clock_report_[file rootname [file tail $database]]_$corner.spef
  estimate_parasitics -placement -spef_file $spef
  set parasitics "placement estimates"
}

set tree_cell_pattern {__(clk)?(buf|inv|dlybuf4s\d+)_\d+$}
set gate_pattern {__s?dlclkp_\d+$}

proc is_tree_cell {inst} {
  return [regexp $::tree_cell_pattern [[$inst getMaster] getName]]
}

proc is_gate {inst} {
  return [regexp $::gate_pattern [[$inst getMaster] getName]]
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

proc outputs {inst} {
  set result {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend result $iterm
    }
  }
  return $result
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Everything below a clock net that is not a buffer, an inverter or a clock gate is a sink. Each
# sink comes with the last local gate above it, or NULL.
# The cells of a trunk stage drive one net in parallel, so every net is visited once.
proc clock_sinks {net {skip {}}} {
  set sinks {}
  set queue [list $net NULL]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net local_gate]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [loads $net] {
      set inst [$iterm getInst]
      if {$inst in $skip || [regexp {__diode_\d+$} [[$inst getMaster] getName]]} {
        continue
      }
      if {[is_tree_cell $inst] || [is_gate $inst]} {
        set below [expr {[is_gate $inst] ? $inst : $local_gate}]
        foreach output [outputs $inst] {
          lappend queue [$output getNet] $below
        }
      } else {
        lappend sinks [list $iterm $local_gate]
      }
    }
  }
  return $sinks
}

# late arrival of the rising clock edge at a pin, in ns
# The rising clock edge falls at a pin behind an odd number of inverters, such as the middle of an
# inverter-pair root, so both transitions are read.
proc latency {pin_name} {
  set vertex [lindex [[sta::find_pin $pin_name] vertices] 0]
  set worst ""
  foreach transition {rise fall} {
    set paths [$vertex path_iterator $transition max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock]} {
        set time [expr {([$path arrival] - [[sta::find_clock $clock] time rise]) * 1e9}]
        if {$worst eq "" || $time > $worst} {
          set worst $time
        }
      }
    }
    $paths finish
  }
  if {$worst eq ""} {
    error "no clock arrives at $pin_name"
  }
  return $worst
}

proc spread {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [list $low $high [expr {$high - $low}]]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# stages
# Every cell of the tree has a role that its name or its cell gives. A sink's path is split at the
# first cell of each role.
proc role {inst} {
  set name [$inst getName]
  if {[regexp {^clk_\w+_(port|trunk_\d+_\d+|rail_\d+_\d+|tap_\d+_\d+)$} $name]} {
    return trunk
  }
  if {[regexp {_pad_\d+} $name]} {
    return padding
  }
  if {[regexp {^u_clocks\.u_gate_\w+\.u_cell$|^clk_core_\w+_\d+_(gate|head)$|^clk_\w+_free_\d+_head$} $name]} {
    return gate
  }
  if {[regexp {_root$|_tree_[\d_]+$} $name]} {
    return tree
  }
  return leaf
}

proc region_of {inst} {
  set name [$inst getName]
  if {[regexp {^u_clocks\.u_gate_(\w+)\.u_cell$} $name -> region]} {
    return $region
  }
  if {[regexp {^clk_core_(\w+?)_\d+_(gate|head)$} $name -> region]} {
    return [expr {$region eq "free" ? "ungated" : $region}]
  }
  return ""
}

# the cells from the port down to a sink, in order
proc path_cells {iterm} {
  set cells {}
  set net [$iterm getNet]
  while {[set source [driver $net]] ne "NULL"} {
    set inst [$source getInst]
    set cells [linsert $cells 0 $inst]
    set input ""
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [[$pin getMTerm] getName] in {A CLK}} {
        set input $pin
      }
    }
    set net [$input getNet]
  }
  return $cells
}

proc input_pin {inst} {
  foreach pin [$inst getITerms] {
    if {[$pin isInputSignal] && [[$pin getMTerm] getName] in {A CLK}} {
      return [pin_name $pin]
    }
  }
}

# latency at each stage's first pin along a sink's path: trunk (the port pin), padding, gate, tree,
# leaf, and the sink
proc stage_times {iterm} {
  set times [dict create trunk 0.0]
  foreach inst [path_cells $iterm] {
    set stage [role $inst]
    if {![dict exists $times $stage]} {
      dict set times $stage [latency [input_pin $inst]]
    }
  }
  dict set times sink [latency [pin_name $iterm]]
  return $times
}

# Each stage lasts until the next stage in the path begins. Padding can stand both below the head
# and at a leaf, and the padding stage then runs from its first stage to the tree.
proc stage_delays {times} {
  set ordered [lsort -real -stride 2 -index 1 [dict get $times]]
  set delays {}
  foreach {stage time} $ordered {next next_time} [lrange $ordered 2 end] {
    if {$next ne ""} {
      dict set delays $stage [expr {$next_time - $time}]
    }
  }
  return $delays
}

set failures {}
set notes {}
set lines {}

# The insertion, skew and enable targets belong to the functional mode. The shift mode is read for
# the slew of its clock network alone.
if {$mode eq "func"} {
  # budget of the stages at ss, without derate
  set budget $clock_stage_budget
  set stages {trunk gate padding tree leaf}

  # sinks of clk_core by region
  set regions {}
  foreach item [clock_sinks [[$block findBTerm clk_core] getNet]] {
    set iterm [lindex $item 0]
    set region ""
    foreach inst [path_cells $iterm] {
      if {[set found [region_of $inst]] ne ""} {
        set region $found
      }
    }
    if {$region eq ""} {
      error "no part of the tree leads to [pin_name $iterm]"
    }
    dict lappend regions $region $iterm
  }

  # The constraints' 5% late derate is read with them. Insertion is judged without it, as the tree's
  # own latency, and the derated figure is given beside it.
  sta::worst_slack_cmd max
  set derated {}
  dict for {region iterms} $regions {
    dict set derated $region [tcl::mathfunc::max {*}[lmap iterm $iterms {latency [pin_name $iterm]}]]
  }
  set enable_slack {}
  foreach inst [$block getInsts] {
    if {[set region [region_of $inst]] ne "" && [[$inst getMaster] getName] ne "" && [is_gate $inst]} {
      set slack [get_property [sta::find_pin [$inst getName]/GATE] slack_max]
      dict lappend enable_slack $region $slack
    }
  }
  unset_timing_derate
  sta::worst_slack_cmd max

  lappend lines "$corner, $parasitics, [file tail $database], insertion without derate" ""
  lappend lines [format "%-10s %6s %7s %7s %7s %7s %7s %15s %8s %7s" region sinks {*}$stages insertion derated skew]
  set core_latencies {}
  dict for {region iterms} $regions {
    set latencies [lmap iterm $iterms {latency [pin_name $iterm]}]
    lappend core_latencies {*}$latencies
    lassign [spread $latencies] low high skew
    set latest [lindex $iterms [lsearch -real -exact $latencies $high]]
    set delays [stage_delays [stage_times $latest]]
    set figures {}
    foreach stage $stages {
      lappend figures [expr {[dict exists $delays $stage] ? [format %.3f [dict get $delays $stage]] : "-"}]
      if {$corner eq $slow_corner && [dict exists $delays $stage] && [dict exists $budget $stage]
          && [dict get $delays $stage] > [dict get $budget $stage]} {
        lappend notes [format "%s %s stage %.3f ns over its budget of %.3f" $region $stage [dict get $delays $stage] \
          [dict get $budget $stage]]
      }
    }
    lappend lines [format "%-10s %6d %7s %7s %7s %7s %7s %15s %8.3f %7.3f" $region [llength $latencies] {*}$figures \
      [format "%.3f-%.3f" $low $high] [dict get $derated $region] $skew]
    if {$corner eq $slow_corner} {
      foreach iterm $iterms latency $latencies {
        if {$latency > $max_insertion_ns} {
          lappend failures [format "insertion %.3f ns at %s, over %.3f" $latency [pin_name $iterm] $max_insertion_ns]
        }
      }
    }
  }
  lassign [spread $core_latencies] low high skew
  lappend lines [format "%-10s %6d %7s %7s %7s %7s %7s %15s %8.3f %7.3f" clk_core [llength $core_latencies] - - - - - \
    [format "%.3f-%.3f" $low $high] [tcl::mathfunc::max {*}[dict values $derated]] $skew]
  if {$corner eq $slow_corner} {
    lappend lines [format "%-10s %6s %7s %7s %7s %7s %7s" budget "" {*}[lmap stage $stages {
      expr {[dict exists $budget $stage] ? [dict get $budget $stage] : "-"}}]]
  }
  if {$skew > $max_core_skew_ns} {
    lappend failures [format "clk_core skew %.3f ns across the regions, over %.3f" $skew $max_core_skew_ns]
  }

  # padding
  set padding {}
  foreach inst [$block getInsts] {
    if {[role $inst] eq "padding" && [regexp {^(clk_\w+?)_} [$inst getName] -> clock]} {
      dict incr padding $clock
    }
  }
  lappend lines "" "padding stages: [expr {[dict size $padding] ? $padding : 0}]"

  # other clocks
  lappend lines ""
  foreach clock {clk_rxa clk_rxb clk_tx clk_cfg} {
    set sinks [clock_sinks [[$block findBTerm $clock] getNet]]
    set latencies [lmap item $sinks {latency [pin_name [lindex $item 0]]}]
    lassign [spread $latencies] low high skew
    lappend lines [format "%-10s %6d insertion %15s skew %7.3f" $clock [llength $sinks] [format "%.3f-%.3f" $low $high] $skew]
    if {$skew > $max_skew_ns} {
      lappend failures [format "%s skew %.3f ns, over %.3f" $clock $skew $max_skew_ns]
    }
  }

  # regional gate enables
  # The enable of each regional gate and its copies is timed as a clock gating setup check at the
  # GATE pin, with the constraints' derate.
  lappend lines ""
  dict for {region slacks} $enable_slack {
    set timed [lmap slack $slacks {expr {[string is double -strict $slack] && abs($slack) < 1e6 ? $slack : [continue]}}]
    if {[llength $timed] < [llength $slacks]} {
      lappend failures "[expr {[llength $slacks] - [llength $timed]}] enables of the $region gates are not timed"
    }
    if {![llength $timed]} {
      continue
    }
    set worst [tcl::mathfunc::min {*}$timed]
    lappend lines [format "enable %-8s %3d gates, worst setup slack %7.3f ns" $region [llength $slacks] $worst]
    if {$worst < 0} {
      lappend failures [format "enable of the %s gates misses setup by %.3f ns" $region [expr {-$worst}]]
    }
  }
} else {
  lappend lines "$corner, $parasitics, [file tail $database], shift mode"
}

# clock network
# The walk starts at each clock port and follows the netlist, since repair and ECO cells on clock
# nets carry names of their own. A register or macro ends it, and so does a cell without an output.
# Every other cell is a stage, whose input on the clock and whose outputs are network pins.
set register_clocks {}
proc register_clock_pins {master} {
  if {![dict exists $::register_clocks $master]} {
    set names {}
    foreach pin [get_lib_pins -quiet */$master/*] {
      if {[get_property $pin is_register_clock]} {
        lappend names [get_name $pin]
      }
    }
    dict set ::register_clocks $master $names
  }
  return [dict get $::register_clocks $master]
}

proc stage_class {inst} {
  set name [$inst getName]
  foreach {pattern class} {
    {_pad_\d+} padding
    {^clk_\w+_(port|trunk_\d+_\d+)$} trunk
    {^clk_\w+_rail_\d+_\d+$} rail
    {^clk_\w+_tap_\d+_\d+$} tap
    {^u_clocks\.u_gate_\w+\.u_cell$|^clk_\w+_\d+_(gate|head)$} head
    {_root$} root
    {_feed_\d+$} feed
    {_tree_[\d_]+$} tree
    {_leaf_\d+(_sibling_\d+)?$} leaf
  } {
    if {[regexp $pattern $name]} {
      return $class
    }
  }
  return [expr {[is_gate $inst] ? "local gate" : "other"}]
}

proc network_pins {port} {
  set pins {}
  set visited {}
  set nets [list [[$::block findBTerm $port] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $visited $net]} {
      continue
    }
    dict set visited $net 1
    foreach iterm [loads $net] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[regexp {__diode_\d+$} [$master getName]]} {
        continue
      }
      if {[$master isBlock]} {
        lappend pins [list $iterm sram]
        continue
      }
      set clocks [register_clock_pins [$master getName]]
      if {[llength $clocks] || ![llength [outputs $inst]]} {
        lappend pins [list $iterm [expr {[[$iterm getMTerm] getName] in $clocks ? "register" : "other"}]]
        continue
      }
      set class [stage_class $inst]
      lappend pins [list $iterm $class]
      if {![dict exists $visited $inst]} {
        dict set visited $inst 1
        foreach output [outputs $inst] {
          lappend pins [list $output $class]
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $pins
}

set clock_ports {clk_core clk_rxa clk_rxb clk_tx clk_cfg}
set network {}
set slew_failures {}
foreach port $clock_ports {
  set pins [network_pins $port]
  if {![llength $pins]} {
    lappend slew_failures "no clock network found below the port $port"
  }
  dict set network $port $pins
}

# The walk must reach every register clock pin at which the timer sees a clock.
set reached {}
dict for {port pins} $network {
  foreach item $pins {
    if {[lindex $item 1] in {register sram}} {
      dict set reached [sta::find_pin [pin_name [lindex $item 0]]] 1
    }
  }
}
set missed [lmap pin [all_registers -clock_pins] {
  expr {[dict exists $reached $pin] || ![llength [get_property $pin clocks]] ? [continue] : [get_full_name $pin]}}]
if {[llength $missed]} {
  lappend slew_failures "[llength $missed] register clock pins not reached from the clock ports, such as [lindex $missed 0]"
}

# clock path slew limit
# OpenSTA keeps the constraints' clock path limit, but its own slew check does not apply it to the
# pins of a propagated clock (it finds no violation on release 1.1's final layout, with pins at
# 376 ps at tt), so the limit is read back from the timer's constraints and every pin is judged here.
file mkdir $out/reports
set written $out/reports/clocks_[file rootname [file tail $database]]_${corner}_$mode.sdc
write_sdc -no_timestamp $written
set stream [open $written]
set clock_limits {}
foreach line [split [read $stream] "\n"] {
  if {[regexp {^set_max_transition (.*-clock_path.*) ([\d.]+) \[get_clocks \{?([^\]\}]*)\}?\]$} $line -> options value \
      clocks]} {
    set edges [expr {"-rise" in $options ? "rise" : "-fall" in $options ? "fall" : "rise fall"}]
    foreach clock $clocks {
      foreach edge $edges {
        set limit [expr {$value * 1e3}]
        if {![dict exists $clock_limits $clock $edge] || $limit < [dict get $clock_limits $clock $edge]} {
          dict set clock_limits $clock $edge $limit
        }
      }
    }
  }
}
close $stream
file delete $written
set unlimited [lmap clock $clock_ports {
  expr {[dict exists $clock_limits $clock rise] && [dict exists $clock_limits $clock fall] ? [continue] : $clock}}]
if {[llength $unlimited]} {
  lappend slew_failures "no clock path slew limit in constraints/$mode.sdc for [join $unlimited {, }]"
}

# parallel drivers
# The timer gives each of several cells that drive one net the whole load of that net, which
# overstates the edge at the trunk's parallel inverters. Such nets are simulated with ngspice,
# together with the stage that feeds them, and their pins are judged by the simulated slew times
# the largest ratio of the timer to the simulation found on single-driver clock nets at the corner.
proc drivers {net} {
  set result {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend result $iterm
    }
  }
  return $result
}

proc clock_input {inst} {
  foreach pin [$inst getITerms] {
    if {[$pin isInputSignal] && [[$pin getMTerm] getName] in {A CLK}} {
      return $pin
    }
  }
  return NULL
}

proc timer_slews {iterm} {
  set pin [sta::find_pin [pin_name $iterm]]
  return [format "%.2f %.2f" [expr {[get_property $pin slew_max_rise] * 1e3}] \
    [expr {[get_property $pin slew_max_fall] * 1e3}]]
}

proc node {iterm} {
  return "[[$iterm getInst] getName]:[[$iterm getMTerm] getName]"
}

# A load that is a buffer or an inverter is simulated as its cell, with its own net lumped at its
# output. Any other load is its Liberty pin capacitance.
proc circuit_lines {nets measured} {
  set lines [lmap net $nets {format "net %s" [$net getName]}]
  set simulated [dict create]
  foreach net $nets {
    foreach source [drivers $net] {
      dict set simulated [$source getInst] $net
    }
  }
  foreach {inst net} $simulated {
    set input [clock_input $inst]
    if {$input eq "NULL"} {
      error "[$inst getName] drives [$net getName] with no clock input"
    }
    if {[lsearch -exact $nets [$input getNet]] < 0} {
      lappend lines "drive [node $input] [timer_slews $input]"
    }
    set output [lindex [lmap iterm [outputs $inst] {expr {[$iterm getNet] eq $net ? $iterm : [continue]}}] 0]
    lappend lines "cell [$inst getName] [[$inst getMaster] getName] [[$input getMTerm] getName]\
      [[$input getNet] getName] [[$output getMTerm] getName] [$net getName] 0"
  }
  foreach net $nets {
    foreach iterm [loads $net] {
      set inst [$iterm getInst]
      if {[dict exists $simulated $inst]} {
        continue
      }
      set output [lindex [outputs $inst] 0]
      if {[is_tree_cell $inst] && $output ne ""} {
        set lumped [expr {[[sta::find_net [[$output getNet] getName]] capacitance [sta::cmd_scene] max] * 1e12}]
        lappend lines "cell [$inst getName] [[$inst getMaster] getName] [[$iterm getMTerm] getName]\
          [$net getName] [[$output getMTerm] getName] - [format %.6f $lumped]"
      } else {
        set pins [get_lib_pins -quiet */[[$inst getMaster] getName]/[[$iterm getMTerm] getName]]
        if {![llength $pins]} {
          error "no Liberty pin for [pin_name $iterm]"
        }
        lappend lines "load [node $iterm] [$net getName] [format %.6f [get_property [lindex $pins 0] capacitance]]"
      }
    }
  }
  foreach iterm $measured {
    lappend lines "measure [node $iterm] [[$iterm getNet] getName] [timer_slews $iterm]"
  }
  return $lines
}

set network_nets {}
dict for {port pins} $network {
  foreach item $pins {
    dict set network_nets [[lindex $item 0] getNet] $port
  }
}
set multi_nets [lmap net [dict keys $network_nets] {expr {[llength [drivers $net]] > 1 ? $net : [continue]}}]

# Nets with parallel drivers that feed each other, or share the net that feeds them, form one
# circuit together with that net.
proc nets_below {net} {
  set result {}
  foreach iterm [loads $net] {
    foreach output [outputs [$iterm getInst]] {
      if {[lsearch -exact $::multi_nets [$output getNet]] >= 0} {
        lappend result [$output getNet]
      }
    }
  }
  return $result
}

set circuits {}
set placed {}
foreach start $multi_nets {
  if {[dict exists $placed $start]} {
    continue
  }
  set members {}
  set feeds {}
  set queue [list $start]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $placed $net]} {
      continue
    }
    dict set placed $net 1
    lappend members $net
    foreach source [drivers $net] {
      set input [clock_input [$source getInst]]
      set above [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
      if {$above ne "NULL" && [lsearch -exact $multi_nets $above] >= 0} {
        lappend queue $above
      } elseif {$above ne "NULL" && [lsearch -exact $feeds $above] < 0} {
        lappend feeds $above
        lappend queue {*}[nets_below $above]
      }
    }
    lappend queue {*}[nets_below $net]
  }
  lappend circuits [list $members $feeds]
}

# single-driver nets for the correlation, by the class of their driver
# A class of up to ten nets is taken whole. A larger one gives its four nets with the highest
# slew at a load and four more spread evenly over the rest.
set candidates {}
dict for {net port} $network_nets {
  if {[dict exists $placed $net] || [llength [drivers $net]] != 1 || ![llength [loads $net]]} {
    continue
  }
  set inst [[lindex [drivers $net] 0] getInst]
  if {[[$inst getMaster] isBlock] || [clock_input $inst] eq "NULL"} {
    continue
  }
  set others [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni
    {A CLK GATE SCE} ? $iterm : [continue]}}]
  if {[llength $others]} {
    continue
  }
  set class [expr {[regexp {_port$} [$inst getName]] ? "port" : [stage_class $inst]}]
  set worst [tcl::mathfunc::max {*}[lmap iterm [loads $net] {tcl::mathfunc::max {*}[timer_slews $iterm]}]]
  dict lappend candidates $class [list $net $worst]
}
set correlation_nets {}
dict for {class items} $candidates {
  set items [lsort -real -decreasing -index 1 $items]
  if {[llength $items] > 10} {
    set rest [lrange $items 4 end]
    set step [expr {([llength $rest] - 1) / 3.0}]
    set items [concat [lrange $items 0 3] [lmap index {0 1 2 3} {lindex $rest [expr {round($index * $step)}]}]]
  }
  foreach item $items {
    lappend correlation_nets $class [lindex $item 0]
  }
}

set simulated_pins {}
set simulation_lines {}
set factor ""
if {$limits ne "targets" && [llength $multi_nets]} {
  set simulation_name clock_spice_[file rootname [file tail $database]]_$corner
  set request $out/reports/${simulation_name}_$mode.request
  set request_lines [list "corner $corner" "liberty $cell_lib_dir/sky130_fd_sc_hd__$corner.lib" "spef $spef" \
    "database $database"]
  foreach circuit $circuits {
    lassign $circuit members feeds
    set measured {}
    foreach net [concat $feeds $members] {
      lappend measured {*}[drivers $net] {*}[lmap iterm [loads $net] {
        expr {[regexp {__diode_\d+$} [[[$iterm getInst] getMaster] getName]] ? [continue] : $iterm}}]
    }
    lappend request_lines "circuit [[lindex $members 0] getName] multi" {*}[circuit_lines [concat $feeds $members] $measured]
  }
  foreach {class net} $correlation_nets {
    set measured [lmap iterm [loads $net] {
      expr {[regexp {__diode_\d+$} [[[$iterm getInst] getMaster] getName]] ? [continue] : $iterm}}]
    lappend request_lines "circuit [$net getName] [string map {{ } _} $class]" {*}[circuit_lines [list $net] $measured]
  }
  set stream [open $request w]
  puts $stream [join $request_lines "\n"]
  close $stream

  set results $out/reports/$simulation_name.txt
  set started [clock seconds]
  if {[catch {exec python3 scripts/clock_spice.py $request $results --work $out/reports/$simulation_name \
      --jobs 4 2>@1} output]} {
    lappend slew_failures [lindex [split [string trim [regsub {child process exited abnormally$} $output {}]] "\n"] end]
  } else {
    if {[string match "*earlier session*" $output]} {
      lappend simulation_lines "clock net simulation taken from an earlier session on the same database and parasitics"
    }
    set stream [open $results]
    foreach line [split [read $stream] "\n"] {
      switch -- [lindex $line 0] {
        factor {
          set factor [lindex $line 1]
        }
        text {
          lappend simulation_lines [string range $line 5 end]
        }
        pin {
          lassign $line - circuit class name net rise fall
          if {$class eq "multi"} {
            dict set simulated_pins $name [list $rise $fall]
          }
        }
      }
    }
    close $stream
    lappend simulation_lines "simulation time [expr {[clock seconds] - $started}] s"
  }
}

# Every pin on a net with parallel drivers, its drivers' outputs included, is judged by the
# calibrated simulation, and the check fails where one has no simulated slew. The nets that feed
# them are listed too but stay with the timer.
set judged_pins {}
set multi_rows {}
if {$limits ne "targets"} {
  set feed_nets [concat {*}[lmap circuit $circuits {lindex $circuit 1}]]
  foreach net [concat $multi_nets $feed_nets] {
    set feed [expr {[lsearch -exact $multi_nets $net] < 0}]
    set net_timer_worst 0.0
    set net_simulated_worst 0.0
    set unmeasured 0
    set net_pins [concat [drivers $net] [lmap iterm [loads $net] {
      expr {[regexp {__diode_\d+$} [[[$iterm getInst] getMaster] getName]] ? [continue] : $iterm}}]]
    foreach iterm $net_pins {
      set name [pin_name $iterm]
      set net_timer_worst [tcl::mathfunc::max $net_timer_worst {*}[timer_slews $iterm]]
      if {$factor eq "" || ![dict exists $simulated_pins $name]} {
        incr unmeasured
        continue
      }
      lassign [dict get $simulated_pins $name] rise fall
      set net_simulated_worst [tcl::mathfunc::max $net_simulated_worst $rise $fall]
      if {!$feed} {
        dict set judged_pins $name [list [expr {$rise * $factor}] [expr {$fall * $factor}]]
      }
    }
    if {$unmeasured && $factor ne "" && !$feed} {
      lappend slew_failures "$unmeasured pins of [$net getName] have no simulated slew"
    }
    lappend multi_rows [list [$net getName] [llength [drivers $net]] [expr {[llength $net_pins] - [llength [drivers $net]]}] \
      $net_timer_worst [expr {$factor eq "" ? "-" : $net_simulated_worst}] \
      [expr {$factor eq "" ? "-" : $net_simulated_worst * $factor}] [expr {$feed ? "timer" : "simulation"}]]
  }
}

# clock pin slew
# Each pin is judged against its clock's limit at every corner, and against the specification's
# max_clock_slew_ps at tt. The pins by driving cell and stage are those over the tighter of the two.
set target_corner [expr {$corner eq $clock_slew_corner}]
set classes {trunk rail tap head padding root feed tree leaf "local gate" register sram other}
set class_pins {}
set class_rise {}
set class_fall {}
set class_over {}
set class_target {}
set worst_slew 0.0
set worst_pin ""
set worst_text ""
set worst_over 0.0
set worst_over_pin ""
set over_limit 0
set over_target 0
set over_drivers {}
set over_stages {}
set counts {}
set pin_count 0
set timer_worst 0.0
set timer_worst_pin ""
set timer_over_limit 0
set timer_over_target 0
set simulated_worst 0.0
set simulated_worst_pin ""
set simulated_over_limit 0
set simulated_over_target 0
dict for {port pins} $network {
  dict set counts $port [llength $pins]
  incr pin_count [llength $pins]
  foreach item $pins {
    lassign $item iterm class
    set name [pin_name $iterm]
    set pin [sta::find_pin $name]
    set rise [expr {[get_property $pin slew_max_rise] * 1e3}]
    set fall [expr {[get_property $pin slew_max_fall] * 1e3}]
    set slew [expr {max($rise, $fall)}]

    # the timer's figures, kept beside the simulated ones
    if {$slew > $timer_worst} {
      set timer_worst $slew
      set timer_worst_pin $name
    }
    if {[dict exists $clock_limits $port rise] && $rise > [dict get $clock_limits $port rise]
        || [dict exists $clock_limits $port fall] && $fall > [dict get $clock_limits $port fall]} {
      incr timer_over_limit
    }
    if {$slew > $max_clock_slew_ps} {
      incr timer_over_target
    }
    if {[dict exists $judged_pins $name]} {
      lassign [dict get $judged_pins $name] rise fall
      set slew [expr {max($rise, $fall)}]
      if {$slew > $simulated_worst} {
        set simulated_worst $slew
        set simulated_worst_pin $name
      }
      if {[dict exists $clock_limits $port rise] && $rise > [dict get $clock_limits $port rise]
          || [dict exists $clock_limits $port fall] && $fall > [dict get $clock_limits $port fall]} {
        incr simulated_over_limit
      }
      if {$slew > $max_clock_slew_ps} {
        incr simulated_over_target
      }
    }

    dict incr class_pins $class
    foreach {table value} [list class_rise $rise class_fall $fall] {
      if {![dict exists [set $table] $class] || $value > [dict get [set $table] $class]} {
        dict set $table $class $value
      }
    }
    set over [expr {[dict exists $clock_limits $port rise] && $rise > [dict get $clock_limits $port rise]
      || [dict exists $clock_limits $port fall] && $fall > [dict get $clock_limits $port fall]}]
    set target [expr {$slew > $max_clock_slew_ps}]
    if {$over} {
      incr over_limit
      dict incr class_over $class
      if {$slew > $worst_over} {
        set worst_over $slew
        set worst_over_pin $name
      }
    }
    if {$target} {
      incr over_target
      dict incr class_target $class
    }
    if {$over || ($target && $target_corner)} {
      set source [driver [$iterm getNet]]
      dict incr over_drivers [expr {$source eq "NULL" ? "port" :
        [regsub {^sky130_fd_sc_hd__} [[[$source getInst] getMaster] getName] {}]}]
      dict incr over_stages [expr {$source eq "NULL" ? "port" : [stage_class [$source getInst]]}]
    }
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin $name
      set worst_text [format "%.1f ps %s at %s (%s, %s)" $slew [expr {$rise >= $fall ? "rising" : "falling"}] $name \
        $class $port]
    }
  }
}

set limit_text [lsort -unique [concat {*}[lmap {clock edges} $clock_limits {lmap value [dict values $edges] {format %.0f $value}}]]]
lappend lines "" "clock network in $mode mode: $pin_count pins from the clock ports through the netlist ([join [lmap \
  {port count} $counts {format "%s %d" $port $count}] {, }])"
lappend lines "clock path slew limit read from the timer: [expr {[llength $limit_text] ? "[join $limit_text {, }] ps" : "none"}]"
if {[llength $simulation_lines]} {
  lappend lines "" {*}$simulation_lines
}
if {[llength $multi_rows]} {
  lappend lines "" "pins judged by simulation: [dict size $judged_pins] on [llength $multi_nets] nets with more than one\
    driver, calibration factor [expr {$factor eq "" ? "none" : [format %.3f $factor]}]"
  lappend lines "" [format "%-24s %7s %5s %9s %9s %10s  %s" net drivers loads timer simulated calibrated "judged by"]
  foreach row $multi_rows {
    lassign $row net count load_count timer simulated calibrated judge
    lappend lines [format "%-24s %7d %5d %9.1f %9s %10s  %s" $net $count $load_count $timer \
      [expr {$simulated eq "-" ? "-" : [format %.1f $simulated]}] \
      [expr {$calibrated eq "-" ? "-" : [format %.1f $calibrated]}] $judge]
  }
  lappend lines "" [format "clock pin slew by the timer alone: worst %.1f ps at %s, %d pins over the clock path limit,\
    %d over %d ps" $timer_worst $timer_worst_pin $timer_over_limit $timer_over_target $max_clock_slew_ps]
  if {[dict size $judged_pins]} {
    lappend lines [format "clock pin slew by simulation: worst %.1f ps at %s, %d of %d pins over the clock path limit,\
      %d over %d ps" $simulated_worst $simulated_worst_pin $simulated_over_limit [dict size $judged_pins] \
      $simulated_over_target $max_clock_slew_ps]
  }
}
lappend lines "" [format "%-11s %6s %8s %8s %10s %9s" class pins rise fall "over limit" "over $max_clock_slew_ps"]
foreach class $classes {
  if {![dict exists $class_pins $class]} {
    continue
  }
  lappend lines [format "%-11s %6d %8.1f %8.1f %10d %9d" $class [dict get $class_pins $class] \
    [dict get $class_rise $class] [dict get $class_fall $class] \
    [expr {[dict exists $class_over $class] ? [dict get $class_over $class] : 0}] \
    [expr {[dict exists $class_target $class] ? [dict get $class_target $class] : 0}]]
}
lappend lines [format "%-11s %6d %8s %8s %10d %9d" all $pin_count - - $over_limit $over_target]
lappend lines "" "worst clock pin: $worst_text"
lappend lines [format "clock pin slew: worst %.1f ps at %s, %d of %d pins over %d ps" $worst_slew $worst_pin \
  $over_target $pin_count $max_clock_slew_ps]
lappend lines [format "clock pin slew: %d of %d pins over the clock path limit of the constraints" $over_limit $pin_count]
if {[dict size $over_drivers]} {
  lappend lines "pins over the limit by driving cell: [lsort -stride 2 -index 1 -integer -decreasing $over_drivers]"
  lappend lines "pins over the limit by driving stage: [lsort -stride 2 -index 1 -integer -decreasing $over_stages]"
}
if {$over_limit} {
  lappend slew_failures [format "clock pin slew %.1f ps at %s, %d pins over the clock path limit of constraints/%s.sdc" \
    $worst_over $worst_over_pin $over_limit $mode]
}
if {$target_corner && $over_target} {
  lappend slew_failures [format "clock pin slew %.1f ps at %s, %d pins over %d ps" $worst_slew $worst_pin $over_target \
    $max_clock_slew_ps]
}
if {$simulated_over_limit || ($target_corner && $simulated_over_target)} {
  lappend slew_failures [format "clock pin slew %.1f ps by simulation at %s, %d pins of nets with parallel drivers over\
    the clock path limit, %d over %d ps" $simulated_worst $simulated_worst_pin $simulated_over_limit \
    $simulated_over_target $max_clock_slew_ps]
}

set judged [concat [expr {$limits eq "slew" ? {} : $failures}] [expr {$limits eq "targets" ? {} : $slew_failures}]]
set failures [concat $failures $slew_failures]

file mkdir $out/reports
set report [open $out/reports/clocks_[file rootname [file tail $database]]_$corner[expr {$mode eq "func" ? "" : "_$mode"}].txt w]
puts $report [join $lines "\n"]
foreach note $notes {
  puts $report "note: $note"
}
foreach failure $failures {
  puts $report "FAIL $failure"
}
close $report
puts [join $lines "\n"]
foreach note $notes {
  puts "note: $note"
}
foreach failure [lrange $failures 0 19] {
  puts "FAIL $failure"
}
if {[llength $judged]} {
  puts "clock report, $corner, $mode mode, limits $limits: [llength $judged] failures"
  exit 1
}
puts "clock report, $corner, $mode mode, limits $limits: pass"
