{
  "top": "pea_cluster",
  "files": [
    "build/b0/rtl/pea_cluster.v",
    "build/b0/rtl/pea_clock_gate.v",
    "build/b0/rtl/pea_pe.v",
    "build/b0/rtl/pea_context_memory.v",
    "build/b0/rtl/pea_data_memory.v",
    "build/b0/rtl/pea_slot_memory.v",
    "build/b0/rtl/pea_switch.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "pea_tb",
    "files": [
      "build/b0/rtl/pea_top.v",
      "build/b0/rtl/pea_axil_slave.v",
      "build/b0/rtl/pea_command_sequencer.v",
      "build/b0/rtl/pea_slot_counter.v",
      "build/b0/rtl/pea_ingress_fifo.v",
      "build/b0/rtl/pea_egress_collector.v",
      "build/b0/rtl/pea_egress_fifo.v",
      "build/b0/rtl/pea_spine_tap.v",
      "build/b0/rtl/pea_delay_line.v",
      "build/b0/rtl/pea_reset_sync.v",
      "build/b0/rtl/pea_reset_stretch.v",
      "build/b0/tb/pea_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "instance": "dut.u_cluster0",
    "plusargs": [
      "+test=load_run_offload_b0",
      "+test=transfer",
      "+test=ingress_half",
      "+test=holds",
      "+test=broadcast",
      "+test=held_results",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=reset_writes",
      "+test=registers",
      "+test=predicate_b0",
      "+test=workload"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pea_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": null,
  "goal": {
    "figure": "bench_mac_per_pe_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
