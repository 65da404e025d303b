# COMMON
set top tawny_mxe
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set report_dir $flow_dir/reports

# Later stages lose SDC_FILE, so every stage reads the constraints from here.
set flow_sdc [expr {[info exists ::env(MXE_SDC)] ? $::env(MXE_SDC) : "constraints/func.sdc"}]

# LIBRARIES
set vts {L R SL}
set macro_masters {fakeram7_256x256 fakeram_256x128 fakeram7_64x256 fakeregfile_64x64}
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $vts {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_lefs {}
set macro_libs {}
foreach master $macro_masters {
  lappend macro_lefs $platform_dir/lef/$master.lef
  lappend macro_libs $platform_dir/lib/NLDM/$master.lib
}

# Standard cell Liberty of one corner (SS, TT or FF), LVT first
proc corner_libs {corner} {
  set dir $::platform_dir/lib/NLDM
  set libs {}
  foreach vt $::vts {
    set flavour [string map {L LVT R RVT SL SLVT} $vt]
    lappend libs $dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
    foreach group {AO OA SIMPLE} {
      lappend libs $dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_211120.lib.gz
    }
    lappend libs $dir/asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz
  }
  return $libs
}

# SYNTHESIS
set clock_period_ps 888.9
set abc_driver BUFx2_ASAP7_75t_L
set abc_load_ff 3.898
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set carry_map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

# DFFHQx4 has no scan twin, and the scan flops have no asynchronous reset.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* SDF* ICG* DHL* DLL* FAx1_* HAxp5_*}

# FLOORPLAN
set core_utilization 0.54
set core_aspect 1.5

# The outline was fixed at RTL freeze from 54% utilization at 1.5:1 (cells 9,177.8 um2, macros 10,887.4 um2),
# on 0.054 um sites and 0.27 um rows, and later area changes do not move it.
set frozen_core_width 236.088
set frozen_core_height 157.410
set core_margin 1.08
set site asap7sc7p5t
set macro_halo 2.0
set stream_channel 23.0
set staging_channel_min 40.0
set return_channel 12.0
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set pin_hor_layer M4
set pin_ver_layer M5
set min_signal_layer M2
set max_signal_layer M7
set min_clock_layer M4

# Chip routes cross the slice on these M7 tracks, so the block keeps them free.
set free_track_layer M7
set free_track_every 3

# Scan flop for each plain flop
set scan_twin {
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}

# PDN
set rail_width 0.018
set rail_pitch 0.54
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 5.4
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 5.4
set m7_strap_width 0.032
set m8_width 1.6
set m9_width 1.6

# Straps on M7, M8 and M9 stand at half the run 9 pitch. At the run 9 pitch the cells along the top edge reached
# about 6% static drop, and with only M7 back at 28 groups they still reach 3.1% on VSS.
set m7_strap_groups 14
set m8_pitch 10.0
set m9_pitch 10.0

# The register files abut in pairs, and the halo of each removes the nearer M5 stripes of the other, which left
# u_return.ram1 and ram2 with one stripe of each net at their outer edge. At 2.7 um each keeps a pair near its middle.
set regfile_masters {fakeregfile_64x64}
set regfile_m5_pitch 2.7

# pdngen's own via arrays break V6 spacing and the GDS wires above M8.
set cut_pitch_m6_m7 {0.34 0.08}
set cut_pitch_m8_m9 0.114

# M8 and M9 carry no resistance in the platform; values from the extraction rules.
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3

# PLACEMENT
set place_density 0.62
set scan_chains_core 14
set scan_chains_mem 1
set scan_chains_reg 1
set slew_margin 20
set cap_margin 20

# Signal wires for placement estimates. On run 12's routed database the platform's figures read setup WNS -1.1 ps
# where the extracted wires gave -44.4 ps. Extraction had 1.33 times the estimated resistance (1.6 times on nets
# under 5 fF, mostly vias) and 1.06 times the capacitance; with the factors below the estimate of the same
# database read -44.2 ps and TNS -4.02 ns, against -44.4 ps and -3.50 ns extracted.
set signal_wire_resistance [expr {3.23151e-02 * 1.6}]
set signal_wire_capacitance [expr {1.73323e-01 * 1.1}]

# SHARED STEPS
# Constraints that match nothing are only warnings in the timer, so they stop the flow here.
proc read_constraints {sdc} {
  sta::redirect_string_begin
  set failed [catch {read_sdc $sdc} message]
  set output [sta::redirect_string_end]
  puts -nonewline $output
  if {$failed} { error $message }
  set unmatched [regexp -all -line {not found|matches nothing|no .* matched} $output]
  if {$unmatched} { error "$sdc: $unmatched constraints match nothing" }
}

proc in_scopes {name scopes} {
  foreach scope $scopes {
    if {[string match $scope.* $name]} { return 1 }
  }
  return 0
}

# Pins by side, kept clear of the macros along each edge
proc place_pins_by_side {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set width [expr {[$die xMax] / 1000.0}]
  set height [expr {[$die yMax] / 1000.0}]
  set halo $::macro_halo
  foreach master $::macro_masters {
    foreach name [macros_of $master] {
      set box [[$block findInst $name] getBBox]
      set edges($name) [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] \
        [expr {[$box xMax] / 1000.0}] [expr {[$box yMax] / 1000.0}]]
    }
  }
  lassign [macros_of fakeram_256x128] stream0
  lassign [macros_of fakeram7_256x256] staging0 staging1
  lassign [macros_of fakeram7_64x256] pending
  set returns [macros_of fakeregfile_64x64]

  set west_low [expr {[lindex $edges($stream0) 3] + $halo}]
  set east_high [expr {[lindex $edges($pending) 1] - $halo}]
  set north_high [expr {[lindex $edges($pending) 0] - $halo}]
  set south_low [expr {[lindex $edges($staging1) 2] + $halo}]
  set channel_middle [expr {([lindex $edges($staging0) 2] + [lindex $edges($staging1) 0]) / 2}]
  set return_low [expr {[lindex $edges([lindex $returns 0]) 0] - $halo}]
  set return_high [expr {[lindex $edges([lindex $returns end]) 2] + $halo}]

  set west [get_ports {cand_* strm_* core_rst_n}]
  set east [get_ports {match_*}]
  set north [get_ports {axi_* mem_clk mem_rst_n}]
  set south [get_ports {reg_* scan_*}]
  set_io_pin_constraint -pin_names $west -region left:$west_low-$height
  set_io_pin_constraint -pin_names $east -region right:0-$east_high
  set_io_pin_constraint -pin_names $north -region top:0-$north_high
  set_io_pin_constraint -pin_names $south -region bottom:$south_low-$width
  set_io_pin_constraint -pin_names [get_ports core_clk] \
    -region bottom:[expr {$channel_middle - 2}]-[expr {$channel_middle + 2}]
  place_pins -hor_layers $::pin_hor_layer -ver_layers $::pin_ver_layer \
    -exclude top:$return_low-$return_high
}

# Macro instances of one master, in name order
proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} { lappend found [$inst getName] }
  }
  return [lsort -dictionary $found]
}
