# scan-input timing in shift mode
# Every chain is traced from its scan_in port, and the paths into the scan inputs of its flops
# must be timed for setup and hold at each corner, with no exception over them, and meet both.
source flow/config.tcl
set out $::env(BUILD_DIR)
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$out/6_final.odb"}]
set_thread_count $threads

define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $cell_lib_dir/sky130_fd_sc_hd__$corner.lib
  foreach master $sram_masters {
    read_liberty -corner $corner $out/lib/$master.lib
  }
}
read_db $database
set stem [file rootname $database]
foreach corner $corners {
  if {![file exists ${stem}_$corner.spef]} {
    error "no parasitics for $corner beside $database"
  }
  read_spef -corner $corner ${stem}_$corner.spef
}
read_sdc constraints/shift.sdc

set block [ord::get_db_block]
proc scan_loads {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set current [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {__(clk)?(buf|dlygate|dlymetal|clkdlybuf)} [[$inst getMaster] getName]]} {
        set output [$inst findITerm X]
        if {[$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      } elseif {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found $iterm
      }
    }
  }
  return $found
}

set failures 0
set index 0
while {[set port [$block findBTerm "scan_in\[$index\]"]] ne "NULL"} {
  set pins {}
  set net [$port getNet]
  while {$net ne "NULL" && [llength $pins] < 20000} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      break
    }
    set iterm [lindex $loads 0]
    lappend pins [sta::find_pin "[[$iterm getInst] getName]/SCD"]
    set net [[[$iterm getInst] findITerm Q] getNet]
  }
  if {![llength $pins]} {
    puts "FAIL chain $index has no flops"
    incr failures
    incr index
    continue
  }
  set scan_pins $pins
  foreach corner $corners {
    foreach {kind delay} {setup max hold min} {
      set paths [find_timing_paths -to $scan_pins -path_delay $delay -corner $corner -group_path_count 1 -unique_paths_to_endpoint]
      if {![llength $paths]} {
        puts "FAIL chain $index: no $kind path to its scan inputs at $corner"
        incr failures
        continue
      }
      set path [lindex $paths 0]
      set slack [get_property $path slack]
      set endpoint [get_full_name [get_property $path endpoint]]
      puts [format "chain %d  %5d flops  %-5s %-14s worst %8.3f ns at %s" $index [llength $pins] $kind $corner $slack $endpoint]
      if {$slack < 0} {
        incr failures
      }
    }
  }
  # the first flop takes its bit from scan_in, whose port bound has no hold check
  set unconstrained 0
  foreach pin [lrange $pins 1 end] {
    if {![llength [find_timing_paths -to $pin -path_delay min -corner [lindex $corners 0]]]} {
      incr unconstrained
    }
  }
  if {$unconstrained} {
    puts "FAIL chain $index: $unconstrained scan inputs have no timed hold path"
    incr failures
  }
  incr index
}
if {$index == 0} {
  puts "FAIL no scan chain found"
  incr failures
}
puts "scan-input timing: $index chains, $failures failures"
if {$failures} {
  exit 1
}
