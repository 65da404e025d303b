{
  "top": "tawny_mxe",
  "files": [
    "rtl/mxe_sync.sv",
    "rtl/mxe_reset_sync.sv",
    "rtl/mxe_clock_gate.sv",
    "rtl/mxe_regfile_64x64.sv",
    "rtl/mxe_sram_256x256.sv",
    "rtl/mxe_sram_256x128.sv",
    "rtl/mxe_sram_64x256.sv",
    "rtl/mxe_request_fifo.sv",
    "rtl/mxe_axi_read.sv",
    "rtl/mxe_return_fifo.sv",
    "rtl/mxe_regs.sv",
    "rtl/mxe_intake.sv",
    "rtl/mxe_stream_buffer.sv",
    "rtl/mxe_stage_write.sv",
    "rtl/mxe_staging.sv",
    "rtl/mxe_anchor_check.sv",
    "rtl/mxe_pending_table.sv",
    "rtl/mxe_read_arbiter.sv",
    "rtl/mxe_dispatch.sv",
    "rtl/mxe_engine.sv",
    "rtl/mxe_match_out.sv",
    "rtl/tawny_mxe.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.8889, "target_ns": 0.8889},
    {"port": "mem_clk", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "reg_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "mem_rst_n", "active": "low", "sync": false},
    {"port": "reg_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "tawny_mxe_tb",
    "files": ["tb/mxe_tb_pkg.sv", "tb/mxe_tb_memory.sv", "tb/tawny_mxe_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=fill",
      "+test=replay",
      "+test=stream",
      "+test=errors",
      "+test=stalls",
      "+test=age",
      "+test=reset_core",
      "+test=reset_mem",
      "+test=reset_reg",
      "+test=regs",
      "+test=cases"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/mxe_model.py",
  "macros": ["fakeregfile_64x64", "fakeram7_256x256", "fakeram_256x128", "fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "flow/config.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_candidate_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
