{
  "top": "fcm_slice",
  "files": [
    "rtl/common/*.sv",
    "rtl/slice/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "fcm_slice_tb",
    "files": [
      "tb/models/fakeregfile_128x64.sv",
      "tb/fcm_tb_pkg.sv",
      "tb/fcm_slice_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=distance",
      "+test=eviction",
      "+test=scan",
      "+test=commands",
      "+test=reconfigure",
      "+test=reset",
      "+test=ages",
      "+test=slots",
      "+test=products"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/fcm_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/slice.mk",
    "sdc": [
      "constraints/fcm_slice/func.sdc"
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