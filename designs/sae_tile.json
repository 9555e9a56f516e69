{
 "top": "sae_tile",
 "files": [
  "rtl/sae_pkg.sv",
  "rtl/clock_gate.sv",
  "rtl/fp32_add.sv",
  "rtl/upd_in.sv",
  "rtl/bucket_ptr.sv",
  "rtl/xbar_in.sv",
  "rtl/acc.sv",
  "rtl/drn_out.sv",
  "rtl/sae_lane.sv",
  "rtl/sae_tile.sv"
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
  "top": "sae_tb",
  "files": [
   "rtl/sync_2ff.sv",
   "rtl/reset_sync.sv",
   "rtl/clock_mux.sv",
   "rtl/sae_bank.sv",
   "rtl/rd_issue.sv",
   "rtl/xbar.sv",
   "rtl/tile_link.sv",
   "rtl/seq.sv",
   "rtl/request_receiver.sv",
   "rtl/reg_port.sv",
   "rtl/reg_file.sv",
   "rtl/tap_link.sv",
   "rtl/regs.sv",
   "rtl/mbist.sv",
   "rtl/tap_fsm.sv",
   "rtl/tap.sv",
   "rtl/sae_engine.sv",
   "tb/fakeram_256x64.sv",
   "tb/sae_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "instance": "dut.u_tile_0",
  "plusargs": [
   "+test=workload",
   "+test=random +seed=1",
   "+test=skew +seed=2",
   "+test=special +seed=3",
   "+test=drain +seed=4",
   "+test=reset_alone +seed=5",
   "+test=reset_all +seed=6",
   "+test=reset_links +seed=8"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/spec.rst",
 "model": "model/sae_model.py",
 "macros": [],
 "platform": "asap7",
 "flow": {
  "config": "flow/settings.tcl",
  "sdc": [
   "constraints/sae_tile/func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_batch_cycles",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
