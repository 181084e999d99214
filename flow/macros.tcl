# Macro placement

source [file join [file dirname [info script]] settings.tcl]
read_stage scan_replace

set block [ord::get_db_block]
set memories [plan_memories]

# Measure the rows
set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set site_width [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getWidth]]
set rows_bottom 1e9
set rows_top -1e9
foreach row [$block getRows] {
  set box [$row getBBox]
  set rows_bottom [expr {min($rows_bottom, [ord::dbu_to_microns [$box yMin]])}]
  set rows_top [expr {max($rows_top, [ord::dbu_to_microns [$box yMax]])}]
}
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]

# Place a macro by the lower left corner of its outline
proc place_memory {inst x y orientation} {
  $inst setOrient $orientation
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  set box [$inst getBBox]
  $inst setLocation [expr {2 * [ord::microns_to_dbu $x] - [$box xMin]}] [expr {2 * [ord::microns_to_dbu $y] - [$box yMin]}]
  $inst setPlacementStatus FIRM
}

proc width_of {inst} {
  return [ord::dbu_to_microns [[$inst getMaster] getWidth]]
}

proc height_of {inst} {
  return [ord::dbu_to_microns [[$inst getMaster] getHeight]]
}

# Put each top edge 0.8 um above a multiple of 6.9 um, the global router's gcell pitch
proc top_edge_below {limit} {
  return [expr {floor(($limit - 0.8) / 6.9) * 6.9 + 0.8}]
}

proc top_edge_above {limit} {
  return [expr {ceil(($limit - 0.8) / 6.9) * 6.9 + 0.8}]
}

proc top_edge_nearest {target} {
  return [expr {round(($target - 0.8) / 6.9) * 6.9 + 0.8}]
}

# Place a row of macros west to east with its gaps, rounded up to whole sites, either with the gap after
# one named macro centred on the core's centre line or with its east end a set distance from the core edge
proc place_row {row top} {
  global memories core_left core_right site_width macro_rows halo_x
  set names [dict get $macro_rows $row macros]
  set gaps [dict get $macro_rows $row gaps]
  set centre_after [dict get $macro_rows $row centre_after]
  set orientation [dict get $macro_rows $row orientation]
  set centre_line [expr {($core_left + $core_right) / 2}]
  set x 0.0
  foreach name $names gap [concat $gaps 0.0] {
    set x [expr {$x + [width_of [dict get $memories $name]]}]
    if {$name eq $centre_after} {
      set start [expr {$centre_line - $x - $gap / 2}]
    }
    set x [expr {$x + $gap}]
  }
  if {[dict exists $macro_rows $row east_end]} {
    set start [expr {$core_right - [dict get $macro_rows $row east_end] - $halo_x - $x}]
  }
  set x [expr {$core_left + ceil(($start - $core_left) / $site_width) * $site_width}]
  foreach name $names gap [concat $gaps 0.0] {
    set inst [dict get $memories $name]
    place_memory $inst $x [expr {$top - [height_of $inst]}] $orientation
    set x [expr {$x + [width_of $inst] + $gap}]
  }

  # Keep the central gap on the centre line and room for the side pins' drivers at both ends
  set centre_box [[dict get $memories $centre_after] getBBox]
  set next_box [[dict get $memories [lindex $names [expr {[lsearch $names $centre_after] + 1}]]] getBBox]
  if {[ord::dbu_to_microns [$centre_box xMax]] > $centre_line || [ord::dbu_to_microns [$next_box xMin]] < $centre_line} {
    puts "macros: the $row row's gap after $centre_after leaves the core's centre line"
    exit 1
  }
  set first [[dict get $memories [lindex $names 0]] getBBox]
  set last [[dict get $memories [lindex $names end]] getBBox]
  set west_end [expr {[ord::dbu_to_microns [$first xMin]] - $halo_x - $core_left}]
  set east_end [expr {$core_right - [ord::dbu_to_microns [$last xMax]] - $halo_x}]
  if {min($west_end, $east_end) < 20.0} {
    puts [format "macros: the %s row leaves %.1f um of rows at its west end and %.1f um at its east end, under 20 um" \
      $row $west_end $east_end]
    exit 1
  }
}

# North row, a strip of cell rows below the core edge
set north_top [top_edge_below [expr {$rows_top - $strip_rows * $row_height - $halo_y}]]
place_row north $north_top

# South row, a strip of cell rows above the core edge
set bank_height [height_of [dict get $memories bank0]]
set south_top [top_edge_above [expr {$rows_bottom + $strip_rows * $row_height + $halo_y + $bank_height}]]
place_row south $south_top

# Middle row, centred between the outer rows
set north_bottom [expr {$north_top - $bank_height}]
set middle_top [top_edge_nearest [expr {($north_bottom + $south_top + $bank_height) / 2}]]
place_row middle $middle_top

# Keep the outer strips for the port 1 capture registers, which are placed before spreading, and for the
# drivers that repair adds later. Logic spread into a strip reaches the bands only by running over the
# macros: the register file, drawn up by the APB pins, overflowed the north strip with a blockage at 50%.
create_blockage -region [list $core_left [expr {$north_top + $halo_y}] $core_right $rows_top]
create_blockage -region [list $core_left $rows_bottom $core_right [expr {$south_top - $bank_height - $halo_y}]]

# Hold the gaps between macros under a density during spreading. A gap full of logic sends its nets out
# through its mouth, where the routes that cross the row also pass.
dict for {row layout} $macro_rows {
  set names [dict get $layout macros]
  foreach west [lrange $names 0 end-1] east [lrange $names 1 end] gap_density [dict get $layout gap_density] {
    set west_box [[dict get $memories $west] getBBox]
    set east_box [[dict get $memories $east] getBBox]
    create_blockage -region [list [ord::dbu_to_microns [$west_box xMax]] \
      [ord::dbu_to_microns [expr {min([$west_box yMin], [$east_box yMin])}]] [ord::dbu_to_microns [$east_box xMin]] \
      [ord::dbu_to_microns [expr {max([$west_box yMax], [$east_box yMax])}]]] -max_density $gap_density
  }
}

write_db $results_dir/macros.odb
foreach name [lsort [dict keys $memories]] {
  set inst [dict get $memories $name]
  set box [$inst getBBox]
  puts [format "macros: %-6s %-3s at (%.2f, %.2f) to (%.2f, %.2f)" $name [$inst getOrient] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
