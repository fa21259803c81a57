source flow/load.tcl
read_db $out/4_1_global.odb
read_constraints

source flow/scan_chains.tcl
estimate_parasitics -placement
repair_design

# legalize
# conb_1 next to some cells breaks npc.2, so it keeps one site clear on either side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $conb_padding -right $conb_padding
detailed_placement
optimize_mirroring
check_placement -verbose

# timing in functional mode
# Setup is worst at the slow corner, so the worst slack and its total over both corners are the slow one's.
set_case_analysis 0 [get_ports {scan_en test_mode}]
estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_checks -scenes $slow_corner -path_delay max -group_path_count 20 -format end > $out/reports/place_endpoints.txt
report_checks -scenes $slow_corner -path_delay max -group_path_count 3 -fields {slew cap fanout} > $out/reports/place_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/place_electrical.txt

write_db $out/4_place.odb
