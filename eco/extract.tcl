# Base layout on the derived wires

source [file join [file dirname [info script]] settings.tcl]
read_eco $base_database
set report_file $report_dir/eco_base.rpt
file delete $report_file

# Write the base as DEF for the count of changes, before extraction drops the router's patches
write_def $eco_dir/base.def

# Extract the base routes with the derived rules and time them
extract_update $eco_dir/base
report_eco base $report_file
report_clock_tree $report_dir/eco_base_clock.rpt
