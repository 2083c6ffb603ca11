{
  "top": "fcm_engine",
  "files": [
    "rtl/common/*.sv",
    "rtl/slice/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "apb_pclk",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fcm_engine_tb",
    "files": [
      "tb/models/fakeregfile_128x64.sv",
      "tb/fcm_tb_pkg.sv",
      "tb/fcm_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/meter_vectors.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=vectors",
      "+test=eviction",
      "+test=distance",
      "+test=records",
      "+test=collide",
      "+test=apb_reset",
      "+test=resets",
      "+test=handshake +verilator+rand+reset+2",
      "+test=registers",
      "+test=meters",
      "+test=ages +apb_period_ns=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/fcm_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fcm_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top.mk",
    "sdc": [
      "constraints/fcm_engine/func.sdc"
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