{
  "top": "tiler",
  "files": [
    "rtl/tiler_sync.v",
    "rtl/tiler_rst_sync.v",
    "rtl/tiler_clock_gate.v",
    "rtl/tiler_sram_vbuf.v",
    "rtl/tiler_sram_bank.v",
    "rtl/tiler_sram_line.v",
    "rtl/tiler_intake.v",
    "rtl/tiler_asm_cam.v",
    "rtl/tiler_asm.v",
    "rtl/tiler_vbuf.v",
    "rtl/tiler_binner.v",
    "rtl/tiler_lane.v",
    "rtl/tiler_xbar_bank.v",
    "rtl/tiler_xbar.v",
    "rtl/tiler_comb_line.v",
    "rtl/tiler_comb.v",
    "rtl/tiler_axi.v",
    "rtl/tiler_line_slice.v",
    "rtl/tiler_alloc_fence.v",
    "rtl/tiler_alloc_region.v",
    "rtl/tiler_alloc.v",
    "rtl/tiler_ring.v",
    "rtl/tiler_ring_core.v",
    "rtl/tiler.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.9375,
      "target_ns": 0.9375
    },
    {
      "port": "clk_ring",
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
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tiler_tb",
    "files": [
      "tb/tiler_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=regions",
      "+test=smallring",
      "+test=fences16",
      "+test=axierror",
      "+test=binning",
      "+test=rst_core_w",
      "+test=rst_core_b +ring_ns=9.97",
      "+test=rst_both",
      "+test=rst_ring",
      "+test=mixed +ring_ns=10.03",
      "+test=bigring"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/tiler_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_256x34",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/tiler_func.sdc"
    ]
  },
  "goal": {
    "figure": "cycles_per_primitive",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
