{
  "top": "pea_top",
  "files": [
    "rtl/pea_top.v",
    "rtl/pea_axil_slave.v",
    "rtl/pea_command_sequencer.v",
    "rtl/pea_slot_counter.v",
    "rtl/pea_ingress_fifo.v",
    "rtl/pea_egress_collector.v",
    "rtl/pea_egress_fifo.v",
    "rtl/pea_spine_tap.v",
    "rtl/pea_delay_line.v",
    "rtl/pea_reset_sync.v",
    "rtl/pea_reset_stretch.v",
    "rtl/pea_cluster.v",
    "rtl/pea_clock_gate.v",
    "rtl/pea_pe.v",
    "rtl/pea_context_memory.v",
    "rtl/pea_data_memory.v",
    "rtl/pea_slot_memory.v",
    "rtl/pea_switch.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "cfg_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pea_tb",
    "files": [
      "tb/pea_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=load_run_offload",
      "+test=transfer",
      "+test=ingress_half",
      "+test=holds",
      "+test=broadcast",
      "+test=held_results",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=reset_writes",
      "+test=registers",
      "+test=predicate",
      "+test=workload"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pea_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeram7_256x32",
    "pea_cluster"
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
