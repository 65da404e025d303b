# Offsets are in ps from the mean arrival of the unscheduled flops of the group's clock.
# The SLVT BUFx12f and BUFx16f cells of the clock trees are r = 1.64 times slower at SS than at FF (summed over
# every tree buffer after the clock-tree stage). An offset built from clock cells lands at P + e at SS and (P + e) / r
# at FF, so both stay within 15 ps of the plan P only while P <= 15 (r + 1) / (r - 1) = 62 ps.
# The engine walk registers start the advance loop into the staging address (-311 ps at SS after the placement of run 1),
# while the staging read into the engines has 149 ps, so they run early.
# Some of them are also port registers (g_engine[1].u_engine.position[9] sat 49.1 ps early at SS in run 9),
# which the plan keeps within 30 ps of the mean arrival. The loop half had 55 ps of slack at -50 (run 8), so
# the plan is -25.
set skew_schedule {
  loop_registers core_clk -25 {g_engine*.u_engine.position*/CLK g_engine*.u_engine.stream_shift*/CLK g_engine*.u_engine.history_next*/CLK}
  staging_macros core_clk 0 {u_staging.ram*.ram/clk}
  core_macros core_clk 0 {u_stream.ram*.ram/clk u_pending.ram.ram/clk u_return.ram*.u_macro/rclk}
  return_writes mem_clk 0 {u_return.ram*.u_macro/wclk}
}
