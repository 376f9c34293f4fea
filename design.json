{
  "top": "wps_top",
  "files": [
    "rtl/wps_pkg.sv",
    "rtl/wps_async_fifo.sv",
    "rtl/wps_clock_gate.sv",
    "rtl/wps_clock_mux.sv",
    "rtl/wps_ctx_init.sv",
    "rtl/wps_ctx_table_hevc.sv",
    "rtl/wps_ctx_table_vvc.sv",
    "rtl/wps_dispatch.sv",
    "rtl/wps_fifo_ram_128x64.sv",
    "rtl/wps_gray_to_binary.sv",
    "rtl/wps_line_store.sv",
    "rtl/wps_port.sv",
    "rtl/wps_port_buffer.sv",
    "rtl/wps_port_eng.sv",
    "rtl/wps_port_fabric.sv",
    "rtl/wps_port_link.sv",
    "rtl/wps_port_queue.sv",
    "rtl/wps_port_request.sv",
    "rtl/wps_port_seq.sv",
    "rtl/wps_port_up.sv",
    "rtl/wps_regs.sv",
    "rtl/wps_reset_sync.sv",
    "rtl/wps_round_robin.sv",
    "rtl/wps_scoreboard.sv",
    "rtl/wps_snapshot_store.sv",
    "rtl/wps_sram_256x64.sv",
    "rtl/wps_sync.sv",
    "rtl/wps_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "clk_eng[0]",
      "period_ns": 1.112,
      "target_ns": 1.111
    },
    {
      "port": "clk_eng[1]",
      "period_ns": 1.112,
      "target_ns": 1.111
    },
    {
      "port": "clk_eng[2]",
      "period_ns": 1.112,
      "target_ns": 1.111
    },
    {
      "port": "clk_eng[3]",
      "period_ns": 1.112,
      "target_ns": 1.111
    },
    {
      "port": "clk_eng[4]",
      "period_ns": 1.112,
      "target_ns": 1.111
    },
    {
      "port": "clk_eng[5]",
      "period_ns": 1.112,
      "target_ns": 1.111
    },
    {
      "port": "clk_eng[6]",
      "period_ns": 1.112,
      "target_ns": 1.111
    },
    {
      "port": "clk_eng[7]",
      "period_ns": 1.112,
      "target_ns": 1.111
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_eng_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "wps_tb",
    "files": [
      "tb/wps_model.sv",
      "tb/wps_engine.sv",
      "tb/wps_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=pictures",
      "+test=widest+reset_apb",
      "+test=slices",
      "+test=tiles+ordering",
      "+test=engines",
      "+test=clocks",
      "+test=reset_core+reset_all",
      "+test=reset_engine",
      "+test=enable_mask+barrier_progress",
      "+test=seq_wrap",
      "+test=line_busy"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/wps_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64",
    "wps_port"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/wps_top/config.mk",
    "sdc": [
      "constraints/wps_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_grant_latency_ps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}