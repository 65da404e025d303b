source flow/config.tcl
set_thread_count $threads
file mkdir $report_dir

# READ
source $platform_dir/liberty_suppressions.tcl
foreach lib [concat [corner_libs SS] $macro_libs] {
  read_liberty $lib
}
read_db $flow_dir/3_pdn.odb
read_constraints $flow_sdc
source $platform_dir/setRC.tcl
set_wire_rc -signal -resistance $signal_wire_resistance -capacitance $signal_wire_capacitance
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
set_dont_use $dont_use
set block [ord::get_db_block]

# TIES
repair_tie_fanout -separation 5 [get_lib_pins */[lindex $tie_low 0]/[lindex $tie_low 1]]
repair_tie_fanout -separation 5 [get_lib_pins */[lindex $tie_high 0]/[lindex $tie_high 1]]

# GLOBAL PLACEMENT
global_placement -skip_io -density $place_density
place_pins_by_side

# CI places without timing weights to stay near 20 minutes; every other run is timing driven.
if {[info exists ::env(MXE_QUICK_PLACE)] && $::env(MXE_QUICK_PLACE)} {
  global_placement -density $place_density
} else {
  global_placement -timing_driven -density $place_density
}
estimate_parasitics -placement

# SCAN CHAINS
# Clock domain of a flop, traced back through buffers and clock gates to a port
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

# Flops of one domain in chain order: up the west half of their span and back down the east half
proc chain_order {flops} {
  set by_x [lsort -real -index 1 $flops]
  set half [expr {[llength $by_x] / 2}]
  set up [lsort -real -increasing -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set down [lsort -real -decreasing -index 2 [lrange $by_x $half end]]
  return [lmap flop [concat $up $down] { lindex $flop 0 }]
}

array set domain_flops {core_clk {} mem_clk {} reg_clk {}}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  lappend domain_flops([clock_port $inst]) [list $inst $x $y]
}
foreach domain [array names domain_flops] {
  puts "Scan flops in $domain: [llength $domain_flops($domain)]"
}
if {[llength [array names domain_flops]] != 3} {
  error "Scan flops outside the three functional clocks: [array names domain_flops]"
}

# Core chains take equal vertical strips of the core flops.
set chains {}
set core_by_x [lsort -real -index 1 $domain_flops(core_clk)]
set strip [expr {double([llength $core_by_x]) / $scan_chains_core}]
for {set chain 0} {$chain < $scan_chains_core} {incr chain} {
  set first [expr {round($chain * $strip)}]
  set last [expr {round(($chain + 1) * $strip) - 1}]
  lappend chains core_clk [chain_order [lrange $core_by_x $first $last]]
}
lappend chains mem_clk [chain_order $domain_flops(mem_clk)]
lappend chains reg_clk [chain_order $domain_flops(reg_clk)]

set scan_enable [$block findNet scan_en]
set handle [open $flow_dir/scan_chains.txt w]
set chain 0
foreach {domain flops} $chains {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]

  set tie [$scan_out getNet]
  $scan_out disconnect
  if {$tie ne "NULL" && ![llength [$tie getBTerms]] && [llength [$tie getITerms]] == 1} {
    odb::dbInst_destroy [[lindex [$tie getITerms] 0] getInst]
    odb::dbNet_destroy $tie
  }

  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$chain"]
    $scan_in connect $net
  }
  puts $handle "chain $chain clock $domain in scan_in\[$chain\] out scan_out\[$chain\] length [llength $flops]"
  foreach inst $flops {
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_net_${chain}_[llength [$block getNets]]"]
      $output connect $net
    }
    puts $handle [$inst getName]
  }
  $scan_out connect $net
  incr chain
}
close $handle
puts "Scan chains: $chain, order in $flow_dir/scan_chains.txt"
write_db $flow_dir/4_place_gp.odb

# REPAIR
set place_setup_margin 20
# Functional constraints hold the scan enable at 0, and repair skips a constant net, so the scan enable is
# freed here to get its buffer tree (10,001 SE pins were left on one net in run 9).
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
buffer_ports
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

# Wide selects (about 72 loads in run 11) are buffered by timing here, where the placer can still move cells.
repair_timing -setup -setup_margin $place_setup_margin -repair_tns 100
repair_tie_fanout -separation 5 [get_lib_pins */[lindex $tie_low 0]/[lindex $tie_low 1]]

# The functional value comes back only after the tie repair, since the timer took the 37 tie cells added
# after it for unconstrained endpoints.
set_case_analysis 0 [get_ports scan_en]

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# CONSTRAINT CHECK
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $report_dir/4_place.check_setup.txt
set handle [open $report_dir/4_place.check_setup.txt]
set findings [string trim [read $handle]]
close $handle
if {$findings ne ""} {
  puts $findings
  error "check_setup found unconstrained or unclocked points"
}

# TIMING
set timing $report_dir/4_place.timing.txt
report_worst_slack -max > $timing
report_tns >> $timing
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $timing

# Staging read from the staging macros' clock pins, and the engine loop into the macros' address pins
set staging {}
foreach name [macros_of fakeram7_256x256] {
  lappend staging [sta::find_instance $name]
}
set addresses {}
foreach name [concat [macros_of fakeram7_256x256] [macros_of fakeram_256x128]] {
  foreach pin [get_pins -of_objects [sta::find_instance $name]] {
    if {[string match addr_in* [get_property $pin lib_pin_name]]} { lappend addresses $pin }
  }
}
report_checks -path_delay max -from $staging -format full_clock_expanded -digits 1 > $report_dir/4_place.staging_read.txt
report_checks -path_delay max -to $addresses -format full_clock_expanded -digits 1 > $report_dir/4_place.engine_loop.txt
set read_slack [get_property [lindex [find_timing_paths -from $staging -path_delay max] 0] slack]
set loop_slack [get_property [lindex [find_timing_paths -to $addresses -path_delay max] 0] slack]

# SUMMARY
set cells 0
set buffers 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  incr cells
  if {[string match BUF* [$master getName]]} { incr buffers }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1e6}]
}
set handle [open $report_dir/4_place.summary.txt w]
puts $handle [format "setup WNS %.1f ps, TNS %.1f ps at SS, func" [sta::worst_slack -max] [sta::total_negative_slack -max]]
puts $handle [format "staging read slack %.1f ps, engine loop slack %.1f ps" $read_slack $loop_slack]
puts $handle [format "placed cells %d (%d buffers), cell area %.1f um2" $cells $buffers $cell_area]
close $handle
# SAVE
write_db $flow_dir/4_place.odb
file copy -force $flow_sdc $flow_dir/4_place.sdc
