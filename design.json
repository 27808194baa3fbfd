{
  "top": "sjs",
  "files": [
    "rtl/sjs_clock_gate.sv",
    "rtl/sjs_mbist_collar.sv",
    "rtl/sjs_sram_64x64.sv",
    "rtl/sjs_sram_512x64.sv",
    "rtl/sjs_reset_sync.sv",
    "rtl/sjs_butterfly.sv",
    "rtl/sjs_divider.sv",
    "rtl/sjs_peak_fit.sv",
    "rtl/sjs_fft_ctrl.sv",
    "rtl/sjs_phase_acc.sv",
    "rtl/sjs_cordic.sv",
    "rtl/sjs_gain_round.sv",
    "rtl/sjs_out_buffer.sv",
    "rtl/sjs_corrector.sv",
    "rtl/sjs_spec_ingress.sv",
    "rtl/sjs_cal_capture.sv",
    "rtl/sjs_sequencer.sv",
    "rtl/sjs_mbist.sv",
    "rtl/sjs.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk_core", "period_ns": 7.69, "target_ns": 7.69}],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "bench": {
    "top": "sjs_tb",
    "files": ["tb/sjs_tb.sv"],
    "defines": [],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 10,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=stalls +seed=2",
      "+test=waitsink +seed=3",
      "+test=config +seed=4 +verilator+rand+reset+2 +verilator+seed+5",
      "+test=resets +seed=5 +verilator+rand+reset+2 +verilator+seed+3",
      "+test=corners_tone +seed=6",
      "+test=errors +seed=8",
      "+test=stop +seed=9",
      "+test=rewrite +seed=10",
      "+test=mbist +seed=11 +verilator+rand+reset+2 +verilator+seed+7",
      "+test=mbist_faults +seed=12 +sram_faults",
      "+test=mbist_then_function +seed=13"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/sjs_model.py",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "Makefile", "sdc": ["constraints/sjs_func.sdc"]},
  "goal": {"figure": "bench_slot_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
