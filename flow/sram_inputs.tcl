# SRAM address drivers

# The SRAM views limit the transition at their address pins to 0.04 ns, measured from 10% to 90%, while
# the cells' tables give 20% to 80%, so a driver must give 0.030 ns in the cells' terms. Only clkinv_16
# does, from an input of 0.06 ns or less at ss (scripts/sram_pin_slew.py). Each address pin gets a
# clkinv_16 right beside it, driven by a second clkinv_16, behind a buf_16 whose two stages give a sharp
# edge from any input and keep the signal's sense. From the Liberty tables at ss this gives 0.039 ns at the
# pin with 15 um of wire, from an input slew of up to 0.5 ns. The write masks are tied and need none. The
# three cells and their nets are dont_touch, so that no later repair moves, sizes or buffers them.

set sram_chain {sky130_fd_sc_hd__clkinv_16 sky130_fd_sc_hd__clkinv_16 sky130_fd_sc_hd__buf_16}

# Index the row pieces by height and the sites that placed cells take
set block [ord::get_db_block]
set rows_at {}
set taken {}
foreach row [$block getRows] {
  dict lappend rows_at [[$row getBBox] yMin] $row
}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set padding [expr {[[$inst getMaster] getName] in {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0} ? [ord::microns_to_dbu 0.46] : 0}]
    dict lappend taken [$box yMin] [list [expr {[$box xMin] - $padding}] [expr {[$box xMax] + $padding}]]
  }
}

# Put a cell on the free sites nearest to a point, within a reach, and hold them
proc place_near {inst x y {reach_um 40}} {
  global rows_at taken
  set width [[$inst getMaster] getWidth]
  set reach [ord::microns_to_dbu $reach_um]
  set best {}
  foreach row_y [dict keys $rows_at] {
    set distance_y [expr {abs($row_y + [ord::microns_to_dbu 1.36] - $y)}]
    if {$distance_y > $reach} {
      continue
    }
    foreach row [dict get $rows_at $row_y] {
      set box [$row getBBox]
      set site [[$row getSite] getWidth]
      set start [expr {[$box xMin] + max(0, ($x - $width / 2 - [$box xMin]) / $site) * $site}]
      set spans {}
      if {[dict exists $taken $row_y]} {
        foreach span [dict get $taken $row_y] {
          if {[lindex $span 1] > $start - $reach - $width && [lindex $span 0] < $start + $reach + $width} {
            lappend spans $span
          }
        }
      }
      for {set step 0} {$step * $site < $reach} {incr step} {
        foreach left [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
          set cost [expr {$distance_y + abs($left + $width / 2 - $x)}]
          if {$best ne {} && $cost >= [lindex $best 0]} {
            continue
          }
          if {$left < [$box xMin] || $left + $width > [$box xMax]} {
            continue
          }
          set free 1
          foreach span $spans {
            if {$left < [lindex $span 1] && $left + $width > [lindex $span 0]} {
              set free 0
              break
            }
          }
          if {$free} {
            set best [list $cost $row $left]
          }
        }
      }
    }
  }
  if {$best eq {} && $reach_um < 200} {
    incr ::sram_crowded
    place_near $inst $x $y 200
    return
  }
  if {$best eq {}} {
    puts "sram_inputs: no free sites within 200 um of [$inst getName]"
    exit 1
  }
  lassign $best cost row left
  set row_y [[$row getBBox] yMin]
  $inst setOrient [$row getOrient]
  $inst setLocation $left $row_y
  $inst setPlacementStatus FIRM
  dict lappend taken $row_y [list $left [expr {$left + $width}]]
}

# Insert the chain in front of every address pin
set masters [lmap cell $sram_chain {[ord::get_db] findMaster $cell}]
set sram_drivers 0
set sram_crowded 0
set chains {}
foreach memory [$block getInsts] {
  if {![[$memory getMaster] isBlock]} {
    continue
  }
  foreach pin [$memory getITerms] {
    if {![string match addr* [[$pin getMTerm] getName]]} {
      continue
    }
    set net [$pin getNet]
    if {$net eq "NULL"} {
      continue
    }

    # Make the cells, last first, and the nets between them
    set name sram_drive_$sram_drivers
    set cells {}
    foreach master $masters suffix {last middle first} {
      lappend cells [odb::dbInst_create $block $master ${name}_$suffix]
    }
    $pin disconnect
    set load $pin
    foreach cell $cells suffix {pin last middle} {
      set cell_net [odb::dbNet_create $block ${name}_net_$suffix]
      $load connect $cell_net
      foreach iterm [$cell getITerms] {
        if {[$iterm isOutputSignal]} {
          $iterm connect $cell_net
        }
      }
      set load [$cell findITerm A]
      $cell_net setDoNotTouch 1
    }
    $load connect $net

    dict set chains $name [list $pin {*}$cells]
    incr sram_drivers
  }
}

# Place every last cell beside its pin first, then each earlier stage beside the one that it drives, so
# that no chain takes the sites beside another chain's pin
set farthest 0.0
foreach stage {1 2 3} {
  dict for {name chain} $chains {
    set box [[lindex $chain $stage-1] getBBox]
    set cell [lindex $chain $stage]
    place_near $cell [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $cell setDoNotTouch 1
    if {$stage == 1} {
      set cell_box [$cell getBBox]
      set distance [ord::dbu_to_microns [expr {abs(([$cell_box xMin] + [$cell_box xMax] - [$box xMin] - [$box xMax]) / 2) \
        + abs(([$cell_box yMin] + [$cell_box yMax] - [$box yMin] - [$box yMax]) / 2)}]]
      set farthest [expr {max($farthest, $distance)}]
    }
  }
}

# Stop where a last cell stands so far from its pin that the wire takes the slew over the limit. Its
# centre stands at least 10 um from a side pin, beyond the halo, and 15 um keeps the slew under 0.039 ns
# at ss with the kit update's wires.
if {$farthest > 15.0} {
  puts [format "sram_inputs: a last cell stands %.1f um from its pin, over 15 um" $farthest]
  exit 1
}
puts [format "sram_inputs: %d address pins driven by %s, the farthest %.1f um from its pin, %d cells placed over 40 um from their load" \
  $sram_drivers [lindex $sram_chain 0] $farthest $sram_crowded]
