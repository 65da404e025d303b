source flow/config.tcl
set_thread_count $threads

# READ
source $platform_dir/liberty_suppressions.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat [corner_libs SS] $macro_libs] {
  read_liberty $lib
}
read_verilog $flow_dir/1_synth.v
link_design $top
read_constraints $flow_sdc

set block [ord::get_db_block]
set db [ord::get_db]

# SCAN FLOPS
# Synchroniser stages keep their plain flops and stay off the chains.
set handle [open $flow_dir/1_synth.sync.txt]
set sync_scopes [split [string trim [read $handle]] "\n"]
close $handle
set scan_enable [$block findNet scan_en]
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $scan_twin $master]} continue
  set name [$inst getName]
  if {[in_scopes $name $sync_scopes]} {
    incr kept
    continue
  }
  set connections {}
  foreach term {CLK D QN} {
    lappend connections $term [[$inst findITerm $term] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block [$db findMaster [dict get $scan_twin $master]] $name]
  foreach {term net} $connections {
    [$inst findITerm $term] connect $net
  }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "Scan flops: $swapped swapped, $kept synchroniser stages kept"

# OUTLINE
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_width $frozen_core_width
set core_height $frozen_core_height
puts [format "Outline: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um (%.1f%% utilization)" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

set x0 $core_margin
set y0 $core_margin
set x1 [expr {$x0 + $core_width}]
set y1 [expr {$y0 + $core_height}]
initialize_floorplan -site $site \
  -die_area [list 0 0 [expr {$x1 + $core_margin}] [expr {$y1 + $core_margin}]] \
  -core_area [list $x0 $y0 $x1 $y1]
source $platform_dir/openRoad/make_tracks.tcl

# MACROS
proc macro_size {master} {
  set cell [[ord::get_db] findMaster $master]
  return [list [expr {[$cell getWidth] / 1000.0}] [expr {[$cell getHeight] / 1000.0}]]
}
# Macros are found by master and taken in name order (ram0 before ram1).
lassign [macros_of fakeram_256x128] stream0 stream1
lassign [macros_of fakeram7_256x256] staging0 staging1
lassign [macros_of fakeram7_64x256] pending
set returns [macros_of fakeregfile_64x64]
lassign [macro_size fakeram_256x128] stream_width
lassign [macro_size fakeram7_256x256] staging_width
lassign [macro_size fakeram7_64x256] pending_width pending_height
lassign [macro_size fakeregfile_64x64] return_width return_height

# place_macro rounds a location up onto the pin tracks, so macros on the north and east edges start a little short of them.
set macro_snap 0.1

# Stream banks face each other across the stream channel, flush with the west and south edges.
place_macro -macro_name $stream0 -location [list $x0 $y0] -orientation MY
set stream1_x [expr {$x0 + $stream_width + $stream_channel}]
place_macro -macro_name $stream1 -location [list $stream1_x $y0] -orientation R0

# Staging banks face each other across the middle channel.
set staging0_x [expr {$stream1_x + $stream_width}]
place_macro -macro_name $staging0 -location [list $staging0_x $y0] -orientation MY
set staging_channel [expr {max($staging_channel_min, 2 * ($x0 + $core_width / 2 - $staging0_x - $staging_width))}]
set staging1_x [expr {$staging0_x + $staging_width + $staging_channel}]
place_macro -macro_name $staging1 -location [list $staging1_x $y0] -orientation R0
set channel_middle [expr {$staging0_x + $staging_width + $staging_channel / 2}]

# Return macros in two facing pairs on the north edge, above the staging channel
set return_span [expr {4 * $return_width + 2 * $return_channel}]
set return_x [expr {$channel_middle - $return_span / 2}]
set return_y [expr {$y1 - $return_height - $macro_snap}]
foreach name $returns orient {MY R0 MY R0} {
  place_macro -macro_name $name -location [list $return_x $return_y] -orientation $orient
  set return_x [expr {$return_x + $return_width}]
  if {$orient eq "MY"} { set return_x [expr {$return_x + $return_channel}] }
}

# Pending-match table in the north-east corner, pins facing west
place_macro -macro_name $pending \
  -location [list [expr {$x1 - $pending_width - $macro_snap}] [expr {$y1 - $pending_height - $macro_snap}]] -orientation R0

# Macros that overlap, leave the core or turn stop the flow here.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set core [$block getCoreArea]
  if {[$inst getOrient] ni {R0 MY} || [$inst getPlacementStatus] ni {FIRM LOCKED}
      || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "Illegal macro [$inst getName]: [$inst getOrient] [$inst getPlacementStatus] at $corners"
  }
  foreach {other box_other} $macro_boxes {
    lassign $box_other a b c d
    if {[$box xMin] < $c && $a < [$box xMax] && [$box yMin] < $d && $b < [$box yMax]} {
      error "Macro [$inst getName] overlaps $other"
    }
  }
  lappend macro_boxes [$inst getName] $corners
}

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
place_pins_by_side

# SAVE
write_db $flow_dir/2_floorplan.odb
file copy -force $flow_sdc $flow_dir/2_floorplan.sdc
