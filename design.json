{
  "top": "phoebe_ddq",
  "files": [
    "rtl/ddq_sram_512x32.sv",
    "rtl/ddq_sram_256x32.sv",
    "rtl/ddq_clock_gate.sv",
    "rtl/ddq_sync.sv",
    "rtl/ddq_reset_sync.sv",
    "rtl/ddq_async_fifo.sv",
    "rtl/ddq_ingress.sv",
    "rtl/ddq_parser.sv",
    "rtl/ddq_seq_update.sv",
    "rtl/ddq_seq_engine.sv",
    "rtl/ddq_write_lane.sv",
    "rtl/ddq_cell_writer.sv",
    "rtl/ddq_buffer.sv",
    "rtl/ddq_free_map.sv",
    "rtl/ddq_release_walk.sv",
    "rtl/ddq_queue_manager.sv",
    "rtl/ddq_egress.sv",
    "rtl/ddq_counter.sv",
    "rtl/ddq_setting.sv",
    "rtl/ddq_registers.sv",
    "rtl/ddq_cfg_port.sv",
    "rtl/ddq_clock_control.sv",
    "rtl/ddq_reset_control.sv",
    "rtl/phoebe_ddq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 12.8,
      "target_ns": 12.8
    },
    {
      "port": "clk_rxa",
      "period_ns": 16.0,
      "target_ns": 16.0
    },
    {
      "port": "clk_rxb",
      "period_ns": 16.0,
      "target_ns": 16.0
    },
    {
      "port": "clk_tx",
      "period_ns": 16.0,
      "target_ns": 16.0
    },
    {
      "port": "clk_cfg",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_rxa_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_rxb_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_tx_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "phoebe_ddq_tb",
    "files": [
      "tb/ddq_tb_pkg.sv",
      "tb/ddq_rx_driver.sv",
      "tb/ddq_tx_monitor.sv",
      "tb/ddq_cfg_master.sv",
      "tb/phoebe_ddq_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +ppm",
      "+test=duplicates,ageing,collision_ageing",
      "+test=duplicates,walk_backlog +ppm +seed=9",
      "+test=bad_copies,ring_break,walk_burst,walk_full +seed=2",
      "+test=prp,pool_dry,hsr_shortest +seed=3",
      "+test=interlink +ppm +seed=4",
      "+test=backpressure,tx_reset_held,core_reset_held +seed=5",
      "+test=registers +seed=6",
      "+test=latency,limits,limit_exact,no_buffer_both,idle_wake",
      "+test=resets +seed=7",
      "+test=reset_all,break_core_reset +seed=8",
      "+test=resets,cut_before_sequence +ppm +seed=10"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ddq_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}