source flow/config.tcl
set out $::env(BUILD_DIR)
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$out/6_final.odb"}]
set corner [expr {[info exists ::env(CLOCK_CORNER)] ? $::env(CLOCK_CORNER) : $slow_corner}]

# one corner a session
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
read_sdc constraints/func.sdc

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
  estimate_parasitics -placement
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
proc clock_sinks {net {skip {}}} {
  set sinks {}
  set queue [list $net NULL]
  while {[llength $queue]} {
    set queue [lassign $queue net local_gate]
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

# every pin of the clock network: tree cell and gate pins, and the sinks
proc clock_pins {} {
  set pins {}
  set nets {}
  foreach port {clk_core clk_rxa clk_rxb clk_tx clk_cfg} {
    lappend nets [[$::block findBTerm $port] getNet]
  }
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [loads $net] {
      set inst [$iterm getInst]
      if {[regexp {__diode_\d+$} [[$inst getMaster] getName]]} {
        continue
      }
      lappend pins $iterm
      if {[is_tree_cell $inst] || [is_gate $inst]} {
        foreach output [outputs $inst] {
          lappend pins $output
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $pins
}

# late arrival of the rising clock edge at a pin, in ns
proc latency {pin_name} {
  set vertex [lindex [[sta::find_pin $pin_name] vertices] 0]
  set paths [$vertex path_iterator rise max]
  set worst ""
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

# regions of clk_core
set gates {}
foreach region {ingress seq buffer queue egress} {
  set gate [$block findInst u_clocks.u_gate_$region.u_cell]
  if {$gate eq "NULL"} {
    error "no clock gate for region $region"
  }
  dict set gates $region $gate
}

# The trunk is every cell between the clock port and the regional gates. The ungated branch leaves
# it at the first cell that is not on it.
set trunk_cells {}
dict for {region gate} $gates {
  set net [[$gate findITerm CLK] getNet]
  while {[set source [driver $net]] ne "NULL"} {
    lappend trunk_cells [$source getInst]
    set net [[lindex [lsearch -all -inline -not [lmap iterm [[$source getInst] getITerms] {
      expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? $iterm : ""}
    }] {}] 0] getNet]
  }
}
set trunk_cells [lsort -unique $trunk_cells]

set branches {}
dict for {region gate} $gates {
  dict set branches $region [clock_sinks [[$gate findITerm GCLK] getNet]]
}
dict set branches ungated [clock_sinks [[$block findBTerm clk_core] getNet] [dict values $gates]]

proc branch_point {iterm} {
  set pin $iterm
  while {1} {
    set source [driver [$pin getNet]]
    if {$source eq "NULL" || [$source getInst] in $::trunk_cells} {
      return [pin_name $pin]
    }
    set inputs [lsearch -all -inline -not [lmap input [[$source getInst] getITerms] {
      expr {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getMTerm] getName] in {A CLK} ? $input : ""}
    }] {}]
    set pin [lindex $inputs 0]
  }
}

# stage budget at ss, in ns
set budget $clock_stage_budget
set budget_text [format "%-10s %6s %9s %7s %7s %7s %7s" budget "" [dict get $budget trunk] [dict get $budget gate] \
  [dict get $budget tree] [dict get $budget local] [dict get $budget leaf]]

sta::worst_slack_cmd max
set failures {}
set notes {}
set lines {}
lappend lines "$corner, $parasitics, [file tail $database]" ""
lappend lines [format "%-10s %6s %9s %7s %7s %7s %7s %15s %15s %7s" branch sinks trunk gate tree local leaf \
  leaf_range insertion skew]
set core_latencies {}
dict for {branch sinks} $branches {
  set latencies {}
  set local_in {}
  set local_out {}
  foreach item $sinks {
    lassign $item iterm local_gate
    lappend latencies [latency [pin_name $iterm]]
    if {$local_gate ne "NULL" && ![dict exists $local_in $local_gate]} {
      dict set local_in $local_gate [latency [$local_gate getName]/CLK]
      dict set local_out $local_gate [latency [$local_gate getName]/GCLK]
    }
  }
  lappend core_latencies {*}$latencies
  lassign [spread $latencies] low high skew

  if {[dict exists $gates $branch]} {
    set gate [dict get $gates $branch]
    set trunk [latency [$gate getName]/CLK]
    set gate_out [latency [$gate getName]/GCLK]
    set gate_stage [expr {$gate_out - $trunk}]
  } else {
    set points [lsort -unique [lmap item $sinks {branch_point [lindex $item 0]}]]
    set trunk [tcl::mathfunc::max {*}[lmap point $points {latency $point}]]
    set gate_out $trunk
    set gate_stage ""
  }

  # stages along the latest paths
  set direct {}
  set leaf {}
  foreach item $sinks latency $latencies {
    set local_gate [lindex $item 1]
    if {$local_gate eq "NULL"} {
      lappend direct [expr {$latency - $gate_out}]
    } else {
      lappend leaf [expr {$latency - [dict get $local_out $local_gate]}]
    }
  }
  if {[dict size $local_in]} {
    set tree [expr {[tcl::mathfunc::max {*}[dict values $local_in]] - $gate_out}]
    set local [tcl::mathfunc::max {*}[lmap {key value} $local_out {expr {$value - [dict get $local_in $key]}}]]
    set leaf [tcl::mathfunc::max {*}$leaf]
  } else {
    set tree ""
    set local ""
    set leaf ""
  }
  if {[llength $direct]} {
    set direct_latest [tcl::mathfunc::max {*}$direct]
    set tree [expr {$tree eq "" ? $direct_latest : max($tree, $direct_latest)}]
  }

  set figures {}
  foreach stage {trunk gate tree local leaf} value [list $trunk $gate_stage $tree $local $leaf] {
    lappend figures [expr {$value eq "" ? "-" : [format %.3f $value]}]
    if {$corner eq $slow_corner && $value ne "" && $value > [dict get $budget $stage]} {
      lappend notes [format "%s %s stage %.3f ns over its budget of %.3f" $branch $stage $value [dict get $budget $stage]]
    }
  }
  lappend lines [format "%-10s %6d %9s %7s %7s %7s %7s %15s %15s %7.3f" $branch [llength $latencies] {*}$figures \
    [format "%.3f-%.3f" [expr {$low - $trunk}] [expr {$high - $trunk}]] [format "%.3f-%.3f" $low $high] $skew]

  if {$corner eq $slow_corner} {
    foreach item $sinks latency $latencies {
      if {$latency > $max_insertion_ns} {
        lappend failures [format "insertion %.3f ns at %s, over %.3f" $latency [pin_name [lindex $item 0]] \
          $max_insertion_ns]
      }
    }
  }
}
lassign [spread $core_latencies] low high skew
lappend lines [format "%-10s %6d %9s %7s %7s %7s %7s %15s %15s %7.3f" clk_core [llength $core_latencies] - - - - - - \
  [format "%.3f-%.3f" $low $high] $skew]
if {$corner eq $slow_corner} {
  lappend lines $budget_text
}
if {$skew > $max_core_skew_ns} {
  lappend failures [format "clk_core skew %.3f ns across the regions, over %.3f" $skew $max_core_skew_ns]
}

# other clocks
lappend lines ""
foreach clock {clk_rxa clk_rxb clk_tx clk_cfg} {
  set sinks [clock_sinks [[$block findBTerm $clock] getNet]]
  set latencies [lmap item $sinks {latency [pin_name [lindex $item 0]]}]
  lassign [spread $latencies] low high skew
  lappend lines [format "%-10s %6d %15s %7.3f" $clock [llength $sinks] [format "%.3f-%.3f" $low $high] $skew]
  if {$skew > $max_skew_ns} {
    lappend failures [format "%s skew %.3f ns, over %.3f" $clock $skew $max_skew_ns]
  }
}

# regional gate enables
# The enable of each regional gate is timed as a clock gating setup check at its GATE pin.
lappend lines ""
dict for {region gate} $gates {
  set slack [get_property [sta::find_pin [$gate getName]/GATE] slack_max]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    lappend failures "the enable of the $region gate is not timed"
    lappend lines [format "enable %-8s untimed" $region]
    continue
  }
  lappend lines [format "enable %-8s setup slack %7.3f ns" $region $slack]
  if {$slack < 0} {
    lappend failures [format "enable of the %s gate misses setup by %.3f ns" $region [expr {-$slack}]]
  }
}

# clock pin slew
set worst_slew 0.0
set worst_pin ""
set over 0
set over_drivers {}
set pins [clock_pins]
foreach iterm $pins {
  set slew [expr {[get_property [sta::find_pin [pin_name $iterm]] slew_max] * 1e3}]
  if {$slew > $max_clock_slew_ps} {
    incr over
    set source [driver [$iterm getNet]]
    set master [expr {$source eq "NULL" ? "port" : [regsub {^sky130_fd_sc_hd__} [[[$source getInst] getMaster] getName] {}]}]
    dict incr over_drivers $master
  }
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [pin_name $iterm]
  }
}
lappend lines "" [format "clock pin slew: worst %.1f ps at %s, %d of %d pins over %d ps" $worst_slew $worst_pin \
  $over [llength $pins] $max_clock_slew_ps]
if {$over} {
  lappend lines "pins over the limit by driving cell: [lsort -stride 2 -index 1 -integer -decreasing $over_drivers]"
}
if {$corner eq $clock_slew_corner && $over} {
  lappend failures [format "clock pin slew %.1f ps at %s, %d pins over %d ps" $worst_slew $worst_pin $over \
    $max_clock_slew_ps]
}

file mkdir $out/reports
set report [open $out/reports/clocks_[file rootname [file tail $database]]_$corner.txt w]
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
if {[llength $failures]} {
  puts "clock report, $corner: [llength $failures] failures"
  exit 1
}
puts "clock report, $corner: pass"
