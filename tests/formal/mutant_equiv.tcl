# MUTATION
set name $::env(MUTANT)
set table_file [open tests/formal/mutants.tcl]
set table [read $table_file]
close $table_file
if {![dict exists $table $name]} {
  puts "FAIL $name: not in tests/formal/mutants.tcl"
  exit 1
}
set entry [dict get $table $name]
set module [dict get $entry module]
set file [dict get $entry file]
set old [dict get $entry old]
set new [dict get $entry new]

set source [open $file]
set text [read $source]
close $source
# The line text is matched with any run of white space, line breaks included,
# standing for any other, so that indentation and line wrapping may change.
# An entry without line text changes an input of the module instead (see its context).
set changed_text $text
if {$old ne ""} {
  set pattern {}
  foreach word [regexp -all -inline {\S+} $old] {
    lappend pattern [regsub -all {[][{}()*+?.\\^$|]} $word {\\&}]
  }
  set pattern [join $pattern {\s+}]
  set places [regexp -all -indices -inline -- $pattern $text]
  if {[llength $places] != 1} {
    puts "FAIL $name: the line text is found [llength $places] times in $file, not once"
    exit 1
  }
  lassign [lindex $places 0] first last
  set changed_text [string replace $text $first $last [string trim $new]]
}

# COPIES
# Flops behind the clock gate are clocked by clk and enabled by the gate's
# enable, which is exact for a zero-delay model of the latch-based cell.
set work build/formal/$name
file mkdir $work
set gated {}
if {[dict exists $entry gated]} {
  set clock [dict get $entry gated]
  set gated [list "always_ff @(posedge $clock) begin" "always_ff @(posedge clk) if ($clock) begin"]
  if {[string first [lindex $gated 0] $text] < 0} {
    puts "FAIL $name: no flop behind the clock gate found in $file"
    exit 1
  }
}
foreach {kind body} [list original $text changed $changed_text] {
  set body [string map $gated $body]
  if {[dict exists $entry gated] && [string first "posedge $clock" $body] >= 0} {
    puts "FAIL $name: a flop on $clock is not in the form that the proof converts"
    exit 1
  }
  if {$kind eq "changed"} {
    set body [string map [list "module $module (" "module ${module}_changed (" "module $module #(" "module ${module}_changed #("] $body]
  }
  set copy [open $work/$kind.sv w]
  puts -nonewline $copy $body
  close $copy
}

# STATE RELATION
# Every register of the two copies must hold the same value, except that a
# register listed as relaxed needs to match only while its condition holds.
set names {}
foreach {match register} [regexp -all -line -inline {^\s+(\w+)(?:\[[^\]]*\])* <=} $text] {
  lappend names $register
}
set names [lsort -unique $names]
set relaxed {}
if {[dict exists $entry relaxed]} {
  set relaxed [dict get $entry relaxed]
}
set relations {}
if {[dict exists $entry relation]} {
  set relations [dict get $entry relation]
}
set terms {}
set labels {}
foreach register $names {
  set same "(u_original.$register == u_changed.$register)"
  lappend labels $register
  if {[dict exists $relations $register]} {
    lappend terms "([dict get $relations $register])"
  } elseif {[dict exists $relaxed $register]} {
    lappend terms "(!([dict get $relaxed $register]) || $same)"
  } else {
    lappend terms $same
  }
}
if {[dict exists $entry invariant]} {
  foreach term [dict get $entry invariant] {
    lappend terms "($term)"
    lappend labels "invariant"
  }
}
foreach register [concat [dict keys $relaxed] [dict keys $relations]] {
  if {[lsearch -exact $names $register] < 0} {
    puts "FAIL $name: relaxed register $register is not a register of $module"
    exit 1
  }
}
set include [open $work/pair.svh w]
if {[dict exists $entry context]} {
  puts $include "  assign changed_context = [dict get $entry context];"
}
puts $include "  logic \[[expr {[llength $terms] - 1}]:0\] same_state;"
set index 0
foreach term $terms {
  puts $include "  assign same_state\[$index\] = $term;  // [lindex $labels $index]"
  incr index
}
for {set bit 0} {$bit < [llength $terms]} {incr bit} {
  puts $include "  (* keep *) logic same_$bit;"
  puts $include "  assign same_$bit = same_state\[$bit\];"
}
puts $include "  assign relation_holds = &same_state;"
close $include

# PROOF
# The base case starts both copies from zeros. The step assumes the relation
# and equal compared ports, and must show both one cycle later.
set show {}
for {set bit 0} {$bit < [llength $terms]} {incr bit} {
  lappend show same_$bit
}
set show [join $show ,]
set uses {}
if {[dict exists $entry uses]} {
  set uses [dict get $entry uses]
}
set steps 2
if {[dict exists $entry steps]} {
  set steps [dict get $entry steps]
}
file delete $work/sat.log
set result [catch {
  yosys read_slang --top ${module}_pair --ignore-assertions -I $work tests/formal/mxe_clock_gate_enable.sv {*}$uses \
    $work/original.sv $work/changed.sv tests/formal/${module}_pair.sv
  yosys proc
  yosys flatten
  yosys memory
  yosys opt -fast
  yosys setundef -zero
  yosys tee -q -o $work/sat.log sat -tempinduct -maxsteps $steps -set-init-zero -prove differ 0 -prove hold 1 \
    -show differ,hold,$show
}]
set log ""
if {[file exists $work/sat.log]} {
  set log_file [open $work/sat.log]
  set log [read $log_file]
  close $log_file
}
if {$result == 0 && [string match "*Induction step proven: SUCCESS!*" $log]} {
  puts "PASS $name: no compared port of $module differs in any cycle"
  exit 0
}
if {[string match "*model found for base case*" $log]} {
  puts "FAIL $name: $module ports or state differ on a path from zeros (see $work/sat.log)"
} else {
  # Name the relation terms that the failed induction step broke
  set broken {}
  set step [string last "Induction step failed" $log]
  foreach {line bit} [regexp -all -line -inline {^\s+\d+ \\same_(\d+)\s+0\s} [string range $log $step end]] {
    lappend broken [lindex $labels $bit]
  }
  puts "FAIL $name: not proved, the step breaks [lsort -unique $broken] (see $work/sat.log)"
}
exit 1
