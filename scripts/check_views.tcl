source flow/config.tcl
set views [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$flow_dir/eco"}]
set work [expr {[info exists ::env(CHECK_DIR)] ? $::env(CHECK_DIR) : "$flow_dir/checks/views"}]
set part $::env(PART)
file mkdir $work

# LIMITS
# A model arc may differ from the block's own figure by the rounding and lookup of its tables, which hold the
# 5 fF load as a point of their own; run 12 read under 0.05 ps.
set arc_tolerance 2.0
set output_load 5.0

set failures 0
proc verdict {ok text} {
  if {!$ok} { incr ::failures }
  puts "[expr {$ok ? "PASS" : "FAIL"}] $text"
}
proc finish {name} {
  if {$::failures} {
    puts "FAIL $name: $::failures failed"
    exit 1
  }
  puts "PASS $name"
  exit 0
}
proc read_file {path} {
  if {![file exists $path]} { error "$path is missing" }
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

# Declarations of the netlist's top module, read up to its first wire
proc netlist_declarations {path} {
  if {![file exists $path]} { error "$path is missing" }
  set handle [open $path]
  set lines {}
  set inside 0
  while {[gets $handle line] >= 0} {
    if {[regexp "^module $::top \\(" $line]} { set inside 1 }
    if {!$inside} continue
    if {[regexp {^\s*(wire|[A-Za-z_0-9]+_ASAP7|endmodule)} $line]} break
    if {[regexp {^\s*(input|output|inout)\s} $line]} { lappend lines $line }
  }
  close $handle
  if {![llength $lines]} { error "$path: no ports of module $::top" }
  return $lines
}

# Ports of the netlist's top module: {name direction}, buses bit by bit
proc netlist_ports {path} {
  set ports {}
  foreach line [netlist_declarations $path] {
    if {![regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);\s*$} $line -> direction high low name]} {
      error "$path: unread line in the port list: $line"
    }
    if {$high eq ""} {
      lappend ports [list $name $direction]
      continue
    }
    for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
      lappend ports [list "$name\[$bit\]" $direction]
    }
  }
  return $ports
}

# PINS
# The abstract's pins against the netlist's ports and the pin order, and its M7 obstruction against the free tracks.
if {$part eq "pins"} {
  set ports {}
  foreach port [netlist_ports $views/$top.v] {
    dict set ports {*}$port
  }

  # Pins and obstructions of the abstract, line by line
  set pins {}
  set supplies {}
  set obstructions {}
  set pin ""
  set in_obstruction 0
  set layer ""
  foreach line [split [read_file $views/$top.lef] \n] {
    regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $line -> width height
    if {[regexp {^  PIN (\S+)\s*$} $line -> pin]} {
      set shapes {}
      continue
    }
    if {[regexp {^  OBS\s*$} $line]} { set in_obstruction 1 }
    regexp {^\s*DIRECTION\s+(\S+)\s*;} $line -> direction
    regexp {^\s*USE\s+(\S+)\s*;} $line -> use
    regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer
    if {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
      if {$in_obstruction} {
        lappend obstructions [list $layer $x0 $y0 $x1 $y1]
      } elseif {$pin ne ""} {
        lappend shapes [list $layer $x0 $y0 $x1 $y1]
      }
    }
    if {$pin ne "" && [regexp "^  END [regsub -all {[][]} $pin {\\&}]\\s*$" $line]} {
      if {$use in {POWER GROUND}} {
        dict set supplies $pin $shapes
      } else {
        dict set pins $pin [list [string tolower $direction] $shapes]
      }
      set pin ""
    }
    if {$in_obstruction && [regexp {^  END\s*$} $line]} { set in_obstruction 0 }
  }
  if {![info exists width] || ![dict size $pins]} { error "$views/$top.lef: no size or no pins" }

  # Netlist ports
  set missing [lmap name [dict keys $ports] { expr {[dict exists $pins $name] ? [continue] : $name} }]
  set extra [lmap name [dict keys $pins] { expr {[dict exists $ports $name] ? [continue] : $name} }]
  verdict [expr {![llength $missing]}] "[llength $missing] of [dict size $ports] netlist ports without an abstract pin [lrange $missing 0 4]"
  verdict [expr {![llength $extra]}] "[llength $extra] abstract pins without a netlist port [lrange $extra 0 4]"
  set wrong {}
  set layers {}
  dict for {name pin} $pins {
    lassign $pin direction shapes
    if {[dict exists $ports $name] && [dict get $ports $name] ne $direction} { lappend wrong $name }
    if {[llength $shapes] != 1} { lappend wrong $name; continue }
    set layer [lindex $shapes 0 0]
    dict incr layers $layer
    if {$layer ni {M1 M2 M3 M4 M5 M6 M7}} { lappend wrong $name }
  }
  verdict [expr {![llength $wrong]}] "[llength $wrong] abstract pins with another direction, several shapes or a layer above M7 [lrange $wrong 0 4]"
  puts "INFO signal pins by layer: $layers"

  # Supply pins
  foreach net {VDD VSS} {
    set shapes [expr {[dict exists $supplies $net] ? [dict get $supplies $net] : {}}]
    set off [lsearch -all -inline -not -index 0 $shapes M9]
    verdict [expr {[llength $shapes] && ![llength $off]}] "$net: [llength $shapes] straps, [llength $off] off M9"
  }

  # Pin order
  set placed {}
  proc place_pin {args} {
    array set option $args
    dict set ::placed $option(-pin_name) [list $option(-layer) {*}$option(-location) {*}$option(-pin_size)]
  }
  source $views/$top.pins.tcl
  set entries {}
  foreach entry $mxe_pins { dict set entries [lindex $entry 1] $entry }
  set mismatched {}
  dict for {name pin} $pins {
    lassign [lindex $pin 1 0] layer x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    if {![dict exists $placed $name] || ![dict exists $entries $name]} { lappend mismatched $name; continue }
    lassign [dict get $placed $name] placed_layer placed_x placed_y
    lassign [dict get $entries $name] side - - position
    set edge_position [expr {$side in {west east} ? $y : $x}]
    set on_edge [dict get {west 0 east 1 south 0 north 1} $side]
    set edge_distance [expr {$side in {west east} ? abs($x - $on_edge * $width) : abs($y - $on_edge * $height)}]
    if {$placed_layer ne $layer || abs($placed_x - $x) > 0.0015 || abs($placed_y - $y) > 0.0015
        || abs($position - $edge_position) > 0.0015 || $edge_distance > 0.1} {
      lappend mismatched $name
    }
  }
  set unknown [lmap name [dict keys $placed] { expr {[dict exists $pins $name] ? [continue] : $name} }]
  verdict [expr {![llength $mismatched]}] "[llength $mismatched] of [dict size $pins] abstract pins missing from the pin order or at another edge, layer or position [lrange $mismatched 0 4]"
  verdict [expr {![llength $unknown]}] "[llength $unknown] pins in the pin order without an abstract pin [lrange $unknown 0 4]"

  # Free M7 tracks
  # The obstruction must leave every third track of the layer's pitch open, with one spacing either side of a wire.
  set rects {}
  foreach shape $obstructions {
    lassign $shape layer x0 - x1
    if {$layer eq $free_track_layer} { lappend rects [list $x0 $x1] }
  }
  set tech [read_file $tech_lef]
  regexp "\\nLAYER $free_track_layer\\n.*?PITCH (\\S+) ;.*?WIDTH (\\S+) ;" $tech -> pitch wire
  set needed [expr {3 * $wire - 0.0005}]
  set gaps 0
  set left 0.0
  foreach rect [lsort -real -index 0 $rects] {
    lassign $rect x0 x1
    if {$x0 - $left >= $needed} { incr gaps }
    set left $x1
  }
  if {$width - $left >= $needed} { incr gaps }
  set expected [expr {int(floor($width / ($free_track_every * $pitch)))}]
  verdict [expr {[llength $rects] && $gaps >= $expected}] [format "%s obstruction leaves %d openings of %.3f um or more, %d needed for every third track across %.3f um" \
    $free_track_layer $gaps $needed $expected $width]
  finish "check_views pins"
}

# BLOCK TIMING AT THE PORTS
# Each port is timed against its own clock with zero port delays, no uncertainty and 5 fF on outputs, so that
# the slacks give the setup and hold times at the inputs and the clock-to-output times at the outputs:
# setup = T - setup slack, hold = -hold slack, late output = T - setup slack, early output = hold slack.
proc input_figures {handle} {
  set bounded {}
  foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    foreach {kind delay} {setup max hold min} {
      set ends [find_timing_paths -from $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
      if {![llength $ends]} continue
      if {[lsearch -exact [lmap end $ends { $end is_path_delay }] 1] >= 0} {
        puts $handle [list bounded $name $kind]
        lappend bounded $name
        continue
      }
      set worst [tcl::mathfunc::min {*}[lmap end $ends { get_property $end slack }]]
      set period [get_property [get_property [lindex $ends 0] endpoint_clock] period]
      puts $handle [list port $name $kind [expr {$kind eq "setup" ? $period - $worst : -$worst}]]
    }
  }
  return [lsort -unique $bounded]
}

# Paths from bounded inputs to outputs
# mem_rst_n also gates axi_arvalid under its set_max_delay. Each such path is written with its late arrival and
# then cut, so that the clock-to-output figures count register launches only.
proc bounded_paths {handle names} {
  set outputs [all_outputs]
  foreach name $names {
    set port [get_ports $name]
    foreach end [find_timing_paths -from $port -to $outputs -path_delay max -group_path_count [llength $outputs] -endpoint_path_count 1] {
      puts $handle [list bounded_path $name [get_full_name [$end pin]] [sta::time_sta_ui [$end data_arrival_time]]]
    }
    set_false_path -from $port -to $outputs
  }
}

proc output_figures {handle} {
  foreach port [all_outputs] {
    set name [get_full_name $port]
    foreach {kind delay} {late max early min} {
      set ends [find_timing_paths -to $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
      if {![llength $ends]} continue
      set worst [tcl::mathfunc::min {*}[lmap end $ends { get_property $end slack }]]
      set period [get_property [get_property [lindex $ends 0] endpoint_clock] period]
      puts $handle [list port $name $kind [expr {$kind eq "late" ? $period - $worst : $worst}]]
    }
  }
}

# Clock of each data port, from the paths that the constraints time
proc port_clocks {} {
  set clocks {}
  foreach port [all_inputs -no_clocks] {
    set ends [find_timing_paths -from $port -path_delay max -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends]} { dict set clocks [get_full_name $port] [get_full_name [get_property [lindex $ends 0] startpoint_clock]] }
  }
  foreach port [all_outputs] {
    set ends [find_timing_paths -to $port -path_delay max -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends]} { dict set clocks [get_full_name $port] [get_full_name [get_property [lindex $ends 0] endpoint_clock]] }
  }
  return $clocks
}

proc zero_port_delays {clocks} {
  set_clock_uncertainty 0 [all_clocks]
  foreach port [all_inputs -no_clocks] {
    unset_input_delay $port
  }
  foreach port [all_outputs] {
    unset_output_delay $port
  }
  dict for {name clock} $clocks {
    set port [get_ports $name]
    if {[get_property $port direction] eq "input"} {
      set_input_delay 0 -clock $clock $port
    } else {
      set_output_delay 0 -clock $clock $port
    }
  }
  set_load $::output_load [all_outputs]
}

set mode $::env(MODE)
set corner [string tolower $::env(CORNER)]
set block_figures $work/block_${mode}_$corner.txt

if {$part eq "block"} {
  source $platform_dir/liberty_suppressions.tcl
  foreach lib [concat [corner_libs [string toupper $corner]] $macro_libs] {
    read_liberty $lib
  }
  read_db $views/$top.odb
  read_spef $views/${top}_$corner.spef
  set ::clock_tree_built 1
  read_sdc $views/views/${mode}_$corner.sdc
  set_propagated_clock [all_clocks]
  set clocks [port_clocks]
  zero_port_delays $clocks
  set handle [open $block_figures.new w]
  foreach clock [all_clocks] {
    set ports [lmap source [get_property $clock sources] { get_full_name $source }]
    puts $handle [list clock [get_full_name $clock] [get_property $clock period] $ports]
  }
  dict for {name clock} $clocks {
    puts $handle [list port_clock $name $clock]
  }
  set bounded [input_figures $handle]
  bounded_paths $handle $bounded
  output_figures $handle
  close $handle
  file rename -force $block_figures.new $block_figures
  puts "Block figures: $block_figures"
  exit 0
}

# MODEL TIMING AT THE PORTS
# The model is the only cell of a wrapper with the netlist's ports, under the same clocks and port delays.
# The top reads the model with the block's constraints, so the wrapper takes their global early and late
# derates. These multiply the model's clock-to-output arcs as cell delays and leave its setup and hold arcs as
# they are, since the constraints set no -cell_check derate.
if {$part ne "model"} { error "PART must be pins, block or model, not $part" }
set library $views/${top}_${mode}_$corner.lib
if {![file exists $library]} { error "$library is missing" }
set block_lines [split [string trim [read_file $block_figures]] \n]

set wrapper $work/model_${mode}_$corner.v
set handle [open $wrapper w]
set names [lsort -unique [lmap port [netlist_ports $views/$top.v] { regsub {\[\d+\]$} [lindex $port 0] {} }]]
puts $handle "module view_top ([join $names {, }]);"
puts $handle [join [netlist_declarations $views/$top.v] \n]
puts $handle "  $top model ([join [lmap name $names { format ".%s(%s)" $name $name }] {, }]);"
puts $handle "endmodule"
close $handle

read_lef $tech_lef
read_lef $views/$top.lef
read_liberty $library
read_verilog $wrapper
link_design view_top
set derates 0
foreach line [split [read_file $views/views/${mode}_$corner.sdc] \n] {
  if {[regexp {^\s*set_timing_derate\s+-(early|late)\s+([0-9.]+)\s*$} $line -> side value]} {
    set_timing_derate -$side $value
    incr derates
  }
  if {[regexp {set_timing_derate.*-cell_check} $line]} { error "$views/views/${mode}_$corner.sdc derates timing checks" }
}
if {$derates != 2} { error "$views/views/${mode}_$corner.sdc: $derates global derates, 2 expected" }
foreach line $block_lines {
  if {[lindex $line 0] eq "clock"} {
    lassign $line - name period ports
    create_clock -name $name -period $period [get_ports $ports]
  }
}
set_propagated_clock [all_clocks]
set clocks {}
foreach line $block_lines {
  if {[lindex $line 0] eq "port_clock"} { dict set clocks [lindex $line 1] [lindex $line 2] }
}
set bounded {}
foreach line $block_lines {
  if {[lindex $line 0] eq "bounded"} { lappend bounded [lindex $line 1] }
}
set bounded [lsort -unique $bounded]
zero_port_delays $clocks
set handle [open $work/model_${mode}_$corner.txt w]
input_figures $handle
bounded_paths $handle $bounded
output_figures $handle
close $handle

# COMPARISON
set block {}
set block_paths {}
foreach line $block_lines {
  if {[lindex $line 0] eq "port"} { dict set block [lindex $line 1] [lindex $line 2] [lindex $line 3] }
  if {[lindex $line 0] eq "bounded_path"} { dict set block_paths [lrange $line 1 2] [lindex $line 3] }
}

# The resets are bounded by set_max_delay, which bounds their wire alone, so the block gives them no setup time
# and they are left out of the setup and hold comparison.
if {[llength $bounded]} { puts "INFO $mode $corner: [llength $bounded] inputs bounded by set_max_delay, not compared: $bounded" }
set model {}
set model_paths {}
foreach line [split [string trim [read_file $work/model_${mode}_$corner.txt]] \n] {
  if {[lindex $line 0] eq "port"} { dict set model [lindex $line 1] [lindex $line 2] [lindex $line 3] }
  if {[lindex $line 0] eq "bounded_path"} { dict set model_paths [lrange $line 1 2] [lindex $line 3] }
}
if {![dict size $block]} { error "$block_figures holds no port figures" }

# Bounded paths to outputs
# The model carries these as the tool's combinational arcs, which lie above the block's arrival, so each must
# be present on both sides and no faster in the model.
foreach key [lsort -unique [concat [dict keys $block_paths] [dict keys $model_paths]]] {
  lassign $key start end
  set block_value [expr {[dict exists $block_paths $key] ? [dict get $block_paths $key] : ""}]
  set model_value [expr {[dict exists $model_paths $key] ? [dict get $model_paths $key] : ""}]
  set ok [expr {$block_value ne "" && $model_value ne "" && $model_value >= $block_value - $arc_tolerance}]
  set shown [lmap value [list $block_value $model_value] { expr {$value eq "" ? "none" : [format "%.1f ps" $value]} }]
  verdict $ok "$mode $corner $start to $end under set_max_delay: block [lindex $shown 0], model [lindex $shown 1], model at least the block less $arc_tolerance ps"
}

set report [open $work/compare_${mode}_$corner.txt w]
puts $report [format "%-20s %-6s %10s %10s %8s" port figure block_ps model_ps diff_ps]
foreach kind {setup hold late early} {
  set count 0
  set only {}
  set worst_name ""
  set worst 0.0
  set low ""
  set high ""
  foreach name [lsort -dictionary [lsort -unique [concat [dict keys $block] [dict keys $model]]]] {
    set in_block [dict exists $block $name $kind]
    set in_model [dict exists $model $name $kind]
    if {!$in_block && !$in_model} continue
    if {$name in $bounded} continue
    if {$in_block != $in_model} { lappend only $name; continue }
    set block_value [dict get $block $name $kind]
    set model_value [dict get $model $name $kind]
    set difference [expr {$model_value - $block_value}]
    puts $report [format "%-20s %-6s %10.1f %10.1f %8.1f" $name $kind $block_value $model_value $difference]
    incr count
    if {abs($difference) >= abs($worst)} {
      set worst $difference
      set worst_name $name
    }
    set low [expr {$low eq "" ? $block_value : min($low, $block_value)}]
    set high [expr {$high eq "" ? $block_value : max($high, $block_value)}]
  }
  set text [format "%s %s %s: %d ports, block %.1f to %.1f ps, largest model difference %+.1f ps at %s" \
    $mode $corner $kind $count [expr {$low eq "" ? 0 : $low}] [expr {$high eq "" ? 0 : $high}] $worst $worst_name]
  if {[llength $only]} { append text ", [llength $only] ports timed on one side only [lrange $only 0 3]" }

  verdict [expr {$count && ![llength $only] && abs($worst) <= $arc_tolerance}] "$text, limit $arc_tolerance"
}
close $report
finish "check_views $mode $corner"
