{
  "top": "iotlb_port",
  "files": [
    "rtl/iotlb_pkg.sv",
    "rtl/iotlb_sync.sv",
    "rtl/iotlb_link_reset.sv",
    "rtl/iotlb_clock_gate.sv",
    "rtl/iotlb_async_fifo.sv",
    "rtl/iotlb_utlb.sv",
    "rtl/iotlb_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "clk_port",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_port_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bagot_iotlb_tb",
    "files": [
      "rtl/iotlb_sram_tag.sv",
      "rtl/iotlb_sram_data.sv",
      "rtl/iotlb_xbar.sv",
      "rtl/iotlb_inv_match.sv",
      "rtl/iotlb_scoreboard.sv",
      "rtl/iotlb_fill.sv",
      "rtl/iotlb_bank.sv",
      "rtl/iotlb_apb.sv",
      "rtl/iotlb_passthru.sv",
      "rtl/bagot_iotlb.sv",
      "model/iotlb_ref_model.sv",
      "tb/bagot_iotlb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=utlb_hits,passthru_latency,dirty_update,both_banks_same_cycle,core_hit_latency",
      "+test=walk_faults,utlb_exact",
      "+test=apb_registers,bank_sets",
      "+test=reset_each_domain",
      "+test=retry_limit,cas_software_bits,first_write_uncached,remap_during_dirty,dirty_fault_slots,dirty_fault_entries",
      "+test=inv_kinds,inv_walk_merge,inv_port_in_reset",
      "+test=fill_held_way,fill_lookup_race,replay_return_route",
      "+test=core_reset_walks,double_port_reset,short_reset_slow_port,walker_backpressure",
      "+test=tables_full,sweep_held_way,inv_queued_answer,inv_scope,fill_write_race,fault_pair",
      "+test=random_mix +seed=1",
      "+test=random_mix +seed=2"
    ],
    "instance": "dut.u_port0"
  },
  "spec": "doc/specification.rst",
  "model": "model/iotlb_ref_model.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/iotlb_port/config.mk",
    "sdc": [
      "constraints/iotlb_port/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
