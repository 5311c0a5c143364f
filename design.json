{
  "top": "vcat_rx",
  "files": [
    "rtl/vcat_pkg.sv",
    "rtl/sram_bank.sv",
    "rtl/sram_context.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/overhead_extractor.sv",
    "rtl/write_gather.sv",
    "rtl/write_buffer.sv",
    "rtl/group_aligner.sv",
    "rtl/lcas_sink.sv",
    "rtl/gfp_ingress.sv",
    "rtl/channel_fifo.sv",
    "rtl/word_switch.sv",
    "rtl/ring_node.sv",
    "rtl/register_bank.sv",
    "rtl/register_ring.sv",
    "rtl/vcat_rx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.0,
      "target_ns": 12.0
    },
    {
      "port": "ring_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vcat_rx_tb",
    "files": [
      "sim/sky130_sram_2kbyte_1rw1r_32x512_8.v",
      "sim/sky130_sram_1kbyte_1rw1r_32x256_8.v",
      "sim/sky130_fd_sc_hd__sdlclkp_4.v",
      "tb/vcat_rx_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=lcas,k4_boundary",
      "+test=window,spread_edge,mfi_jump",
      "+test=k4,skip_latency,member_silent_reused",
      "+test=bank_burst,rank_zero",
      "+test=unmapped,group_range,member_silent_outside,member_silent_ahead",
      "+test=backpressure,group_move,member_silent_long,member_silent_stalled",
      "+test=core_reset,stray_mframe,read_limit,burst_pause",
      "+test=ring_reset,rs_ack_groups",
      "+test=registers,disabled_code",
      "+test=model_cases",
      "+test=reconfig,group_outage,silent_member,map_move,member_return,member_return_lead"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/vcat_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "flow/constraints/vcat_rx_flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_payload_bytes_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
