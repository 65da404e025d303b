kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[timing]
max_delay_ns = 0.88

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.8889
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = ["mem_clk"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = ["cand_*"]
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]

[[timing.port]]
name = ["strm_*"]
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = ["match_*"]
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 0.685]
output_ns = [0.0, 0.625]

[[timing.port]]
name = ["reg_req", "reg_write", "reg_addr*", "reg_wdata*", "reg_ack", "reg_rdata*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram7_256x256 = 4.0
fakeram_256x128 = 2.5
fakeram7_64x256 = 2.5
fakeregfile_64x64 = 1.5

[[goal]]
figure = "bench_candidate_cycles"
max = 12.0

[[goal]]
figure = "die_area_um2"
max = 38018

[[goal]]
figure = "bench_fill_candidate_cycles"
max = 12.0
