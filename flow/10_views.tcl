source flow/config.tcl
set_thread_count $threads
set handoff_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$flow_dir/eco"}]
set view $::env(VIEW)
source $platform_dir/liberty_suppressions.tcl

# TIMING MODEL OF ONE MODE AND CORNER
# Each model is written in a session with only its corner loaded, since a session with several gave the fast
# view the slow clock-to-output. write_timing_model counts the clock port's driving cell into every arc, and
# set_drive does not remove a driving cell, so the model reads a copy of the constraints without it.
#
# write_timing_model also ignores set_timing_derate, writes only the late clock-to-output, and its output tables
# lay up to 53 ps above the block's underated arrival at the constraints' load (run 12). A top that reads the model with the block's constraints
# derates the model's clock-to-output arcs as cell delays and leaves its setup and hold arcs as they are, since
# the constraints set no -cell_check derate. The tool's model therefore gives only the pins, arcs and table
# indices, and its values are replaced by the block's own timing with the derates of the constraints: setup and
# hold as measured, clock-to-output as measured at each load of the table divided by the derate that the top
# applies, in one late and one early arc.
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

  # Derates that the top applies to the model
  set derate {}
  foreach line $kept {
    if {[regexp {^\s*set_timing_derate\s+-(early|late)\s+([0-9.]+)\s*$} $line -> side value]} { dict set derate $side $value }
  }
  if {[lsort [dict keys $derate]] ne {early late}} { error "constraints/$mode.sdc sets no global early and late derate" }
  if {[lsearch -regexp $kept {set_timing_derate.*-cell_check}] >= 0} { error "constraints/$mode.sdc derates timing checks" }

  set ::clock_tree_built 1
  read_constraints $view_sdc
  set_propagated_clock [all_clocks]
  set raw_model $handoff_dir/views/${top}_${mode}_$lower.raw.lib
  write_timing_model -library_name ${top}_${mode}_$lower -cell_name $top $raw_model

  # Arcs of the tool's model, pin by pin
  set handle [open $raw_model]
  set raw_lines [split [read $handle] \n]
  close $handle
  set arcs {}
  set capacitance {}
  set loads {}
  set pin ""
  foreach line $raw_lines {
    if {[regexp {^\s*pin\("(.+)"\)\s*\{} $line -> pin]} continue
    if {[regexp {^\s*bus\(} $line]} { set pin "" }
    if {$pin eq ""} continue
    if {[regexp {^\s*capacitance\s*:\s*(\S+);} $line -> value]} { dict set capacitance $pin $value }
    if {[regexp {^\s*related_pin\s*:\s*"(.+)";} $line -> related]} continue
    if {[regexp {^\s*timing_type\s*:\s*(\S+);} $line -> type]} { dict lappend arcs $pin [list $related $type] }
    if {[regexp {^\s*index_1\("(.+)"\);} $line -> index]} {
      set index [lmap value [split $index ,] { string trim $value }]
      if {[dict exists $loads $pin] && [dict get $loads $pin] ne $index} { error "$raw_model: tables of $pin on different loads" }
      dict set loads $pin $index
    }
  }

  set source_clock {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      dict set source_clock [get_full_name $source] [get_full_name $clock]
    }
  }
  set_clock_uncertainty 0 [all_clocks]

  # SETUP AND HOLD AT THE INPUTS
  # Each input starts at its clock's edge with no delay, so the slack gives the setup and hold times at the
  # clock port. Inputs bounded only by set_max_delay keep the tool's arcs.
  set checks {}
  set measured {}
  dict for {pin pin_arcs} $arcs {
    set clocks {}
    foreach arc $pin_arcs {
      lassign $arc related type
      if {$type in {setup_rising hold_rising}} { lappend clocks [dict get $source_clock $related] }
      if {$type in {setup_falling hold_falling}} { error "$raw_model: $pin has a falling-edge check" }
    }
    if {![llength $clocks]} continue
    set port [get_ports $pin]
    set clocks [lsort -unique $clocks]
    set_input_delay 0 -clock [lindex $clocks 0] $port
    foreach clock [lrange $clocks 1 end] {
      set_input_delay 0 -clock $clock -add_delay $port
    }
    lappend measured $pin
  }
  foreach pin $measured {
    set port [get_ports $pin]
    foreach rf {rise fall} {
      foreach end [find_timing_paths -${rf}_from $port -path_delay min_max -group_path_count 1 -endpoint_path_count 1] {
        if {[$end is_path_delay]} continue
        set clock [get_full_name [get_property $end endpoint_clock]]
        set slack [get_property $end slack]
        if {[$end min_max] eq "max"} {
          set kind setup
          set value [expr {[get_property [get_clocks $clock] period] - $slack}]
        } else {
          set kind hold
          set value [expr {-$slack}]
        }
        set key [list $pin $clock $kind $rf]
        if {![dict exists $checks $key] || $value > [dict get $checks $key]} { dict set checks $key $value }
      }
    }
  }

  # CLOCK TO OUTPUT AT EACH LOAD
  # The top looks a table up at its own load plus the model pin's capacitance, which stands for the block's wire,
  # so the block is timed at each index load less that capacitance. The constraints' output load joins the index,
  # so that the tables are exact at the load of the plan.
  # The timer takes an output's load into the reduced parasitics of its net when it first times the net, and a
  # later load below that total is not seen, so the parasitics are read again at each step of loads.
  # A path launched at an input port, such as mem_rst_n through to axi_arvalid, is skipped, because the tool's
  # combinational arc from that input carries it and the clock-to-output arcs hold register launches only.
  set output_load [lsearch -inline -regexp $kept {^\s*set_load\s+[0-9.]+\s+\[all_outputs\]\s*$}]
  if {$output_load eq ""} { error "constraints/$mode.sdc sets no load on all outputs" }
  set output_load [lindex $output_load 1]
  set outputs [lmap pin [dict keys $loads] { expr {[get_property [get_ports $pin] direction] eq "output" ? $pin : [continue]} }]
  set rounds 0
  foreach pin $outputs {
    set specified [expr {$output_load + [dict get $capacitance $pin]}]
    set index [dict get $loads $pin]
    if {[lsearch -exact -real $index $specified] < 0} { lappend index $specified }
    dict set loads $pin [lsort -real $index]
    set rounds [expr {max($rounds, [llength [dict get $loads $pin]])}]
  }
  set delays {}
  set slews {}
  for {set round 0} {$round < $rounds} {incr round} {
    foreach pin $outputs {
      set index [dict get $loads $pin]
      if {$round >= [llength $index]} continue
      set_load [expr {max(0.0, [lindex $index $round] - [dict get $capacitance $pin])}] [get_ports $pin]
    }
    read_spef $handoff_dir/${top}_$lower.spef
    sta::worst_slack_cmd max
    foreach pin $outputs {
      if {$round >= [llength [dict get $loads $pin]]} continue
      set port [get_ports $pin]
      foreach vertex [[sta::get_port_pin $port] vertices] {
        foreach rf {rise fall} {
          foreach side {min max} {
            set paths [$vertex path_iterator $rf $side]
            while {[$paths has_next]} {
              set path [$paths next]
              if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^]) } [$path tag] -> clock edge]} continue
              if {[get_property [[$path start_path] pin] is_port]} continue
              if {$edge ne "^"} { error "$pin is launched by a falling edge of $clock" }
              set time [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]]
              set key [list $pin $clock $side $rf $round]
              if {![dict exists $delays $key] || [tcl::mathfunc::$side $time [dict get $delays $key]] != [dict get $delays $key]} {
                dict set delays $key $time
              }
            }
            $paths finish
          }
        }
      }
      foreach rf {rise fall} {
        foreach side {min max} {
          dict set slews [list $pin $side $rf $round] [get_property $port slew_${side}_$rf]
        }
      }
    }
  }

  # MODEL
  proc table_values {values} { return "values(\"[join [lmap value $values { format %.5f $value }] {,}]\");" }
  set output {}
  set group {}
  set in_group 0
  set pin ""
  set rewritten 0
  foreach line $raw_lines {
    regexp {^\s*pin\("(.+)"\)\s*\{} $line -> pin
    if {!$in_group && [regexp {^(\s*)timing\(\)\s*\{} $line -> indent]} {
      set in_group 1
      set group [list $line]
      set related ""
      set type ""
      continue
    }
    if {!$in_group} {
      lappend output $line
      continue
    }
    lappend group $line
    regexp {^\s*related_pin\s*:\s*"(.+)";} $line -> related
    regexp {^\s*timing_type\s*:\s*(\S+);} $line -> type
    if {$line ne "$indent\}"} continue
    set in_group 0

    # Setup and hold groups take the block's figures, clock-to-output groups become a late and an early group.
    if {$type in {setup_rising hold_rising}} {
      set clock [dict get $source_clock $related]
      set kind [string map {_rising ""} $type]
      if {![dict exists $checks [list $pin $clock $kind rise]] && ![dict exists $checks [list $pin $clock $kind fall]]} {
        lappend output {*}$group
        continue
      }
      set table ""
      foreach line $group {
        regexp {^\s*(rise|fall)_constraint\(} $line -> table
        if {[regexp {^(\s*)values\(} $line -> space]} {
          set key [list $pin $clock $kind $table]
          if {![dict exists $checks $key]} { error "no $table $kind time of $pin against $clock in the block" }
          set line "$space[table_values [list [dict get $checks $key]]]"
          incr rewritten
        }
        lappend output $line
      }
      continue
    }
    if {$type ne "rising_edge"} {
      lappend output {*}$group
      continue
    }
    set clock [dict get $source_clock $related]
    foreach {side factor} [list max [dict get $derate late] min [dict get $derate early]] {
      set table ""
      foreach line $group {
        regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table
        if {$side eq "min" && [regexp {^(\s*)timing_type\s*:} $line -> space]} {
          lappend output $line
          # OpenSTA keeps only the first of two groups with the same pins, type and condition.
          lappend output "${space}sdf_cond : \"early\";"
          continue
        }
        if {[regexp {^(\s*)index_1\(} $line -> space]} {
          set line "${space}index_1(\"[join [lmap value [dict get $loads $pin] { format %.5f $value }] {, }]\");"
        }
        if {[regexp {^(\s*)values\(} $line -> space]} {
          set values {}
          for {set round 0} {$round < [llength [dict get $loads $pin]]} {incr round} {
            switch $table {
              cell_rise - cell_fall {
                set key [list $pin $clock $side [string range $table 5 end] $round]
                if {![dict exists $delays $key]} { error "no $side [string range $table 5 end] arrival at $pin from $clock in the block" }
                lappend values [expr {[dict get $delays $key] / $factor}]
              }
              default {
                lappend values [dict get $slews [list $pin $side [lindex [split $table _] 0] $round]]
              }
            }
          }
          set line "$space[table_values $values]"
          incr rewritten
        }
        lappend output $line
      }
    }
  }
  set handle [open $handoff_dir/${top}_${mode}_$lower.lib w]
  puts -nonewline $handle [join $output \n]
  close $handle
  puts [format "Model %s %s: %d inputs with setup or hold, %d outputs at up to %d loads, %d tables from the block" \
    $mode $corner [llength [lsort -unique [lmap key [dict keys $checks] { lindex $key 0 }]]] [llength $outputs] $rounds $rewritten]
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
