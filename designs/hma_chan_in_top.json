{
 "top": "hma_chan",
 "files": [
  "rtl/hma_fp_add.sv",
  "rtl/hma_fp_mul.sv",
  "rtl/hma_fp_div.sv",
  "rtl/hma_fp_from_int.sv",
  "rtl/hma_fp_to_fix.sv",
  "rtl/hma_refit.sv",
  "rtl/hma_bank_ram.sv",
  "rtl/hma_bank.sv",
  "rtl/hma_background.sv",
  "rtl/hma_ring.sv",
  "rtl/hma_chan.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 9.7087,
   "target_ns": 9.7087
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "bench": {
  "top": "hma_tb",
  "files": [
   "rtl/hma_sync.sv",
   "rtl/hma_clock_gate.sv",
   "rtl/hma_reset.sv",
   "rtl/hma_sample_input.sv",
   "rtl/hma_cordic_stage.sv",
   "rtl/hma_cordic.sv",
   "rtl/hma_footprint.sv",
   "rtl/hma_scatter.sv",
   "rtl/hma_coverage.sv",
   "rtl/hma_readout.sv",
   "rtl/hma_lite_slave.sv",
   "rtl/hma_registers.sv",
   "rtl/hma_clock_control.sv",
   "rtl/hma_passthrough.sv",
   "rtl/hma_top.sv",
   "tb/hma_tb_pkg.sv",
   "tb/hma_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "instance": "dut.u_chan0",
  "plusargs": [
   "+test=workload",
   "+test=two_channel",
   "+test=idle",
   "+test=resets",
   "+test=readout_backpressure",
   "+test=registers",
   "+test=edges",
   "+test=rings",
   "+test=overflow",
   "+test=partitions",
   "+test=refits"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/hma_model.py",
 "macros": [
  "RM_IHPSG13_2P_1024x32_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/hma_chan_func.sdc",
   "constraints/hma_chan_shift.sdc"
  ]
 },
 "goal": {
  "figure": "cells",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
