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

# Keep the outer rows 8 cell rows in from the north and south core edges
set edge_rows 8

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

# Place a row of macros centred in the core, west to east, a gap apart, rounded up to whole sites
proc place_row {names top orientation gap} {
  global memories core_left core_right site_width
  set insts [lmap name $names {dict get $memories $name}]
  set total [expr {$gap * ([llength $insts] - 1)}]
  foreach inst $insts {
    set total [expr {$total + [width_of $inst]}]
  }
  set x [expr {($core_left + $core_right - $total) / 2}]
  foreach inst $insts {
    set x [expr {$core_left + ceil(($x - $core_left) / $site_width) * $site_width}]
    place_memory $inst $x [expr {$top - [height_of $inst]}] $orientation
    set x [expr {$x + [width_of $inst] + $gap}]
  }
}

# North row, eight cell rows below the core edge
set north_top [top_edge_below [expr {$rows_top - $edge_rows * $row_height - $halo_y}]]
place_row {bank1 bank3 bank5 bank7} $north_top R0 $macro_gap

# South row, mirrored so that port 1 faces the south strip
set bank_height [height_of [dict get $memories bank0]]
set south_top [top_edge_above [expr {$rows_bottom + $edge_rows * $row_height + $halo_y + $bank_height}]]
place_row {bank0 bank2 bank4 bank6} $south_top MX $macro_gap

# Middle row, centred between the outer rows
set north_bottom [expr {$north_top - $bank_height}]
set middle_top [top_edge_nearest [expr {($north_bottom + $south_top + $bank_height) / 2}]]
place_row {chan0 chan1 err0 err1} $middle_top R0 $middle_macro_gap

# Keep the outer strips for the port 1 capture registers, which are placed before spreading, and for the
# drivers that repair adds later. Logic spread into a strip reaches the bands only by running over the
# macros: the register file, drawn up by the APB pins, overflowed the north strip with a blockage at 50%.
create_blockage -region [list $core_left [expr {$north_top + $halo_y}] $core_right $rows_top]
create_blockage -region [list $core_left $rows_bottom $core_right [expr {$south_top - $bank_height - $halo_y}]]

# Keep logic out of the gaps between macros during spreading, because every cell there pulls its nets
# through the gap's vertical tracks. Repair can still put the side pins' drivers and the clock trunk there.
foreach {west east} {bank1 bank3 bank3 bank5 bank5 bank7 chan0 chan1 chan1 err0 err0 err1 bank0 bank2 bank2 bank4 bank4 bank6} {
  set west_box [[dict get $memories $west] getBBox]
  set east_box [[dict get $memories $east] getBBox]
  create_blockage -region [list [ord::dbu_to_microns [$west_box xMax]] [ord::dbu_to_microns [$west_box yMin]] \
    [ord::dbu_to_microns [$east_box xMin]] [ord::dbu_to_microns [$west_box yMax]]]
}

write_db $results_dir/macros.odb
foreach name [lsort [dict keys $memories]] {
  set inst [dict get $memories $name]
  set box [$inst getBBox]
  puts [format "macros: %-6s %-3s at (%.2f, %.2f) to (%.2f, %.2f)" $name [$inst getOrient] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
