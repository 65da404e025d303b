source flow/config.tcl
set_thread_count $threads
set input [expr {[info exists ::env(FINISH_INPUT)] ? $::env(FINISH_INPUT) : "$flow_dir/7_route.odb"}]
set final_dir [expr {[info exists ::env(FINISH_DIR)] ? $::env(FINISH_DIR) : "$flow_dir/final"}]
file mkdir $final_dir
source $platform_dir/liberty_suppressions.tcl

# TIMING VIEW OF ONE CORNER
# Each Liberty view is written in a session with only its corner loaded, since a session with several
# gave the fast view the slow clock-to-output.
if {[info exists ::env(VIEW_CORNER)]} {
  set corner $::env(VIEW_CORNER)
  foreach lib [concat [corner_libs $corner] $macro_libs] {
    read_liberty $lib
  }
  read_db $final_dir/$top.odb
  set ::clock_tree_built 1
  read_constraints $::env(VIEW_SDC)
  read_spef $final_dir/${top}_[string tolower $corner].spef
  set_propagated_clock [all_clocks]

  # The clock port's driving cell would count in every arc of the model, so the ports drive ideally here.
  set_drive 0 [all_inputs]
  set_clock_latency -source 0 [all_clocks]
  if {$::env(VIEW_MODE) eq "func"} {
    write_timing_model -library_name ${top}_[string tolower $corner] $final_dir/${top}_[string tolower $corner].lib
  }
  if {$corner eq "SS"} {
    write_sdc -no_timestamp $final_dir/${top}_$::env(VIEW_MODE).sdc
  }
  exit
}

# READ
foreach lib [concat [corner_libs SS] $macro_libs] {
  read_liberty $lib
}
read_db $input
set ::clock_tree_built 1
read_constraints $flow_sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# FINAL DATABASE
global_connect
write_db $final_dir/$top.odb
write_def $final_dir/$top.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} { lappend physical [$master getName] }
  }
}
write_verilog -remove_cells $physical $final_dir/$top.v

# PARASITICS
# ASAP7 has one set of extraction rules, so every corner carries the same parasitics under its own name.
# M8 and M9 carry no resistance in the platform, which stops the grid analysis, so they take the rules' values.
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner {ss tt ff} {
  write_spef $final_dir/${top}_$corner.spef
}
read_spef $final_dir/${top}_ss.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# ABSTRACT
write_abstract_lef -bloat_occupied_layers $final_dir/$top.lef
set handle [open $final_dir/$top.pins.txt w]
set die [$block getDieArea]
set sides {}
foreach bterm [$block getBTerms] {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$x <= [$die xMin] + 1000} {
    dict lappend sides west [list $y [$bterm getName] [$box getTechLayer]]
  } elseif {$x >= [$die xMax] - 1000} {
    dict lappend sides east [list $y [$bterm getName] [$box getTechLayer]]
  } elseif {$y <= [$die yMin] + 1000} {
    dict lappend sides south [list $x [$bterm getName] [$box getTechLayer]]
  } elseif {$y >= [$die yMax] - 1000} {
    dict lappend sides north [list $x [$bterm getName] [$box getTechLayer]]
  } else {
    dict lappend sides inside [list $x [$bterm getName] [$box getTechLayer]]
  }
}
dict for {side pins} $sides {
  foreach pin [lsort -integer -index 0 $pins] {
    lassign $pin position name layer
    puts $handle [format "%s %s %s %.3f" $side $name [$layer getName] [expr {$position / 1000.0}]]
  }
}
close $handle

# TIMING VIEWS AND CONSTRAINTS
foreach mode {func shift} {
  foreach corner {SS TT FF} {
    if {$mode eq "shift" && $corner ne "SS"} continue
    set ::env(VIEW_CORNER) $corner
    set ::env(VIEW_MODE) $mode
    set ::env(VIEW_SDC) constraints/$mode.sdc
    set ::env(FINISH_DIR) $final_dir
    exec openroad -no_init -no_splash -exit flow/8_finish.tcl >@ stdout 2>@ stderr
  }
}
unset ::env(VIEW_CORNER)

# GDS
# The KLayout technology gets the LEFs relative to the DEF's folder, or the streamed GDS loses its vias.
set lefs [concat $tech_lef $cell_lefs $macro_lefs]
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py --template $platform_dir/KLayout/asap7.lyt \
  --output $final_dir/$top.lyt --lef-files {*}$lefs --reference-dir $final_dir >@ stdout 2>@ stderr
set gds_files {}
foreach vt $vts {
  lappend gds_files $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds
}

# The fake SRAMs have no layout, so their cells stay empty in the GDS.
set ::env(GDS_ALLOW_EMPTY) {fake.*}
exec klayout -zz -rd design_name=$top -rd in_def=$final_dir/$top.def -rd in_files=[join $gds_files] \
  -rd seal_file= -rd out_file=$final_dir/$top.gds -rd tech_file=$final_dir/$top.lyt -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
