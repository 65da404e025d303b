source flow/config.tcl
set_thread_count $threads

# The fourth ECO round repairs hold on the third round's extracted hand-off. The third round moves clock cells of
# the skew groups and keeps the data inputs out of its hold repair, and in run 35 sign-off then read 26 hold
# endpoints under 0 at FF: the mem_clk path from u_request.read_gray to u_return.write_gray's scan input (-11.4 ps)
# and four axi_rdata inputs into u_axi.beat_data (-3.5 to -5.3 ps). This round moves no clock cell and repairs hold
# on every path, the data inputs included, keeping the setup margin.
set stage 9_eco4
set input $flow_dir/eco3/$top.odb
set setup_margin 5
set hold_margin 10
set fill_cells {}
foreach vt $vts {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}

# READ
source $platform_dir/liberty_suppressions.tcl
define_corners ss ff
foreach corner {ss ff} {
  foreach lib [concat [corner_libs [string toupper $corner]] $macro_libs] {
    read_liberty -corner $corner $lib
  }
}
read_db $input
set ::clock_tree_built 1
read_constraints $flow_sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_wire_rc -signal -resistance $signal_wire_resistance -capacitance $signal_wire_capacitance
set_dont_use $dont_use
set block [ord::get_db_block]
unset_case_analysis [get_ports scan_en]
foreach corner {ss ff} {
  read_spef -corner $corner [file dirname $input]/${top}_$corner.spef
}

# BEFORE
file mkdir $report_dir
foreach corner {ss ff} {
  report_checks -path_delay min_max -scenes $corner -group_path_count 1 -format end -digits 1
}
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# EDITS
remove_fillers
global_route -start_incremental

# The resizer needs parasitics of its own source before the extracted ones are read again (EST-0104 otherwise),
# as in the earlier rounds.
estimate_parasitics -global_routing
foreach corner {ss ff} {
  read_spef -corner $corner [file dirname $input]/${top}_$corner.spef
}
unset_dont_use [get_lib_cells HB*]
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
foreach corner {ss ff} {
  report_checks -path_delay min_max -scenes $corner -group_path_count 1 -format end -digits 1
}

# Only new, moved and resized cells may move in legalization. A cell that only changed flavour counts as unchanged.
proc footprint {master} {
  return [regsub {_ASAP7_75t_(SL|L|R)$} $master {}]
}
proc unchanged {before inst} {
  set name [$inst getName]
  if {![dict exists $before $name]} { return 0 }
  lassign [dict get $before $name] master x y
  return [expr {[footprint $master] eq [footprint [[$inst getMaster] getName]] && [list $x $y] eq [$inst getLocation]}]
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {[unchanged $before $inst]} { $inst setPlacementStatus LOCKED }
}
detailed_placement
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
    continue
  }
  if {[$inst getPlacementStatus] eq "FIRM" || [[$inst getMaster] isBlock]} continue
  if {[unchanged $before $inst]} continue
  lappend changed $inst
}
set rerouted {}
foreach inst $changed {
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [dict exists $rerouted [$net getName]]} continue
    dict set rerouted [$net getName] 1
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
}
puts "ECO: [llength $changed] new, moved or resized cells, [dict size $rerouted] nets to route again"
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/$stage.congestion.rpt

# ROUTE
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
filler_placement $fill_cells
global_connect
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    $term clearPrefAccessPoints
  }
  $inst setPinAccessIdx -1
}

# The route follows in sessions of the first rounds' script (ECO_STAGE=9_eco4 ECO_ROUTE=N).
file delete -force $flow_dir/${stage}_strip.txt
write_db $flow_dir/${stage}_unrouted.odb
