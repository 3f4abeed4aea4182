{
  "top": "idu",
  "files": [
    "rtl/idu_clock_gate.v",
    "rtl/idu_sram.v",
    "rtl/idu_reset.v",
    "rtl/idu_bist.v",
    "rtl/idu_config.v",
    "rtl/idu_opcode.v",
    "rtl/idu_length.v",
    "rtl/idu_length_scan.v",
    "rtl/idu_predecode.v",
    "rtl/idu_fetch_buffer.v",
    "rtl/idu_start.v",
    "rtl/idu_marker.v",
    "rtl/idu_aligner.v",
    "rtl/idu_template_lookup.v",
    "rtl/idu_form_check.v",
    "rtl/idu_field_fill.v",
    "rtl/idu_lane_fill.v",
    "rtl/idu_out_buffer.v",
    "rtl/idu.v"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.25, "target_ns": 1.25}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "idu_tb",
    "files": ["tb/idu_tb.sv"],
    "inc": [],
    "data": [
      "tests/cases/workload.stim.hex",
      "tests/cases/workload.exp.hex",
      "tests/cases/dense.stim.hex",
      "tests/cases/dense.exp.hex",
      "tests/cases/length.stim.hex",
      "tests/cases/length.exp.hex",
      "tests/cases/span.stim.hex",
      "tests/cases/span.exp.hex",
      "tests/cases/forms.stim.hex",
      "tests/cases/forms.exp.hex",
      "tests/cases/redirect.stim.hex",
      "tests/cases/redirect.exp.hex",
      "tests/cases/packets.stim.hex",
      "tests/cases/packets.exp.hex",
      "tests/cases/reset.stim.hex",
      "tests/cases/reset.exp.hex",
      "tests/cases/bist.stim.hex",
      "tests/cases/bist.exp.hex",
      "tests/cases/offsets.stim.hex",
      "tests/cases/offsets.exp.hex",
      "tests/cases/powerup.stim.hex",
      "tests/cases/powerup.exp.hex",
      "tests/cases/stall.stim.hex",
      "tests/cases/stall.exp.hex",
      "tests/cases/control.stim.hex",
      "tests/cases/control.exp.hex",
      "tests/cases/latency.stim.hex",
      "tests/cases/latency.exp.hex",
      "tests/cases/rate.stim.hex",
      "tests/cases/rate.exp.hex",
      "tests/cases/idle.stim.hex",
      "tests/cases/idle.exp.hex",
      "tests/cases/forecast.stim.hex",
      "tests/cases/forecast.exp.hex",
      "tests/cases/heavy.stim.hex",
      "tests/cases/heavy.exp.hex",
      "tests/cases/random.stim.hex",
      "tests/cases/random.exp.hex",
      "tests/cases/turn.stim.hex",
      "tests/cases/turn.exp.hex",
      "tests/cases/imm32.stim.hex",
      "tests/cases/imm32.exp.hex",
      "tests/cases/recover.stim.hex",
      "tests/cases/recover.exp.hex",
      "tests/cases/mixed.stim.hex",
      "tests/cases/mixed.exp.hex"
    ],
    "seconds": 5,
    "plusargs": [
      "+case=workload +ready=high +gaps=0 +rate +min_rate=1.0 +latency=10",
      "+case=dense,latency,heavy,turn,forecast,mixed +ready=high +gaps=0 +latency=10",
      "+case=rate +ready=high +gaps=0 +rate +min_rate=1.0 +latency=10",
      "+case=span,forms,offsets,control,length +seed=2",
      "+case=length,span,forms,control,redirect,stall,powerup,packets,reset,bist +ready=high",
      "+case=reset,bist,redirect,packets +seed=6",
      "+case=stall,redirect,reset +ready=late +seed=8 +stall_redirects=4",
      "+case=powerup,packets,forms,offsets +ready=wait +seed=9",
      "+case=idle +ready=high +gaps=0 +rate +min_rate=0.996 +latency=10",
      "+case=recover +ready=high +gaps=0 +rate +min_rate=0.9619 +latency=10",
      "+case=imm32 +ready=high +gaps=0 +rate +min_rate=1.0 +latency=10",
      "+case=random +ready=high +gaps=0 +rate +min_rate=1.0 +latency=10"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/idu.py",
  "macros": ["fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_window_rate", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
