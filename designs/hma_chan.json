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
  "top": "hma_chan_tb",
  "files": [
   "rtl/hma_clock_gate.sv",
   "tb/hma_chan_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/chan_cases"
  ],
  "seconds": 10,
  "plusargs": [
   "+test=workload",
   "+test=refits",
   "+test=overflow",
   "+test=config",
   "+test=resets",
   "+test=readout_pacing",
   "+test=ignored_inputs"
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
