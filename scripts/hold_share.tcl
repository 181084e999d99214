# Hold buffer share of cell area

set database $::env(HOLD_DATABASE)
set lists [expr {[info exists ::env(HOLD_REPORTS)] ? $::env(HOLD_REPORTS) : ""}]
set limit_percent 2.0
if {![file isfile $database]} {
  puts "hold_share: no database $database"
  exit 2
}
if {![llength $lists]} {
  puts "hold_share: no list of the cells that hold repair inserted (HOLD_REPORTS)"
  exit 2
}

# Read the cells that each hold repair listed as it inserted them
set listed {}
foreach list_file $lists {
  if {![file isfile $list_file]} {
    puts "hold_share: no list $list_file"
    exit 2
  }
  set input [open $list_file]
  set entries 0
  while {[gets $input line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
      continue
    }
    if {[llength $line] != 3 || ![string is double -strict [lindex $line 2]]} {
      puts "hold_share: unreadable line in $list_file: $line"
      exit 2
    }
    dict set listed [lindex $line 0] [lindex $line 1]
    incr entries
  }
  close $input
  puts "hold_share: $list_file lists $entries cells"
}

puts "hold_share: reading $database"
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "hold_share: $database holds no design"
  exit 2
}

# Sum the standard cells, leaving out macros and the cells that only fill, tap or protect the rows.
# A listed cell counts where it still stands, under the master it has now. A delay cell that no list
# names counts as well, so that a hand-placed or renamed one is not missed.
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set by_master {}
set unlisted_delay {}
set found 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP}} {
    continue
  }
  set master_name [$master getName]
  if {[string match *decap* $master_name] || [string match *fill* $master_name]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  set is_listed [dict exists $listed [$inst getName]]
  set is_delay [regexp {__(dlygate|dlymetal|clkdlybuf)} $master_name]
  if {$is_listed} {
    incr found
  } elseif {$is_delay} {
    lappend unlisted_delay [$inst getName]
  } else {
    continue
  }
  dict update by_master $master_name entry {
    lassign [expr {[info exists entry] ? $entry : {0 0.0}}] count sum
    set entry [list [incr count] [expr {$sum + $area}]]
  }
}
if {$cell_area <= 0} {
  puts "hold_share: no standard cells in $database"
  exit 2
}

# Report by master, then against the limit
set hold_count 0
set hold_area 0.0
foreach master_name [lsort [dict keys $by_master]] {
  lassign [dict get $by_master $master_name] count sum
  puts [format "hold_share: %-32s %6d cells %10.1f um2" $master_name $count $sum]
  incr hold_count $count
  set hold_area [expr {$hold_area + $sum}]
}
puts "hold_share: [dict size $listed] cells listed by hold repair, $found of them in the layout"
if {[llength $unlisted_delay]} {
  puts "hold_share: [llength $unlisted_delay] delay cells that no list names are counted too, such as [lrange $unlisted_delay 0 4]"
}
set share [expr {100.0 * $hold_area / $cell_area}]
puts [format "hold_share: %d hold cells of %.1f um2 in %.1f um2 of standard cells" $hold_count $hold_area $cell_area]
if {$share >= $limit_percent} {
  puts [format "hold_share: FAIL, %.3f %% of standard-cell area, limit under %.1f %%" $share $limit_percent]
  exit 1
}
puts [format "hold_share: PASS, %.3f %% of standard-cell area, limit under %.1f %%" $share $limit_percent]
