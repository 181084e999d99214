# Global placement

source [file join [file dirname [info script]] settings.tcl]
read_stage spares

set block [ord::get_db_block]

# Index the row pieces by height and the sites that fixed cells hold
set rows_at {}
set taken {}
foreach row [$block getRows] {
  dict lappend rows_at [[$row getBBox] yMin] $row
}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

# Tell whether a cell fits in a row piece at x without touching a held site
proc is_free {row x width} {
  global taken
  set box [$row getBBox]
  if {$x < [$box xMin] || $x + $width > [$box xMax]} {
    return 0
  }
  if {[dict exists $taken [$box yMin]]} {
    foreach span [dict get $taken [$box yMin]] {
      if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
        return 0
      }
    }
  }
  return 1
}

# Put a flop on the nearest free sites of the rows beside a macro pin, on the side that the pin faces
proc place_beside {flop pin_x pin_y facing_up edge_y} {
  global rows_at taken
  set width [[$flop getMaster] getWidth]
  set heights [lsort -integer [dict keys $rows_at]]
  if {$facing_up} {
    set heights [lmap y $heights {expr {$y >= $edge_y ? $y : [continue]}}]
  } else {
    set heights [lreverse [lmap y $heights {expr {$y < $edge_y ? $y : [continue]}}]]
  }
  set best {}
  foreach y [lrange $heights 0 5] {
    set distance_y [expr {abs($y - $pin_y)}]
    foreach row [dict get $rows_at $y] {
      set site [[$row getSite] getWidth]
      set origin [[$row getBBox] xMin]
      set start [expr {$origin + (($pin_x - $width / 2 - $origin) / $site) * $site}]
      for {set step 0} {$step < 200} {incr step} {
        foreach x [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
          set cost [expr {$distance_y + abs($x + $width / 2 - $pin_x)}]
          if {($best eq {} || $cost < [lindex $best 0]) && [is_free $row $x $width]} {
            set best [list $cost $row $x]
          }
        }
      }
    }
  }
  if {$best eq {}} {
    return 0
  }
  lassign $best cost row x
  set y [[$row getBBox] yMin]
  $flop setOrient [$row getOrient]
  $flop setLocation $x $y
  $flop setPlacementStatus FIRM
  dict lappend taken $y [list $x [expr {$x + $width}]]
  return 1
}

# Place every SRAM read-data register right beside its pin, since a dout pin drives only 27.6 fF.
# The registers stay fixed, so that later legalization keeps them there.
set captured {}
foreach memory [$block getInsts] {
  if {![[$memory getMaster] isBlock]} {
    continue
  }
  set outline [$memory getBBox]
  set middle_y [expr {([$outline yMin] + [$outline yMax]) / 2}]
  foreach iterm [$memory getITerms] {
    if {![string match dout* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set loads [lmap load [[$iterm getNet] getITerms] {expr {$load ne $iterm ? $load : [continue]}}]
    if {[llength $loads] == 0} {
      continue
    }
    if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "D"} {
      puts "place_global: [$iterm getName /] does not drive one register alone"
      continue
    }
    set flop [[lindex $loads 0] getInst]
    set pin [$iterm getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    if {$pin_y > $middle_y} {
      set placed [place_beside $flop $pin_x $pin_y 1 [$outline yMax]]
    } else {
      set placed [place_beside $flop $pin_x $pin_y 0 [$outline yMin]]
    }
    if {!$placed} {
      puts "place_global: no room for [$flop getName] beside [$iterm getName /]"
      exit 1
    }
    lappend captured $flop
  }
}
puts "place_global: [llength $captured] read-data registers placed beside their SRAM pins"

# Drive the SRAM address pins from cells placed beside them
source [file join [file dirname [info script]] sram_inputs.tcl]

# Keep the placer from buffering scan_en, whose tree is built once the chains are stitched
set_dont_touch [get_nets -of_objects [get_ports scan_en]]

# Spread the rest around them, timing driven
global_placement -timing_driven -routability_driven -density 0.65

# Release scan_en for its tree
unset_dont_touch [get_nets -of_objects [get_ports scan_en]]

# Fix each revision tie on the free sites nearest its load, a site clear of its neighbours for the kit's
# npc.2 rule, so that a metal change that flips the bit rewires a few microns
proc place_near {inst x y} {
  global rows_at
  set site [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]
  set width [expr {[[$inst getMaster] getWidth] + 2 * $site}]
  set best {}
  foreach height [dict keys $rows_at] {
    if {abs($height - $y) > 20 * $site} {
      continue
    }
    foreach row [dict get $rows_at $height] {
      set origin [[$row getBBox] xMin]
      set start [expr {$origin + (($x - $width / 2 - $origin) / $site) * $site}]
      for {set step 0} {$step < 100} {incr step} {
        foreach left [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
          set cost [expr {abs($height - $y) + abs($left + $width / 2 - $x)}]
          if {($best eq {} || $cost < [lindex $best 0]) && [is_free $row $left $width]} {
            set best [list $cost $row $left]
          }
        }
      }
    }
  }
  if {$best eq {}} {
    return 0
  }
  lassign $best cost row left
  set y [[$row getBBox] yMin]
  $inst setOrient [$row getOrient]
  $inst setLocation [expr {$left + $site}] $y
  $inst setPlacementStatus FIRM
  dict lappend ::taken $y [list $left [expr {$left + $width}]]
  return 1
}
set revision_ties 0
foreach inst [$block getInsts] {
  if {![string match *revision* [$inst getName]] || ![string match *conb* [[$inst getMaster] getName]]} {
    continue
  }
  set load {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      foreach other [[$iterm getNet] getITerms] {
        if {$other ne $iterm} {
          set load [$other getInst]
        }
      }
    }
  }
  if {$load eq {}} {
    puts "place_global: revision tie [$inst getName] has no load"
    exit 1
  }
  set box [$load getBBox]
  if {![place_near $inst [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin]]} {
    puts "place_global: no room for [$inst getName] beside [$load getName]"
    exit 1
  }
  incr revision_ties
}
puts "place_global: $revision_ties revision ties fixed beside their loads"

# Drop the blockages, which serve the spreading only, so that repair can use the gaps and the taps under the strips stay legal
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}

write_db $results_dir/place_global.odb
puts "place_global: [llength [$block getInsts]] instances placed"
