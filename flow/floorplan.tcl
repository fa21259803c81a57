source flow/load.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef $sram_dir/lef/$master.lef
}
read_verilog $out/1_synth.v
link_design $design

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# scan flops
# Each flop becomes its scan twin with the same name and nets. scan_en reaches every SCE pin now,
# so placement buffers it, and SCD stays open until the chains are stitched.
set scan_enable [$block findNet scan_en]
set scan_flops 0
foreach inst [$block getInsts] {
  set flop [[$inst getMaster] getName]
  if {![regexp {^sky130_fd_sc_hd__(df[a-z]+_[0-9]+)$} $flop -> kind]} {
    continue
  }
  set twin [$db findMaster sky130_fd_sc_hd__s$kind]
  if {$twin eq "NULL"} {
    error "$flop has no scan twin"
  }
  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SCE] connect $scan_enable
  incr scan_flops
}
puts "scan flops: $scan_flops"

# outline
# The outline is fixed at RTL freeze, so later RTL changes move the utilization and not the die.
# The core height puts the top edge of each macro row 0.8 um above a multiple of 6.9 um, which
# is the north core edge for the north row and one macro height above the south core edge for
# the south row.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_left [expr {ceil($die_margin / $site_width) * $site_width}]
set core_bottom $core_south
set core_width $core_east_west
set core_height [expr {$core_rows * $row_height}]
set core_right [expr {$core_left + $core_width}]
set core_top [expr {$core_bottom + $core_height}]
set die_right [expr {$core_right + $core_left}]
set die_top [expr {$core_top + $core_bottom}]
set sram_height [expr {[[$db findMaster [lindex $sram_masters 0]] getHeight] / double($dbu)}]
foreach edge [list $core_top [expr {$core_bottom + $sram_height}]] {
  set residue [expr {fmod($edge - $macro_edge_offset, $macro_edge_pitch)}]
  if {min($residue, $macro_edge_pitch - $residue) > 0.1} {
    error "a macro row edge at $edge um is off the 6.9 um routing grid"
  }
}
if {$die_right * $die_top > $die_area_limit} {
  error "die of [expr {$die_right * $die_top}] um2 is over $die_area_limit"
}
puts [format "outline: core %.2f x %.2f um, die %.2f x %.2f um, cells %.0f um2, macros %.0f um2, utilization %.1f%%" \
  $core_width $core_height $die_right $die_top $cell_area $macro_area \
  [expr {100.0 * ($cell_area + $macro_area) / $core_width / $core_height}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_right $die_top] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
make_tracks

# macros
proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] macros match $pattern"
  }
  return [lindex $found 0]
}

proc macro_width {inst} {
  return [expr {[[$inst getMaster] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc macro_height {inst} {
  return [expr {[[$inst getMaster] getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

set south_row {}
foreach bank {0 1 2 3} {
  lappend south_row [find_macro "*u_bank$bank.u_macro"]
}
set north_row {}
foreach table {0 1 2} {
  lappend north_row [find_macro "*u_seq$table.u_macro"]
}
set link [find_macro "*u_link.u_macro"]

# The banks share the channel's length with ingress to the west and egress to the east.
set south_width [expr {$macro_spacing * ([llength $south_row] - 1)}]
foreach inst $south_row {
  set south_width [expr {$south_width + [macro_width $inst]}]
}
set row_start [expr {$core_left + $west_share * ($core_width - $south_width)}]
set row_start [expr {ceil($row_start / 0.92) * 0.92}]

# place_macro moves a macro by up to one met3 pitch to put its pins on tracks, so a macro pushed
# past the core edge is placed again one pitch inside it.
proc place_flush {inst x y orientation} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set core [[ord::get_db_block] getCoreArea]
  for {set try 0} {$try < 3} {incr try} {
    $inst setPlacementStatus NONE
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    set box [$inst getBBox]
    if {[$box yMax] > [$core yMax]} {
      set y [expr {$y - 0.68}]
    } elseif {[$box yMin] < [$core yMin]} {
      set y [expr {$y + 0.68}]
    } else {
      return
    }
  }
  error "[$inst getName] does not fit flush with the core edge"
}

set x $row_start
foreach inst $south_row {
  place_flush $inst $x $core_bottom MX
  set x [expr {ceil(($x + [macro_width $inst] + $macro_spacing) / 0.92) * 0.92}]
}

# The sequence table reads its alternative index on port 1, whose pins face north, so seq0 to
# seq2 stand a few rows below the north core edge to leave room for the port 1 pin drivers and
# read-data registers. The offset is a multiple of 6.9 um to keep their top edge on the grid.
set x $row_start
foreach inst $north_row {
  place_flush $inst $x [expr {$core_top - $port1_room - [macro_height $inst]}] R0
  set x [expr {ceil(($x + [macro_width $inst] + $macro_spacing) / 0.92) * 0.92}]
}
set gap_left [expr {$x - $macro_spacing}]
set x [expr {ceil(($gap_left + $register_gap) / 0.92) * 0.92}]
place_flush $link $x [expr {$core_top - [macro_height $link]}] R0
set gap_right $x

foreach inst [concat $south_row $north_row [list $link]] {
  set box [$inst getBBox]
  if {[$box xMax] > $core_right * $dbu} {
    error "[$inst getName] ends east of the core"
  }
  $inst setPlacementStatus LOCKED
}

# halos and channels
# Hard blockages keep cells off the macro edges, and soft ones keep global placement out of the
# 60 um channels between macros, whose mouths otherwise overflow in global routing.
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [concat $south_row $north_row [list $link]] {
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}
foreach row [list $south_row $north_row] {
  foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
    set west_box [$west getBBox]
    set east_box [$east getBBox]
    set blockage [odb::dbBlockage_create $block [$west_box xMax] [$west_box yMin] [$east_box xMin] [$west_box yMax]]
    $blockage setSoft
  }
}

# taps
tapcell -distance $tap_distance -tapcell_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# pins
# The receive ports face the ingress FIFOs on the west edge and the transmit ports face egress on
# the east edge, both within the channel between the macro rows. clk_core enters at mid-west.
set channel_bottom [expr {$core_bottom + $sram_height + $macro_halo}]
set channel_top [expr {$core_top - $sram_height - $macro_halo}]
proc channel_span {from to} {
  set height [expr {$::channel_top - $::channel_bottom}]
  return [format "%.2f-%.2f" [expr {$::channel_bottom + $from * $height}] [expr {$::channel_bottom + $to * $height}]]
}
proc port_names {patterns} {
  return [lmap port [get_ports $patterns] {get_full_name $port}]
}
set middle [expr {($channel_bottom + $channel_top) / 2}]
set_io_pin_constraint -region left:[channel_span 0.68 0.95] -pin_names [port_names {rxa_* clk_rxa rst_rxa_n}]
set_io_pin_constraint -region left:[channel_span 0.54 0.64] -pin_names [port_names rxi_*]
set_io_pin_constraint -region left:[format "%.2f-%.2f" [expr {$middle - 1}] [expr {$middle + 1}]] -pin_names clk_core
set_io_pin_constraint -region left:[channel_span 0.40 0.46] -pin_names rst_core_n
set_io_pin_constraint -region left:[channel_span 0.05 0.32] -pin_names [port_names {rxb_* clk_rxb rst_rxb_n}]
set_io_pin_constraint -region right:[channel_span 0.68 0.95] -pin_names [port_names txa_*]
set_io_pin_constraint -region right:[channel_span 0.54 0.64] -pin_names [port_names txi_*]
set_io_pin_constraint -region right:[channel_span 0.40 0.46] -pin_names {clk_tx rst_tx_n}
set_io_pin_constraint -region right:[channel_span 0.05 0.32] -pin_names [port_names txb_*]

# the register port sits in the gap of the north row, the test pins west of the bank row
set_io_pin_constraint -region top:[format "%.2f-%.2f" [expr {$gap_left + $macro_halo}] [expr {$gap_right - $macro_halo}]] \
  -pin_names [port_names {cfg_* clk_cfg rst_cfg_n}]
set_io_pin_constraint -region bottom:[format "%.2f-%.2f" [expr {$core_left + 20}] [expr {$row_start - $macro_halo}]] \
  -pin_names [port_names {scan_en test_mode scan_in* scan_out*}]
place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer

write_db $out/2_floorplan.odb
