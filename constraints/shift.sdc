# CLOCKS
# The chip's clock controller puts the tester clock on all three clock pins during shift.
create_clock -name scan_clk -period 10000 [get_ports {core_clk mem_clk reg_clk}]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# MODE
# Shift mode holds the scan enable high, which also opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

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

# SCAN PORTS
source /opt/signoff/sdc.tcl
set scan_outside [at_mean_arrival scan_clk]
set_input_delay {*}$scan_outside -max 5000 [get_ports {scan_in[*]}]
set_input_delay {*}$scan_outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$scan_outside -max 5000 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_outside -min 0 [get_ports {scan_out[*]}]

# DATA PORTS
# The functional ports stay quiet during shift, so they get the same tester budget as the scan ports.
set data_inputs [get_ports {cand_valid cand_data[*] strm_valid strm_data[*] match_ready axi_arready axi_rvalid axi_rid[*] axi_rdata[*] axi_rresp[*] axi_rlast reg_req reg_write reg_addr[*] reg_wdata[*]}]
set data_outputs [get_ports {cand_ready strm_ready match_valid match_data[*] axi_arvalid axi_arid[*] axi_araddr[*] axi_arlen[*] axi_arsize[*] axi_arburst[*] axi_rready reg_ack reg_rdata[*]}]
set_input_delay {*}$scan_outside -max 5000 $data_inputs
set_input_delay {*}$scan_outside -min 0 $data_inputs
set_output_delay {*}$scan_outside -max 5000 $data_outputs
set_output_delay {*}$scan_outside -min 0 $data_outputs

# RESETS
# The tester holds every reset pin high through shift, so no path from a reset pin switches. mem_rst_n also
# gates axi_arvalid, and as a timed tester input that path would get no budget against the port's.
set_case_analysis 1 [get_ports {core_rst_n mem_rst_n reg_rst_n}]

# CROSSINGS
# scan_clk reaches all three domains in shift through trees of different insertion delay, so the functional
# crossings become one-clock paths that miss hold by up to 186 ps, and hold buffers on them cost the functional
# setup of the same D logic. They have no hold check in this mode. Each ends at a synchroniser's first stage,
# which is on no chain, or at the D pin of a scan register, which loads SI while the scan enable is high, so
# nothing they carry reaches a chain. An own check tests this on every endpoint that these exceptions cover,
# and the scan shift simulation holds each of those endpoints unknown while every chain shifts.

# Synchroniser first stages of the FIFO pointers, the reset handshakes and the register handshakes
set sync_first_stages [get_cells {u_regs.u_core_sync.stage1* u_regs.u_reg_sync.stage1* u_request.u_read_sync.stage1* u_request.u_write_sync.stage1* u_return.u_core_sync.stage1* u_return.u_mem_sync.stage1* u_return.u_read_sync.stage1* u_return.u_write_sync.stage1*}]
set_false_path -hold -to $sync_first_stages

# Request FIFO words into the AXI address registers
set_false_path -hold -from [get_cells u_request.entry*] -to [get_cells {u_axi.axi_araddr* u_axi.axi_arid* u_axi.axi_arlen* u_axi.split*}]

# Return FIFO side bits into the core's slot and error registers
set_false_path -hold -from [get_cells u_return.side*] -to [get_cells {u_return.ret_err* u_return.ret_slot*}]

# CTRL value into its core copy
set_false_path -hold -from [get_cells u_regs.ctrl_send*] -to [get_cells u_regs.ctrl_stream_end*]

# Register index into the core's read data
set_false_path -hold -from [get_cells u_regs.read_index*] -to [get_cells u_regs.read_data*]

# Core read data into the register port's read data
set_false_path -hold -from [get_cells u_regs.read_data*] -to [get_cells u_regs.reg_rdata*]
