source flow/config.tcl
set database [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$flow_dir/final/$top.odb"}]
set parasitics [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "$flow_dir/final/${top}_ss.spef"}]

# READ
source $platform_dir/liberty_suppressions.tcl
foreach lib [concat [corner_libs SS] $macro_libs] {
  read_liberty $lib
}
read_db $database
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
source flow/skew_schedule.tcl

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
      dict set group_of [get_full_name $pin] [list $group $clock]
    }
  }
}
set flops {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  if {[dict exists $group_of $name] || [string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
  lappend flops $pin
}

# Flop mean of each clock and every scheduled pin's arrival, as {clock mean} and {pin arrival}
proc measure {} {
  sta::find_timing
  set sums {}
  foreach pin $::flops {
    dict for {clock time} [clock_arrival $pin] {
      dict lappend sums $clock $time
    }
  }
  set means [dict map {clock times} $sums {expr {[tcl::mathop::+ {*}$times] / [llength $times]}}]
  set pins {}
  dict for {name spec} $::group_of {
    set clock [lindex $spec 1]
    dict set pins $name [dict get [clock_arrival [get_pins $name]] $clock]
  }
  return [list $means $pins]
}

# CLOCK-TREE STAGE ESTIMATE
set_wire_rc -clock -layer M5
set_wire_rc -signal -resistance $signal_wire_resistance -capacitance $signal_wire_capacitance
estimate_parasitics -placement
lassign [measure] estimated_means estimated_pins

# EXTRACTED
read_spef $parasitics
lassign [measure] extracted_means extracted_pins

# REPORT
dict for {clock mean} $extracted_means {
  puts [format "INFO clock %s flop mean: estimate %.1f ps, extracted %.1f ps, extracted later by %.1f ps" \
    $clock [dict get $estimated_means $clock] $mean [expr {$mean - [dict get $estimated_means $clock]}]]
}
dict for {name spec} $group_of {
  lassign $spec group clock
  set estimate [dict get $estimated_pins $name]
  set extracted [dict get $extracted_pins $name]
  puts [format "INFO pin %s %s: estimate %.1f ps (%+.1f from mean), extracted %.1f ps (%+.1f from mean), offset moved by %+.1f ps" \
    $group $name $estimate [expr {$estimate - [dict get $estimated_means $clock]}] \
    $extracted [expr {$extracted - [dict get $extracted_means $clock]}] \
    [expr {($extracted - [dict get $extracted_means $clock]) - ($estimate - [dict get $estimated_means $clock])}]]
}
