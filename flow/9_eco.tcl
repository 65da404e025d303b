source flow/config.tcl
set_thread_count $threads

# The ECO runs in two rounds: 9_eco on the routed database, 9_eco2 on the first round's extracted hand-off.
set stage [expr {[info exists ::env(ECO_STAGE)] ? $::env(ECO_STAGE) : "9_eco"}]

# ROUTE SESSION
# Each route attempt runs in a session of its own (ECO_ROUTE=N, started by make after the edits), so that only
# the router's memory is in use. A pin without access point (DRT-1231) stops an attempt; every signal net of that
# pin's cell then loses its wires, the list grows from attempt to attempt, and the next attempt routes them again.
if {[info exists ::env(ECO_ROUTE)]} {
  read_db $flow_dir/${stage}_unrouted.odb
  set block [ord::get_db_block]
  set strip_file $flow_dir/${stage}_strip.txt
  set stripped {}
  if {[file exists $strip_file]} {
    set handle [open $strip_file]
    set stripped [split [string trim [read $handle]] \n]
    close $handle
  }
  if {$stripped eq "all"} {
    set stripped {}
    foreach net [$block getNets] {
      if {[$net getSigType] ni {POWER GROUND}} { lappend stripped [$net getName] }
    }
  }
  foreach name $stripped {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  puts "ECO: route attempt $::env(ECO_ROUTE), [llength $stripped] nets without wires beyond the edits"

  set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $report_dir/$stage.drc.rpt -droute_end_iter 30 -verbose 1} message]
  set output [utl::teeStringEnd]
  if {$failed} {
    set pins [regexp -all -inline {DRT-1231\] Pin \S+ does not have access point} $output]
    foreach line $pins {
      regexp {Pin (\S+) does} $line -> pin
      set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
      if {$inst eq "NULL"} continue
      puts "ECO: no access point at $pin"
      foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend stripped [$net getName] }
      }
    }
    if {[llength $pins] > 0} {
      set handle [open $strip_file w]
      puts $handle [join [lsort -unique $stripped] \n]
      close $handle
    }
    error $message
  }
  check_placement -verbose
  if {![design_is_routed]} { error "Design has unrouted nets" }
  write_db $flow_dir/$stage.odb
  file copy -force $flow_sdc $flow_dir/$stage.sdc
  file delete -force $flow_dir/${stage}_unrouted.odb $strip_file
  exit
}
set input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "$flow_dir/final/$top.odb"}]

# ECO SETTINGS
set setup_margin 5
set hold_margin 10
set trim_threshold 5.0
set trim_masters {}
foreach size {2 3 4f 6f 8 10 12f 16f} {
  lappend trim_masters BUFx${size}_ASAP7_75t_SL
}
# Every threshold-voltage flavour in use needs fillers of its own (see the route stage).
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
set_dont_use $dont_use
set block [ord::get_db_block]

# The scan enable stays free during repair, so the shift paths along the chains get hold repair too.
unset_case_analysis [get_ports scan_en]

# Parasitics of each corner come from sign-off (ECO_SPEF_SS, ECO_SPEF_FF) or from the finish stage.
proc read_parasitics {} {
  foreach corner {ss ff} {
    set variable ECO_SPEF_[string toupper $corner]
    set spef [expr {[info exists ::env($variable)] ? $::env($variable) : "[file dirname $::input]/${::top}_$corner.spef"}]
    read_spef -corner $corner $spef
  }
}
read_parasitics

# BEFORE
file mkdir $report_dir
foreach corner {ss ff} {
  report_checks -path_delay min_max -scenes $corner -group_path_count 1 -format end -digits 1
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Pins of every signal net, to find nets whose pins changed although no cell on them did: a clone takes loads
# off a driver that stays as it was, and a pin swap moves two nets on a cell that stays as it was.
proc net_pins {net} {
  set pins {}
  foreach term [$net getITerms] {
    lappend pins [[$term getInst] getName]/[[$term getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set pins_before {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set pins_before [$net getName] [net_pins $net]
}

# SCHEDULE TRIM
# Extracted parasitics move the groups a few ps from where the clock-tree stage put them, so the group roots
# and their delay buffers are resized until each group sits nearest its plan at both corners.
# Arrivals are searched only up to the pin's level, because a full timing update for every trial takes minutes.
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

# Worst distance of a group from its plan over both corners
proc schedule_error {clock offset pins} {
  set sums {}
  foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_full_name $pin] in $::scheduled || [string match ICG* [get_property $cell ref_name]]} continue
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
    dict for {key time} [clock_arrival $pin] {
      dict lappend sums $key $time
    }
  }
  set worst 0.0
  foreach corner {ss ff} {
    set times [dict get $sums $clock,$corner]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    foreach pin $pins {
      set offset_now [expr {[dict get [clock_arrival $pin] $clock,$corner] - $mean}]
      set worst [expr {max($worst, abs($offset_now - $offset))}]
    }
  }
  return $worst
}

# Units as the clock-tree stage hung them: a register group as one, macro pins one by one in name order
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
dict for {unit spec} $units {
  lassign $spec group clock offset pins
  set error [schedule_error $clock $offset $pins]
  set cells [list [$block findInst $unit]]
  foreach inst [$block getInsts] {
    if {[string match ${unit}_delay* [$inst getName]]} { lappend cells $inst }
  }
  foreach cell $cells {
    if {$error <= $trim_threshold} break
    set best [list $error [$cell getMaster]]
    foreach name $trim_masters {
      $cell swapMaster [[ord::get_db] findMaster $name]
      set trial [schedule_error $clock $offset $pins]
      if {$trial < [lindex $best 0]} { set best [list $trial [$cell getMaster]] }
    }
    $cell swapMaster [lindex $best 1]
    set error [lindex $best 0]
  }
  puts [format "Skew group %s unit %s: worst %.1f ps from plan" $group $unit $error]
}

# SKEW REPAIR
# A routed clock net can detour far beyond the clock-tree stage's estimate, and a tree buffer can stand far from the
# leaves it drives. On the extracted wires, each clock's unscheduled flops that arrive later than its earliest by
# more than skew_target at either corner are found. Where the wire from a late leaf buffer's driver to the leaf is
# slow (split_wire_delay or more at SS), the late leaves of that driver get a buffer of their own placed among them,
# so that the long wire runs into that one buffer input instead of into every leaf. A driver whose every load is
# late moves there itself. Nothing is split while the skew is within the target, so the second round splits only
# what the first left late.
set skew_target 60.0
set split_wire_delay 20.0
proc input_pin {cell} {
  return [lindex [get_pins -of_objects $cell -filter "direction == input"] 0]
}
proc net_driver {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} { return "" }
  return [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
}
set skew_times {}
set skew_flops {}
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_full_name $pin] in $scheduled || [string match ICG* [get_property $cell ref_name]]} continue
  if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
  set times [clock_arrival $pin]
  lappend skew_flops $pin $times
  dict for {key time} $times {
    dict lappend skew_times $key $time
  }
}
set earliest {}
dict for {key times} $skew_times {
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  dict set earliest $key $low
  puts [format "ECO: %s skew among %d unscheduled flops %.1f ps (%.1f to %.1f), target %.0f" \
    [string map {, " at "} $key] [llength $times] [expr {$high - $low}] $low $high $skew_target]
}
set late_leaves {}
foreach {pin times} $skew_flops {
  set late 0
  dict for {key time} $times {
    if {$time > [dict get $earliest $key] + $skew_target} { set late 1 }
  }
  if {!$late} continue
  set leaf_output [net_driver $pin]
  if {$leaf_output eq ""} continue
  set leaf [get_cells -of_objects $leaf_output]
  if {![string match BUF* [get_property $leaf ref_name]]} {
    puts "ECO: late flop [get_full_name $pin] hangs from [get_full_name $leaf_output], which is no buffer: not split"
    continue
  }
  dict set late_leaves [get_full_name $leaf] $leaf
}
set skew_splits {}
dict for {name leaf} $late_leaves {
  set leaf_input [input_pin $leaf]
  set upper_output [net_driver $leaf_input]
  if {$upper_output eq "" || ![string match BUF* [get_property [get_cells -of_objects $upper_output] ref_name]]} {
    puts "ECO: late leaf $name has no buffer driving it: not split"
    continue
  }
  set wire 0.0
  dict for {key time} [clock_arrival $leaf_input] {
    if {[string match *,ss $key]} {
      set wire [expr {$time - [dict get [clock_arrival $upper_output] $key]}]
    }
  }
  if {$wire < $split_wire_delay} {
    puts [format "ECO: late leaf %s: wire from its driver %.1f ps at SS, below %.0f: not split" $name $wire $split_wire_delay]
    continue
  }
  puts [format "ECO: late leaf %s: wire from %s %.1f ps at SS" $name [get_full_name $upper_output] $wire]
  dict lappend skew_splits [[sta::sta_to_db_pin $upper_output] getInst] [[sta::sta_to_db_pin $leaf_input] getInst]
}

# Wire delay into a lone buffer input, in ps, is b d + a d^2 over a length of d um. Both factors of each corner are
# fitted to the extracted clock nets of 20 um or more with one or two loads. The factors of run 34 at SS (b = 0.08,
# a = 0.0014) stand in where fewer than three such nets exist.
set dbu [$block getDbUnitsPerMicron]
proc distance {first second} {
  lassign $first x1 y1
  lassign $second x2 y2
  return [expr {(abs($x1 - $x2) + abs($y1 - $y2)) / double($::dbu)}]
}
proc term_pin {term} {
  return [sta::find_pin [[$term getInst] getName]/[[$term getMTerm] getName]]
}
set wire_samples {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm A] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [llength [$net getITerms]] > 3} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set length [distance [[$driver getInst] getLocation] [$inst getLocation]]
  if {$length < 20.0} continue
  set start [clock_arrival [term_pin $driver]]
  dict for {key time} [clock_arrival [term_pin [$inst findITerm A]]] {
    if {![dict exists $start $key]} continue
    dict lappend wire_samples [lindex [split $key ,] 1] $length [expr {$time - [dict get $start $key]}]
  }
}
set wire_factors {ss {0.08 0.0014} ff {0.08 0.0014}}
dict for {corner samples} $wire_samples {
  set sums {0.0 0.0 0.0 0.0 0.0}
  foreach {length delay} $samples {
    lassign $sums d2 d3 d4 td td2
    set sums [list [expr {$d2 + $length ** 2}] [expr {$d3 + $length ** 3}] [expr {$d4 + $length ** 4}] \
      [expr {$td + $delay * $length}] [expr {$td2 + $delay * $length ** 2}]]
  }
  lassign $sums d2 d3 d4 td td2
  set determinant [expr {$d2 * $d4 - $d3 * $d3}]
  if {[llength $samples] < 6 || $determinant <= 0} continue
  dict set wire_factors $corner [list [expr {($td * $d4 - $td2 * $d3) / $determinant}] \
    [expr {($d2 * $td2 - $d3 * $td) / $determinant}]]
}
proc wire_delay {corner length} {
  lassign [dict get $::wire_factors $corner] linear square
  return [expr {$linear * $length + $square * $length * $length}]
}
puts [format "ECO: clock wire delay over 100 um %.1f ps at SS and %.1f at FF, fitted to %d nets" [wire_delay ss 100.0] \
  [wire_delay ff 100.0] [expr {[llength [dict get [dict merge {ss {}} $wire_samples] ss]] / 2}]]

# Delay from input to output of a clock buffer, as {clock,corner delay}
proc cell_delay {inst} {
  set input [clock_arrival [term_pin [$inst findITerm A]]]
  set delays {}
  dict for {key time} [clock_arrival [term_pin [$inst findITerm Y]]] {
    if {[dict exists $input $key]} { dict set delays $key [expr {$time - [dict get $input $key]}] }
  }
  return $delays
}

# The new buffer stands at the centre of the late leaves. Its input taps the driver's input net or a net further
# up the same tree, whichever brings the late flops nearest split_target ps after the earliest flop at both corners,
# predicted from the tap's arrival, the wire delay, the driver's own delay and the leaves' delay. Setup was repaired
# against the present tree, so the late flops move no earlier than the skew needs. On run 34's hand-off, a tap that
# put them at the flop mean, 60 ps earlier, left 125 setup paths failing by up to 79.6 ps on the global route.
set split_target 50.0
set split_plan {}
dict for {upper leaves} $skew_splits {
  set loads 0
  foreach term [[[$upper findITerm Y] getNet] getITerms] {
    if {[$term isInputSignal]} { incr loads }
  }
  set sum_x 0
  set sum_y 0
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set centre [list [expr {$sum_x / [llength $leaves]}] [expr {$sum_y / [llength $leaves]}]]
  set below [cell_delay $upper]
  set leaf_sums {}
  foreach leaf $leaves {
    dict for {key delay} [cell_delay $leaf] {
      dict lappend leaf_sums $key $delay
    }
  }
  dict for {key delays} $leaf_sums {
    if {[dict exists $below $key]} {
      dict set below $key [expr {[dict get $below $key] + [tcl::mathop::+ {*}$delays] / [llength $delays]}]
    }
  }
  set best {}
  set net [[$upper findITerm A] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set length [distance [[$driver getInst] getLocation] $centre]
    set worst 0.0
    set predicted {}
    dict for {key time} [clock_arrival [term_pin $driver]] {
      if {![dict exists $below $key] || ![dict exists $earliest $key]} continue
      set corner [lindex [split $key ,] 1]
      set arrival [expr {$time + [wire_delay $corner $length] + [dict get $below $key]}]
      dict set predicted $corner $arrival
      set worst [expr {max($worst, abs($arrival - [dict get $earliest $key] - $split_target))}]
    }
    if {[dict size $predicted] && (![llength $best] || $worst < [lindex $best 0])} {
      set best [list $worst $net $predicted]
    }
    if {![string match BUF* [[[$driver getInst] getMaster] getName]]} break
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {![llength $best]} {
    puts "ECO: late leaves of [$upper getName] have no clock arrival on their driver's input: not split"
    continue
  }
  lassign $best worst net predicted
  lassign $centre x y
  set times [dict values [dict map {corner time} $predicted {format "%.1f ps at %s" $time [string toupper $corner]}]]
  puts [format "ECO: %d of %d loads of %s late, new driver at (%.1f, %.1f) on %s, late flops predicted at %s" \
    [llength $leaves] $loads [$upper getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$net getName] \
    [join $times " and "]]
  lappend split_plan $upper $leaves [expr {[llength $leaves] >= $loads}] $net $centre
}

# A new buffer is made beside the driver and takes the late leaves before the incremental global route starts, and
# its net takes a copy of the driver net's guides: a net made later had no routes and stopped the parasitic
# estimate of the repairs below (EST-0005). Inside the incremental global route, each buffer then moves among its
# leaves and its input moves to the chosen tap, so that both nets are routed again. The names begin with a letter,
# because the netlist writer left a name that began with the stage's digit unescaped, which Yosys then refused
# (run 29).
set split_index 0
set split_moves {}
foreach {upper leaves all_late net centre} $split_plan {
  if {$all_late} {
    lappend split_moves $upper $net $centre [llength $leaves]
    continue
  }
  set buffer [odb::dbInst_create $block [$upper getMaster] skew_split_${stage}_$split_index]
  set output [odb::dbNet_create $block skew_split_${stage}_${split_index}_clock]
  $output setSigType CLOCK
  [$buffer findITerm A] connect [[$upper findITerm A] getNet]
  [$buffer findITerm Y] connect $output
  $buffer setLocation {*}[$upper getLocation]
  $buffer setPlacementStatus PLACED
  foreach leaf $leaves {
    set term [$leaf findITerm A]
    $term disconnect
    $term connect $output
  }
  foreach guide [[[$upper findITerm Y] getNet] getGuides] {
    set copy [odb::dbGuide_create $output [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested]]
    $copy setIsConnectedToTerm [$guide isConnectedToTerm]
    $copy setIsJumper [$guide isJumper]
  }
  lappend split_moves $buffer $net $centre [llength $leaves]
  incr split_index
}
remove_fillers
global_route -start_incremental
foreach {buffer net centre count} $split_moves {
  set term [$buffer findITerm A]
  $term disconnect
  $term connect $net
  $buffer setLocation {*}$centre
  $buffer setPlacementStatus PLACED
  puts "ECO: $count late leaves on [$buffer getName], placed among them on [$net getName]"
}

# EDITS
# The clock-tree stage's shift-mode hold repair sees no functional setup, and in run 10 its buffer on match_ready
# failed 657 functional endpoints. A hold buffer on an input port that a failing setup path runs through is taken
# out, and the functional hold repair below decides again.
set port_hold_buffers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} continue
  foreach term [[$bterm getNet] getITerms] {
    set inst [$term getInst]
    if {![string match HB* [[$inst getMaster] getName]]} continue
    if {[get_property [get_pins [$inst getName]/Y] slack_max] < 0} { lappend port_hold_buffers $inst }
  }
}
foreach inst $port_hold_buffers {
  set port_net [[$inst findITerm A] getNet]
  set buffered_net [[$inst findITerm Y] getNet]
  foreach term [$buffered_net getITerms] {
    if {[$term getInst] eq $inst} continue
    $term disconnect
    $term connect $port_net
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $buffered_net
  if {[$port_net getWire] ne "NULL"} { odb::dbWire_destroy [$port_net getWire] }
}
puts "ECO: [llength $port_hold_buffers] hold buffers taken off input ports"

# Setup and slew are repaired on parasitics from the global route. On extracted ones the resizer estimates each
# net it touches from placement: on run 11's routed database it counted +91.1 ps at u_match_out.queue[4][63],
# where the extracted wires of the same nets gave -21.2 ps, and the hand-off came back at -65.7 ps. With the
# global route it counted +16.0 ps there and the extracted wires gave +14.6 ps.
estimate_parasitics -global_routing
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

# Setup is repaired by sizing and pin swaps alone. The resizer's buffer removal crashes on parasitics read from
# SPEF (signal 11), and its rebuffering stops on guides older than the fill (RSZ-0074).
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal -skip_buffering

# Hold is repaired on the extracted wires again, where the nets the repair touched keep their global-route estimate.
read_parasitics
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
unset_dont_use [get_lib_cells HB*]

# Hold repair keeps the setup margin, since in run 18 its buffers on cand_data fixed shift-mode hold at FF and
# left func setup at SS 10.8 ps short on the same inputs.
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin

# Cells that the repair left alone or only gave another threshold voltage stay where they are, so only new and
# resized ones move. The flavours of a cell share its footprint and pin shapes, so a swapped cell keeps its wires.
proc footprint {master} {
  return [regsub {_ASAP7_75t_(SL|L|R)$} $master {}]
}
set vt_swaps 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
  set old_master [lindex [dict get $before $name] 0]
  set new_master [[$inst getMaster] getName]
  if {[footprint $old_master] ne [footprint $new_master]} continue
  if {[lrange [dict get $before $name] 1 2] ne [$inst getLocation]} continue
  if {$old_master ne $new_master} { incr vt_swaps }
  $inst setPlacementStatus LOCKED
}
puts "ECO: $vt_swaps cells changed threshold voltage in place"
detailed_placement
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $before $name]} {
    $inst setPlacementStatus PLACED
    continue
  }
  if {[$inst getPlacementStatus] eq "FIRM" || [[$inst getMaster] isBlock]} continue
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
  lappend changed $inst
}

# The router keeps the wires of nets whose pins did not move, so the changed nets lose theirs.
set rerouted {}
foreach inst $changed {
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [dict exists $rerouted [$net getName]]} continue
    dict set rerouted [$net getName] 1
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
}

# A net whose pins changed on cells that did not keeps wires to pins it no longer has, or lacks wires to new
# ones, so it is routed again too. A clone takes loads off a driver that stays as it was, and a pin swap moves
# two nets on one cell.
set repinned 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [dict exists $rerouted [$net getName]]} continue
  set name [$net getName]
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [net_pins $net]} continue
  dict set rerouted $name 1
  incr repinned
  if {$repinned <= 20} { puts "ECO: pins changed on $name" }
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "ECO: $repinned nets with changed pins on unchanged cells"

puts "ECO: [llength $changed] new, moved or resized cells, [dict size $rerouted] nets to route again"
# After a repair on global-route parasitics the incremental global route ends with overflow (GRT-0116 in run 11),
# which it reports here, and the detailed router resolves it.
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/$stage.congestion.rpt

# ROUTE
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer

# Fill goes back before the ECO route, as in the route stage, and every cell's access points are computed again.
filler_placement $fill_cells
global_connect
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    $term clearPrefAccessPoints
  }
  $inst setPinAccessIdx -1
}

# The route follows in sessions of its own (see the top of this script).
file delete -force $flow_dir/${stage}_strip.txt
write_db $flow_dir/${stage}_unrouted.odb
