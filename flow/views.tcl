# Hand-off views of one corner

set corner $::env(VIEW_CORNER)
set results_dir $::env(RESULTS_DIR)
set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir

# The routed database and the folder of extraction rules: the base layout with the kit's rules, unless
# the kit-update ECO gives its own database and the derived rules
set database $results_dir/final.odb
if {[info exists ::env(VIEWS_DATABASE)] && $::env(VIEWS_DATABASE) ne ""} {
  set database $::env(VIEWS_DATABASE)
}
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
if {[info exists ::env(VIEWS_RULES_DIR)] && $::env(VIEWS_RULES_DIR) ne ""} {
  set rules_dir $::env(VIEWS_RULES_DIR)
}
set_thread_count 4

# Read the corner's libraries alone, because a session with several corners gives the fast view the
# slow clock-to-output times
set libraries [dict create \
  ss {sky130_fd_sc_hd__ss_100C_1v60 max} \
  tt {sky130_fd_sc_hd__tt_025C_1v80 nom} \
  ff {sky130_fd_sc_hd__ff_n40C_1v95 min}]
if {![dict exists $libraries $corner]} {
  puts "views: no corner $corner, give ss, tt or ff"
  exit 2
}
lassign [dict get $libraries $corner] library model
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/$library.lib
foreach view [lsort [glob $::env(KIT_DIR)/*.lib]] {
  read_liberty $view
}
read_db $database

# Leave out the driving cells of the ports, which the top's own drivers replace, and time the built tree
set source [open $::env(SDC_FILE)]
set constraints [open $views_dir/eia_func_no_drivers.sdc w]
foreach line [split [read $source] "\n"] {
  if {![string match set_driving_cell* $line]} {
    puts $constraints $line
  }
}
close $source
close $constraints
set ::clock_tree_built 1
read_sdc $views_dir/eia_func_no_drivers.sdc

# Extract the corner's parasitics
extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$model.calibre
write_spef $views_dir/eia_top_$corner.spef
read_spef $views_dir/eia_top_$corner.spef

# Write the timing model
write_timing_model -library_name eia_top_$corner $views_dir/eia_top_$corner.lib
puts "views: $views_dir/eia_top_$corner.lib from $database with the rules of $rules_dir"

# Write the abstract, netlist and constraints once, with the slow corner
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/eia_top.lef
  write_verilog -remove_cells {sky130_fd_sc_hd__fill_*} $views_dir/eia_top.v
  foreach mode {func shift} {
    file copy -force constraints/eia_$mode.sdc $views_dir/eia_$mode.sdc
  }
  puts "views: $views_dir/eia_top.lef, eia_top.v and the constraints of both modes"
}
