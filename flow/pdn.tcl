source flow/load.tcl
read_db $out/2_floorplan.odb

# supplies
add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -pin_pattern {^VPB$}
add_global_connection -net VGND -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -pin_pattern {^VNB$}
add_global_connection -net VPWR -pin_pattern {^vccd1$}
add_global_connection -net VGND -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -power VPWR -ground VGND

# standard cell grid
# The met5 straps cross the whole die and are the block's supply pins, standing in for the chip's straps.
define_pdn_grid -name core -pins met5
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $stripe_width -pitch $stripe_pitch -offset [expr {$stripe_pitch / 2}]
add_pdn_stripe -grid core -layer met5 -width $strap_width -pitch $strap_pitch -offset [expr {$strap_pitch / 2}] \
  -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# macros
# The straps pass over each SRAM and drop onto the met4 bars of its ring.
define_pdn_grid -name sram -macro -cells $sram_masters -halo [list $macro_halo $macro_halo] -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# every supply pin on the grid
set open_pins 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "open supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      incr open_pins
    }
  }
}
if {$open_pins} {
  error "$open_pins supply pins are not connected"
}
check_power_grid -net VPWR -error_file $out/reports/grid_vpwr.rpt
check_power_grid -net VGND -error_file $out/reports/grid_vgnd.rpt

write_db $out/3_pdn.odb
