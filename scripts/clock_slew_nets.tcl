# Groups the clock network pins over the slew limit by net, at one corner: for each net its
# name, driving cell, the driver's stage, the number of loads, the number of its pins over the
# limit (the driver's output included), the worst slew in ps and the spread of its loads
# (half-perimeter of their box, in um). A report only, run by hand and not by the flow:
#   BUILD_DIR=build/phoebe_ddq CLOCK_CORNER=tt_025C_1v80 CLOCK_LIMITS=slew \
#     openroad -no_init -no_splash -threads 2 -exit scripts/clock_slew_nets.tcl
# It sources scripts/clock_report.tcl for its setup and procedures, with exit held off until
# the end.
rename exit clock_slew_nets_exit
proc exit {args} {}
source scripts/clock_report.tcl
set bynet {}
foreach iterm $pins {
  set slew [expr {[get_property [sta::find_pin [pin_name $iterm]] slew_max] * 1e3}]
  if {$slew > $max_clock_slew_ps} {
    dict lappend bynet [[$iterm getNet] getName] $slew
  }
}
set rows {}
dict for {name slews} $bynet {
  set net [$block findNet $name]
  set source [driver $net]
  if {$source eq "NULL"} {
    set master port
    set stage port
  } else {
    set master [regsub {^sky130_fd_sc_hd__} [[[$source getInst] getMaster] getName] {}]
    set stage [role [$source getInst]]
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set xy [$iterm getAvgXY]
    lappend xs [lindex $xy end-1]
    lappend ys [lindex $xy end]
  }
  set spread [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double([$block getDbUnitsPerMicron])}]
  lappend rows [list $name $master $stage [llength $xs] [llength $slews] \
    [format %.1f [tcl::mathfunc::max {*}$slews]] [format %.0f $spread]]
}
puts "net | cell | stage | loads | pins over | worst ps | load spread um"
foreach row [lsort -index 5 -real -decreasing $rows] {
  puts [join $row " | "]
}
puts "[llength $rows] nets, [llength [concat {*}[dict values $bynet]]] pins over $max_clock_slew_ps ps at $corner"
clock_slew_nets_exit
