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

# Outline with a 40 um channel on every side
initialize_floorplan -site unithd -die_area {0 0 3200 2000} -core_area {40 40 3160 1960}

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
puts "floorplan: die 3200 x 2000 um, [llength [[ord::get_db_block] getRows]] rows"
