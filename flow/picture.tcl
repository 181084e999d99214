# Layout picture

set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set results_dir [file normalize $::env(RESULTS_DIR)]
set stage place_repair
if {[info exists ::env(PICTURE_STAGE)]} {
  set stage $::env(PICTURE_STAGE)
}
set width 640
if {[info exists ::env(PICTURE_WIDTH)]} {
  set width $::env(PICTURE_WIDTH)
}

# Read the placed layout
read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
foreach lef [lsort [glob $::env(KIT_DIR)/*.lef]] {
  read_lef $lef
}
read_def $results_dir/$stage.def

# Mark the spare islands, which takes the GUI, offscreen
select -type Inst -name spare_* -highlight 0

# Draw the cell density with the macros, pins and met5 straps, without the lower grid, over the die. The
# GUI writes no image of the whole layout without an area.
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]
save_image -width $width -area $area \
  -display_option {Layers/met1 false} -display_option {Layers/met4 false} -display_option {Layers/li1 false} \
  -display_option {{Heat Maps/Placement Density} true} -display_option {Misc/Instances/Names false} \
  $results_dir/$stage.png
puts "picture: $results_dir/$stage.png"
exit
