source flow/load.tcl
set database $::env(EXTRACT_DB)
read_db $database

# parasitics at each corner
# Extraction drops the router's patches from the wires in memory, so it runs in a session of its
# own that writes no database. The technology LEF has no via resistance, so the kit's figures are
# set first.
set rcx_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
dict for {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
# EXTRACT_CORNERS names fewer corners where only the open nets are wanted.
set extract_corners [expr {[info exists ::env(EXTRACT_CORNERS)] ? $::env(EXTRACT_CORNERS) : $corners}]
foreach corner $extract_corners {
  set rc [dict get {ss max tt nom ff min} [string range $corner 0 1]]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rcx_dir/rules.openrcx.sky130A.$rc.calibre
  write_spef [file rootname $database]_$corner.spef
}

# open nets, for the next stage to route again
set corner [lindex $extract_corners 0]
read_spef -corner $corner [file rootname $database]_$corner.spef
set names [open_nets]
set stream [open [file rootname $database]_open.txt w]
foreach name $names {
  puts $stream $name
}
close $stream
puts "extract: [llength $names] open nets[expr {[llength $names] ? ": [join $names {, }]" : ""}]"
