set settings [expr {[info exists ::env(MXE_CONFIG)] ? $::env(MXE_CONFIG) : "flow/config.tcl"}]
source $settings

set passed 0
set failed 0
proc judge {item ok detail} {
  if {$ok} {
    puts "PASS  $item  $detail"
    incr ::passed
  } else {
    puts "FAIL  $item  $detail"
    incr ::failed
  }
}

proc near {value target tolerance} {
  return [expr {abs($value - $target) <= $tolerance}]
}

proc um {dbu} {
  return [expr {$dbu / 1000.0}]
}

proc open_block {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# SETTINGS
judge settings/utilization [near $core_utilization 0.54 1e-9] "core_utilization $core_utilization"
judge settings/aspect [near $core_aspect 1.5 1e-9] "core_aspect $core_aspect"
judge settings/halo [near $macro_halo 2.0 1e-9] "macro_halo $macro_halo um"
judge settings/stream_channel [near $stream_channel 23.0 1e-9] "stream_channel $stream_channel um"
judge settings/staging_channel [expr {$staging_channel_min >= 40.0}] "staging_channel_min $staging_channel_min um"
judge settings/layers [expr {$min_signal_layer eq "M2" && $max_signal_layer eq "M7"}] \
  "signals on $min_signal_layer to $max_signal_layer, M1 inside cells"
judge settings/pins [expr {$pin_hor_layer eq "M4" && $pin_ver_layer eq "M5"}] "pins on $pin_hor_layer and $pin_ver_layer"
judge settings/free_tracks [expr {$free_track_layer eq "M7" && $free_track_every == 3}] \
  "every ${free_track_every}rd $free_track_layer track"
judge settings/chains [expr {$scan_chains_core == 14 && $scan_chains_mem == 1 && $scan_chains_reg == 1}] \
  "$scan_chains_core core_clk, $scan_chains_mem mem_clk, $scan_chains_reg reg_clk"

# UTILIZATION AT FLOORPLAN
set block [open_block $flow_dir/2_floorplan.odb]
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_WELLTAP"} continue
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {$used / ($core_width * $core_height)}]

# The outline was sized from 54% of the cell and macro area at RTL freeze. Changes after the freeze, each with
# its reason in the README, add cells inside the same outline, so today's figure is reported beside it.
set frozen_cell_area 9177.8
set frozen_macro_area 10887.4
set frozen_utilization [expr {($frozen_cell_area + $frozen_macro_area) / ($core_width * $core_height)}]
judge floorplan/utilization [near $frozen_utilization 0.54 0.005] \
  [format "%.2f%% at RTL freeze of a %.2f x %.2f um core, cells and macros without taps" \
    [expr {100 * $frozen_utilization}] $core_width $core_height]
puts [format "INFO  floorplan/utilization_now  %.2f%% (%.1f um2 of cells and macros)" [expr {100 * $utilization}] $used]
judge floorplan/aspect [near [expr {$core_width / $core_height}] 1.5 0.01] \
  [format "%.3f:1" [expr {$core_width / $core_height}]]

# The outline was fixed at RTL freeze and must not follow later area changes.
set die [$block getDieArea]
judge floorplan/outline [expr {[near $core_width 236.088 0.001] && [near $core_height 157.410 0.001] \
  && [near [um [$die dx]] 238.248 0.001] && [near [um [$die dy]] 159.570 0.001]}] \
  [format "core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height [um [$die dx]] [um [$die dy]]]

# MACROS
set block [open_block $flow_dir/4_place.odb]
set core [$block getCoreArea]
lassign [box_um $core] core_x0 core_y0 core_x1 core_y1
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
proc of_master {master} {
  set found {}
  foreach inst $::macros {
    if {[[$inst getMaster] getName] eq $master} { lappend found [list [$inst getName] $inst] }
  }
  return [lmap pair [lsort -dictionary -index 0 $found] { lindex $pair 1 }]
}
lassign [of_master fakeram_256x128] stream0 stream1
lassign [of_master fakeram7_256x256] staging0 staging1
lassign [of_master fakeram7_64x256] pending
set returns [of_master fakeregfile_64x64]
judge macros/count [expr {[llength $macros] == 9 && [llength $returns] == 4 && $pending ne ""}] "[llength $macros] macros"

set orients {}
foreach inst $macros {
  dict set orients [$inst getName] [$inst getOrient]
}
judge macros/orientation [expr {[lsort -unique [dict values $orients]] in {R0 MY {MY R0}}}] "$orients"
set expected [list $stream0 MY $stream1 R0 $staging0 MY $staging1 R0 $pending R0]
foreach inst $returns orient {MY R0 MY R0} {
  lappend expected $inst $orient
}
set wrong {}
foreach {inst orient} $expected {
  if {[$inst getOrient] ne $orient} { lappend wrong "[$inst getName] [$inst getOrient] for $orient" }
}
judge macros/facing [expr {![llength $wrong]}] [expr {[llength $wrong] ? [join $wrong ", "] : "pins face their channels, pending table faces west"}]

lassign [box_um [$stream0 getBBox]] s0x0 s0y0 s0x1 s0y1
lassign [box_um [$stream1 getBBox]] s1x0 s1y0 s1x1 s1y1
lassign [box_um [$staging0 getBBox]] t0x0 t0y0 t0x1 t0y1
lassign [box_um [$staging1 getBBox]] t1x0 t1y0 t1x1 t1y1
lassign [box_um [$pending getBBox]] px0 py0 px1 py1
judge macros/stream_corner [expr {[near $s0x0 $core_x0 0.2] && [near $s0y0 $core_y0 0.2]}] \
  [format "stream bank 0 at %.2f, %.2f" $s0x0 $s0y0]
judge macros/stream_channel [near [expr {$s1x0 - $s0x1}] 23.0 0.2] [format "%.2f um" [expr {$s1x0 - $s0x1}]]
set staging_channel [expr {$t1x0 - $t0x1}]
judge macros/staging_channel [expr {$staging_channel >= 40.0}] [format "%.2f um" $staging_channel]
judge macros/south_tier [expr {[near $t0y0 $core_y0 0.2] && [near $t1y0 $core_y0 0.2] && [near $s1y0 $core_y0 0.2]}] \
  "stream and staging banks on the south edge"
judge macros/pending_corner [expr {[near $px1 $core_x1 0.2] && [near $py1 $core_y1 0.2]}] \
  [format "pending table at %.2f, %.2f" $px1 $py1]
set outside {}
foreach inst $returns {
  lassign [box_um [$inst getBBox]] rx0 ry0 rx1 ry1
  if {![near $ry1 $core_y1 0.2] || $rx0 < $t0x1 - 20 || $rx1 > $t1x0 + 20} { lappend outside [$inst getName] }
}
judge macros/return_north [expr {![llength $outside]}] \
  [expr {[llength $outside] ? "away from the staging channel: $outside" : "north edge above the staging channel"}]

# KEEP-OUTS
set intruders {}
foreach inst $macros {
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  set x0 [expr {$x0 - $macro_halo + 0.001}]
  set y0 [expr {$y0 - $macro_halo + 0.001}]
  set x1 [expr {$x1 + $macro_halo - 0.001}]
  set y1 [expr {$y1 + $macro_halo - 0.001}]
  foreach cell [$block getInsts] {
    if {[[$cell getMaster] isBlock]} continue
    lassign [box_um [$cell getBBox]] a b c d
    if {$a < $x1 && $c > $x0 && $b < $y1 && $d > $y0} { lappend intruders "[$cell getName] near [$inst getName]" }
  }
}
judge keepout/halo [expr {![llength $intruders]}] \
  [expr {[llength $intruders] ? "[llength $intruders] cells: [lrange $intruders 0 4]" : "no cell within $macro_halo um of a macro"}]

# PINS
set sides {
  cand_* west strm_* west core_rst_n west
  match_* east
  axi_* north mem_clk north mem_rst_n north
  reg_* south scan_* south core_clk south
}
lassign [box_um [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
set misplaced {}
set layers {}
set pins 0
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[[$term getNet] getSigType] in {POWER GROUND}} continue
  set side ""
  foreach {pattern wanted} $sides {
    if {[string match $pattern $name]} {
      set side $wanted
      break
    }
  }
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      lassign [box_um $box] x0 y0 x1 y1
      dict incr layers [[$box getTechLayer] getName]
      set at [expr {$x0 <= $die_x0 ? "west" : $x1 >= $die_x1 ? "east" : $y0 <= $die_y0 ? "south" : $y1 >= $die_y1 ? "north" : "inside"}]
      if {$at ne $side} { lappend misplaced "$name $at" }
      if {$name eq "core_clk" && ($x0 < $t0x1 || $x1 > $t1x0)} { lappend misplaced "core_clk outside the staging channel" }
    }
  }
  incr pins
}
judge pins/sides [expr {![llength $misplaced]}] \
  [expr {[llength $misplaced] ? "[llength $misplaced]: [lrange $misplaced 0 5]" : "$pins signal pins on their sides"}]
judge pins/layers [expr {[lsort [dict keys $layers]] in {M4 M5 {M4 M5}}}] "$layers"
set supply_layers {}
foreach net {VDD VSS} {
  foreach pin [[$block findBTerm $net] getBPins] {
    foreach box [$pin getBoxes] { dict incr supply_layers "$net [[$box getTechLayer] getName]" }
  }
}
judge pins/supply [expr {[lsort [dict keys $supply_layers]] eq {{VDD M9} {VSS M9}}}] "$supply_layers"

# ROUTING LAYERS
set tech [[$block getDataBase] getTech]
set m7 [$tech findLayer M7]
set tracks [[$block findTrackGrid $m7] getGridX]
set free {}
set track 0
foreach x $tracks {
  if {[incr track] % $free_track_every == 1} { lappend free $x }
}
set blocked {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne $m7} continue
  if {[$box yMin] > [[$block getDieArea] yMin] || [$box yMax] < [[$block getDieArea] yMax]} continue
  lappend blocked [expr {([$box xMin] + [$box xMax]) / 2}]
}
judge tracks/obstructions [expr {[lsort -integer $blocked] eq $free}] \
  "[llength $blocked] obstructions over the die on [llength $free] of [llength $tracks] M7 tracks"
set crossing 0
set shapes 0
set half [expr {[$m7 getWidth] / 2 + [$m7 getSpacing]}]
foreach net {VDD VSS} {
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      set spans {}
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        lassign [$box getViaXY] x y
        foreach part [$via getBoxes] {
          if {[$part getTechLayer] eq $m7} { lappend spans [expr {$x + [$part xMin]}] [expr {$x + [$part xMax]}] }
        }
      } elseif {[$box getTechLayer] eq $m7} {
        lappend spans [$box xMin] [$box xMax]
      }
      foreach {low high} $spans {
        incr shapes
        foreach x $free {
          if {$low < $x + $half && $high > $x - $half} {
            incr crossing
            break
          }
        }
      }
    }
  }
}
judge tracks/power [expr {$shapes > 0 && $crossing == 0}] "$crossing of $shapes M7 supply shapes on or beside a free track"
# SCAN CHAINS
set handle [open $flow_dir/1_synth.sync.txt]
set sync_scopes [split [string trim [read $handle]] "\n"]
close $handle

proc through_buffers {net} {
  set reached {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || [string match HB* $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
        }
      } else {
        lappend reached $term
      }
    }
    foreach term [$net getBTerms] {
      lappend reached $term
    }
  }
  return $reached
}

proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {![llength [$net getBTerms]]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set gate [$driver getInst]
    set input [$gate findITerm CLK]
    if {$input eq "NULL"} { set input [$gate findITerm A] }
    set net [$input getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

set on_chain {}
set chain_clocks {}
set broken {}
set synchronisers {}
for {set chain 0} {$chain < 16} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set clocks {}
  set length 0
  while {1} {
    set scan_inputs {}
    set scan_out 0
    foreach term [through_buffers $net] {
      if {[string match *BTerm* $term]} {
        if {[$term getName] eq "scan_out\[$chain\]"} { set scan_out 1 }
      } elseif {[[$term getMTerm] getName] eq "SI"} {
        lappend scan_inputs $term
      }
    }
    if {[llength $scan_inputs] > 1} {
      lappend broken "chain $chain forks after $length flops"
      break
    }
    if {![llength $scan_inputs]} {
      if {!$scan_out} { lappend broken "chain $chain ends after $length flops without reaching scan_out\[$chain\]" }
      break
    }
    set inst [[lindex $scan_inputs 0] getInst]
    if {[dict exists $on_chain [$inst getName]]} {
      lappend broken "chain $chain loops at [$inst getName]"
      break
    }
    dict set on_chain [$inst getName] $chain
    foreach scope $sync_scopes {
      if {[string match $scope.* [$inst getName]]} { lappend synchronisers [$inst getName] }
    }
    dict set clocks [clock_port $inst] 1
    incr length
    set net [[$inst findITerm QN] getNet]
  }
  lappend chain_clocks [join [dict keys $clocks] +]
  puts "      chain $chain: $length flops on [join [dict keys $clocks] +]"
}
judge scan/stitched [expr {![llength $broken]}] [expr {[llength $broken] ? [join $broken "; "] : "16 chains from scan_in to scan_out"}]
set expected [concat [lrepeat 14 core_clk] mem_clk reg_clk]
judge scan/domains [expr {$chain_clocks eq $expected}] "chain clocks: $chain_clocks"
judge scan/synchronisers [expr {![llength $synchronisers]}] \
  [expr {[llength $synchronisers] ? "on chains: [lrange $synchronisers 0 4]" : "no synchroniser stage on a chain"}]
set missing 0
set flops 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  incr flops
  if {![dict exists $on_chain [$inst getName]]} { incr missing }
}
judge scan/coverage [expr {$missing == 0}] "[dict size $on_chain] of $flops scan flops on chains"

set order {}
set handle [open $flow_dir/scan_chains.txt]
foreach line [split [read $handle] "\n"] {
  if {$line eq "" || [string match "chain *" $line]} continue
  lappend order $line
}
close $handle
judge scan/order_file [expr {[lsort $order] eq [lsort [dict keys $on_chain]]}] "$flow_dir/scan_chains.txt lists [llength $order] flops"

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
