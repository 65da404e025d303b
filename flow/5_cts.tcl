source flow/config.tcl
set_thread_count $threads

# CLOCK TREE SETTINGS
set clock_buffer BUFx12f_ASAP7_75t_SL
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set tap_trials 10
set close_enough 7.5
set mean_sample 1500
set stub_length 10.0
set wire_penalty 0.3
set delay_buffer BUFx4f_ASAP7_75t_SL
set hold_margin 20
set setup_margin 30
set hold_setup_margin 10

# SHIFT MODE HOLD
# In shift mode scan_clk reaches every domain, so paths into another domain's synchroniser first stages and
# the register outputs get hold checks that the functional constraints never make (-169 ps in run 9). A
# session with the shift constraints alone repairs them after the functional repair.
if {[info exists ::env(CTS_SHIFT)]} {
  source $platform_dir/liberty_suppressions.tcl
  define_corners ss ff
  foreach corner {ss ff} {
    foreach lib [concat [corner_libs [string toupper $corner]] $macro_libs] {
      read_liberty -corner $corner $lib
    }
  }
  read_db $flow_dir/5_cts_func.odb
  set ::clock_tree_built 1
  read_constraints constraints/shift.sdc
  set_propagated_clock [all_clocks]
  # The data inputs keep the functional session's hold repair, made with the same margin. This session sees no
  # functional setup: in run 10 the paths from match_ready had +64.3 ps (SS) and +17.6 ps (FF) of shift-mode hold
  # slack before it, at the placement estimate, and it put a 103 ps buffer on the port for the 2.4 ps missing
  # from its margin at FF; 792 functional endpoints behind the port then missed setup by up to 101.8 ps.
  # Sign-off still judges these paths in shift mode; only this repair leaves them out.
  set functional_inputs {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {[string match scan_in* $name] || $name in {core_clk mem_clk reg_clk}} continue
    lappend functional_inputs $port
  }
  set_false_path -hold -from $functional_inputs
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  set_wire_rc -signal -resistance $signal_wire_resistance -capacitance $signal_wire_capacitance
  set_dont_use $dont_use
  unset_dont_use [get_lib_cells HB*]
  estimate_parasitics -placement
  report_worst_slack -min -digits 1
  repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin
  detailed_placement
  check_placement -verbose
  estimate_parasitics -placement
  foreach corner {ss ff} {
    report_checks -path_delay min_max -scenes $corner -group_path_count 1 -format end -digits 1
  }
  write_db $flow_dir/5_cts.odb
  exit
}

# The tree builder fails (CTS-0065) when run twice in one session, so the groups' own trees are built
# in a session of their own first.
set group_session [info exists ::env(CTS_GROUPS)]
if {!$group_session} {
  set ::env(CTS_GROUPS) 1
  exec openroad -no_init -no_splash -exit flow/5_cts.tcl >@ stdout 2>@ stderr
  unset ::env(CTS_GROUPS)
}

# READ
source $platform_dir/liberty_suppressions.tcl
define_corners ss ff
foreach corner {ss ff} {
  foreach lib [concat [corner_libs [string toupper $corner]] $macro_libs] {
    read_liberty -corner $corner $lib
  }
}
read_db [expr {$group_session ? "$flow_dir/4_place.odb" : "$flow_dir/5_cts_groups.odb"}]
read_constraints $flow_sdc
source $platform_dir/setRC.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# The platform estimates clock wires at 51 ohm/um, but the trunks run on M5 and above at 19.
set_wire_rc -clock -layer M5
set_wire_rc -signal -resistance $signal_wire_resistance -capacitance $signal_wire_capacitance
set_dont_use $dont_use

# SCHEDULED PINS
source flow/skew_schedule.tcl
proc term_name {term} {
  return [string map {\\ {}} [[$term getInst] getName]]/[[$term getMTerm] getName]
}

set group_pins {}
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    set name [term_name $term]
    foreach {group clock offset patterns} $skew_schedule {
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          dict lappend group_pins $group $term
        }
      }
    }
  }
}
foreach {group clock offset patterns} $skew_schedule {
  if {![dict exists $group_pins $group]} { error "Skew group $group matches no pin" }
  if {abs($offset) > 150} { error "Skew group $group: offset $offset ps is beyond 150 ps" }
  puts "Skew group $group: [llength [dict get $group_pins $group]] pins at $offset ps on $clock"
}

# Every macro clock pin must be scheduled, since none stays on the tree.
set scheduled [concat {*}[dict values $group_pins]]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach term [$inst getITerms] {
    set lib_pin [get_lib_pins -quiet */[[$inst getMaster] getName]/[[$term getMTerm] getName]]
    if {[llength $lib_pin] && [get_property [lindex $lib_pin 0] is_clock] && $term ni $scheduled} {
      error "Macro clock pin [$inst getName]/[[$term getMTerm] getName] is in no skew group"
    }
  }
}

# HANG UNITS
# A group of registers hangs as one unit. Macro pins lie far apart, so each hangs as a unit of its own.
set units {}
foreach {group clock offset patterns} $skew_schedule {
  set terms [lsort -command {apply {{a b} {string compare [term_name $a] [term_name $b]}}} [dict get $group_pins $group]]
  set macros 1
  foreach term $terms {
    if {![[[$term getInst] getMaster] isBlock]} { set macros 0 }
  }
  if {!$macros} {
    dict set units sched_$group [list $group $clock $offset $terms]
    continue
  }
  set index 0
  foreach term $terms {
    dict set units sched_${group}_$index [list $group $clock $offset [list $term]]
    incr index
  }
}

proc place_at {inst x y} {
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

proc centre {terms} {
  set x 0.0
  set y 0.0
  foreach term $terms {
    lassign [$term getAvgXY] ok term_x term_y
    set x [expr {$x + $term_x / [llength $terms]}]
    set y [expr {$y + $term_y / [llength $terms]}]
  }
  return [list $x $y]
}

proc add_cell {master name input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  return [list $inst $net]
}

# Wire estimates for a few nets only, since a trial changes no other net and a full estimate takes 14 s
proc estimate_nets {nets} {
  foreach net $nets {
    est::estimate_parasitic_net [get_nets [$net getName]]
  }
}

# GROUP TREES
# Each group gets a root buffer and a tree of its own, so that the tree builder neither gives the macros a tree
# clocked well before the flops nor balances the registers with the groups. Pins that sat behind a clock gate
# get a clone of that gate under the root, so gating is kept. The roots stay off the clock until the main trees
# stand, and then move to their taps.
if {$group_session} {
  set group_nets {}
  dict for {unit spec} $units {
    lassign $spec group clock offset terms
    set port_net [[$block findBTerm [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]] getNet]
    lassign [add_cell $clock_buffer $unit $port_net] root trunk
    place_at $root {*}[centre $terms]
    set by_net {}
    foreach term $terms {
      dict lappend by_net [$term getNet] $term
    }
    set clones 0
    dict for {net members} $by_net {
      set gate NULL
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
          set gate [$driver getInst]
        }
      }
      foreach term $members {
        $term disconnect
      }
      if {$gate eq "NULL"} {
        foreach term $members {
          $term connect $trunk
        }
        continue
      }
      set clone [odb::dbInst_create $block [$gate getMaster] ${unit}_gate$clones]
      set gated [odb::dbNet_create $block ${unit}_gate${clones}_clock]
      $gated setSigType CLOCK
      foreach pin {ENA SE} {
        [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      [$clone findITerm CLK] connect $trunk
      [$clone findITerm GCLK] connect $gated
      place_at $clone {*}[centre $members]
      foreach term $members {
        $term connect $gated
      }
      lappend group_nets [$gated getName]
      incr clones
    }
    lappend group_nets [$trunk getName]
    puts "Skew group $group: root $unit, $clones gate clones"
  }
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
  }
  clock_tree_synthesis -buf_list $clock_buffer -sink_clustering_enable -clk_nets $group_nets

  # The main session's tree builder numbers its cells from 0 again, so the groups' cells and nets take a prefix.
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] || [string match sched_* [$inst getName]]} continue
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && [$term isOutputSignal] && ![string match sched_* [$net getName]]} {
        $net rename sched_[$net getName]
      }
    }
    $inst rename sched_[$inst getName]
  }
  foreach unit [dict keys $units] {
    [[$block findInst $unit] findITerm A] disconnect
  }
  write_db $flow_dir/5_cts_groups.odb
  exit
}

# CLOCK TREES
clock_tree_synthesis -buf_list $clock_buffer -root_buf $clock_root_buffer \
  -sink_clustering_enable -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Midway between early and late rising arrival, in ps, as {clock {corner time}}
# Arrivals are searched only up to the pin's level, which holds the clock network and few data paths, because a
# full timing update took 93 s at full size against 18 s for this.
proc clock_arrival {pin} {
  sta::redirect_string_begin
  catch {report_arrival -scene ss $pin}
  sta::redirect_string_end
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set found {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop} [$path tag] -> corner clock]} continue
      dict lappend found $clock $corner [expr {[$path arrival] * 1e12}]
    }
    $paths finish
  }
  set result {}
  dict for {clock times} $found {
    foreach {corner time} $times { dict lappend per_corner $corner $time }
    dict for {corner values} $per_corner {
      dict set result $clock $corner [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2}]
    }
    unset per_corner
  }
  return $result
}

# Mean arrival of the unscheduled flops of each clock, as {clock {corner time}}, over an even sample of at most
# mean_sample flops, since a trial over every flop took minutes at full size
proc flop_means {} {
  set sums {}
  foreach pin $::mean_pins {
    dict for {clock corners} [clock_arrival $pin] {
      dict for {corner time} $corners {
        dict lappend sums $clock $corner $time
      }
    }
  }
  set means {}
  dict for {clock corners} $sums {
    dict for {corner times} $corners {
      dict set means $clock $corner [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    }
  }
  return $means
}
set scheduled_names {}
foreach term $scheduled {
  lappend scheduled_names [term_name $term]
}
set flop_pins {}
foreach pin [all_registers -clock_pins] {
  set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
  if {[$master isBlock] || [string match ICG* [$master getName]]} continue
  if {[get_full_name $pin] in $scheduled_names} continue
  lappend flop_pins [get_full_name $pin]
}
set step [expr {max(1, [llength $flop_pins] / $mean_sample)}]
set mean_pins {}
for {set index 0} {$index < [llength $flop_pins]} {incr index $step} {
  lappend mean_pins [lindex $flop_pins $index]
}

# ROOT POSITION
# The roots are the first buffers from the port whose outputs branch, one for each tree the builder made.
set dbu [$block getDbUnitsPerMicron]
foreach clock [all_clocks] {
  set sum_x 0.0
  set sum_y 0.0
  set sinks 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr sinks
  }
  set roots {}
  set port_net [[$block findBTerm [get_full_name [lindex [get_property $clock sources] 0]]] getNet]
  foreach term [$port_net getITerms] {
    set root [$term getInst]
    if {![string match BUF* [[$root getMaster] getName]]} continue
    while {1} {
      set loads [lmap load [[[$root findITerm Y] getNet] getITerms] {expr {[$load isInputSignal] ? [$load getInst] : [continue]}}]
      if {[llength $loads] != 1 || ![string match BUF* [[[lindex $loads 0] getMaster] getName]]} break
      set root [lindex $loads 0]
    }
    lassign [$root getLocation] x y
    lappend roots [format "%s (%.1f, %.1f)" [$root getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  puts [format "Roots of %s: %s; sink centre (%.1f, %.1f)" [get_full_name $clock] [join $roots ", "] \
    [expr {$sum_x / $sinks / $dbu}] [expr {$sum_y / $sinks / $dbu}]]
}

# CLOCK CELL RATIO
set delay_sum {ss 0.0 ff 0.0}
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
  set input [clock_arrival [term_name [$inst findITerm A]]]
  set output [clock_arrival [term_name [$inst findITerm Y]]]
  dict for {clock corners} $output {
    foreach corner {ss ff} {
      dict set delay_sum $corner [expr {[dict get $delay_sum $corner] + [dict get $corners $corner] \
        - [dict get $input $clock $corner]}]
    }
  }
}
set ratio [expr {[dict get $delay_sum ss] / [dict get $delay_sum ff]}]
puts [format "Clock cell delay ratio SS/FF: %.3f, largest offset that lands within 15 ps at both: %.1f ps" \
  $ratio [expr {15.0 * ($ratio + 1) / ($ratio - 1)}]]

# HANG SCHEDULED GROUPS
# Nets of a clock's tree ahead of any clock gate, found from the port through the tree's buffers
proc ungated_nets {clock} {
  set block [ord::get_db_block]
  set front [list [[$block findBTerm [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]] getNet]]
  set nets {}
  while {[llength $front]} {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    lappend nets $net
    foreach term [$net getITerms] {
      set inst [$term getInst]
      if {![$term isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
      if {[string match sched_* [$inst getName]]} continue
      set next [[$inst findITerm Y] getNet]
      if {$next ne "NULL"} { lappend front $next }
    }
  }
  return $nets
}

# Offsets of a group's pins from the unscheduled mean at each corner, as {corner {min max}}
proc group_offsets {clock terms means} {
  set result {}
  foreach corner {ss ff} {
    set offsets {}
    foreach term $terms {
      lappend offsets [expr {[dict get [clock_arrival [term_name $term]] $clock $corner] - [dict get $means $corner]}]
    }
    dict set result $corner [list [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
  }
  return $result
}

# Worst distance of a group from its planned offset over both corners
proc group_error {clock terms offset means} {
  set worst 0.0
  dict for {corner range} [group_offsets $clock $terms $means] {
    foreach value $range {
      set worst [expr {max($worst, abs($value - $offset))}]
    }
  }
  return $worst
}

# Worst distance from plan, and earliest SS offset, with the root on one tap behind a number of delay buffers.
# The trial cells go again afterwards.
proc try_tap {unit root net pads x y clock terms offset} {
  set block [ord::get_db_block]
  place_at $root $x $y
  set input $net
  set delays {}
  for {set pad 0} {$pad < $pads} {incr pad} {
    lassign [add_cell $::delay_buffer ${unit}_delay$pad $input] delay input
    place_at $delay $x $y
    lappend delays $delay $input
  }
  [$root findITerm A] connect $input
  set changed [list $net [[$root findITerm Y] getNet]]
  foreach {delay delay_net} $delays {
    lappend changed $delay_net
  }
  # A register group's trial on per-net estimates read 7.6 ps from plan where the full estimate read 16.5 ps
  # (run 24, hung after the macros), so those trials take the full estimate.
  if {[llength $terms] > 1} {
    estimate_parasitics -placement
  } else {
    estimate_nets $changed
  }
  set means [dict get [flop_means] $clock]
  set error [group_error $clock $terms $offset $means]
  set low [lindex [dict get [group_offsets $clock $terms $means] ss] 0]
  puts [format "  %s on %s with %d delay buffers: %.1f ps from plan" $unit [$net getName] $pads $error]
  [$root findITerm A] disconnect
  foreach {delay delay_net} $delays {
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $delay_net
  }
  if {[llength $terms] > 1} {
    estimate_parasitics -placement
  } else {
    estimate_nets [list $net]
  }
  return [list $error $low]
}

# A group hangs from one net of the tree through its own root buffer, moved to the tap
# that brings the group nearest its planned offset at both corners, with up to three delay buffers.
# The root stands on the way from the tap's driver to the group, at most a short stub from the driver.
proc hang_group {unit clock offset terms} {
  set block [ord::get_db_block]
  set root [$block findInst $unit]
  set port_net [lindex [ungated_nets $clock] 0]
  lassign [lrange [$root getLocation] 0 1] group_x group_y

  # Taps ranked by the arrival that the group would get from them, measured once from the port, and by
  # their distance, since a long wire from a far tap makes the estimate late.
  # The mean is taken with the root off the port, whose wire to the group would slow every flop.
  set means [dict get [flop_means] $clock]
  [$root findITerm A] connect $port_net
  estimate_nets [list $port_net [[$root findITerm Y] getNet]]
  set target [expr {[dict get $means ss] + $offset}]
  set start_arrival [dict get [clock_arrival [term_name [$root findITerm A]]] $clock ss]
  set below [expr {[lindex [dict get [group_offsets $clock $terms $means] ss] 0] + [dict get $means ss] - $start_arrival}]
  set candidates {}
  foreach net [ungated_nets $clock] {
    set driver NULL
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set driver $term }
    }
    if {$driver eq "NULL"} {
      set arrival 0.0
      lassign [[lindex [$net getBTerms] 0] getFirstPinLocation] ok x y
    } else {
      set arrival [dict get [clock_arrival [term_name $driver]] $clock ss]
      lassign [$driver getAvgXY] ok x y
    }
    set distance [expr {hypot($group_x - $x, $group_y - $y)}]
    set step [expr {$distance > 0 ? min(1.0, $::stub_length * [$block getDbUnitsPerMicron] / $distance) : 0}]
    set x [expr {$x + $step * ($group_x - $x)}]
    set y [expr {$y + $step * ($group_y - $y)}]
    set score [expr {abs($arrival + $below - $target) + $::wire_penalty * $distance / [$block getDbUnitsPerMicron]}]
    lappend candidates [list $score $net $x $y]
  }
  [$root findITerm A] disconnect
  estimate_nets [list $port_net]

  # Each of the nearest taps alone, then delay buffers on the two best taps that bring the group early
  set trials {}
  foreach candidate [lrange [lsort -real -index 0 $candidates] 0 $::tap_trials-1] {
    lassign $candidate distance net x y
    lappend trials [list $net 0 $x $y]
  }
  # Each trial retimes the whole design, so the search stops at the first tap that lands well inside the allowance.
  set results {}
  foreach trial $trials {
    lassign $trial net pads x y
    lassign [try_tap $unit $root $net $pads $x $y $clock $terms $offset] error low
    lappend results [list $error $net $pads $x $y $low]
    if {$error <= $::close_enough} break
  }
  set early {}
  foreach result [lsort -real -index 0 $results] {
    if {[lindex $result 5] < $offset} { lappend early $result }
  }
  set best_error [lindex [lsort -real -index 0 $results] 0 0]
  foreach result [lrange $early 0 1] {
    lassign $result error net pads x y
    foreach pads {1 2 3} {
      if {$best_error <= $::close_enough} break
      lassign [try_tap $unit $root $net $pads $x $y $clock $terms $offset] error low
      lappend results [list $error $net $pads $x $y $low]
      set best_error [expr {min($best_error, $error)}]
    }
  }
  set best [lrange [lindex [lsort -real -index 0 $results] 0] 0 4]
  lassign $best error net pads x y
  place_at $root $x $y
  set input $net
  for {set pad 0} {$pad < $pads} {incr pad} {
    lassign [add_cell $::delay_buffer ${unit}_delay$pad $input] delay input
    place_at $delay $x $y
  }
  [$root findITerm A] connect $input
  estimate_parasitics -placement
  puts [format "Skew group unit %s: tap %s, %d delay buffers, worst %.1f ps from plan" $unit [$net getName] $pads $error]
}

# Register groups hang after the macro units, since a macro root on a tap slows the flops below it and so moves
# the mean that a register group is measured from. In run 24 the loop registers, hung first at 6.4 ps from plan,
# ended 16.5 ps from it once the macros hung.
set macro_units {}
set register_units {}
dict for {unit spec} $units {
  if {[llength [lindex $spec 3]] == 1} {
    dict set macro_units $unit $spec
  } else {
    dict set register_units $unit $spec
  }
}
set units [dict merge $macro_units $register_units]
dict for {unit spec} $units {
  lassign $spec group clock offset terms
  hang_group $unit $clock $offset $terms
}

# A root hung later loads the taps of those hung before it, which moved one macro 31 ps from plan. Each unit is
# measured again with every root in place, and a unit that moved beyond the allowance is hung again.
dict for {unit spec} $units {
  lassign $spec group clock offset terms
  set error [group_error $clock $terms $offset [dict get [flop_means] $clock]]
  if {$error <= $close_enough} continue
  puts [format "Skew group unit %s moved to %.1f ps from plan, hung again" $unit $error]
  set root [$block findInst $unit]
  [$root findITerm A] disconnect
  foreach inst [$block getInsts] {
    if {![string match ${unit}_delay* [$inst getName]]} continue
    set delay_net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $delay_net
  }
  place_at $root {*}[centre $terms]
  estimate_parasitics -placement
  hang_group $unit $clock $offset $terms
}

# Offsets of every group at both corners, as report lines
proc schedule_report {} {
  set lines {}
  foreach {group clock offset patterns} $::skew_schedule {
    dict for {corner range} [group_offsets $clock [dict get $::group_pins $group] [dict get [flop_means] $clock]] {
      lappend lines [format "%s %s plan %d %s %.1f %.1f" $group $clock $offset $corner {*}$range]
    }
  }
  return [join $lines "\n"]
}
puts "Schedule as hung\n[schedule_report]"

# Clock gates and tree buffers left without loads
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![regexp {^(ICG|BUF)} [[$inst getMaster] getName]]} continue
    set output [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]
    set net [[$inst findITerm $output] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      puts "Removing [$inst getName], which drives nothing"
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
    }
  }
}
global_connect
detailed_placement
estimate_parasitics -placement
puts "Schedule after legalization\n[schedule_report]"

# CONSTRAINTS ON THE BUILT TREE
# Port budgets count from the mean arrival of the registers, so the SDC is read again now that the tree stands.
set ::clock_tree_built 1
read_constraints $flow_sdc
set_propagated_clock [all_clocks]

# The scan enable stays free during repair, so the shift paths along the chains get hold repair too.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# TIMING REPAIR
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
# Routed setup at SS fell 75 ps below the placement estimate in run 9, so setup is repaired with a margin.
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
# Hold buffers keep a setup margin. Without one, run 12 put a 123 ps HB4xp67 at the output of engine 0's
# position register for a hold path of +21 ps at FF, in front of its setup-critical select net (-44.4 ps routed).
unset_dont_use [get_lib_cells HB*]
repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# REPORTS
file mkdir $report_dir
set handle [open $report_dir/5_cts.schedule.txt w]
puts $handle [schedule_report]
close $handle
puts [exec cat $report_dir/5_cts.schedule.txt]
foreach corner {ss ff} {
  report_checks -path_delay min_max -scenes $corner -group_path_count 1 -format end -digits 1
}
report_tns -digits 1

# SAVE
write_db $flow_dir/5_cts_func.odb
file copy -force $flow_sdc $flow_dir/5_cts.sdc
set ::env(CTS_SHIFT) 1
exec openroad -no_init -no_splash -exit flow/5_cts.tcl >@ stdout 2>@ stderr
