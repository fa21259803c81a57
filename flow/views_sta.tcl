# timing views read back in OpenSTA
# The corner's model loads as a library with the block's cell, and the mode's constraints time the
# netlist with that corner's parasitics without naming a missing object.
set design phoebe_ddq
set views $::env(BUILD_DIR)/views
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set cell_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib

read_liberty $views/${design}_$corner.lib
if {[get_lib_cells -quiet ${design}_$corner/$design] eq ""} {
  error "the $corner model has no cell $design"
}
puts "model $corner: [llength [get_lib_pins ${design}_$corner/$design/*]] pins"

read_liberty $cell_lib
foreach lib [glob $::env(BUILD_DIR)/lib/*.lib] {
  read_liberty $lib
}
read_verilog $views/$design.v
link_design $design
read_spef $views/6_final_$corner.spef
sta::redirect_string_begin
read_sdc $views/${design}_$mode.sdc
set messages [sta::redirect_string_end]
puts $messages
if {[regexp {not found|Error} $messages]} {
  error "the $mode constraints name objects that the netlist does not have"
}
puts [format "constraints %s at %s: worst setup %.3f ns, hold %.3f ns" $mode $corner \
  [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}]]
