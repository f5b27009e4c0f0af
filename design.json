{
 "top": "spb_top",
 "files": [
  "rtl/spb_pkg.sv",
  "rtl/spb_top.sv",
  "rtl/spb_admit.sv",
  "rtl/spb_cfg_cross.sv",
  "rtl/spb_cfg_decoder.sv",
  "rtl/spb_qm.sv",
  "rtl/spb_regs.sv",
  "rtl/spb_reset_sync.sv",
  "rtl/spb_slice.sv",
  "rtl/spb_xpose_lanes.sv",
  "rtl/spb_admit_pool.sv",
  "rtl/spb_admit_prefix.sv",
  "rtl/spb_admit_stats.sv",
  "rtl/spb_admit_total.sv",
  "rtl/spb_sync2.sv",
  "rtl/spb_class_queues.sv",
  "rtl/spb_dequeue.sv",
  "rtl/spb_free_pool.sv",
  "rtl/spb_link_store.sv",
  "rtl/spb_port_chains.sv",
  "rtl/spb_uplink_lane.sv",
  "rtl/spb_send_sched.sv",
  "rtl/spb_sram_256x32.sv",
  "rtl/spb_sram_256x64.sv",
  "rtl/spb_staging.sv",
  "rtl/spb_xpose_collect.sv",
  "rtl/spb_xpose_send.sv",
  "rtl/spb_sched.sv",
  "rtl/spb_clock_gate.sv",
  "rtl/spb_class_map.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_core",
   "period_ns": 1.0,
   "target_ns": 1.0
  },
  {
   "port": "mgmt_clk",
   "period_ns": 3.2,
   "target_ns": 3.2
  }
 ],
 "reset": {
  "port": "rst_core_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "rst_mgmt_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "spb_tb",
  "files": [
   "tb/spb_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=resets",
   "+test=admission_spacing",
   "+test=xoff",
   "+test=config",
   "+test=frames",
   "+test=uplink",
   "+test=backlog",
   "+test=phase_reserve",
   "+test=rate",
   "+test=sched",
   "+test=directed"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/spb_model.py",
 "macros": [
  "spb_slice",
  "fakeram_256x64",
  "fakeram7_256x32"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/settings/spb_top.tcl",
  "sdc": [
   "constraints/spb_top.func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_throughput_pct",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": [
   "Shalkhauser and Quintana, On-Board Packet Switch Architectures for Communication Satellites, Shared Memory Switch Architecture",
   "The ATM Architecture, 6.3 Shared memory ATM switch architectures"
  ]
 }
}
