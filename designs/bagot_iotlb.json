{
  "top": "bagot_iotlb",
  "files": [
    "rtl/iotlb_pkg.sv",
    "rtl/iotlb_sync.sv",
    "rtl/iotlb_link_reset.sv",
    "rtl/iotlb_clock_gate.sv",
    "rtl/iotlb_sram_tag.sv",
    "rtl/iotlb_sram_data.sv",
    "rtl/iotlb_async_fifo.sv",
    "rtl/iotlb_utlb.sv",
    "rtl/iotlb_port.sv",
    "rtl/iotlb_xbar.sv",
    "rtl/iotlb_inv_match.sv",
    "rtl/iotlb_scoreboard.sv",
    "rtl/iotlb_fill.sv",
    "rtl/iotlb_bank.sv",
    "rtl/iotlb_apb.sv",
    "rtl/iotlb_passthru.sv",
    "rtl/bagot_iotlb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "clk_port0",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_port1",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_port2",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_port3",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_apb",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "port0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "port1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "port2_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "port3_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bagot_iotlb_tb",
    "files": [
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
      "+test=apb_registers,bank_sets,apb_read_core_reset",
      "+test=reset_each_domain",
      "+test=retry_limit,cas_software_bits,first_write_uncached,remap_during_dirty,dirty_fault_slots,dirty_fault_entries,cas_retry_count",
      "+test=inv_kinds,inv_walk_merge,inv_port_in_reset,inv_drain_race",
      "+test=fill_held_way,fill_lookup_race,replay_return_route",
      "+test=core_reset_walks,double_port_reset,short_reset_slow_port,walker_backpressure",
      "+test=tables_full,sweep_held_way,inv_queued_answer,inv_scope,fill_write_race,fault_pair",
      "+test=random_mix +seed=1",
      "+test=random_mix +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/iotlb_ref_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "iotlb_port"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/bagot_iotlb/config.mk",
    "sdc": [
      "constraints/bagot_iotlb/func.sdc"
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
