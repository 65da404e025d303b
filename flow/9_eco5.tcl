source flow/config.tcl
set_thread_count $threads

# The fifth ECO round works on the fourth round's extracted hand-off and moves clock roots of macro units only.
# In run 35 the own clock check read the return register file ram0's write clock 15.0 ps from plan at SS (+8.1 at
# FF): its root sat beside its tap, 37.6 um from the macro pin across ram1 and ram2, and its output wire took 29.4 ps
# at SS against 2.4 to 3.4 ps for the other three units, whose roots sit within 12 um of their pins. The tap net
# already runs along the same rows to a leaf 12 um past that pin, so a root moved next to its pin leaves the tap
# net nearly as it is and takes the wire delay out of the unit. The register file's write clock launches no path,
# so an earlier write clock can only add hold slack, and the write pins had 502 ps of setup slack at SS.
set stage 9_eco5
set input $flow_dir/eco4/$top.odb

# SETTINGS
# A root moves when its unit is more than trim_threshold from plan (extracted) and more than far_root um of
# Manhattan distance from its macro pin. It goes to the rows just outside the macro edge that carries the pin, at
# the pin's row, and legalization takes it to the nearest free site there.
set trim_threshold 12.0
set far_root 20.0
set edge_gap 0.216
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
set dbu [$block getDbUnitsPerMicron]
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

# CLOCK ARRIVALS
# Midway between early and late rising arrival at a pin, in ps, as {clock,corner time}
proc clock_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop} [$path tag] -> corner clock]} continue
      dict lappend found $clock,$corner [expr {[$path arrival] * 1e12}]
    }
    $paths finish
  }
  return [dict map {key times} $found {
    expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}
  }]
}

source flow/skew_schedule.tcl
set scheduled {}
set units {}
foreach {group clock offset patterns} $skew_schedule {
  set pins {}
  foreach pattern $patterns {
    lappend pins {*}[get_pins $pattern]
  }
  set pins [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $pins]
  set macros 1
  foreach pin $pins {
    lappend scheduled [get_full_name $pin]
    if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} { set macros 0 }
  }
  if {!$macros} continue
  set index 0
  foreach pin $pins {
    dict set units sched_${group}_$index [list $group $clock $offset $pin]
    incr index
  }
}
set mean_pins {}
foreach pin [all_registers -clock_pins] {
  if {[get_full_name $pin] in $scheduled || [string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
  lappend mean_pins $pin
}

# Offset of every macro unit from the mean of its clock's unscheduled flops, as {unit {corner offset ...}}
proc unit_offsets {} {
  sta::find_timing
  set sums {}
  foreach pin $::mean_pins {
    dict for {key time} [clock_arrival $pin] {
      dict lappend sums $key $time
    }
  }
  set result {}
  dict for {unit spec} $::units {
    lassign $spec group clock plan pin
    set arrival [clock_arrival $pin]
    foreach corner {ss ff} {
      set times [dict get $sums $clock,$corner]
      dict set result $unit $corner [expr {[dict get $arrival $clock,$corner] - [tcl::mathop::+ {*}$times] / [llength $times]}]
    }
  }
  return $result
}

proc worst_from_plan {offsets plan} {
  return [tcl::mathfunc::max {*}[lmap {corner value} $offsets { expr {abs($value - $plan)} }]]
}

# ROOT MOVES
set extracted [unit_offsets]
set moves {}
dict for {unit spec} $units {
  lassign $spec group clock plan pin
  set offsets [dict get $extracted $unit]
  set error [worst_from_plan $offsets $plan]
  set root [$block findInst $unit]
  set macro_term [sta::sta_to_db_pin $pin]
  lassign [$macro_term getAvgXY] ok pin_x pin_y
  lassign [$root getLocation] root_x root_y
  set distance [expr {(abs($pin_x - $root_x) + abs($pin_y - $root_y)) / double($dbu)}]
  puts [format "Skew group %s unit %s: %.1f ps from plan extracted (SS %+.1f, FF %+.1f), root %.1f um from its pin" \
    $group $unit $error [dict get $offsets ss] [dict get $offsets ff] $distance]
  if {$error <= $trim_threshold || $distance <= $far_root} continue
  set box [[$macro_term getInst] getBBox]
  set width [[$root getMaster] getWidth]
  if {abs($pin_x - [$box xMax]) < abs($pin_x - [$box xMin])} {
    set x [expr {[$box xMax] + int($edge_gap * $dbu)}]
  } else {
    set x [expr {[$box xMin] - int($edge_gap * $dbu) - $width}]
  }
  set y $root_y
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {$pin_y >= [$row_box yMin] && $pin_y < [$row_box yMax]} { set y [$row_box yMin] }
  }
  dict set moves $unit [list $x $y]
}
if {![dict size $moves]} {
  puts "ECO: no macro unit root to move"
}

# The placement estimate of the clock nets, with each root in place and moved, gives the change that is added to
# the extracted offsets as a prediction. Run 25 found such a prediction about 20 ps off for a root moved halfway
# along a long wire, so it is printed for the record and decides nothing; the own clock check on the extracted
# hand-off judges the result.
if {[dict size $moves]} {
  estimate_parasitics -placement
  set estimate_before [unit_offsets]
  dict for {unit location} $moves {
    [$block findInst $unit] setLocation {*}$location
  }
  estimate_parasitics -placement
  set estimate_after [unit_offsets]
  dict for {unit location} $moves {
    lassign [dict get $units $unit] group clock plan pin
    set predicted {}
    foreach corner {ss ff} {
      dict set predicted $corner [expr {[dict get $extracted $unit $corner] + [dict get $estimate_after $unit $corner] \
        - [dict get $estimate_before $unit $corner]}]
    }
    puts [format "Skew group %s unit %s: root to %.3f %.3f, predicted %.1f ps from plan (SS %+.1f, FF %+.1f)" $group $unit \
      [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}] \
      [worst_from_plan $predicted $plan] [dict get $predicted ss] [dict get $predicted ff]]
  }
  dict for {unit location} $moves {
    [$block findInst $unit] setLocation {*}[lrange [dict get $before $unit] 1 2]
  }
}

# EDITS
remove_fillers
global_route -start_incremental
dict for {unit location} $moves {
  [$block findInst $unit] setLocation {*}$location
  puts "ECO: skew group unit $unit: root moved next to its macro pin"
}

# Only moved cells may move in legalization.
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {![dict exists $moves [$inst getName]]} { $inst setPlacementStatus LOCKED }
}
detailed_placement
set changed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
    continue
  }
  if {[$inst getPlacementStatus] eq "FIRM" || [[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  if {[dict exists $before $name] && [lrange [dict get $before $name] 1 2] eq [$inst getLocation]} continue
  lappend changed $inst
  puts [format "ECO: %s legalized at %.3f %.3f" $name {*}[lmap value [$inst getLocation] { expr {$value / double($dbu)} }]]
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
puts "ECO: [llength $changed] moved cells, [dict size $rerouted] nets to route again"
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

# The route follows in sessions of the first rounds' script (ECO_STAGE=9_eco5 ECO_ROUTE=N).
file delete -force $flow_dir/${stage}_strip.txt
write_db $flow_dir/${stage}_unrouted.odb
