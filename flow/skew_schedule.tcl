# Offsets are in ps from the mean arrival of the unscheduled flops of the group's clock.
# The tree's SLVT BUFx12f cells are r = 1.57 times slower at SS than at FF. An offset built from clock cells
# lands at P + e at SS and (P + e) / r at FF, so both stay within 15 ps of the plan P only while
# P <= 15 (r + 1) / (r - 1) = 67 ps.
set skew_schedule {
  loop_registers core_clk -50 {g_engine*.u_engine.position*/CLK g_engine*.u_engine.stream_shift*/CLK g_engine*.u_engine.history_next*/CLK}
  staging_macros core_clk 0 {u_staging.ram*.ram/clk}
  core_macros core_clk 0 {u_stream.ram*.ram/clk u_pending.ram.ram/clk u_return.ram*.u_macro/rclk}
  return_writes mem_clk 0 {u_return.ram*.u_macro/wclk}
}
