yosys -import
set released $::env(RELEASED_RTL)
set patched $::env(PATCHED_RTL)
set output $::env(DERIVED)
set module mxe_anchor_check
set instance u_anchor

# The comparator's mem_lost input is the return FIFO's register of that name, wired straight through the top.
set sources {mem_lost u_return.mem_lost}

# PORTS
# Each version is read alone, and an input that the patch removes is a candidate for a constant.
proc module_inputs {file top} {
  yosys design -reset
  read_slang --top $top --ignore-assertions -D SYNTHESIS $file
  yosys proc
  set inputs {}
  foreach wire [split [string trim [tee -q -s result.string select -list $top/i:*]] \n] {
    lappend inputs [lindex [split $wire /] end]
  }
  return [lsort $inputs]
}
set released_inputs [module_inputs $released/$module.sv $module]
set patched_inputs [module_inputs $patched/$module.sv $module]
set removed {}
foreach input $released_inputs {
  if {$input ni $patched_inputs} { lappend removed $input }
}
foreach input $patched_inputs {
  if {$input ni $released_inputs} { error "the patch adds input $input to $module: not an edit of constants" }
}
if {[llength $removed] == 0} { error "the patch removes no input of $module" }
puts "DERIVE: inputs of $module removed by the patch: $removed"

# PROOF
# The released module with each removed input held at 0, against the patched module, register by register from
# matching states. The registers keep their RTL names in both, so the induction needs no other hint.
set wrapper [file dirname $output]/${module}_held.sv
set handle [open $wrapper w]
set text [read [set source [open $released/$module.sv]]]
close $source
regsub "module $module \\(" $text "module ${module}_held (" text
foreach input $removed {
  regsub "\\n\\s*input\\s+logic\\s+$input,\\s*\\n" $text "\n" text
  regsub "\\n(\\s*)logic reset;" $text "\n\\1logic reset;\n\\1logic $input;\n\\1assign $input = 1'b0;" text
}
puts $handle $text
close $handle

yosys design -reset
read_slang --top ${module}_held --ignore-assertions -D SYNTHESIS $wrapper
yosys proc
yosys memory
yosys opt_clean
yosys rename ${module}_held gold
yosys design -stash gold
read_slang --top $module --ignore-assertions -D SYNTHESIS $patched/$module.sv
yosys proc
yosys memory
yosys opt_clean
yosys rename $module gate
yosys design -stash gate
yosys design -copy-from gold -as gold gold
yosys design -copy-from gate -as gate gate
yosys equiv_make gold gate equiv
yosys hierarchy -top equiv
yosys equiv_simple -seq 4
yosys equiv_induct -seq 4
set status [tee -q -s result.string equiv_status]
puts $status
if {![regexp {Found (\d+) \$equiv cells} $status -> total] || ![regexp {Of those cells (\d+) are proven} $status -> proven]} {
  error "no equivalence status"
}
if {$proven != $total} { error "the patched $module differs from the released one with $removed held at 0" }
puts "DERIVE: $proven of $total points proved"

# EDIT
set handle [open $output w]
foreach input $removed {
  if {![dict exists $sources $input]} { error "no source register known for $input" }
  puts $handle "HOLD $instance $input 0 [dict get $sources $input]"
}
close $handle
puts "DERIVE: edit written to $output"
