{
  "top": "kamet_ddc",
  "files": [
    "rtl/ddc_sync.sv",
    "rtl/ddc_clock_gate.sv",
    "rtl/ddc_clock_mux.sv",
    "rtl/ddc_sram_256x128.sv",
    "rtl/ddc_clocking.sv",
    "rtl/ddc_reset.sv",
    "rtl/ddc_input.sv",
    "rtl/ddc_packer.sv",
    "rtl/ddc_history_bank.sv",
    "rtl/ddc_mac.sv",
    "rtl/ddc_adder_tree.sv",
    "rtl/ddc_gain_engine.sv",
    "rtl/ddc_ring_node.sv",
    "rtl/ddc_config.sv",
    "rtl/kamet_ddc.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.9412, "target_ns": 0.9412},
    {"port": "ring_clk", "period_ns": 20.0, "target_ns": 20.0},
    {"port": "scan_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "kamet_ddc_tb",
    "files": ["tb/kamet_ddc_tb_sram.sv", "tb/kamet_ddc_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=idle_exit",
      "+test=delays",
      "+test=saturation",
      "+test=regions",
      "+test=frame_sync+close_marks",
      "+test=ring",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_both",
      "+test=div_sync"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/kamet_ddc_model.py",
  "macros": ["fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/kamet_ddc/config.mk", "sdc": ["constraints/kamet_ddc_func.sdc"]},
  "goal": {"figure": "bench_core_cycles_per_output", "claimed": 2.0},
  "lineage": {"kind": "own", "documents": []}
}
