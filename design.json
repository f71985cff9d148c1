{
  "top": "lowland_tpf",
  "files": [
    "rtl/tpf_pkg.sv",
    "rtl/tpf_reset_sync.sv",
    "rtl/tpf_clock_gate.sv",
    "rtl/tpf_sram_1rw.sv",
    "rtl/tpf_sram_1r1w.sv",
    "rtl/tpf_tag_store.sv",
    "rtl/tpf_miss_table.sv",
    "rtl/tpf_data_store.sv",
    "rtl/tpf_response.sv",
    "rtl/tpf_fill_port.sv",
    "rtl/tpf_issue.sv",
    "rtl/tpf_prefetch.sv",
    "rtl/tpf_counters.sv",
    "rtl/tpf_csr.sv",
    "rtl/lowland_tpf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "axi_clk",
      "period_ns": 2.352,
      "target_ns": 2.352
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tpf_tb",
    "timescale": "1ns/1ps",
    "files": [
      "model/tpf_ref.sv",
      "tb/tpf_atu.sv",
      "tb/tpf_host.sv",
      "tb/tpf_sqe.sv",
      "tb/tpf_axi_master.sv",
      "tb/tpf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=races",
      "+test=full_table",
      "+test=errors",
      "+test=flush",
      "+test=resets",
      "+test=resets_axi",
      "+test=axi",
      "+test=prefetch",
      "+test=idle",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tpf_ref.sv",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x64",
    "fakeregfile_64x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lowland_tpf/setup.tcl",
    "sdc": [
      "flow/sdc/func.sdc",
      "flow/sdc/lowland_tpf.sdc"
    ]
  },
  "goal": {
    "figure": "translations_per_us_per_entry",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
