source flow/config.tcl
set_thread_count $threads

# READ
source $platform_dir/liberty_suppressions.tcl
foreach lib [concat [corner_libs SS] $macro_libs] {
  read_liberty $lib
}
read_db $flow_dir/2_floorplan.odb
read_constraints $flow_sdc

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset 0.513

# M7 straps stand one track wide on the two tracks between free ones, VDD on the first and VSS on the second.
set block [ord::get_db_block]
set m7 [[[ord::get_db] getTech] findLayer M7]
set m7_pitch [expr {[$m7 getPitch] / 1000.0}]
set m7_first [expr {[lindex [[$block findTrackGrid $m7] getGridX] 0] / 1000.0}]
set core_left [expr {[[$block getCoreArea] xMin] / 1000.0}]
set group [expr {$free_track_every * $m7_pitch}]
set m7_offset [expr {$m7_first + $m7_pitch - $core_left}]
set m7_offset [expr {$m7_offset + $group * ceil(-$m7_offset / $group)}]
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -spacing [expr {$m7_pitch - $m7_strap_width}] \
  -pitch [expr {$m7_strap_groups * $group}] -offset $m7_offset -starts_with POWER
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing 1.6 -pitch $m8_pitch -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing 1.6 -pitch $m9_pitch -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# MACRO GRID
# The macros' supply pins run on M4, so M5 stripes over each macro join them to the M6 stripes.
define_pdn_grid -name macros -macro -cells [lsearch -all -inline -not -exact $macro_masters $regfile_masters] \
  -halo [lrepeat 4 $macro_halo] -voltage_domains CORE
add_pdn_stripe -grid macros -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

define_pdn_grid -name regfiles -macro -cells $regfile_masters -halo [lrepeat 4 $macro_halo] -voltage_domains CORE
add_pdn_stripe -grid regfiles -layer M5 -width $m5_width -spacing $m5_spacing -pitch $regfile_m5_pitch -offset 1.0
add_pdn_connect -grid regfiles -layers {M4 M5}
add_pdn_connect -grid regfiles -layers {M5 M6}

pdngen

# M7 ENCLOSURE AT STRAP ENDS
# pdngen trims an M7 strap at its last via, so a strap that ends on the top M8 strap stops flush with the via's
# edge and breaks the rule of 11 nm enclosure on two opposite sides (run 10: six V7 vias along the top M8 strap).
# Each such end gets a patch of M7 that carries the strap past the via.
set tech [[ord::get_db] getTech]
set m7_layer [$tech findLayer M7]
set enclosure [expr {round(0.022 * [$block getDbUnitsPerMicron])}]
set patched 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  set m7_boxes {}
  set v7_boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        if {$via ne "NULL" && [string match via7_8* [$via getName]]} { lappend v7_boxes [list $swire $box] }
      } elseif {[$box getTechLayer] eq $m7_layer} {
        lappend m7_boxes $box
      }
    }
  }
  foreach entry $v7_boxes {
    lassign $entry swire via
    foreach strap $m7_boxes {
      set center [expr {([$via xMin] + [$via xMax]) / 2}]
      if {[$strap xMin] > $center || [$strap xMax] < $center} continue
      if {[$strap yMax] < [$via yMin] || [$strap yMin] > [$via yMax]} continue
      if {[$strap yMax] - [$via yMax] < $enclosure} {
        odb::dbSBox_create $swire $m7_layer [$strap xMin] [$strap yMax] [$strap xMax] [expr {[$via yMax] + $enclosure}] STRIPE
        incr patched
      }
      if {[$via yMin] - [$strap yMin] < $enclosure} {
        odb::dbSBox_create $swire $m7_layer [$strap xMin] [expr {[$via yMin] - $enclosure}] [$strap xMax] [$strap yMin] STRIPE
        incr patched
      }
    }
  }
}
puts "M7 strap ends carried past their V7 vias: $patched"

# FREE M7 TRACKS
# pdngen keeps its straps too far from an obstruction to fit beside it, so the obstructions follow the grid.
set layer [[[ord::get_db] getTech] findLayer $free_track_layer]
set grid [$block findTrackGrid $layer]
set die [$block getDieArea]
set half_width [expr {[$layer getWidth] / 2}]
set free 0
set track 0
foreach x [$grid getGridX] {
  if {[incr track] % $free_track_every != 1} continue
  odb::dbObstruction_create $block $layer [expr {$x - $half_width}] [$die yMin] [expr {$x + $half_width}] [$die yMax]
  incr free
}
puts "Free $free_track_layer tracks: $free"

# SUPPLY CHECK
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
check_power_grid -net VDD
check_power_grid -net VSS
set unconnected 0
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
      puts "Unconnected supply: [$inst getName]/[[$term getMTerm] getName]"
      incr unconnected
    }
  }
}
if {$unconnected} { error "$unconnected supply pins are not connected" }

# SAVE
write_db $flow_dir/3_pdn.odb
file copy -force $flow_sdc $flow_dir/3_pdn.sdc
