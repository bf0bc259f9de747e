{
  "top": "rla",
  "files": [
    "rtl/rla_pkg.sv",
    "rtl/atm_decode.sv",
    "rtl/clock_gate.sv",
    "rtl/distributor.sv",
    "rtl/hdlc_bit_decode.sv",
    "rtl/hdlc_octet_decode.sv",
    "rtl/lane_fifo.sv",
    "rtl/np_tx.sv",
    "rtl/np_tx_fetch.sv",
    "rtl/np_tx_link.sv",
    "rtl/page_store.sv",
    "rtl/page_store_event_queue.sv",
    "rtl/page_store_free_map.sv",
    "rtl/page_store_plain_queue.sv",
    "rtl/ram_128x64.sv",
    "rtl/ram_256x128.sv",
    "rtl/ram_256x32.sv",
    "rtl/ram_256x64.sv",
    "rtl/reg_port.sv",
    "rtl/regfile_32x46.sv",
    "rtl/regs.sv",
    "rtl/resequencer.sv",
    "rtl/resequencer_queue.sv",
    "rtl/resequencer_walk.sv",
    "rtl/resequencer_window.sv",
    "rtl/reset_sync.sv",
    "rtl/rla.sv",
    "rtl/slice.sv",
    "rtl/slice_crc.sv",
    "rtl/slice_frame.sv",
    "rtl/slice_pack.sv",
    "rtl/sync_bit.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.17647,
      "target_ns": 1.17647
    },
    {
      "port": "clk_pkt",
      "period_ns": 2.35294,
      "target_ns": 2.35294
    },
    {
      "port": "clk_line",
      "period_ns": 3.21502,
      "target_ns": 3.21502
    },
    {
      "port": "clk_reg",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rst_pkt_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "rst_line_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "rla_tb",
    "files": [
      "tb/link_model_pkg.sv",
      "tb/rla_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=hdlc",
      "+test=atm",
      "+test=boundaries",
      "+test=pool",
      "+test=overflow",
      "+test=resets",
      "+test=multilink",
      "+test=window",
      "+test=quota",
      "+test=reprovision",
      "+test=registers"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/rla_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_32x46",
    "fakeram7_128x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/rla.sdc"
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
