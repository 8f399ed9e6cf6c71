{
 "top": "jhelum_fsb",
 "files": [
  "rtl/fsb_pkg.sv",
  "rtl/fsb_hash_pkg.sv",
  "rtl/fsb_apb_regs.sv",
  "rtl/fsb_bank.sv",
  "rtl/fsb_beat_buffer.sv",
  "rtl/fsb_clock_gate.sv",
  "rtl/fsb_combiner.sv",
  "rtl/fsb_config_cdc.sv",
  "rtl/fsb_counter_ram.sv",
  "rtl/fsb_crc_terms.sv",
  "rtl/fsb_delay.sv",
  "rtl/fsb_dispatch.sv",
  "rtl/fsb_drain.sv",
  "rtl/fsb_estimate_join.sv",
  "rtl/fsb_front.sv",
  "rtl/fsb_hash_config.sv",
  "rtl/fsb_hash_stages.sv",
  "rtl/fsb_hh_tracker.sv",
  "rtl/fsb_ingress.sv",
  "rtl/fsb_merger.sv",
  "rtl/fsb_reset_sync.sv",
  "rtl/fsb_row.sv",
  "rtl/fsb_row_xbar.sv",
  "rtl/fsb_sync.sv",
  "rtl/jhelum_fsb.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.952,
   "target_ns": 0.952
  },
  {
   "port": "pclk",
   "period_ns": 10,
   "target_ns": 10
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "presetn",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "jhelum_fsb_tb",
  "files": [
   "tb/jhelum_fsb_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 20,
  "plusargs": [
   "+test=workload",
   "+test=collide",
   "+test=heavy",
   "+test=backpressure",
   "+test=config",
   "+test=idle_marker",
   "+test=reset_core",
   "+test=reset_apb",
   "+test=reset_both",
   "+test=random",
   "+test=random_dense"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/spec.rst",
 "model": "model/fsb_model.py",
 "macros": [
  "fakeregfile_128x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/settings.tcl",
  "sdc": [
   "constraints/jhelum_fsb.func.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
