source flow/config.tcl
set_thread_count $threads

# The third ECO round works on the second round's extracted hand-off and moves only clock cells of the skew
# groups. Run 22 left the return register file's write clocks 25.8 ps from plan at SS, where the unit roots sit
# next to their tap and drive up to 47 um of clock wire to the macro pin (37.4 ps of wire at SS), and the loop
# registers 15.1 ps from plan. Resizing the roots, as the first two rounds do, cannot take out wire delay.
set stage 9_eco3
set input $flow_dir/eco2/$top.odb

# SCHEDULE SETTINGS
# A macro root moves only when its unit misses the schedule tolerance (15 ps). In run 25 the staging macro unit 1,
# 12.5 ps from plan, was moved halfway to its pin on a predicted -5.0 ps at SS and was read at +15.2 ps once
# extracted: the placement estimate of a moved root is about 20 ps off, so a move is no trim for a unit inside
# the tolerance. The loop register trim resizes buffers on extracted wires, and starts from 12 ps.
set move_threshold 15.0
set trim_threshold 12.0
set move_steps {0.5 0.9}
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
# The edits after the moves run in a session of their own (ECO3_EDITS), since repair_timing stops with EST-0104
# in a session that has used the placement estimate.
set edit_session [info exists ::env(ECO3_EDITS)]
read_db [expr {$edit_session ? "$flow_dir/${stage}_moved.odb" : $input}]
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
set before_file $flow_dir/${stage}_before.txt
if {!$edit_session} {
  foreach corner {ss ff} {
    report_checks -path_delay min_max -scenes $corner -group_path_count 1 -format end -digits 1
  }
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  set handle [open $before_file w]
  puts $handle $before
  close $handle
} else {
  set handle [open $before_file]
  set before [read $handle]
  close $handle
}

if {!$edit_session} {
# CLOCK ARRIVALS
# Midway between early and late rising arrival at a pin, in ps, as {clock,corner time}
proc clock_arrival {pin} {
  sta::redirect_string_begin
  catch {report_arrival -scene ss [get_full_name $pin]}
  sta::redirect_string_end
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
  if {!$macros} {
    dict set units sched_$group [list $group $clock $offset $pins]
    continue
  }
  set index 0
  foreach pin $pins {
    dict set units sched_${group}_$index [list $group $clock $offset [list $pin]]
    incr index
  }
}
set mean_pins {}
foreach pin [all_registers -clock_pins] {
  if {[get_full_name $pin] in $scheduled || [string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
  lappend mean_pins $pin
}

# Offsets of a unit's pins from the mean of the unscheduled flops, as {corner {offset ...}}
proc unit_offsets {clock pins} {
  set sums {}
  foreach pin $::mean_pins {
    dict for {key time} [clock_arrival $pin] {
      dict lappend sums $key $time
    }
  }
  set result {}
  foreach corner {ss ff} {
    set times [dict get $sums $clock,$corner]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    foreach pin $pins {
      dict lappend result $corner [expr {[dict get [clock_arrival $pin] $clock,$corner] - $mean}]
    }
  }
  return $result
}

proc worst_from_plan {offsets plan} {
  set worst 0.0
  dict for {corner values} $offsets {
    foreach value $values {
      set worst [expr {max($worst, abs($value - $plan))}]
    }
  }
  return $worst
}

# MACRO UNIT TAPS
# A late macro unit can also start earlier in the tree. Two changes are predicted from the extracted arrivals: the
# unit drops the delay buffer in front of its root, or its first cell taps the net one tree level up. The new wire
# from that tap is counted at 0.08 ps/um plus 0.0014 ps/um2, as the clock nets of run 34 gave at SS. The change
# that leaves the unit nearest its plan is made in the edit session, and that unit's root then stays in place.
proc term_pin {term} {
  return [sta::find_pin [[$term getInst] getName]/[[$term getMTerm] getName]]
}
proc shifted {offsets shift} {
  return [dict map {corner values} $offsets {lmap value $values {expr {$value + [dict get $shift $corner]}}}]
}
proc arrival_shift {clock from to {length 0.0}} {
  set start [clock_arrival [term_pin $from]]
  set end [clock_arrival [term_pin $to]]
  set shift {}
  foreach corner {ss ff} {
    if {![dict exists $start $clock,$corner] || ![dict exists $end $clock,$corner]} { return {} }
    dict set shift $corner [expr {[dict get $start $clock,$corner] + 0.08 * $length + 0.0014 * $length * $length \
      - [dict get $end $clock,$corner]}]
  }
  return $shift
}
set dbu [$block getDbUnitsPerMicron]
set tap_plan {}
dict for {unit spec} $units {
  lassign $spec group clock plan pins
  if {[llength $pins] != 1} continue
  set offsets [unit_offsets $clock $pins]
  set error [worst_from_plan $offsets $plan]
  if {$error <= $move_threshold} continue
  set root [$block findInst $unit]
  set choices [list [list $error keep]]
  set driver [[[$root findITerm A] getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match ${unit}_delay* [[$driver getInst] getName]]} {
    set shift [arrival_shift $clock [[$driver getInst] findITerm A] [$root findITerm A]]
    if {[llength $shift]} {
      lappend choices [list [worst_from_plan [shifted $offsets $shift] $plan] drop [[$driver getInst] getName] {}]
    }
  }
  set head $root
  while {$driver ne "NULL" && [string match ${unit}_delay* [[$driver getInst] getName]]} {
    set head [$driver getInst]
    set driver [[[$head findITerm A] getNet] getFirstOutput]
  }
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set net [[[$driver getInst] findITerm A] getNet]
    set tap [$net getFirstOutput]
    if {$tap ne "NULL"} {
      lassign [[$tap getInst] getLocation] tap_x tap_y
      lassign [$head getLocation] head_x head_y
      set length [expr {(abs($tap_x - $head_x) + abs($tap_y - $head_y)) / double($dbu)}]
      set shift [arrival_shift $clock $tap [$head findITerm A] $length]
      if {[llength $shift]} {
        lappend choices [list [worst_from_plan [shifted $offsets $shift] $plan] tap [$head getName] [$net getName]]
      }
    }
  }
  lassign [lindex [lsort -real -index 0 $choices] 0] worst action cell net_name
  puts [format "Skew group %s unit %s: %.1f ps from plan extracted, %s %s %s: %.1f predicted" $group $unit $error \
    $action $cell $net_name $worst]
  if {$action ne "keep"} { lappend tap_plan $unit $action $cell $net_name }
}

# MACRO ROOT MOVES
# A late macro unit's root moves from its tap toward the macro pin, so that the tap drives the longer wire into
# the root's small input instead of the root driving it into the macro's clock pin. Extracted parasitics do not
# follow a moved cell, so each trial is judged by the change that the placement estimate of every net gives
# against the estimate with the root in place, added to the extracted offset.
set late {}
dict for {unit spec} $units {
  lassign $spec group clock plan pins
  if {[llength $pins] != 1} continue
  set offsets [unit_offsets $clock $pins]
  set error [worst_from_plan $offsets $plan]
  puts [format "Skew group %s unit %s: %.1f ps from plan extracted" $group $unit $error]
  if {$error <= $move_threshold || $unit in $tap_plan} continue
  set delays 0
  foreach inst [$block getInsts] {
    if {[string match ${unit}_delay* [$inst getName]]} { incr delays }
  }
  if {$delays} {
    puts "  $unit has delay buffers and stays"
    continue
  }
  dict set late $unit $offsets
}
if {[dict size $late]} {
  estimate_parasitics -placement
  dict for {unit extracted} $late {
    lassign [dict get $units $unit] group clock plan pins
    set root [$block findInst $unit]
    set macro_term [sta::sta_to_db_pin [lindex $pins 0]]
    lassign [$macro_term getAvgXY] ok pin_x pin_y
    lassign [$root getLocation] start_x start_y
    set base [unit_offsets $clock $pins]
    set best [list [worst_from_plan $extracted $plan] 0.0 $start_x $start_y]
    foreach step $move_steps {
      set x [expr {int($start_x + $step * ($pin_x - $start_x))}]
      set y [expr {int($start_y + $step * ($pin_y - $start_y))}]
      $root setLocation $x $y
      estimate_parasitics -placement
      set trial [unit_offsets $clock $pins]
      set predicted {}
      foreach corner {ss ff} {
        dict set predicted $corner [list [expr {[lindex [dict get $extracted $corner] 0] + \
          [lindex [dict get $trial $corner] 0] - [lindex [dict get $base $corner] 0]}]]
      }
      set worst [worst_from_plan $predicted $plan]
      puts [format "  %s moved %.0f%% toward the pin: %.1f ps from plan predicted (SS %+.1f, FF %+.1f)" $unit \
        [expr {100 * $step}] $worst [dict get $predicted ss] [dict get $predicted ff]]
      if {$worst < [lindex $best 0]} { set best [list $worst $step $x $y] }
    }
    lassign $best worst step x y
    $root setLocation $x $y
    estimate_parasitics -placement
    puts [format "Skew group %s unit %s: moved %.0f%% toward the pin, %.1f ps from plan predicted" $group $unit [expr {100 * $step}] $worst]
  }
  foreach corner {ss ff} {
    read_spef -corner $corner [file dirname $input]/${top}_$corner.spef
  }
}

# LOOP REGISTER TRIM
# The register groups hang from a tree of their own. Its buffers are resized, one at a time, while the group comes
# nearer its plan; the footprints differ, so a resized buffer is legalized and its nets routed again.
set trim_masters {}
foreach size {6f 8 10 12f 16f} {
  lappend trim_masters BUFx${size}_ASAP7_75t_SL
}
dict for {unit spec} $units {
  lassign $spec group clock plan pins
  if {[llength $pins] == 1} continue
  set error [worst_from_plan [unit_offsets $clock $pins] $plan]
  puts [format "Skew group %s unit %s: %.1f ps from plan extracted" $group $unit $error]
  if {$error <= $trim_threshold} continue
  set tree {}
  set front [list [[$block findInst $unit] findITerm Y]]
  while {[llength $front]} {
    set term [lindex $front 0]
    set front [lrange $front 1 end]
    foreach load [[$term getNet] getITerms] {
      set inst [$load getInst]
      set master [[$inst getMaster] getName]
      if {![$load isInputSignal]} continue
      if {[string match ICG* $master] && [[$load getMTerm] getName] eq "CLK"} {
        lappend front [$inst findITerm GCLK]
      } elseif {[string match BUF* $master]} {
        lappend tree $inst
        lappend front [$inst findITerm Y]
      }
    }
  }
  foreach cell $tree {
    if {$error <= $trim_threshold} break
    set best [list $error [$cell getMaster]]
    foreach name $trim_masters {
      $cell swapMaster [[ord::get_db] findMaster $name]
      set trial [worst_from_plan [unit_offsets $clock $pins] $plan]
      if {$trial < [lindex $best 0]} { set best [list $trial [$cell getMaster]] }
    }
    $cell swapMaster [lindex $best 1]
    set error [lindex $best 0]
  }
  puts [format "Skew group %s unit %s: %.1f ps from plan after %d tree buffers were tried" $group $unit $error [llength $tree]]
}

# SETUP ON EXTRACTED WIRES
# The first two rounds repair setup on global-route parasitics. In run 28 those read engine 0's state[0] path about
# 12 ps kinder than its extracted wires, and the path kept -3.9 ps through both rounds. Here each logic cell on a
# path under the setup margin takes its SLVT flavour, judged on the extracted wires. A flavour has the footprint
# and pin shapes of the cell, so the cell keeps its place and wires. Flops and clock cells keep theirs.
set vt_swaps {}
for {set pass 1} {$pass <= 5} {incr pass} {
  set ends [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 200 -endpoint_path_count 1]
  if {![llength $ends]} break
  set swapped 0
  foreach end $ends {
    foreach point [get_property $end points] {
      set inst [[sta::sta_to_db_pin [get_property $point pin]] getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^(.+_ASAP7_75t_)(L|R)$} $master -> stem]} continue
      if {[string match *DFF* $master] || [string match SDF* $master] || [string match ICG* $master] || [string match *DHL* $master]} continue
      set faster [[ord::get_db] findMaster ${stem}SL]
      if {$faster eq "NULL"} continue
      $inst swapMaster $faster
      lappend vt_swaps [$inst getName]
      incr swapped
    }
  }
  puts [format "ECO: setup pass %d, %d endpoints under %.1f ps, %d cells to SLVT" $pass [llength $ends] $setup_margin $swapped]
  if {!$swapped} break
}
puts "ECO: [llength $vt_swaps] cells on setup paths changed to SLVT"

  set handle [open $flow_dir/${stage}_taps.txt w]
  puts $handle $tap_plan
  close $handle
  write_db $flow_dir/${stage}_moved.odb
  set ::env(ECO3_EDITS) 1
  exec openroad -no_init -no_splash -exit flow/9_eco3.tcl >@ stdout 2>@ stderr
  exit
}

# EDITS
remove_fillers
global_route -start_incremental

# The tap changes are made inside the incremental global route, which routes their nets again. The router keeps
# the wires of nets whose cells did not move, so the nets that changed pins lose theirs.
set handle [open $flow_dir/${stage}_taps.txt]
set tap_plan [read $handle]
close $handle
foreach {unit action cell net_name} $tap_plan {
  set inst [$block findInst $cell]
  if {$action eq "drop"} {
    set input_net [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm Y] getNet]
    foreach term [$output_net getITerms] {
      if {[$term getInst] eq $inst} continue
      $term disconnect
      $term connect $input_net
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
    set touched [list $input_net]
  } else {
    set term [$inst findITerm A]
    set touched [list [$term getNet] [$block findNet $net_name]]
    $term disconnect
    $term connect [lindex $touched 1]
  }
  foreach net $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  puts "ECO: skew group unit $unit: $action $cell $net_name"
}

# The resizer needs parasitics of its own source before the extracted ones are read again (EST-0104 otherwise),
# as in the first two rounds.
estimate_parasitics -global_routing
foreach corner {ss ff} {
  read_spef -corner $corner [file dirname $input]/${top}_$corner.spef
}
foreach corner {ss ff} {
  report_checks -path_delay min_max -scenes $corner -group_path_count 1 -format end -digits 1
}
# Paths from the data inputs keep the second round's hold repair. Run 22's first routed try of this round put
# hold buffers on them for the margin, and sign-off then read -16.3 ps of setup from cand_data[60].
set data_inputs {}
foreach port [all_inputs -no_clocks] {
  if {![string match scan_* [get_full_name $port]]} { lappend data_inputs $port }
}
set_false_path -hold -from $data_inputs
unset_dont_use [get_lib_cells HB*]
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin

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

# The route follows in sessions of the second round's script (ECO_STAGE=9_eco3 ECO_ROUTE=N).
file delete -force $flow_dir/${stage}_strip.txt
write_db $flow_dir/${stage}_unrouted.odb
