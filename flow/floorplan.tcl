# Floorplan

source [file join [file dirname [info script]] settings.tcl]

# Read the netlist
read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
foreach lef [lsort [glob $kit_dir/*.lef]] {
  read_lef $lef
}
read_verilog $::env(NETLIST)
link_design eia_top

# Freeze outline with a 10 um channel on every side
set die_width 3109.56
set die_height 1834.40
set channel 10.0
initialize_floorplan -site unithd -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $channel $channel [expr {$die_width - $channel}] [expr {$die_height - $channel}]]

# Lay tracks at each routing layer's own pitch, half a pitch from the origin
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  set pitch_x [ord::dbu_to_microns [$layer getPitchX]]
  set pitch_y [ord::dbu_to_microns [$layer getPitchY]]
  make_tracks [$layer getName] -x_pitch $pitch_x -x_offset [expr {$pitch_x / 2}] \
    -y_pitch $pitch_y -y_offset [expr {$pitch_y / 2}]
}

# Route signals on met1 to met4 and leave met5 to the grid
set_routing_layers -signal met1-met4 -clock met3-met4

write_db $results_dir/floorplan.odb
puts "floorplan: die $die_width x $die_height um, [llength [[ord::get_db_block] getRows]] rows"
