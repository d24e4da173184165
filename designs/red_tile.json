{
  "top": "red_tile",
  "files": [
    "rtl/common/red_pkg.sv",
    "rtl/common/clk_gate.sv",
    "rtl/tile/red_tile_add_level.sv",
    "rtl/tile/red_tile_add_order.sv",
    "rtl/tile/red_tile_align_level.sv",
    "rtl/tile/red_tile_align_node.sv",
    "rtl/tile/red_tile_feedthrough.sv",
    "rtl/tile/red_tile_gate_window.sv",
    "rtl/tile/red_tile_lead_one.sv",
    "rtl/tile/red_tile_renorm.sv",
    "rtl/tile/red_tile_root_delay.sv",
    "rtl/tile/red_tile_scale_level.sv",
    "rtl/tile/red_tile_scale_node.sv",
    "rtl/tile/red_tile_scale_tree.sv",
    "rtl/tile/red_tile_shift_add.sv",
    "rtl/tile/red_tile_sum_level.sv",
    "rtl/tile/red_tile_sum_tree.sv",
    "rtl/tile/red_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "red_tb",
    "files": [
      "rtl/top/align.sv",
      "rtl/top/axil_regs.sv",
      "rtl/top/bmax_merge.sv",
      "rtl/top/clk_div2.sv",
      "rtl/top/dispatch.sv",
      "rtl/top/egress.sv",
      "rtl/top/egress_fifo.sv",
      "rtl/top/ing_edge.sv",
      "rtl/top/port_buf.sv",
      "rtl/top/reset_ctrl.sv",
      "rtl/top/sram_64x21.sv",
      "rtl/top/sram_64x256.sv",
      "rtl/top/red_top.sv",
      "tb/red_tb_pkg.sv",
      "tb/red_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.gen_tile[0].u_tile",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=skew +seed=1",
      "+test=skew +seed=2",
      "+test=ready +seed=3",
      "+test=errors +seed=4",
      "+test=special +seed=5",
      "+test=mask +seed=6",
      "+test=axil +seed=7",
      "+test=reset +seed=8 +verilator+rand+reset+2 +verilator+seed+8",
      "+test=reset +seed=9 +verilator+rand+reset+2 +verilator+seed+9",
      "+test=ready +seed=10"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/red_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/red_tile/config.mk",
    "sdc": [
      "constraints/red_tile/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
