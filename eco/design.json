{
 "top": "kagu_rau",
 "files": [
  "build/eco/src/rtl/kagu_rau.sv",
  "build/eco/src/rtl/kr_axil.sv",
  "build/eco/src/rtl/kr_bank.sv",
  "build/eco/src/rtl/kr_clock_gate.sv",
  "build/eco/src/rtl/kr_coalescer.sv",
  "build/eco/src/rtl/kr_csr.sv",
  "build/eco/src/rtl/kr_event_queue.sv",
  "build/eco/src/rtl/kr_ingress.sv",
  "build/eco/src/rtl/kr_miss.sv",
  "build/eco/src/rtl/kr_ram_256x34.sv",
  "build/eco/src/rtl/kr_ram_256x64.sv",
  "build/eco/src/rtl/kr_ram_64x256.sv",
  "build/eco/src/rtl/kr_regfile_128x64.sv",
  "build/eco/src/rtl/kr_response.sv",
  "build/eco/src/rtl/kr_sync2.sv",
  "build/eco/src/rtl/kr_tag.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.888889,
   "target_ns": 0.888889
  },
  {
   "port": "csr_clk",
   "period_ns": 1.777778,
   "target_ns": 1.777778
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "csr_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "kagu_rau_tb",
  "files": [
   "build/eco/src/tb/kr_tb_word.sv",
   "build/eco/src/tb/kr_tb_model.sv",
   "build/eco/src/tb/kr_tb_fabric.sv",
   "build/eco/src/tb/kr_tb_stimulus.sv",
   "build/eco/src/tb/kagu_rau_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=latency",
   "+test=misses",
   "+test=victim",
   "+test=forwarding",
   "+test=backpressure",
   "+test=events",
   "+test=csr",
   "+test=resets",
   "+test=mix +seed=1",
   "+test=mix +seed=2",
   "+test=mix +seed=3"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "build/eco/src/model/kagu_rau_ref.py",
 "macros": [
  "fakeram_256x64",
  "fakeram7_256x34",
  "fakeregfile_128x64",
  "fakeram7_64x256"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/config.mk",
  "sdc": [
   "constraints/kagu_rau_func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_atomics_per_cycle",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
