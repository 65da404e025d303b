source flow/config.tcl
set database [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$flow_dir/eco/$top.odb"}]
read_db $database

# LIMITS
set hold_area_limit 10.0
set slvt_limit 25.0

# COUNT
# Hold buffers are the resizer's hold* cells, in every stage; fill, decap and taps are not cells here.
set cells 0
set slvt 0
set area 0.0
set hold_area 0.0
set hold_buffers 0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
  set cell_area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  incr cells
  set area [expr {$area + $cell_area}]
  if {[string match *_SL [$master getName]]} { incr slvt }
  if {[regexp {^hold[0-9]} [$inst getName]]} {
    incr hold_buffers
    set hold_area [expr {$hold_area + $cell_area}]
  }
}

set failures 0
set hold_pct [expr {100.0 * $hold_area / $area}]
set slvt_pct [expr {100.0 * $slvt / $cells}]
set ok [expr {$hold_pct < $hold_area_limit}]
if {!$ok} { incr failures }
puts [format "%s hold buffers %d, %.1f um2 of %.1f um2 standard-cell area (%.2f%%), limit under %.0f%%" \
  [expr {$ok ? "PASS" : "FAIL"}] $hold_buffers $hold_area $area $hold_pct $hold_area_limit]
set ok [expr {$slvt_pct <= $slvt_limit}]
if {!$ok} { incr failures }
puts [format "%s SLVT cells %d of %d (%.2f%%), limit %.0f%%" \
  [expr {$ok ? "PASS" : "FAIL"}] $slvt $cells $slvt_pct $slvt_limit]
if {$failures} {
  puts "FAIL check_cells"
  exit 1
}
puts "PASS check_cells"
exit 0
