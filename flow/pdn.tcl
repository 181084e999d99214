# Power grid

source [file join [file dirname [info script]] settings.tcl]
read_stage taps

# Join cell and SRAM supplies to the block's nets
add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -pin_pattern {^VPB$}
add_global_connection -net VPWR -pin_pattern {^vccd1$}
add_global_connection -net VGND -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -pin_pattern {^VNB$}
add_global_connection -net VGND -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VPWR -ground VGND

# Rails, met4 straps in the logic and met5 straps across the die as the block pins
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins

# Keep a strap of each net in every 60 um gap between macros
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 46.0 -spacing 21.4 -offset 10.0

# The chip feeds the met5 straps from the west and east edges only. The workload draws about 250 mA
# (445 mW at 1.8 V), so each of a net's ten straps carries 25 mA. Spread evenly over 3,195 um of 5 um
# met5 (0.0285 ohm/sq), that alone would drop 57 mV at the middle, against 54 mV (3%). The met1 rails
# and the macro rings share the current, and the sign-off drop check judges the whole grid.
add_pdn_stripe -grid core -layer met5 -width 5.0 -pitch 200.0 -spacing 95.0 -offset 60.0 -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# Tie each SRAM's met4 ring to the met5 straps that cross it
set sram_masters [lsort -unique [lmap inst [get_cells -filter {ref_name =~ sky130_sram_*}] {get_property $inst ref_name}]]
define_pdn_grid -name memories -voltage_domains CORE -macro -cells $sram_masters \
  -halo [list $halo_x $halo_y $halo_x $halo_y] -grid_over_boundary
add_pdn_connect -grid memories -layers {met4 met5}

pdngen

write_db $results_dir/pdn.odb
foreach net {VPWR VGND} {
  check_power_grid -net $net
}
puts "pdn: grid built"
