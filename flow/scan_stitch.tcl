# Scan chain stitching

source [file join [file dirname [info script]] settings.tcl]
read_stage place_global

set block [ord::get_db_block]
set database [ord::get_db]
set chains 16

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Sort the scan flops by clock
set apb_flops [lmap cell [all_registers -clock pclk -cells] {sta::sta_to_db_inst $cell}]
set core_flops [lmap cell [all_registers -clock clk -cells] {sta::sta_to_db_inst $cell}]
set domain {}
foreach inst $apb_flops {
  dict set domain $inst apb
}
foreach inst $core_flops {
  dict set domain $inst core
}
set scan_flops {}
foreach inst [$block getInsts] {
  if {![regexp {^sky130_fd_sc_hd__se?df} [[$inst getMaster] getName]]} {
    continue
  }

  # Leave the spare flops out of the chains, with their scan inputs tied low
  if {[string match spare_* [$inst getName]]} {
    continue
  }
  if {![dict exists $domain $inst]} {
    puts "scan_stitch: [$inst getName] is clocked by neither clk nor pclk"
    exit 1
  }
  lappend scan_flops $inst
}

# Find the registers whose D a net reaches, through the buffers that placement put in
proc registers_behind {net} {
  global domain
  set registers {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[[$iterm getMTerm] getName] eq "D" && [dict exists $domain $inst]} {
      lappend registers $inst
    } elseif {[regexp {__(buf|clkbuf)_} [[$inst getMaster] getName]]} {
      lappend registers {*}[registers_behind [[$inst findITerm X] getNet]]
    }
  }
  return $registers
}

# Keep each synchronizer's first stage right before its second, so that no chain ends on it
set follower {}
set second_stages {}
foreach inst $scan_flops {
  if {![string match *first_stage* [$inst getName]]} {
    continue
  }
  set loads [registers_behind [[$inst findITerm Q] getNet]]
  if {[llength $loads] != 1} {
    puts "scan_stitch: [$inst getName] drives [llength $loads] registers"
    exit 1
  }
  dict set follower $inst [lindex $loads 0]
  dict set second_stages [lindex $loads 0] 1
}

# Group the flops into units, a synchronizer counting as one at its second stage
set units {apb {} core {}}
foreach inst $scan_flops {
  if {[dict exists $second_stages $inst]} {
    continue
  }
  set members [list $inst]
  if {[dict exists $follower $inst]} {
    lappend members [dict get $follower $inst]
  }
  lassign [centre_of [lindex $members end]] x y
  dict lappend units [dict get $domain $inst] [list $x $y $members]
}

# Order units up the west half of a strip and down its east half, snaking across 20 um bands
proc strip_order {strip} {
  set band [ord::microns_to_dbu 20]
  set strip [lsort -integer -index 0 $strip]
  set half [expr {[llength $strip] / 2}]
  set ordered {}
  foreach part [list [lrange $strip 0 [expr {$half - 1}]] [lrange $strip $half end]] direction {1 -1} {
    set keyed {}
    foreach unit $part {
      set row [expr {[lindex $unit 1] / $band}]
      set along [expr {$row % 2 ? -[lindex $unit 0] : [lindex $unit 0]}]
      lappend keyed [list [expr {$direction * $row}] [expr {$direction * $along}] $unit]
    }
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
      lappend ordered [lindex $entry 2]
    }
  }
  return $ordered
}

proc unit_size {units} {
  set size 0
  foreach unit $units {
    incr size [llength [lindex $unit 2]]
  }
  return $size
}

# Chain 0 takes every pclk flop, chains 1 to 15 share the clk flops in strips of equal length from west to east
set chain_units [list [strip_order [dict get $units apb]]]
set core_units [lsort -integer -index 0 [dict get $units core]]
set remaining [unit_size $core_units]
for {set chain 1} {$chain < $chains} {incr chain} {
  set target [expr {int(ceil(double($remaining) / ($chains - $chain)))}]
  set strip {}
  while {[unit_size $strip] < $target && [llength $core_units] > 0} {
    lappend strip [lindex $core_units 0]
    set core_units [lrange $core_units 1 end]
  }
  incr remaining -[unit_size $strip]
  lappend chain_units [strip_order $strip]
}

# Find the net on a pin, adding one where the pin is open
proc net_of {iterm name} {
  global block
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# Take the tie off a scan output that the RTL holds low
proc free_port {port} {
  set net [$port getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    set master [[$driver getMaster] getName]
    if {[string match sky130_fd_sc_hd__conb_* $master]} {
      $iterm disconnect
    } elseif {[string match sky130_fd_sc_hd__buf_* $master]} {
      set input [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      set ties [lmap tie [$input getITerms] {$tie getInst}]
      if {[llength $ties] == 1 && [string match sky130_fd_sc_hd__conb_* [[[lindex $ties 0] getMaster] getName]]} {
        odb::dbInst_destroy [lindex $ties 0]
        odb::dbNet_destroy $input
      }
    } else {
      puts "scan_stitch: [$port getName] is driven by [$driver getName], not a tie"
      exit 1
    }
  }
  return $net
}

# Stitch each chain from its scan_in port through SCD and Q to a buffer on its scan_out port
set port_buffer [$database findMaster sky130_fd_sc_hd__buf_4]
set report [open $::env(REPORT_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
  set scan_in [$block findBTerm scan_in\[$chain\]]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block scan_in\[$chain\]]
    $scan_in connect $previous
  }
  set length 0
  foreach unit [lindex $chain_units $chain] {
    foreach flop [lindex $unit 2] {
      set data [$flop findITerm SCD]
      $data disconnect
      $data connect $previous
      set previous [net_of [$flop findITerm Q] scan_chain_${chain}_$length]
      puts $report "$chain $length [$flop getName]"
      incr length
    }
  }
  set output [free_port [$block findBTerm scan_out\[$chain\]]]
  set buffer [odb::dbInst_create $block $port_buffer scan_out_buffer_$chain]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $output
  lassign [centre_of [lindex $flop 0]] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "scan_stitch: chain $chain has $length flops"
}
close $report

# Split a set of pins in halves along its longer side until each part has few enough
proc split_pins {points limit} {
  if {[llength $points] <= $limit} {
    return [list $points]
  }
  set xs [lsort -integer [lmap point $points {lindex $point 0}]]
  set ys [lsort -integer [lmap point $points {lindex $point 1}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set sorted [lsort -integer -index $axis $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_pins [lrange $sorted 0 [expr {$half - 1}]] $limit] [split_pins [lrange $sorted $half end] $limit]]
}

# Build a buffer tree on scan_en, each buffer at the centre of the pins that it drives
set scan_enable [[$block findBTerm scan_en] getNet]
set tree_buffer [$database findMaster sky130_fd_sc_hd__buf_8]
set fanout 24
set points {}
foreach iterm [$scan_enable getITerms] {
  if {[[$iterm getMTerm] getName] ne "SCE"} {
    puts "scan_stitch: scan_en reaches [[$iterm getInst] getName] before its tree is built"
    exit 1
  }
  lassign [centre_of [$iterm getInst]] x y
  lappend points [list $x $y $iterm]
}
set level 0
while {[llength $points] > $fanout} {
  set drivers {}
  foreach group [split_pins $points $fanout] {
    set index [llength $drivers]
    set net [odb::dbNet_create $block scan_en_${level}_$index]
    set buffer [odb::dbInst_create $block $tree_buffer scan_en_buffer_${level}_$index]
    set sum_x 0
    set sum_y 0
    foreach point $group {
      lassign $point x y iterm
      $iterm disconnect
      $iterm connect $net
      incr sum_x $x
      incr sum_y $y
    }
    [$buffer findITerm X] connect $net
    [$buffer findITerm A] connect $scan_enable
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend drivers [list $x $y [$buffer findITerm A]]
  }
  puts "scan_stitch: scan_en level $level has [llength $drivers] buffers"
  set points $drivers
  incr level
}

global_connect

write_db $results_dir/scan_stitch.odb
puts "scan_stitch: [llength $scan_flops] flops in $chains chains"
