{
 "top": "anabatic_sync",
 "files": [
  "rtl/branch/farrow_coeffs_pkg.sv",
  "rtl/common/clock_gate.sv",
  "rtl/common/cordic_vector.sv",
  "rtl/common/reset_sync.sv",
  "rtl/common/sram_512x32.sv",
  "rtl/common/sram_512x64.sv",
  "rtl/common/sync_2ff.sv",
  "rtl/branch/conf_shadow.sv",
  "rtl/branch/cp_correlator.sv",
  "rtl/branch/derotator.sv",
  "rtl/branch/farrow.sv",
  "rtl/branch/fft_output.sv",
  "rtl/branch/input_stage.sv",
  "rtl/branch/pilot_unit.sv",
  "rtl/branch/report_output.sv",
  "rtl/branch/sync_branch.sv",
  "rtl/top/anabatic_sync.sv",
  "rtl/top/broadcast_launch.sv",
  "rtl/top/clock_divider.sv",
  "rtl/top/combiner_loops.sv",
  "rtl/top/control_crossing.sv",
  "rtl/top/estimate_output.sv",
  "rtl/top/event_counter.sv",
  "rtl/top/loop_filter.sv",
  "rtl/top/mean_divider.sv",
  "rtl/top/peak_search.sv",
  "rtl/top/register_file.sv",
  "rtl/top/register_port_core.sv",
  "rtl/top/register_port_host.sv",
  "rtl/top/read_join.sv",
  "rtl/top/report_registers.sv",
  "rtl/top/reset_control.sv",
  "rtl/top/slot_accumulators.sv",
  "rtl/top/slot_phase_generator.sv",
  "rtl/top/window_counter.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_core",
   "period_ns": 7.8125,
   "target_ns": 7.8125
  },
  {
   "port": "clk_cfg",
   "period_ns": 40.0,
   "target_ns": 40.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "rst_cfg_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "anabatic_sync_tb",
  "files": [
   "tb/anabatic_sync_tb.sv"
  ],
  "inc": [
   "tb"
  ],
  "data": [],
  "seconds": 180,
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
 "model": "model/top.py",
 "macros": [
  "RM_IHPSG13_1P_512x64_c2_bm_bist",
  "RM_IHPSG13_1P_512x32_c2_bm_bist",
  "sync_branch"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "flow/anabatic_sync/config.mk",
  "sdc": [
   "constraints/anabatic_sync.func.sdc"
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