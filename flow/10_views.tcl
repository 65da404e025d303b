source flow/config.tcl
set_thread_count $threads
set handoff_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$flow_dir/eco"}]
set view $::env(VIEW)
source $platform_dir/liberty_suppressions.tcl

# TIMING MODEL OF ONE MODE AND CORNER
# Each model is written in a session with only its corner loaded, since a session with several gave the fast
# view the slow clock-to-output. write_timing_model counts the clock port's driving cell into every arc, and
# set_drive does not remove a driving cell, so the model reads a copy of the constraints without it.
if {$view eq "model"} {
  set mode $::env(VIEW_MODE)
  set corner $::env(VIEW_CORNER)
  set lower [string tolower $corner]
  foreach lib [concat [corner_libs $corner] $macro_libs] {
    read_liberty $lib
  }
  read_db $handoff_dir/$top.odb
  read_spef $handoff_dir/${top}_$lower.spef

  set handle [open constraints/$mode.sdc]
  set lines [split [read $handle] \n]
  close $handle
  set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\y}]
  if {[llength $kept] == [llength $lines]} { error "constraints/$mode.sdc has no set_driving_cell line to leave out" }
  if {[lsearch -regexp $kept {set_driving_cell}] >= 0} { error "constraints/$mode.sdc sets a driving cell the copy keeps" }
  file mkdir $handoff_dir/views
  set view_sdc $handoff_dir/views/${mode}_$lower.sdc
  set handle [open $view_sdc w]
  puts -nonewline $handle [join $kept \n]
  close $handle

  set ::clock_tree_built 1
  read_constraints $view_sdc
  set_propagated_clock [all_clocks]
  write_timing_model -library_name ${top}_${mode}_$lower -cell_name $top $handoff_dir/${top}_${mode}_$lower.lib
  exit
}

# CONSTRAINTS OF ONE MODE
# The SPEF is read ahead of the constraints, so the port budgets count from the extracted mean arrival.
if {$view eq "constraints"} {
  set mode $::env(VIEW_MODE)
  foreach lib [concat [corner_libs SS] $macro_libs] {
    read_liberty $lib
  }
  read_db $handoff_dir/$top.odb
  read_spef $handoff_dir/${top}_ss.spef
  set ::clock_tree_built 1
  read_constraints constraints/$mode.sdc
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $handoff_dir/${top}_$mode.sdc
  exit
}

if {$view ne "abstract"} { error "VIEW must be abstract, constraints or model, not $view" }

# READ
foreach lib [concat [corner_libs SS] $macro_libs] {
  read_liberty $lib
}
read_db $handoff_dir/$top.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set units [$block getDbUnitsPerMicron]

# NETLISTS
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} { lappend physical [$master getName] }
  }
}
write_verilog $handoff_dir/${top}_physical.v
write_verilog -remove_cells $physical $handoff_dir/$top.v

# ABSTRACT
# The bloated abstract covers every layer whole, M7 too, so its M7 obstruction is rebuilt to leave out each free
# track with one spacing either side, and M9 keeps only the supply pins with one spacing of obstruction-free metal
# around them, so that the chip's grid can land on the straps from above.
set abstract $handoff_dir/views/${top}_bloated.lef
file mkdir $handoff_dir/views
write_abstract_lef -bloat_occupied_layers $abstract
set die [$block getDieArea]
set free_layer [$tech findLayer $free_track_layer]
set free_half [expr {[$free_layer getWidth] / 2 + [$free_layer getSpacing]}]
set free_x {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne $free_layer} continue
  if {[$box yMin] > [$die yMin] || [$box yMax] < [$die yMax]} continue
  lappend free_x [expr {([$box xMin] + [$box xMax]) / 2}]
}
set free_x [lsort -integer -unique $free_x]
set tracks [llength [[$block findTrackGrid $free_layer] getGridX]]
set expected [expr {($tracks + $free_track_every - 1) / $free_track_every}]
if {[llength $free_x] != $expected} { error "[llength $free_x] free $free_track_layer tracks in the database, $expected expected" }

proc um {value} { return [format %.3f [expr {$value / double($::units)}]] }
proc rect_line {x0 y0 x1 y1} { return "     RECT  [um $x0] [um $y0] [um $x1] [um $y1] ;" }

set m7_rects {}
set left [$die xMin]
foreach x $free_x {
  set right [expr {$x - $free_half}]
  if {$right > $left} { lappend m7_rects [rect_line $left [$die yMin] $right [$die yMax]] }
  set left [expr {$x + $free_half}]
}
if {$left < [$die xMax]} { lappend m7_rects [rect_line $left [$die yMin] [$die xMax] [$die yMax]] }

set m9 [$tech findLayer M9]
set m9_space [$m9 getSpacing]
set straps {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $m9} { lappend straps [list [$box xMin] [$box xMax]] }
    }
  }
}
set m9_rects {}
set left [$die xMin]
foreach strap [lsort -integer -index 0 $straps] {
  lassign $strap strap_left strap_right
  set right [expr {$strap_left - $m9_space}]
  if {$right > $left} { lappend m9_rects [rect_line $left [$die yMin] $right [$die yMax]] }
  set left [expr {$strap_right + $m9_space}]
}
if {$left < [$die xMax]} { lappend m9_rects [rect_line $left [$die yMin] [$die xMax] [$die yMax]] }

set handle [open $abstract]
set lines [split [read $handle] \n]
close $handle
set output {}
set in_obstruction 0
set layer ""
set replaced {}
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} { set in_obstruction 1 }
  if {[regexp {^\s*END\s*$} $line]} { set in_obstruction 0 }
  if {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    lappend output $line
    if {$layer eq $free_track_layer} { lappend output {*}$m7_rects; lappend replaced $layer }
    if {$layer eq "M9"} { lappend output {*}$m9_rects; lappend replaced $layer }
    continue
  }
  if {$in_obstruction && $layer in {M7 M9} && [regexp {^\s*RECT\s} $line]} continue
  lappend output $line
}
if {[lsort $replaced] ne [lsort [list $free_track_layer M9]]} { error "abstract obstructions on $free_track_layer and M9 not found" }
set handle [open $handoff_dir/$top.lef w]
puts -nonewline $handle [join $output \n]
close $handle
puts [format "Abstract: %d free %s tracks, %d %s and %d M9 obstruction rectangles" \
  [llength $free_x] $free_track_layer [llength $m7_rects] $free_track_layer [llength $m9_rects]]

# PIN ORDER
# The chip's pin placer sources this file, with mxe_origin set to the block's lower left corner in the top.
set sides {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$x <= [$die xMin] + $units} {
    set side west
    set position $y
  } elseif {$x >= [$die xMax] - $units} {
    set side east
    set position $y
  } elseif {$y <= [$die yMin] + $units} {
    set side south
    set position $x
  } elseif {$y >= [$die yMax] - $units} {
    set side north
    set position $x
  } else {
    error "pin [$bterm getName] is not on an edge"
  }
  set size [list [um [expr {[$box xMax] - [$box xMin]}]] [um [expr {[$box yMax] - [$box yMin]}]]]
  dict lappend sides $side [list $position [$bterm getName] [[$box getTechLayer] getName] [um $x] [um $y] $size]
}
set handle [open $handoff_dir/$top.pins.tcl w]
puts $handle "# Generated by flow/10_views.tcl from $handoff_dir/$top.odb."
puts $handle "# Each entry: edge, pin, layer, position along the edge from the lower or left corner (um), centre (um), size (um)."
puts $handle "if {!\[info exists mxe_origin\]} { set mxe_origin {0 0} }"
puts $handle "set mxe_pins {"
foreach side {west east north south} {
  foreach pin [lsort -integer -index 0 [dict get $sides $side]] {
    lassign $pin position name layer x y size
    puts $handle [format "  {%-5s %-18s %s %8s  %8s %8s  {%s}}" $side [list $name] $layer [um $position] $x $y $size]
  }
}
puts $handle "}"
puts $handle {foreach pin $mxe_pins {
  lassign $pin side name layer position x y size
  place_pin -pin_name $name -layer $layer -pin_size $size \
    -location [list [expr {[lindex $mxe_origin 0] + $x}] [expr {[lindex $mxe_origin 1] + $y}]]
}}
close $handle
dict for {side pins} $sides {
  puts "Pins $side: [llength $pins]"
}
