[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_256x256"
model = ["rtl/macros/fakeram7_256x256.v"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["cand_*", "strm_*", "match_*", "axi_*", "reg_req", "reg_write", "reg_addr*", "reg_wdata*", "reg_ack", "reg_rdata*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after floorplan, and the chains are stitched after global placement"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.stage1"]
modes = ["func"]
reason = "core_rst_n is asserted asynchronously and enters its own two-flop synchroniser"

[[crossing]]
scheme = "reset"
from = ["mem_rst_n"]
to = ["u_mem_reset_sync.stage1"]
modes = ["func"]
reason = "mem_rst_n is the AXI ARESETn and enters its own two-flop synchroniser"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_reset_sync.stage1"]
modes = ["func"]
reason = "reg_rst_n is asserted asynchronously and enters its own two-flop synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["u_request.write_gray", "u_request.read_gray", "u_return.write_gray", "u_return.read_gray"]
reason = "Gray pointers of the request and return FIFOs"

[[crossing]]
scheme = "synchroniser"
from = ["u_return.core_reset_request", "u_return.core_reset_ack", "u_return.mem_reset_request", "u_return.mem_reset_ack", "u_regs.core_reset_request", "u_regs.core_reset_ack", "u_regs.reg_reset_request", "u_regs.reg_reset_ack"]
reason = "four-phase reset handshakes: each reset is held as a request level until the other domain acknowledges it"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.ctrl_req", "u_regs.ctrl_ack", "u_regs.read_req", "u_regs.read_ack"]
reason = "request and acknowledge levels of the CTRL copy and the core register reads"

[[crossing]]
scheme = "qualified"
from = ["u_request.entry"]
to = ["u_axi.axi_araddr", "u_axi.axi_arid", "u_axi.axi_arlen", "u_axi.split"]
reason = "request FIFO words, read only below the synchronised write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_return.side"]
to = ["u_return.ret_err", "u_return.ret_slot"]
reason = "slot and error bits of the return FIFO, read only below the synchronised write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.ctrl_send"]
to = ["u_regs.ctrl_stream_end"]
reason = "CTRL value held stable while its request is raised, captured on the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.read_index"]
to = ["u_regs.read_data"]
reason = "register index held stable while the read request is raised, used on the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.read_data"]
to = ["u_regs.reg_rdata"]
reason = "read data held stable until the acknowledge, captured on the synchronised acknowledge"

[[allow]]
what = "constant_output"
names = ["axi_arburst", "axi_arsize", "axi_arlen[3]", "axi_arlen[4]", "axi_arlen[5]", "axi_arlen[6]", "axi_arlen[7]"]
reason = "every burst is INCR of 32-byte beats and at most 8 beats long (interface specification, AXI4 read master)"

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]", "reg_wdata[1]", "reg_wdata[2]", "reg_wdata[3]", "reg_wdata[4]", "reg_wdata[5]", "reg_wdata[6]", "reg_wdata[7]", "reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "registers sit at word addresses, and CTRL bit 0 (STREAM_END) is the only writable bit (interface specification, Registers)"
