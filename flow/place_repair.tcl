# Placement repair

source [file join [file dirname [info script]] settings.tcl]
read_stage scan_stitch

set block [ord::get_db_block]
estimate_parasitics -placement

# Put a buffer on every port that switches
buffer_ports -inputs -outputs

# Mend slew, capacitance and fanout, then setup at the slow corner
repair_design
estimate_parasitics -placement
repair_timing -setup

# Legalize
detailed_placement
improve_placement

# Mend the slews of the nets that improvement stretched, about 300 of them, and legalize the new buffers
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $results_dir/place_repair.odb
write_def $results_dir/place_repair.def
write_verilog $results_dir/place_repair.v
puts "place_repair: [llength [$block getInsts]] instances legalized"
