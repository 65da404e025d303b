source flow/config.tcl
set_thread_count $threads

# GLOBAL ROUTE SETTINGS
set antenna_iterations 5

# READ
source $platform_dir/liberty_suppressions.tcl
define_corners ss ff
foreach corner {ss ff} {
  foreach lib [concat [corner_libs [string toupper $corner]] $macro_libs] {
    read_liberty -corner $corner $lib
  }
}
read_db $flow_dir/5_cts.odb
set ::clock_tree_built 1
read_constraints $flow_sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set block [ord::get_db_block]

# The scan enable stays free during repair, so the shift paths along the chains get hold repair too.
unset_case_analysis [get_ports scan_en]

# FREE M7 TRACKS
# Chip routes use every third M7 track, which the floorplan obstructs; a database without them stops here.
set layer [[[ord::get_db] getTech] findLayer $free_track_layer]
set tracks [llength [[$block findTrackGrid $layer] getGridX]]
set obstructed 0
foreach obstruction [$block getObstructions] {
  if {[[$obstruction getBBox] getTechLayer] eq $layer} { incr obstructed }
}
if {$obstructed < $tracks / $free_track_every} {
  error "$obstructed $free_track_layer obstructions for $tracks tracks"
}

# LAYERS
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer

# M2 carries the cells' pin access, so it keeps half its tracks free; M7 loses a third to the chip routes already.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M6 0.2
set_global_routing_layer_adjustment M7 0.1

# GLOBAL ROUTE
file mkdir $report_dir
pin_access
global_route -congestion_report_file $report_dir/6_groute.congestion.rpt -verbose

# REPAIR ON GLOBAL ROUTES
# Slew and setup are repaired on the global routes before detailed routing, so that the ECO is left a few ps.
# Run 9's repair_design here had not finished a tenth of the nets in 36 minutes, with the placement estimate
# then missing most slew; the stages before now repair on the corrected estimate, and the passes are bounded.
set groute_setup_margin 10
set groute_passes 6
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $groute_setup_margin -repair_tns 100 -max_passes $groute_passes
unset_dont_use [get_lib_cells HB*]
repair_timing -hold -hold_margin 10 -setup_margin $groute_setup_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/6_groute.congestion_repair.rpt

# ANTENNAS
repair_antennas -iterations $antenna_iterations
check_antennas -report_file $report_dir/6_groute.antennas.txt
check_placement -verbose

# REPORTS
estimate_parasitics -global_routing
foreach corner {ss ff} {
  report_checks -path_delay min_max -scenes $corner -group_path_count 1 -format end -digits 1
}
report_tns -digits 1

# SAVE
write_guides $flow_dir/6_groute.guide
write_db $flow_dir/6_groute.odb
file copy -force $flow_sdc $flow_dir/6_groute.sdc
