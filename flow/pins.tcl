# Pin placement

source [file join [file dirname [info script]] settings.tcl]
read_stage macros

set block [ord::get_db_block]
set die [$block getDieArea]
set die_left [ord::dbu_to_microns [$die xMin]]
set die_right [ord::dbu_to_microns [$die xMax]]
set die_bottom [ord::dbu_to_microns [$die yMin]]
set die_top [ord::dbu_to_microns [$die yMax]]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_width [ord::dbu_to_microns [$core dx]]

# Find a macro's outline in microns
set memories [plan_memories]
proc outline {name} {
  set box [[dict get $::memories $name] getBBox]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
}

# Bring the FFT cells in beside the west opening of the middle row
set middle [dict get $macro_rows middle macros]
set west_opening [outline [lindex $middle 0]]
set west_span "[lindex $west_opening 1]-[lindex $west_opening 3]"
set_io_pin_constraint -region left:$west_span -pin_names [get_ports {fft_* tu_*}]

# Spread the results over the east edge of both bands and the middle row, since the row leaves only a
# narrow opening at its east end
set north_row [dict get $macro_rows north macros]
set south_row [dict get $macro_rows south macros]
set east_span "[lindex [outline [lindex $south_row end]] 3]-[lindex [outline [lindex $north_row end]] 1]"
set_io_pin_constraint -region right:$east_span -pin_names [get_ports {res_*}]

# Bring the APB over the north row's westmost gap, above the register file in the north band
set first_bank [outline [lindex $north_row 0]]
set second_bank [outline [lindex $north_row 1]]
set apb_left [expr {[lindex $first_bank 2] - 40}]
set apb_right [expr {[lindex $second_bank 0] + 40}]
set_io_pin_constraint -region top:$apb_left-$apb_right -pin_names [get_ports {apb_* pclk presetn}]

# Enter the core clock and reset at the centre of the north edge
set centre [expr {($die_left + $die_right) / 2}]
place_pin -pin_name clk -layer met2 -location [list $centre $die_top] -force_to_die_boundary
set_io_pin_constraint -region top:[expr {$centre - 20}]-[expr {$centre + 20}] -pin_names [get_ports rst_n]

# Put each chain's pins under its strip of the core, chain 0 at the west corner
set scan_pitch [expr {$core_width / 15}]
for {set chain 0} {$chain < 16} {incr chain} {
  if {$chain == 0} {
    set x [expr {$core_left + 20}]
  } else {
    set x [expr {$core_left + ($chain - 0.5) * $scan_pitch}]
  }
  place_pin -pin_name scan_in\[$chain\] -layer met2 -location [list [expr {$x - 5}] $die_bottom] -force_to_die_boundary
  place_pin -pin_name scan_out\[$chain\] -layer met2 -location [list [expr {$x + 5}] $die_bottom] -force_to_die_boundary
}
set_io_pin_constraint -region bottom:[expr {$core_left + 40}]-[expr {$core_left + 140}] -pin_names [get_ports {scan_en scan_mode}]

place_pins -hor_layers met3 -ver_layers met2

write_db $results_dir/pins.odb
puts "pins: [llength [$block getBTerms]] ports placed"
