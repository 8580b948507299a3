{
 "top": "amboseli_dpd",
 "files": [
  "rtl/sync_2ff.v",
  "rtl/reset_sync.v",
  "rtl/clock_gate.v",
  "rtl/ring_node.v",
  "rtl/ring_registers.v",
  "rtl/resync_control.v",
  "rtl/event_bridge.v",
  "rtl/event_unit.v",
  "rtl/nco_sine_rom.v",
  "rtl/nco.v",
  "rtl/complex_multiply.v",
  "rtl/rotator.v",
  "rtl/carrier_sum.v",
  "rtl/fractional_delay.v",
  "rtl/table_address.v",
  "rtl/table_memory.v",
  "rtl/predistorter.v",
  "rtl/dpd_datapath.v",
  "rtl/capture_memory.v",
  "rtl/capture_control.v",
  "rtl/correlator.v",
  "rtl/capture_readout.v",
  "rtl/through_bus.v",
  "rtl/amboseli_dpd.v"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 0.941,
   "target_ns": 0.941
  },
  {
   "port": "ring_clk",
   "period_ns": 8.0,
   "target_ns": 8.0
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "ring_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "amboseli_dpd_tb",
  "files": [
   "tb/amboseli_dpd_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=search_zero",
   "+test=search_edges",
   "+test=capture",
   "+test=resets",
   "+test=conflicts",
   "+test=late",
   "+test=tables",
   "+test=delay",
   "+test=ring",
   "+test=full_scale"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/dpd.py",
 "macros": [
  "fakeram7_2048x39",
  "fakeregfile_128x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/config.mk",
  "sdc": [
   "constraints/func.sdc"
  ]
 },
 "goal": {
  "figure": "area",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
