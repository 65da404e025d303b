source flow/config.tcl
set_thread_count $threads
set views [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$flow_dir/eco"}]
set corner [string tolower $::env(CORNER)]

set reference [expr {[info exists ::env(PORT_REFERENCE)] ? $::env(PORT_REFERENCE) : "finish"}]
if {$reference ni {finish extracted}} { error "PORT_REFERENCE must be finish or extracted, not $reference" }

# READ
# One corner per session, because a session with several gives the clock latency of the wrong corner.
# The port budgets count from the register nearest the mean arrival when the constraints are read. The finish
# stage reads them before the parasitics, and its slacks are the default here. Sign-off and the views stage
# read them after the parasitics, which PORT_REFERENCE=extracted repeats.
source $platform_dir/liberty_suppressions.tcl
foreach lib [concat [corner_libs [string toupper $corner]] $macro_libs] {
  read_liberty $lib
}
read_db $views/$top.odb
set ::clock_tree_built 1
if {$reference eq "extracted"} { read_spef $views/${top}_$corner.spef }
read_constraints $flow_sdc
set_propagated_clock [all_clocks]
if {$reference eq "finish"} { read_spef $views/${top}_$corner.spef }
puts "INFO $corner: $views/$top.odb with ${top}_$corner.spef and $flow_sdc, port reference as in the $reference order"

proc ps {value} { return [format %.1f $value] }

# Worst path end from or to the ports, with its slack; empty where no path is timed
proc worst_end {side ports delay} {
  set worst {}
  foreach end [find_timing_paths -$side $ports -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
    if {[$end is_path_delay]} continue
    set slack [get_property $end slack]
    if {![llength $worst] || $slack < [lindex $worst 1]} { set worst [list $end $slack] }
  }
  return $worst
}

# Earliest and latest rising arrival of the clock at the pin, in ps; empty where it does not arrive
proc clock_arrivals {pin clock} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop} [$path tag] -> name] && $name eq $clock} {
        lappend times [expr {[$path arrival] * 1e12}]
      }
    }
    $paths finish
  }
  if {![llength $times]} { return {} }
  return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

proc midway_arrival {pin clock} {
  set times [clock_arrivals $pin $clock]
  if {![llength $times]} { return "" }
  return [expr {([lindex $times 0] + [lindex $times 1]) / 2}]
}

# WHOLE BLOCK
puts "worst slack $corner: setup [ps [worst_slack -max]] ps, hold [ps [worst_slack -min]] ps"

# MEAN ARRIVAL
# mean_clock_arrival comes with the constraints. It counts the clock port's driving cell and the derates, and
# leaves out the macros and clock gates.
set clocks [lmap clock [all_clocks] { get_full_name $clock }]
set means {}
foreach clock $clocks {
  dict set means $clock [mean_clock_arrival $clock]
  puts "mean arrival $corner $clock: [ps [dict get $means $clock]] ps"
}

# PORT DELAYS AS READ
# The timer's own copy of the constraints gives each port's delays and the reference pin of its clock.
set copy [file tempfile copy_name integration.sdc]
close $copy
write_sdc -no_timestamp $copy_name
set handle [open $copy_name]
set lines [split [read $handle] \n]
close $handle
file delete $copy_name
set delays {}
set port_clock {}
set references {}
foreach line $lines {
  if {![regexp {^set_(input|output)_delay\s+(\S+)\s.*-clock \[get_clocks \{(\S+)\}\]} $line -> direction value clock]} continue
  if {![regexp {\[get_ports \{([^\}]+)\}\]\s*$} $line -> names]} continue
  foreach name $names { dict set port_clock $name $clock }
  set side [expr {[regexp {\s-min\s} $line] ? "min" : [regexp {\s-max\s} $line] ? "max" : "both"}]
  foreach name $names {
    foreach limit [expr {$side eq "both" ? {min max} : $side}] {
      dict lappend delays $name $limit [expr {double($value)}]
    }
  }
  if {[regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> pin]} { dict set references $clock $pin }
}

# REFERENCE PINS
# Sign-off reads the constraints after extraction and takes the register nearest the extracted mean, so where
# the finish stage's reference lies away from it, every port slack of that clock differs by about as much.
foreach clock $clocks {
  if {![dict exists $references $clock]} {
    puts "NOT MEASURED reference $corner $clock: no port delay of the clock has a reference pin"
    continue
  }
  set pin [dict get $references $clock]
  set arrival [midway_arrival [get_pins $pin] $clock]
  puts "reference $corner $clock: $pin at [ps $arrival] ps, [ps [expr {$arrival - [dict get $means $clock]}]] ps from the mean"
}

# INTERFACES
# Port names of the plan's interfaces. The resets are bounded by set_max_delay only, and scan_en is held by
# case analysis, so they belong to no interface.
set interfaces {
  candidate cand_*
  stream strm_*
  match match_*
  axi_read axi_*
  registers reg_*
  scan_func {scan_in* scan_out*}
}
set inputs [lmap port [all_inputs -no_clocks] { get_full_name $port }]
set outputs [lmap port [all_outputs] { get_full_name $port }]
set grouped {}
foreach {interface patterns} $interfaces {
  set members {}
  foreach name [concat $inputs $outputs] {
    if {[regexp {_rst_n$} $name]} continue
    foreach pattern $patterns {
      if {[string match $pattern $name]} { lappend members $name }
    }
  }
  lappend grouped {*}$members
  dict set interface_ports $interface [lsort -unique $members]
}
set left_out [lmap name [concat $inputs $outputs] { expr {$name in $grouped ? [continue] : $name} }]
puts "INFO ports in no interface: [lsort $left_out]"

proc delay_range {names limit} {
  set values {}
  foreach name $names {
    if {[dict exists $::delays $name $limit]} { lappend values {*}[dict get $::delays $name $limit] }
  }
  if {![llength $values]} { return none }
  set values [lsort -real -unique $values]
  return [join [lmap value $values { format %g $value }] ,]
}

# Worst slack of the port paths, with the register at their other end and its clock against the mean
proc port_slack {names direction delay} {
  if {![llength $names]} { return "NOT MEASURED: no port" }
  set side [expr {$direction eq "in" ? "from" : "to"}]
  set worst [worst_end $side [get_ports $names] $delay]
  if {![llength $worst]} { return "NOT MEASURED: no timed path" }
  lassign $worst end slack
  if {$direction eq "in"} {
    set pin [get_property $end endpoint]
    set clock [get_full_name [get_property $end endpoint_clock]]
  } else {
    set pin [get_property $end startpoint]
    set clock [get_full_name [get_property $end startpoint_clock]]
  }
  set offset "no register clock pin"
  foreach clock_pin [get_pins -of_objects [get_cells -of_objects $pin]] {
    if {![get_property $clock_pin is_register_clock]} continue
    set arrival [midway_arrival $clock_pin $clock]
    if {$arrival ne ""} { set offset "clock [ps [expr {$arrival - [dict get $::means $clock]}]] ps from the mean" }
  }
  return "[ps $slack] ps ($clock, [get_full_name $pin], $offset)"
}

foreach {interface patterns} $interfaces {
  set members [dict get $interface_ports $interface]
  set ports [dict create \
    in [lmap name $members { expr {$name in $inputs ? $name : [continue]} }] \
    out [lmap name $members { expr {$name in $outputs ? $name : [continue]} }]]
  set in [dict get $ports in]
  set out [dict get $ports out]
  puts "budget $interface: in [delay_range $in max] ps, out [delay_range $out max] ps, minimum in [delay_range $in min] ps, out [delay_range $out min] ps ([llength $in] in, [llength $out] out)"
  foreach {check delay} {setup max hold min} {
    dict for {direction names} $ports {
      set result [port_slack $names $direction $delay]
      if {[regsub {^NOT MEASURED: } $result {} reason]} {
        puts "NOT MEASURED $check $corner $interface $direction: $reason"
      } else {
        puts "$check $corner $interface $direction: $result"
      }
    }
  }
}

# RESETS
# Each reset pin is bounded by set_max_delay alone, so its slack is that bound less the wire to the synchroniser.
foreach name [lsort [lmap name $inputs { expr {[regexp {_rst_n$} $name] ? $name : [continue]} }]] {
  set ends [find_timing_paths -from [get_ports $name] -path_delay max -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    puts "NOT MEASURED reset bound $corner $name: not timed"
    continue
  }
  set end [lindex $ends 0]
  puts "reset bound $corner $name: [ps [get_property $end slack]] ps ([get_full_name [get_property $end endpoint]])"
}

# INPUT SLEW
# The notes give how far the block's port figures move when every input and clock port has a slew of 20 ps
# instead of none. Those figures count from the clock edge at the port with zero port delays, and the slacks here
# count from the reference pins, so each change of slack is corrected by the change at its clock's reference pin.
# Every input loses its driving cell for this and keeps none to the end. OpenSTA has no command to remove a
# driving cell, and a null cell leaves the port with no drive, as in the model writer's session.
proc port_state {names} {
  set slacks {}
  foreach name $names {
    set port [get_ports $name]
    dict set slacks $name [list [get_property $port slack_max] [get_property $port slack_min]]
  }
  set arrivals {}
  dict for {clock pin} $::references {
    dict set arrivals $clock [clock_arrivals [get_pins $pin] $clock]
  }
  return [list $slacks $arrivals [list [worst_slack -max] [worst_slack -min]]]
}

proc spread {values} {
  if {![llength $values]} { return "no port" }
  set values [lsort -real $values]
  set count [llength $values]
  set median [expr {($count % 2) ? [lindex $values [expr {$count / 2}]]
    : ([lindex $values [expr {$count / 2 - 1}]] + [lindex $values [expr {$count / 2}]]) / 2}]
  return [format "%+.1f to %+.1f ps (median %+.1f, %d ports)" [lindex $values 0] [lindex $values end] $median $count]
}

foreach port [all_inputs] {
  sta::set_drive_cell_cmd NULL NULL $port NULL 0 0 NULL rise_fall all
}
lassign [port_state $grouped] slacks_before arrivals_before worst_before
set_input_transition 20 [all_inputs]
lassign [port_state $grouped] slacks_after arrivals_after worst_after
# A port without a timed path reads no slack or one below the block's worst, since its required time is not set
# by any check (reg_wdata[5] read -5059 ps at SS on run 26's hand-off, and no path starts there).
set worst_setup [expr {min([lindex $worst_before 0], [lindex $worst_after 0]) - 1.0}]
set worst_hold [expr {min([lindex $worst_before 1], [lindex $worst_after 1]) - 1.0}]
set untimed {}
set moves {setup {} hold {} late {} early {}}
foreach name $grouped {
  lassign [dict get $slacks_before $name] setup_before hold_before
  lassign [dict get $slacks_after $name] setup_after hold_after
  if {max($setup_before, $setup_after, $hold_before, $hold_after) > 1e9
      || min($setup_before, $setup_after) < $worst_setup || min($hold_before, $hold_after) < $worst_hold} {
    lappend untimed $name
    continue
  }
  set clock [dict get $port_clock $name]
  if {![dict exists $arrivals_before $clock]} continue
  lassign [dict get $arrivals_before $clock] early_before late_before
  lassign [dict get $arrivals_after $clock] early_after late_after
  set early_shift [expr {$early_after - $early_before}]
  set late_shift [expr {$late_after - $late_before}]
  set setup_change [expr {$setup_after - $setup_before}]
  set hold_change [expr {$hold_after - $hold_before}]
  if {$name in $inputs} {
    dict lappend moves setup [expr {-$setup_change - $late_shift}]
    dict lappend moves hold [expr {$early_shift - $hold_change}]
  } else {
    dict lappend moves late [expr {$early_shift - $setup_change}]
    dict lappend moves early [expr {$hold_change + $late_shift}]
  }
}
set shifts {}
dict for {clock times} $arrivals_after {
  lassign [dict get $arrivals_before $clock] early_before late_before
  lassign $times early_after late_after
  lappend shifts [format "%s %+.1f / %+.1f ps" $clock [expr {$early_after - $early_before}] [expr {$late_after - $late_before}]]
}
puts "INFO input slew 20 ps $corner: [llength $untimed] ports without a timed path left out, such as [join [lrange [lsort -dictionary $untimed] 0 3] {, }]"
puts "INFO input slew 20 ps $corner: reference pins moved early / late by [join $shifts {, }]"
puts "input slew 20 ps $corner: setup [spread [dict get $moves setup]], hold [spread [dict get $moves hold]]"
puts "input slew 20 ps $corner: clock-to-output late [spread [dict get $moves late]], early [spread [dict get $moves early]]"
set_input_transition 0 [all_inputs]

# INSERTION DELAY
# The functional models carry the clock tree paths of their writer, which reads the constraints without the clock
# port's driving cell and leaves out every derate. The driving cells are off already, and the global derates go
# to 1.0 here, so this part comes last.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
sta::find_timing
set extremes {}
foreach pin [all_registers -clock_pins] {
  if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop} [$path tag] -> clock]} continue
      set time [expr {[$path arrival] * 1e12}]
      if {![dict exists $extremes $clock $side] || [tcl::mathfunc::$side $time [dict get $extremes $clock $side]] != [dict get $extremes $clock $side]} {
        dict set extremes $clock $side $time
      }
    }
    $paths finish
  }
}
foreach clock $clocks {
  if {![dict exists $extremes $clock]} {
    puts "NOT MEASURED insertion $corner $clock: the clock reaches no register clock pin"
    continue
  }
  puts "insertion $corner $clock: earliest [ps [dict get $extremes $clock min]] ps, latest [ps [dict get $extremes $clock max]] ps"
}

# CLOCK TREE PATHS OF THE MODEL
# The insertion figures above should equal these, as the notes take them from the model.
set model $views/${top}_func_$corner.lib
set tree_paths {}
if {[file exists $model]} {
  set handle [open $model]
  set pin ""
  set type ""
  set table ""
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*pin\("(.+)"\)\s*\{} $line -> pin]} { set type "" }
    regexp {^\s*timing_type\s*:\s*(\S+);} $line -> type
    regexp {^\s*(cell_rise|cell_fall)\(} $line -> table
    if {$table eq "cell_rise" && [regexp {^(min|max)_clock_tree_path$} $type -> side]
        && [regexp {^\s*values\("([^"]+)"\);} $line -> value]} {
      dict set tree_paths $pin $side $value
    }
  }
  close $handle
}
foreach clock $clocks {
  if {![dict exists $tree_paths $clock min] || ![dict exists $tree_paths $clock max]} {
    puts "NOT MEASURED model clock tree path $corner $clock: no rising min and max clock tree path in $model"
    continue
  }
  puts "model clock tree path $corner $clock: min [ps [dict get $tree_paths $clock min]] ps, max [ps [dict get $tree_paths $clock max]] ps ([file tail $model])"
}

# OTHER FIGURES OF THE NOTES
puts "NOT MEASURED model against block (largest differences in func and shift at SS and FF, table lookup between loads): make views-check times the block with zero port delays and then each model in a wrapper, in sessions of their own"
puts "NOT MEASURED first models (cand_data\[50\] and reg_rdata\[1\] sums, func SS failure without early arcs): they belong to run 12's hand-off and to models that were rewritten since"
exit
