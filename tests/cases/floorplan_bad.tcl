# Placed layout with floorplan and scan faults

source [file join [file dirname [info script]] .. .. flow settings.tcl]
read_stage place_repair
set block [ord::get_db_block]

# Mirror a north bank, which the plan places R0
set bank [$block findInst {u_hist.bank\[1\].u_sram.u_macro}]
set box [$bank getBBox]
$bank setPlacementStatus PLACED
$bank setOrient MX
$bank setLocation [$box xMin] [$box yMax]

# Move err1 90 um east, which narrows the central gap of the middle row to 30 um and takes it off the
# core's centre line
set memory [$block findInst {u_avg.err\[1\].u_sram.u_macro}]
lassign [$memory getLocation] x y
$memory setPlacementStatus PLACED
$memory setLocation [expr {$x + 90 * [$block getDbUnitsPerMicron]}] $y
$memory setPlacementStatus FIRM

# Move a read-data register 100 um south of its SRAM pin
set memory [$block findInst {u_hist.bank\[3\].u_sram.u_macro}]
foreach iterm [[[$memory findITerm {dout1[5]}] getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    set register [$iterm getInst]
  }
}
lassign [$register getLocation] x y
$register setPlacementStatus PLACED
$register setLocation $x [expr {$y - 100 * [$block getDbUnitsPerMicron]}]

# Move res_valid to the west edge
set port [$block findBTerm res_valid]
set pin [lindex [$port getBPins] 0]
set shape [lindex [$pin getBoxes] 0]
set layer [$shape getTechLayer]
set width [$shape getDX]
set height [$shape getDY]
odb::dbBPin_destroy $pin
set pin [odb::dbBPin_create $port]
odb::dbBox_create $pin $layer 0 1000000 $width [expr {1000000 + $height}]
$pin setPlacementStatus PLACED

# Break chain 7 at its tenth flop
set chains [open $::env(REPORT_DIR)/scan_chains.txt]
while {[gets $chains line] >= 0} {
  lassign $line chain position name
  if {$chain == 7 && $position == 10} {
    set data [[$block findInst $name] findITerm SCD]
    $data disconnect
    $data connect [[$block findBTerm scan_en] getNet]
  }
}
close $chains

write_db $results_dir/floorplan_bad.odb
puts "floorplan_bad: bank 1 mirrored, err1 moved off the centre gap, a register moved, res_valid on the west edge, chain 7 broken"
