{
  "top": "abr_chip",
  "files": [
    "rtl/abr_pkg.sv",
    "rtl/reset_sync.sv",
    "rtl/sync_bit.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_512x64.sv",
    "rtl/sram_512x32.sv",
    "rtl/cell_fifo.sv",
    "rtl/utopia_rx.sv",
    "rtl/utopia_tx.sv",
    "rtl/rx_dispatch.sv",
    "rtl/rate_reciprocal.sv",
    "rtl/rate_engine.sv",
    "rtl/state_access.sv",
    "rtl/calendar.sv",
    "rtl/table_init.sv",
    "rtl/tx_builder.sv",
    "rtl/spi_slave.sv",
    "rtl/event_counter.sv",
    "rtl/spi_bridge.sv",
    "rtl/host_regs.sv",
    "rtl/mem_bist.sv",
    "rtl/monitor_ctrl.sv",
    "rtl/pvt_monitor.sv",
    "rtl/abr_core.sv",
    "rtl/abr_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.573,
      "target_ns": 8.573
    },
    {
      "port": "port_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "spi_sck",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "port_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "spi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "abr_tb",
    "files": [
      "model/abr_model.sv",
      "tb/abr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=registers",
      "+test=rates",
      "+test=queues",
      "+test=calendar",
      "+test=lowrate",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+7",
      "+test=bist",
      "+test=cells"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/abr_model.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "pvt_monitor"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "sdc/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_release_rate_mcps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
