{
  "top": "itm_distributor",
  "files": [
    "rtl/common/itm_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sram_256x128.sv",
    "rtl/common/sram_256x34.sv",
    "rtl/common/sram_64x256.sv",
    "rtl/distributor/frame_scheduler.sv",
    "rtl/distributor/plane_crossbar.sv",
    "rtl/distributor/plane_fifo.sv",
    "rtl/distributor/link_sender.sv",
    "rtl/distributor/status_receiver.sv",
    "rtl/distributor/backlog_merge.sv",
    "rtl/distributor/distributor_regs.sv",
    "rtl/distributor/itm_distributor.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "vervain_itm_tb",
    "files": [
      "rtl/slice/slice_ingress.sv",
      "rtl/slice/cell_buffer.sv",
      "rtl/slice/buffer_manager.sv",
      "rtl/slice/queue_table.sv",
      "rtl/slice/queue_select.sv",
      "rtl/slice/frame_builder.sv",
      "rtl/slice/slice_regs.sv",
      "rtl/slice/itm_slice.sv",
      "rtl/top/reset_station.sv",
      "rtl/top/register_station.sv",
      "rtl/top/axi_lite_slave.sv",
      "rtl/top/top_regs.sv",
      "rtl/top/register_hub.sv",
      "rtl/top/vervain_itm.sv",
      "tb/itm_bench_pkg.sv",
      "tb/axi_master.sv",
      "tb/line_source.sv",
      "tb/plane_model.sv",
      "tb/vervain_itm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_distributor",
    "plusargs": [
      "+test=workload",
      "+test=spread128",
      "+test=light",
      "+test=backlog",
      "+test=credit",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=regs",
      "+test=orphan",
      "+test=bad_status",
      "+test=one_per_frame",
      "+test=fill512"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/itm_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x128",
    "fakeram7_256x34"
  ],
  "platform": "asap7",
  "flow": {
    "config": "tools/flow.mk",
    "sdc": [
      "constraints/itm_distributor.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_slice_cells_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
