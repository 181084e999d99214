# Standard-cell utilization of a layout

set layout $::env(UTILIZATION_DATABASE)
if {![file isfile $layout]} {
  puts "utilization: no layout $layout"
  exit 2
}
read_db $layout
set block [ord::get_db_block]
set core [$block getCoreArea]

# Count cells and taps, without fill, decap and antenna diodes, which only take leftover sites
set cell_area 0.0
set tap_area 0.0
set free_area [expr {double([$core dx]) * [$core dy]}]
set halo_x [expr {4.6 * [$block getDbUnitsPerMicron]}]
set halo_y [expr {2.0 * [$block getDbUnitsPerMicron]}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set free_area [expr {$free_area - ([$master getWidth] + 2 * $halo_x) * ([$master getHeight] + 2 * $halo_y)}]
  } elseif {[regexp {__(fill|decap|diode)_} [$master getName]]} {
    continue
  } elseif {[string match *tapvpwrvgnd* [$master getName]]} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set scale [expr {pow([$block getDbUnitsPerMicron], 2)}]
puts [format "utilization: %s, cells %.0f um2 and taps %.0f um2 over %.0f um2 outside macros and halos, %.1f%%" \
  [file tail $layout] [expr {$cell_area / $scale}] [expr {$tap_area / $scale}] [expr {$free_area / $scale}] \
  [expr {100 * ($cell_area + $tap_area) / $free_area}]]
