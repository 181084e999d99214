# Repair on routed wires

source [file join [file dirname [info script]] corners.tcl]
set ::clock_tree_built 1
read_stage clock_balance

set report_dir $::env(REPORT_DIR)
set report_file $report_dir/route_repair.rpt
file delete $report_file
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre

# Mend the slews and setup that only extraction shows, and route each round's changes. Hold is left to
# the repairs on the global routes, which keep a margin for it.
# Slews are held 5% under the constraints' 0.5 ns, because sign-off's own extraction read 0.504 ns on a
# net that read under 0.49 ns here.
set_max_transition 0.475 [current_design]
repair_on_routed_wires $rules

# Count what the router's checker leaves, and time the result on the slow rules against the constraints'
# slew limit
set_max_transition 0.5 [current_design]
set violations [detailed_route_num_drvs]
extract_parasitics -ext_model_file $rules
write_spef $report_dir/route_repair_ss.spef
read_spef -corner ss $report_dir/route_repair_ss.spef
set file [open $report_file w]
puts $file "route_repair: $violations router violations"
close $file
report_slacks route_repair $report_file
file delete $report_dir/route_repair_ss.spef

write_db $results_dir/route_repair.odb
puts "route_repair: $violations router violations"
