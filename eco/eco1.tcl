source flow/config.tcl
set_thread_count $threads
set stage eco1
set input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "build/flow/eco/$top.odb"}]
set derived [expr {[info exists ::env(ECO_DERIVED)] ? $::env(ECO_DERIVED) : "$flow_dir/eco1_derive.txt"}]
file mkdir $report_dir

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
foreach corner {ss ff} {
  read_spef -corner $corner [file dirname $input]/${top}_$corner.spef
}
set block [ord::get_db_block]

report_checks -path_delay min_max -group_path_count 1 -format end -digits 1
set before_setup [sta::worst_slack -max]
set before_hold [sta::worst_slack -min]
puts [format "ECO: before setup %.1f ps, hold %.1f ps" $before_setup $before_hold]

# DERIVED EDIT
# The derive step proves that the patched module equals the released one with the named input held at a constant.
# Each line reads: INSTANCE INPUT VALUE SOURCE_REGISTER.
set handle [open $derived]
set edits {}
foreach line [split [read $handle] \n] {
  if {[regexp {^HOLD (\S+) (\S+) ([01]) (\S+)$} $line -> instance port value source]} {
    lappend edits $instance $port $value $source
  }
}
close $handle
if {[llength $edits] == 0} { error "no edit found in $derived" }

proc is_register {master} {
  return [expr {[$master isBlock] || [string match *DFF* [$master getName]] || [string match SDF* [$master getName]]
                || [string match ICG* [$master getName]]}]
}

# Registers and macros reached from a cell's outputs, by unit name
proc cone_units {inst} {
  set units {}
  set seen [dict create]
  set stack [list $inst]
  while {[llength $stack] > 0} {
    set cell [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {[dict exists $seen [$cell getName]]} continue
    dict set seen [$cell getName] 1
    if {$cell ne $inst && [is_register [$cell getMaster]]} {
      dict set units [lindex [split [$cell getName] .] 0] 1
      continue
    }
    foreach term [$cell getITerms] {
      if {![$term isOutputSignal] || [$term getNet] eq "NULL"} continue
      foreach load [[$term getNet] getITerms] {
        if {[$load isInputSignal]} { lappend stack [$load getInst] }
      }
      if {[llength [[$term getNet] getBTerms]] > 0} { dict set units port 1 }
    }
  }
  return [dict keys $units]
}

# Loads of the source register's output through buffers and inverters, with the inversion count to each
proc register_loads {register} {
  set loads {}
  foreach term [$register getITerms] {
    if {[$term isOutputSignal]} { set output $term }
  }
  set inverted [string equal [[$output getMTerm] getName] QN]
  set stack [list [$output getNet] $inverted]
  while {[llength $stack] > 0} {
    lassign [lrange $stack end-1 end] net inverted
    set stack [lrange $stack 0 end-2]
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set cell [$term getInst]
      set master [[$cell getMaster] getName]
      if {[regexp {^(BUF|HB)} $master]} {
        lappend stack [[$cell findITerm Y] getNet] $inverted
      } elseif {[regexp {^INV} $master]} {
        lappend stack [[$cell findITerm Y] getNet] [expr {!$inverted}]
      } else {
        lappend loads $term $inverted
      }
    }
  }
  return $loads
}

# A load of the source whose cone holds registers of the changed instance alone reads the changed input, so it
# takes the constant. A load that also reaches other units is left alone: the patch does not touch their logic.
set tied {}
foreach {instance port value source} $edits {
  set register [$block findInst "$source\$_DFF_P_"]
  if {$register eq "NULL"} { error "source register $source not found" }
  foreach {term inverted} [register_loads $register] {
    set cell [$term getInst]
    if {[is_register [$cell getMaster]]} continue
    set units [cone_units $cell]
    if {$units ne [list $instance]} continue
    set constant [expr {$value ^ $inverted}]
    lappend tied $term $constant
    puts "ECO: [$cell getName]/[[$term getMTerm] getName] ([[$cell getMaster] getName]) reads $instance.$port, held at $constant"
  }
}
if {[llength $tied] == 0} { error "no load of the changed input found" }

# TIE CELLS
# One tie cell for each constant, in the place of filler cells of its exact width beside the loads, so that no
# other cell moves and no new filler is needed.
global_route -start_incremental
set fillers {}
foreach inst [$block getInsts] {
  if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    dict set fillers $y,$x $inst
  }
}

# Adjacent fillers in one row of exactly the given width, nearest the point
proc filler_run {fillers width x_target y_target} {
  set best {}
  set best_distance {}
  dict for {key inst} $fillers {
    lassign [split $key ,] y x
    set run {}
    set end $x
    while {$end - $x < $width && [dict exists $fillers $y,$end]} {
      set cell [dict get $fillers $y,$end]
      lappend run $cell
      set end [expr {$end + [[$cell getMaster] getWidth]}]
    }
    if {$end - $x != $width} continue
    set distance [expr {abs($x - $x_target) + abs($y - $y_target)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $run
      set best_distance $distance
    }
  }
  return $best
}

set tie_cells [dict create 1 $tie_high 0 $tie_low]
set removed {}
foreach constant {0 1} {
  set terms {}
  set x_sum 0
  set y_sum 0
  foreach {term value} $tied {
    if {$value != $constant} continue
    lappend terms $term
    lassign [[$term getInst] getLocation] x y
    incr x_sum $x
    incr y_sum $y
  }
  if {[llength $terms] == 0} continue
  lassign [dict get $tie_cells $constant] master_name tie_pin
  set master [[ord::get_db] findMaster $master_name]
  set run [filler_run $fillers [$master getWidth] [expr {$x_sum / [llength $terms]}] [expr {$y_sum / [llength $terms]}]]
  if {[llength $run] == 0} { error "no filler run of [$master getName]'s width found" }
  set first [lindex $run 0]
  set name eco1_tie_[dict get {0 low 1 high} $constant]
  set tie [odb::dbInst_create $block $master $name]
  $tie setOrient [$first getOrient]
  $tie setLocation {*}[$first getLocation]
  foreach cell $run {
    lappend removed [$cell getName]
    dict unset fillers [join [lreverse [$cell getLocation]] ,]
    odb::dbInst_destroy $cell
  }
  $tie setPlacementStatus PLACED
  # The net needs a name of its own, since Yosys refuses a cell and a net of one name.
  set net [odb::dbNet_create $block ${name}_net]
  [$tie findITerm $tie_pin] connect $net

  # The net that the loads leave keeps wires to pins it no longer has, so it is routed again.
  foreach term $terms {
    set old [$term getNet]
    $term disconnect
    $term connect $net
    if {[$old getWire] ne "NULL"} { odb::dbWire_destroy [$old getWire] }
    puts "ECO: [[$term getInst] getName]/[[$term getMTerm] getName] moved from [$old getName] to [$net getName]"
  }
  puts "ECO: $name ([$master getName]) at [$tie getLocation] in the place of [llength $run] fillers"
}
global_connect
puts "ECO: fillers removed: [join $removed {, }]"
check_placement -verbose

# TIMING AFTER THE EDIT
# The released parasitics still hold for every net: the source net only lost loads, and a tie net is not timed.
# The change may not make a miss, since the block met timing before.
report_checks -path_delay min_max -group_path_count 1 -format end -digits 1
set after_setup [sta::worst_slack -max]
set after_hold [sta::worst_slack -min]
puts [format "ECO: after setup %.1f ps, hold %.1f ps" $after_setup $after_hold]
if {$after_setup < 0 || $after_hold < 0} { error "the edit leaves a timing miss: repair it before the route" }

global_route -end_incremental -congestion_report_file $report_dir/$stage.congestion.rpt
write_db $flow_dir/${stage}_unrouted.odb
