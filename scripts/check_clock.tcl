source flow/config.tcl
set corner [string tolower $::env(CORNER)]
set database [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$flow_dir/eco/$top.odb"}]
set parasitics [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "$flow_dir/eco/${top}_$corner.spef"}]

# LIMITS
set insertion_limit 350.0
set skew_limit 80.0
set schedule_tolerance 15.0
set offset_limit 150.0

# READ
source $platform_dir/liberty_suppressions.tcl
foreach lib [concat [corner_libs [string toupper $corner]] $macro_libs] {
  read_liberty $lib
}
read_db $database
set ::clock_tree_built 1
read_sdc $flow_sdc
read_spef $parasitics
set_propagated_clock [all_clocks]
source flow/skew_schedule.tcl
sta::find_timing

# Midway between early and late rising arrival, in ps, for each clock at the pin
proc clock_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop} [$path tag] -> clock]} continue
      dict lappend found $clock [expr {[$path arrival] * 1e12}]
    }
    $paths finish
  }
  return [dict map {clock times} $found {
    expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}
  }]
}

# SINKS
set group_of {}
foreach {group clock offset patterns} $skew_schedule {
  foreach pattern $patterns {
    foreach pin [get_pins -quiet $pattern] {
      dict set group_of [get_full_name $pin] $group
    }
  }
}
set arrivals {}
set flops {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match ICG* $cell]} continue
  dict set arrivals $name [clock_arrival $pin]
  if {![dict exists $group_of $name] && ![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
    lappend flops $name
  }
}
foreach name [dict keys $group_of] {
  if {![dict exists $arrivals $name]} {
    dict set arrivals $name [clock_arrival [get_pins $name]]
  }
}

set failures 0
proc verdict {ok text} {
  if {!$ok} { incr ::failures }
  puts "[expr {$ok ? "PASS" : "FAIL"}] $::corner $text"
}

# UNSCHEDULED FLOPS
set means {}
foreach clock [all_clocks] {
  set clock [get_full_name $clock]
  set times {}
  foreach name $flops {
    if {[dict exists $arrivals $name $clock]} { lappend times [dict get $arrivals $name $clock] }
  }
  if {![llength $times]} {
    verdict 0 "$clock reaches no unscheduled flop"
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  dict set means $clock $mean
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  verdict [expr {$high - $low <= $skew_limit}] [format "%s skew among %d unscheduled flops %.1f ps (%.1f to %.1f, mean %.1f), limit %.0f" \
    $clock [llength $times] [expr {$high - $low}] $low $high $mean $skew_limit]
}

# INSERTION
set latest 0.0
dict for {name clocks} $arrivals {
  if {[dict exists $clocks core_clk]} { set latest [expr {max($latest, [dict get $clocks core_clk])}] }
}
verdict [expr {$latest <= $insertion_limit}] [format "core_clk insertion delay %.1f ps, limit %.0f" $latest $insertion_limit]

# SCHEDULED GROUPS
foreach {group clock offset patterns} $skew_schedule {
  verdict [expr {abs($offset) <= $offset_limit}] "$group planned offset $offset ps, limit $offset_limit"
  set offsets {}
  dict for {name member} $group_of {
    if {$member ne $group} continue
    if {![dict exists $arrivals $name $clock] || ![dict exists $means $clock]} {
      verdict 0 "$group pin $name is not clocked by $clock"
      continue
    }
    lappend offsets [expr {[dict get $arrivals $name $clock] - [dict get $means $clock]}]
  }
  if {![llength $offsets]} {
    verdict 0 "$group matches no clock pin"
    continue
  }
  set low [tcl::mathfunc::min {*}$offsets]
  set high [tcl::mathfunc::max {*}$offsets]
  set worst [expr {max(abs($low - $offset), abs($high - $offset))}]
  verdict [expr {$worst <= $schedule_tolerance}] [format "%s %d pins at %.1f to %.1f ps from the %s mean, plan %d, worst %.1f from plan, limit %.0f" \
    $group [llength $offsets] $low $high $clock $offset $worst $schedule_tolerance]
}

# PORT REGISTERS
# Registers on port paths are judged by sign-off against the mean arrival, and shown here for reference.
set data_inputs {}
foreach port [all_inputs -no_clocks] {
  if {![regexp {^scan_|_rst_n$} [get_full_name $port]]} { lappend data_inputs $port }
}
set port_registers {}
foreach end [find_timing_paths -from $data_inputs -group_path_count 100000 -endpoint_path_count 1] {
  lappend port_registers [get_full_name [get_cells -of_objects [$end pin]]]
}
foreach end [find_timing_paths -to [all_outputs] -group_path_count 100000 -endpoint_path_count 1] {
  lappend port_registers [get_full_name [get_cells -of_objects [lindex [[$end path] pins] 0]]]
}
set port_registers [lsort -unique $port_registers]
dict for {clock mean} $means {
  set worst 0.0
  set count 0
  foreach cell $port_registers {
    if {[dict exists $arrivals $cell/CLK $clock]} {
      set worst [expr {max($worst, abs([dict get $arrivals $cell/CLK $clock] - $mean))}]
      incr count
    }
  }
  puts [format "INFO %s %s port registers: %d, farthest %.1f ps from the mean" $corner $clock $count $worst]
}

if {$failures} {
  puts "FAIL check_clock $corner: $failures failed"
  exit 1
}
puts "PASS check_clock $corner"
exit 0
