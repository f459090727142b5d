{
 "top": "sync_branch",
 "files": [
  "build/t4/src/rtl/branch/farrow_coeffs_pkg.sv",
  "build/t4/src/rtl/common/clock_gate.sv",
  "build/t4/src/rtl/common/cordic_vector.sv",
  "build/t4/src/rtl/common/reset_sync.sv",
  "build/t4/src/rtl/common/sram_512x32.sv",
  "build/t4/src/rtl/common/sram_512x64.sv",
  "build/t4/src/rtl/common/sync_2ff.sv",
  "build/t4/src/rtl/branch/conf_shadow.sv",
  "build/t4/src/rtl/branch/cp_correlator.sv",
  "build/t4/src/rtl/branch/derotator.sv",
  "build/t4/src/rtl/branch/farrow.sv",
  "build/t4/src/rtl/branch/fft_output.sv",
  "build/t4/src/rtl/branch/input_stage.sv",
  "build/t4/src/rtl/branch/pilot_unit.sv",
  "build/t4/src/rtl/branch/report_output.sv",
  "build/t4/src/rtl/branch/sync_branch.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_core",
   "period_ns": 7.8125,
   "target_ns": 7.8125
  },
  {
   "port": "clk_half",
   "period_ns": 15.625,
   "target_ns": 15.625
  },
  {
   "port": "clk_qtr",
   "period_ns": 31.25,
   "target_ns": 31.25
  }
 ],
 "reset": {
  "port": "rst_core_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "rst_half_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "rst_qtr_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "anabatic_sync_tb",
  "files": [
   "build/t4/src/rtl/top/anabatic_sync.sv",
   "build/t4/src/rtl/top/broadcast_launch.sv",
   "build/t4/src/rtl/top/clock_divider.sv",
   "build/t4/src/rtl/top/combiner_loops.sv",
   "build/t4/src/rtl/top/control_crossing.sv",
   "build/t4/src/rtl/top/estimate_output.sv",
   "build/t4/src/rtl/top/event_counter.sv",
   "build/t4/src/rtl/top/loop_filter.sv",
   "build/t4/src/rtl/top/mean_divider.sv",
   "build/t4/src/rtl/top/peak_search.sv",
   "build/t4/src/rtl/top/read_join.sv",
   "build/t4/src/rtl/top/register_file.sv",
   "build/t4/src/rtl/top/register_port_core.sv",
   "build/t4/src/rtl/top/register_port_host.sv",
   "build/t4/src/rtl/top/report_registers.sv",
   "build/t4/src/rtl/top/reset_control.sv",
   "build/t4/src/rtl/top/slot_accumulators.sv",
   "build/t4/src/rtl/top/slot_phase_generator.sv",
   "build/t4/src/rtl/top/window_counter.sv",
   "build/t4/src/tb/anabatic_sync_tb.sv"
  ],
  "inc": [
   "build/t4/src/tb"
  ],
  "data": [],
  "seconds": 180,
  "instance": "dut.u_branch0",
  "plusargs": [
   "+test=workload",
   "+test=regs",
   "+test=window",
   "+test=traffic",
   "+test=mode",
   "+test=reset",
   "+test=reset_transfer",
   "+test=fft8k",
   "+test=alias",
   "+test=reference",
   "+test=late_pilots",
   "+test=status"
  ]
 },
 "spec": "doc/spec.rst",
 "model": "model/branch.py",
 "macros": [
  "RM_IHPSG13_1P_512x64_c2_bm_bist",
  "RM_IHPSG13_1P_512x32_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "t4/flow/sync_branch/config.mk",
  "sdc": [
   "constraints/sync_branch.func.sdc"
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
