{
 "top": "hrm",
 "files": [
  "rtl/hrm.v",
  "rtl/hrm_axi_slave.v",
  "rtl/hrm_clock_gate.v",
  "rtl/hrm_config.v",
  "rtl/hrm_config_register.v",
  "rtl/hrm_counter_read.v",
  "rtl/hrm_headroom.v",
  "rtl/hrm_lookup.v",
  "rtl/hrm_output.v",
  "rtl/hrm_pause_gen.v",
  "rtl/hrm_pause_port.v",
  "rtl/hrm_pause_state.v",
  "rtl/hrm_pipe.v",
  "rtl/hrm_pool_view.v",
  "rtl/hrm_sram.v",
  "rtl/hrm_stage_a.v",
  "rtl/hrm_stage_l.v",
  "rtl/hrm_stage_w.v",
  "rtl/hrm_timers.v",
  "rtl/hrm_totals.v"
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
  "sync": true
 },
 "more_resets": [
  {
   "port": "axi_rst_n",
   "active": "low",
   "sync": true
  }
 ],
 "bench": {
  "top": "hrm_tb",
  "files": [
   "model/hrm_model.sv",
   "tb/hrm_tb_bus.sv",
   "tb/hrm_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 20,
  "plusargs": [
   "+test=workload",
   "+test=incast",
   "+test=pools",
   "+test=pause_lock",
   "+test=axi",
   "+test=core_reset",
   "+test=axi_reset",
   "+test=full_range",
   "+test=headroom_port",
   "+test=random +seed=1",
   "+test=random +seed=2",
   "+test=random +seed=3"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/specification.rst",
 "model": "model/hrm_model.sv",
 "macros": [
  "fakeregfile_64x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/hrm_func.sdc",
   "constraints/hrm_ports.sdc"
  ]
 },
 "goal": {
  "figure": "updates_per_ns",
  "claimed": 3.4
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
