source flow/load.tcl
read_db $out/6_final.odb
set ::clock_tree_built 1
read_constraints
set_case_analysis 0 [get_ports {scan_en test_mode}]
foreach corner $corners {
  read_spef -corner $corner $out/6_final_$corner.spef
}

# limits of the specification, which the environment can lower
set max_insertion_ns [expr {[info exists ::env(MAX_INSERTION_NS)] ? $::env(MAX_INSERTION_NS) : 3.5}]
set max_core_skew_ns [expr {[info exists ::env(MAX_CORE_SKEW_NS)] ? $::env(MAX_CORE_SKEW_NS) : 0.6}]
set max_skew_ns [expr {[info exists ::env(MAX_SKEW_NS)] ? $::env(MAX_SKEW_NS) : 0.5}]

set block [ord::get_db_block]

# Everything below a clock net that is not a buffer, an inverter or a clock gate is a sink.
proc clock_sinks {net {skip {}}} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [$iterm getInst] in $skip} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {__(clk)?(buf|inv|dlybuf4s\d+)_\d+$|__s?dlclkp_\d+$} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } elseif {![regexp {__diode_\d+$} [[$inst getMaster] getName]]} {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

# late arrival of the rising clock edge at a pin, in ns, at one corner
proc latency {iterm corner} {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  set worst ""
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp "^\\S+ $corner \\S+ (\\S+) \\^ \\(clock prop\\)" [$path tag] -> clock]} {
      set time [expr {([$path arrival] - [[sta::find_clock $clock] time rise]) * 1e9}]
      if {$worst eq "" || $time > $worst} {
        set worst $time
      }
    }
  }
  $paths finish
  if {$worst eq ""} {
    error "no clock arrives at [$iterm getName]"
  }
  return $worst
}

proc spread {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [list $low $high [expr {$high - $low}]]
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
set branches {}
dict for {region gate} $gates {
  dict set branches $region [clock_sinks [[$gate findITerm GCLK] getNet]]
}
dict set branches ungated [clock_sinks [[$block findBTerm clk_core] getNet] [dict values $gates]]

sta::worst_slack_cmd max
set failures {}
set report [open $out/reports/clock_report.txt w]
foreach corner $corners {
  puts $report "$corner"
  puts $report [format "  %-10s %6s %9s %9s %9s %9s %9s" branch sinks trunk leaf_min leaf_max latency skew]
  set core_latencies {}
  dict for {branch sinks} $branches {
    set latencies [lmap iterm $sinks {latency $iterm $corner}]
    lappend core_latencies {*}$latencies
    lassign [spread $latencies] low high skew
    if {[dict exists $gates $branch]} {
      set trunk [latency [[dict get $gates $branch] findITerm CLK] $corner]
      set trunk_text [format %.3f $trunk]
      set leaf_text [format "%9.3f %9.3f" [expr {$low - $trunk}] [expr {$high - $trunk}]]
    } else {
      set trunk_text -
      set leaf_text [format "%9s %9s" - -]
    }
    puts $report [format "  %-10s %6d %9s %s %9s %9.3f" $branch [llength $sinks] $trunk_text $leaf_text \
      [format "%.3f-%.3f" $low $high] $skew]
    foreach iterm $sinks latency $latencies {
      if {$latency > $max_insertion_ns} {
        lappend failures [format "%s: insertion %.3f ns at %s over %.3f" $corner $latency [$iterm getName] $max_insertion_ns]
      }
    }
  }
  lassign [spread $core_latencies] low high skew
  puts $report [format "  %-10s %6d %9s %9s %9s %9s %9.3f" clk_core [llength $core_latencies] - - - \
    [format "%.3f-%.3f" $low $high] $skew]
  if {$skew > $max_core_skew_ns} {
    lappend failures [format "%s: clk_core skew %.3f ns over %.3f" $corner $skew $max_core_skew_ns]
  }

  foreach clock {clk_rxa clk_rxb clk_tx clk_cfg} {
    set sinks [clock_sinks [[$block findBTerm $clock] getNet]]
    set latencies [lmap iterm $sinks {latency $iterm $corner}]
    lassign [spread $latencies] low high skew
    puts $report [format "  %-10s %6d %9s %9s %9s %9s %9.3f" $clock [llength $sinks] - - - \
      [format "%.3f-%.3f" $low $high] $skew]
    if {$skew > $max_skew_ns} {
      lappend failures [format "%s: %s skew %.3f ns over %.3f" $corner $clock $skew $max_skew_ns]
    }
  }
}
close $report
puts [read [open $out/reports/clock_report.txt]]

if {[llength $failures]} {
  foreach failure [lrange $failures 0 19] {
    puts "FAIL $failure"
  }
  puts "clock report: [llength $failures] failures"
  exit 1
}
puts "clock report: pass"
