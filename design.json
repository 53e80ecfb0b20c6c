{
  "top": "sce_top",
  "files": [
    "rtl/sce_tile.v",
    "rtl/sce_kernel_table.v",
    "rtl/sce_accumulator_group.v",
    "rtl/sce_membrane_port.v",
    "rtl/sce_fire_leak.v",
    "rtl/sce_clock_gate.v",
    "rtl/sce_reset_sync.v",
    "rtl/sce_sram_256x64.v",
    "rtl/sce_sram_256x256.v",
    "rtl/sce_receiver.v",
    "rtl/sce_spike_buffer.v",
    "rtl/sce_gather.v",
    "rtl/sce_sequencer.v",
    "rtl/sce_broadcast.v",
    "rtl/sce_encoder.v",
    "rtl/sce_output_list.v",
    "rtl/sce_top.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "sce_tb",
    "files": [
      "tb/sce_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=config",
      "+test=backpressure",
      "+test=errors",
      "+test=edges",
      "+test=review",
      "+test=saturation",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=reset",
      "+test=reset_ports",
      "+test=reset_fire"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/sce_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x256",
    "sce_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/sce_top/config.mk",
    "sdc": [
      "constraints/sce_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_timestep_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
