source flow/config.tcl
set_thread_count $threads
set input [expr {[info exists ::env(FINISH_INPUT)] ? $::env(FINISH_INPUT) : "$flow_dir/7_route.odb"}]
set final_dir [expr {[info exists ::env(FINISH_DIR)] ? $::env(FINISH_DIR) : "$flow_dir/final"}]
file mkdir $final_dir
source $platform_dir/liberty_suppressions.tcl

# READ
foreach lib [concat [corner_libs SS] $macro_libs] {
  read_liberty $lib
}
read_db $input
set ::clock_tree_built 1
read_constraints $flow_sdc
set_propagated_clock [all_clocks]

# FINAL DATABASE
global_connect
write_db $final_dir/$top.odb
write_def $final_dir/$top.def

# PARASITICS
# The ECO stage and the clock check read these, and the views stage takes them over as they are.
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
