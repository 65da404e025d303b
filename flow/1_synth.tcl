yosys -import
source flow/config.tcl
file mkdir $report_dir

# LIBRARIES
set synth_libs [corner_libs SS]
read_liberty -overwrite -setattr liberty_cell -lib {*}$synth_libs {*}$macro_libs

# READ
set rtl_files $::env(RTL_FILES)
read_slang --top $top --keep-hierarchy --ignore-assertions -D SYNTHESIS {*}$rtl_files
setattr -unset init
hierarchy -check -top $top

# COARSE
# Registers keep the RTL's names and meanings up to flop mapping, because the sign-off compares them one by one with
# the RTL. So there is no state recoding, no widening or folding of register arrays, and every flop carries keep,
# which stops opt_merge from joining two flops of equal input. Word reduction leaves the flops alone, since it drops
# a flop bit whose input repeats another bit's, and -keepdc stops a flop without reset from becoming a constant.
yosys proc
select -set held t:\$*ff* a:keep %d
setattr -set keep 1 -set held_flop 1 @held
check
flatten
opt_expr -keepdc
opt_clean
check
opt -nodffe -nosdff -keepdc
opt -keepdc
wreduce -keepdc t:\$*ff* %n
peepopt
opt_clean
alumacc
share
opt -keepdc
memory -nomap -nowiden -nordff
opt_clean

# Synchroniser stages stay off the scan chains, so list their scopes while the flattened hierarchy is still known.
set scopes [tee -q -s result.string select -list t:\$scopeinfo a:module=mxe_sync\$* %i t:\$scopeinfo a:module=mxe_reset_sync\$* %i %u]
set handle [open $flow_dir/1_synth.sync.txt w]
foreach scope [lsort [split [string trim $scopes] "\n"]] {
  puts $handle [lindex [split $scope /] end]
}
close $handle

# FINE
opt -fast -full -keepdc
memory_map
select -set held t:\$*ff* a:keep %d
setattr -set keep 1 -set held_flop 1 @held
opt -full -keepdc
techmap -map +/techmap.v -map $carry_map
opt -fast -keepdc
hierarchy -check
check
chformal -remove
delete t:\$print

# REGISTER NAMES
splitnets
yosys rename -wire t:*DFF*

# Flops without load go only now, and no pass that merges cells runs before they are mapped.
setattr -unset keep -unset held_flop a:held_flop
opt_clean -purge

# A flop whose input is its own reset value holds a constant from reset on.
opt_dff t:\$_SDFF*
opt_clean -purge

# FLOPS
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty [lindex $synth_libs 0] {*}$dont_use_args
opt
setundef -zero

# LOGIC
set constraints $flow_dir/1_synth.abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell $abc_driver"
puts $handle "set_load $abc_load_ff"
close $handle
set liberty_args {}
foreach lib $synth_libs {
  lappend liberty_args -liberty $lib
}
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$liberty_args {*}$dont_use_args -constr $constraints -D $clock_period_ps

# CLEAN UP
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
delete t:\$scopeinfo
opt_clean -purge

# REPORTS
tee -o $report_dir/1_synth.check.txt check -assert -mapped
set stat_args {}
foreach lib [concat $synth_libs $macro_libs] {
  lappend stat_args -liberty $lib
}
tee -q -o $report_dir/1_synth.stat.txt stat {*}$stat_args

# CELL COUNT
array set count {logic 0 buffer 0 tie 0 flop 0 slvt 0 macro 0}
set cell_area 0.0
set handle [open $report_dir/1_synth.stat.txt]
foreach line [split [read $handle] "\n"] {
  if {![regexp {^\s+(\d+)\s+(\S+)\s+(\S+)$} $line -> number area cell]} continue
  if {$cell in $macro_masters} {
    incr count(macro) $number
    continue
  }
  if {![string match *_ASAP7_75t_* $cell]} continue
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_SL $cell]} { incr count(slvt) $number }
  if {[string match BUF* $cell]} {
    incr count(buffer) $number
  } elseif {[string match TIE* $cell]} {
    incr count(tie) $number
  } else {
    incr count(logic) $number
    if {[string match DFF* $cell]} { incr count(flop) $number }
  }
}
close $handle
set cells [expr {$count(logic) + $count(buffer) + $count(tie)}]
set handle [open $report_dir/1_synth.cells.txt w]
puts $handle "cells $cells"
puts $handle "logic_cells $count(logic)"
puts $handle "buffers $count(buffer)"
puts $handle "ties $count(tie)"
puts $handle "flops $count(flop)"
puts $handle "slvt_pct [format %.1f [expr {100.0 * $count(slvt) / max($cells, 1)}]]"
puts $handle "macros $count(macro)"
puts $handle "cell_area_um2 [format %.1f $cell_area]"
close $handle
log -stdout [exec cat $report_dir/1_synth.cells.txt]

write_verilog -noattr -noexpr -nohex -nodec $flow_dir/1_synth.v
