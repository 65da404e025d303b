source flow/config.tcl
set database [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$flow_dir/eco/$top.odb"}]
set chains_file [expr {[info exists ::env(CHAINS)] ? $::env(CHAINS) : "$flow_dir/scan_chains.txt"}]
set sync_file [expr {[info exists ::env(SYNC)] ? $::env(SYNC) : "$flow_dir/1_synth.sync.txt"}]
set shift_sdc constraints/shift.sdc

# READ
source $platform_dir/liberty_suppressions.tcl
foreach lib [concat [corner_libs SS] $macro_libs] {
  read_liberty $lib
}
if {[info exists ::env(NETLIST)]} {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_verilog $::env(NETLIST)
  link_design $top
} else {
  read_db $database
}

# HOLD EXCEPTIONS AS READ
# Every set_false_path of the shift constraints is recorded with its objects as the timer got them.
set exceptions {}
proc record_exception {command operation} {
  lappend ::exceptions [lrange $command 1 end]
}
trace add execution set_false_path enter record_exception
read_sdc $shift_sdc
trace remove execution set_false_path enter record_exception

# CHAINS AND SYNCHRONISERS
set on_chain {}
set handle [open $chains_file]
foreach line [split [read $handle] "\n"] {
  if {$line eq "" || [string match "chain *" $line]} continue
  dict set on_chain [string map {\\ ""} $line] 1
}
close $handle
if {[dict size $on_chain] == 0} { error "$chains_file lists no scan flop" }

set handle [open $sync_file]
set sync_scopes [split [string trim [read $handle]] "\n"]
close $handle
if {[llength $sync_scopes] == 0} { error "$sync_file lists no synchroniser" }

# The scan enable of a flop must come from the port through buffers alone.
proc from_scan_enable {pin} {
  set net [get_nets -quiet -of_objects $pin]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq ""} { return 0 }
    foreach port [get_ports -quiet -of_objects $net] {
      if {[get_full_name $port] eq "scan_en" && [get_property $port direction] eq "input"} { return 1 }
    }
    set driver ""
    foreach candidate [get_pins -quiet -of_objects $net] {
      if {[get_property $candidate direction] eq "output"} { set driver $candidate }
    }
    if {$driver eq ""} { return 0 }
    set cell [get_cells -of_objects $driver]
    if {![string match BUF* [get_property $cell ref_name]]} { return 0 }
    set net [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
  }
  return 0
}

# COVERED ENDPOINTS
# An exception with -to covers each data pin of those cells that the -from objects reach, or every data pin
# when there is no -from. One with -from alone covers every endpoint in the fanout.
sta::find_timing
set covered {}
set hold_exceptions 0
foreach arguments $exceptions {
  if {"-setup" in $arguments} continue
  incr hold_exceptions
  set from {}
  set to {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    switch -- [lindex $arguments $index] {
      -from { set from [lindex $arguments [incr index]] }
      -to { set to [lindex $arguments [incr index]] }
    }
  }
  if {$to eq ""} {
    set pins [get_fanout -from $from -endpoints_only -flat -trace_arcs all]
  } else {
    set pins {}
    foreach cell $to {
      foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[get_property $pin is_clock]} continue
        if {![string match *DFF* [get_property $cell ref_name]] && ![string match SDF* [get_property $cell ref_name]]} continue
        lappend pins $pin
      }
    }
    if {$from ne ""} {
      set starts {}
      foreach object $from {
        foreach pin [get_pins -quiet -of_objects $object -filter "direction == output"] {
          dict set starts [get_full_name $pin] 1
        }
        if {[get_ports -quiet [get_full_name $object]] ne ""} { dict set starts [get_full_name $object] 1 }
      }
      set reached {}
      foreach pin $pins {
        foreach start [get_fanin -to $pin -flat -trace_arcs all] {
          if {[dict exists $starts [get_full_name $start]]} {
            lappend reached $pin
            break
          }
        }
      }
      set pins $reached
    }
  }
  if {[llength $pins] == 0} { error "set_false_path $arguments covers no endpoint" }
  foreach pin $pins {
    dict set covered [get_full_name $pin] $pin
  }
}
if {$hold_exceptions == 0} { error "$shift_sdc has no hold exception" }

# The scan shift simulation holds each of these endpoints unknown.
if {[info exists ::env(ENDPOINTS)]} {
  set handle [open $::env(ENDPOINTS) w]
  dict for {name pin} $covered {
    set cell [get_cells -of_objects $pin]
    puts $handle "[get_full_name $cell] [get_property $pin lib_pin_name] [get_property $cell ref_name]"
  }
  close $handle
}

# EACH ENDPOINT
set first_stages 0
set scan_d_pins 0
set failures 0
dict for {name pin} $covered {
  set cell [get_cells -of_objects $pin]
  set instance [get_full_name $cell]
  set master [get_property $cell ref_name]
  set port [get_property $pin lib_pin_name]
  set scope_hit 0
  foreach scope $sync_scopes {
    if {[string match $scope.stage1* $instance]} { set scope_hit 1 }
  }
  if {$scope_hit && [string match DFF* $master] && $port eq "D" && ![dict exists $on_chain $instance]} {
    incr first_stages
  } elseif {[string match SDF* $master] && $port eq "D" && [from_scan_enable [get_pins $instance/SE]]} {
    incr scan_d_pins
  } else {
    set reason "not a synchroniser first stage off the chains, nor the D pin of a scan flop enabled by scan_en"
    if {$scope_hit && [dict exists $on_chain $instance]} { set reason "synchroniser first stage on a scan chain" }
    if {[string match SDF* $master] && $port eq "D"} { set reason "scan enable not driven from scan_en through buffers" }
    if {[string match SDF* $master] && $port ne "D"} { set reason "$port pin of a scan flop" }
    puts "FAIL endpoint $name ($master): $reason"
    incr failures
  }
}

set total [dict size $covered]
set counts "$total endpoints of $hold_exceptions hold exceptions: $first_stages synchroniser first stages, $scan_d_pins scan flop D pins"
if {$failures} {
  puts "FAIL check_shift_exceptions: $failures of $counts"
  exit 1
}
puts "PASS check_shift_exceptions: $counts"
