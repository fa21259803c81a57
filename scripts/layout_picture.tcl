# usage: BUILD_DIR=build/phoebe_ddq DATABASE=... PICTURE=... openroad -exit scripts/layout_picture.tcl
source flow/config.tcl
set database $::env(DATABASE)
set picture $::env(PICTURE)
set scratch [file rootname $picture]_scratch
file mkdir $scratch

read_db $database
write_def $scratch/layout.def

set lef_files [list $tech_lef $cell_lef]
foreach master $sram_masters {
  lappend lef_files $sram_dir/lef/$master.lef
}
set gds_files [list $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds]
foreach master $sram_masters {
  lappend gds_files $sram_dir/gds/$master.gds
}
puts [exec klayout -zz -r flow/stream_gds.py \
  -rd design=$design \
  -rd def_file=$scratch/layout.def \
  -rd gds_file=$scratch/layout.gds \
  -rd image_file=$picture \
  -rd image_width=900 \
  -rd image_height=428 \
  -rd lyt_file=$platform_dir/sky130hd.lyt \
  -rd lef_files=[join $lef_files] \
  -rd cell_gds_files=[join $gds_files] 2>@1]
file delete -force $scratch
