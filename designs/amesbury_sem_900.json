{
  "top": "amesbury_sem",
  "files": [
    "rtl/common/sem_pkg.sv",
    "rtl/common/sram_256x128.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/sram_2048x39.sv",
    "rtl/common/sram_256x64.sv",
    "rtl/common/sync_bit.sv",
    "rtl/common/reset_sync.sv",
    "rtl/ctx_engine/cmd_decode.sv",
    "rtl/ctx_engine/ctx_engine.sv",
    "rtl/ctx_engine/ctx_fifo.sv",
    "rtl/ctx_engine/ctx_pipe.sv",
    "rtl/ctx_engine/event_queue.sv",
    "rtl/ctx_engine/peer_regs.sv",
    "rtl/ctx_engine/req_mux.sv",
    "rtl/ctx_engine/rsp_demux.sv",
    "rtl/ctx_engine/rx_desc_fifo.sv",
    "rtl/ctx_engine/rx_header_fields.sv",
    "rtl/ctx_engine/rx_input_queue.sv",
    "rtl/ctx_engine/rx_option_walker.sv",
    "rtl/ctx_engine/rx_parser.sv",
    "rtl/ctx_engine/rx_vlan_strip.sv",
    "rtl/ctx_engine/session_fsm.sv",
    "rtl/ctx_engine/stat_counters.sv",
    "rtl/ctx_engine/tx_beat_generator.sv",
    "rtl/ctx_engine/tx_builder.sv",
    "rtl/ctx_engine/tx_frame_header.sv",
    "rtl/ctx_engine/tx_output_buffer.sv",
    "rtl/ctx_engine/window_table.sv",
    "rtl/top/amesbury_sem.sv",
    "rtl/top/apb_bridge.sv",
    "rtl/top/apb_regs.sv",
    "rtl/top/capture_pipe.sv",
    "rtl/top/capture_stage.sv",
    "rtl/top/cmd_router.sv",
    "rtl/top/lookup_counter.sv",
    "rtl/top/lookup_table.sv",
    "rtl/top/req_arbiter.sv",
    "rtl/top/req_station.sv",
    "rtl/top/rsp_router.sv",
    "rtl/top/tick_gen.sv",
    "rtl/top/timer_wheel.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.111,
      "target_ns": 1.111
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
    "sync": true
  },
  "more_resets": [
    {
      "port": "rst_apb_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "amesbury_sem_tb",
    "files": [
      "model/sem_model_pkg.sv",
      "tb/sem_peer_pkg.sv",
      "tb/amesbury_sem_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=window_mix",
      "+test=resets",
      "+test=peers,renewal_saturated,ipcp_nak_deadline,stop_alias,insert_present_other",
      "+test=deadlines,pado_tags,pads_refused,foreign_session,config_ack_echo,config_reject,ipcp_nak_ident,ack_ident,echo_before_open,ipcp_reack,dhcp_ip_options,ipcp_nak_other,pado_long_tags,config_reject_long,dhcp_far_lease",
      "+test=two_ports,apb_held_port,apb_reset_access,core_reset_access,retry_after_hold,command_turn",
      "+test=capacity",
      "+test=stall,port_after_hold",
      "+test=one_tick",
      "+test=lookup_race",
      "+test=registers,peer_write_race",
      "+test=reloc_race,reloc_fill,reloc_rate,timer_move,timer_full,timer_expiry_race"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/sem_model_pkg.sv",
  "macros": [
    "fakeram7_2048x39",
    "fakeram_256x64",
    "fakeram_256x128",
    "ctx_engine"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/amesbury_sem/config.mk",
    "sdc": [
      "constraints/amesbury_sem.flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
