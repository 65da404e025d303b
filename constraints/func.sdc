# CLOCKS
create_clock -name core_clk -period 888.9 [get_ports core_clk]
create_clock -name mem_clk -period 1250 [get_ports mem_clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -setup 30 [get_clocks mem_clk]
set_clock_uncertainty -setup 300 [get_clocks reg_clk]
set_clock_uncertainty -hold 10 [get_clocks {core_clk mem_clk reg_clk}]

# MODE
# Functional mode holds the scan enable low, which also turns off the clock gates' test enables.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM views are typical only, so their cells carry a 10% derate.
foreach macro {fakeram7_256x256 fakeram_256x128 fakeram7_64x256 fakeregfile_64x64} {
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$macro]
  set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$macro]
}

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set mem_outside [at_mean_arrival mem_clk]
set reg_outside [at_mean_arrival reg_clk]

# candidate port
set_input_delay {*}$core_outside -max 320 [get_ports {cand_valid cand_data[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {cand_valid cand_data[*]}]
set_output_delay {*}$core_outside -max 320 [get_ports cand_ready]
set_output_delay {*}$core_outside -min 0 [get_ports cand_ready]

# stream port
set_input_delay {*}$core_outside -max 445 [get_ports {strm_valid strm_data[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {strm_valid strm_data[*]}]
set_output_delay {*}$core_outside -max 445 [get_ports strm_ready]
set_output_delay {*}$core_outside -min 0 [get_ports strm_ready]

# match port
set_input_delay {*}$core_outside -max 355 [get_ports match_ready]
set_input_delay {*}$core_outside -min 0 [get_ports match_ready]
set_output_delay {*}$core_outside -max 355 [get_ports {match_valid match_data[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {match_valid match_data[*]}]

# AXI read master
set axi_inputs [get_ports {axi_arready axi_rvalid axi_rid[*] axi_rdata[*] axi_rresp[*] axi_rlast}]
set axi_outputs [get_ports {axi_arvalid axi_arid[*] axi_araddr[*] axi_arlen[*] axi_arsize[*] axi_arburst[*] axi_rready}]
set_input_delay {*}$mem_outside -max 685 $axi_inputs
set_input_delay {*}$mem_outside -min 0 $axi_inputs
set_output_delay {*}$mem_outside -max 625 $axi_outputs
set_output_delay {*}$mem_outside -min 0 $axi_outputs

# register port
set reg_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$reg_outside -max 5000 $reg_inputs
set_input_delay {*}$reg_outside -min 0 $reg_inputs
set_output_delay {*}$reg_outside -max 5000 $reg_outputs
set_output_delay {*}$reg_outside -min 0 $reg_outputs

# scan ports
# Chains 0 to 13 shift in core_clk, chain 14 in mem_clk and chain 15 in reg_clk, so each port pair times against its chain's clock.
set scan_core_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]}]
set scan_core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]}]
set_input_delay {*}$core_outside -max 300 $scan_core_inputs
set_input_delay {*}$core_outside -min 0 $scan_core_inputs
set_output_delay {*}$core_outside -max 300 $scan_core_outputs
set_output_delay {*}$core_outside -min 0 $scan_core_outputs
set_input_delay {*}$mem_outside -max 300 [get_ports {scan_in[14]}]
set_input_delay {*}$mem_outside -min 0 [get_ports {scan_in[14]}]
set_output_delay {*}$mem_outside -max 300 [get_ports {scan_out[14]}]
set_output_delay {*}$mem_outside -min 0 [get_ports {scan_out[14]}]
set_input_delay {*}$reg_outside -max 300 [get_ports {scan_in[15]}]
set_input_delay {*}$reg_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$reg_outside -max 300 [get_ports {scan_out[15]}]
set_output_delay {*}$reg_outside -min 0 [get_ports {scan_out[15]}]

# RESETS
set resets [get_ports {core_rst_n mem_rst_n reg_rst_n}]
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock mem_clk [get_ports mem_rst_n]
set_input_delay 0 -clock reg_clk [get_ports reg_rst_n]

# Each reset pin is asynchronous and enters a two-flop synchroniser, so only its wire delay is bounded.
# mem_rst_n also gates axi_arvalid, where the bound less the port's output delay leaves 255 ps, so the fabric
# sees ARVALID low within 880 ps of the pin falling.
set_max_delay 880 -ignore_clock_latency -from $resets

# The synchronisers resolve any arrival, so the reset pins have no hold check.
set_false_path -hold -from $resets

# CROSSINGS
# core_clk to mem_clk carries the request FIFO's write pointer and entries, the return FIFO's read pointer and the reset handshakes, each behind a mem_clk synchroniser.
set_max_delay 880 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks mem_clk]

# The mem_clk synchronisers resolve any arrival, so these paths have no hold check.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks mem_clk]

# mem_clk to core_clk carries the return FIFO's write pointer and side bits, the request FIFO's read pointer and the reset handshakes, each behind a core_clk synchroniser.
set_max_delay 880 -ignore_clock_latency -from [get_clocks mem_clk] -to [get_clocks core_clk]

# The core_clk synchronisers resolve any arrival, so these paths have no hold check.
set_false_path -hold -from [get_clocks mem_clk] -to [get_clocks core_clk]

# core_clk to reg_clk carries the counter read data, the handshake acknowledgements and the core reset request, held until reg_clk has synchronised them.
set_max_delay 880 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]

# The reg_clk synchronisers resolve any arrival, so these paths have no hold check.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]

# reg_clk to core_clk carries the CTRL value, the read requests and the reg reset request, held until core_clk has synchronised them.
set_max_delay 880 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]

# The core_clk synchronisers resolve any arrival, so these paths have no hold check.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
