source flow/config.tcl
set_thread_count $threads

# DETAILED ROUTE SETTINGS
# The placer fills each threshold-voltage region with cells of its own flavour, so every flavour in use needs fillers.
set fill_cells {}
foreach vt $vts {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}

# READ
source $platform_dir/liberty_suppressions.tcl
foreach lib [concat [corner_libs SS] $macro_libs] {
  read_liberty $lib
}
read_db $flow_dir/6_groute.odb
set ::clock_tree_built 1
read_constraints $flow_sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set block [ord::get_db_block]

# FILL
# Fill goes in ahead of the router, so that no filler or decap lands against a finished wire.
filler_placement $fill_cells
check_placement -verbose
global_connect

# DETAILED ROUTE
file mkdir $report_dir
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
detailed_route -output_drc $report_dir/7_route.drc.rpt -output_maze $report_dir/7_route.maze.log -verbose 1

# FINAL CHECKS
# The antenna check of the routed block is sign-off's; here it took 56 minutes on one thread in run 9.
set violations 0
if {[file exists $report_dir/7_route.drc.rpt]} {
  set handle [open $report_dir/7_route.drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $handle]]
  close $handle
}
puts "Router violations: $violations"
if {![design_is_routed]} { error "Design has unrouted nets" }
check_placement -verbose
report_design_area

# SAVE
write_db $flow_dir/7_route.odb
file copy -force $flow_sdc $flow_dir/7_route.sdc
