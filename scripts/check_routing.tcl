source flow/config.tcl
set database [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$flow_dir/eco/$top.odb"}]
read_db $database
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# FREE TRACKS
set free_layer [$tech findLayer $free_track_layer]
set top_level [[$tech findLayer $max_signal_layer] getRoutingLevel]
set pitch [$free_layer getPitch]
set free {}
set index 0
foreach x [[$block findTrackGrid $free_layer] getGridX] {
  if {$index % $free_track_every == 0} { lappend free $x }
  incr index
}
set free [lsort -integer $free]

# First free track at or beyond x, by bisection
proc free_from {x} {
  set low 0
  set high [llength $::free]
  while {$low < $high} {
    set middle [expr {($low + $high) / 2}]
    if {[lindex $::free $middle] < $x} { set low [expr {$middle + 1}] } else { set high $middle }
  }
  return [lindex $::free $low]
}

# Whether the span from left to right, widened by half a pitch, covers a free track
proc covers_free {left right} {
  set half [expr {$::pitch / 2}]
  set track [free_from [expr {$left - $half + 1}]]
  return [expr {$track ne "" && $track < $right + $half}]
}

# SIGNAL WIRES
set high_nets {}
set free_nets {}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $decoder begin $wire
  set previous {}
  while {1} {
    set code [$decoder next]
    if {$code == 12} break
    set layer [$decoder getLayer]
    if {$layer eq "NULL"} continue
    set level [$layer getRoutingLevel]
    if {$level > $top_level} { dict set high_nets [$net getName] [$layer getName] }
    if {$code == 0 || $code == 1 || $code == 2} {
      set previous {}
    } elseif {$code == 4 || $code == 5} {
      set point [$decoder getPoint]
      if {$layer eq $free_layer && [llength $previous]} {
        set xs [lsort -integer [list [lindex $previous 0] [lindex $point 0]]]
        if {[covers_free {*}$xs]} { dict set free_nets [$net getName] [lindex $point 0] }
      }
      set previous $point
    } elseif {$code == 6 || $code == 7} {
      set via [expr {$code == 7 ? [$decoder getTechVia] : [$decoder getVia]}]
      set via_top [$via getTopLayer]
      if {[$via_top getRoutingLevel] > $top_level} {
        dict set high_nets [$net getName] [$via getName]
      }
      if {$via_top eq $free_layer && [llength $previous]} {
        set x [lindex $previous 0]
        if {[covers_free $x $x]} { dict set free_nets [$net getName] $x }
      }
    }
  }
}

set failures 0
if {[dict size $high_nets]} {
  incr failures
  puts "FAIL [dict size $high_nets] signal nets above $max_signal_layer, for example [lrange $high_nets 0 5]"
} else {
  puts "PASS signals only on M1 to $max_signal_layer"
}
if {[dict size $free_nets]} {
  incr failures
  puts "FAIL [dict size $free_nets] signal nets on free $free_track_layer tracks, for example [lrange $free_nets 0 5]"
} else {
  puts "PASS [llength $free] free $free_track_layer tracks (every $free_track_every) carry no signal wire"
}
if {$failures} {
  puts "FAIL check_routing"
  exit 1
}
puts "PASS check_routing"
exit 0
