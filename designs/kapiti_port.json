{
  "top": "kapiti_port",
  "files": [
    "rtl/common/kapiti_clock_gate.sv",
    "rtl/common/kapiti_clock_mux.sv",
    "rtl/common/kapiti_mbist.sv",
    "rtl/common/kapiti_reset_sync.sv",
    "rtl/common/kapiti_sram.sv",
    "rtl/common/kapiti_sync.sv",
    "rtl/port/kapiti_port.sv",
    "rtl/port/port_buffer.sv",
    "rtl/port/port_decision.sv",
    "rtl/port/port_descriptors.sv",
    "rtl/port/port_egress.sv",
    "rtl/port/port_egress_queue.sv",
    "rtl/port/port_find_first.sv",
    "rtl/port/port_held.sv",
    "rtl/port/port_ingress.sv",
    "rtl/port/port_regs.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "kapiti_tb",
    "files": [
      "rtl/top/kapiti_rde.sv",
      "rtl/top/top_bank_arbiter.sv",
      "rtl/top/top_corridor_pipe.sv",
      "rtl/top/top_credits.sv",
      "rtl/top/top_draw.sv",
      "rtl/top/top_draw_bank.sv",
      "rtl/top/top_reg_decode.sv",
      "rtl/top/top_regport.sv",
      "rtl/top/top_request_queue.sv",
      "rtl/top/top_response.sv",
      "rtl/top/top_revision.sv",
      "rtl/top/top_table_clear.sv",
      "models/fakeram_256x64.sv",
      "models/AO22x2_ASAP7_75t_R.sv",
      "models/ICGx2_ASAP7_75t_R.sv",
      "models/INVx2_ASAP7_75t_R.sv",
      "models/TIEHIx1_ASAP7_75t_R.sv",
      "models/TIELOx1_ASAP7_75t_R.sv",
      "tb/kapiti_model.sv",
      "tb/kapiti_tb.sv"
    ],
    "inc": [
      "."
    ],
    "data": [],
    "instance": "dut.u_port0",
    "plusargs": [
      "+test=throughput +period_ns=1.0",
      "+test=decisions +period_ns=1.0",
      "+test=latency +period_ns=1.0",
      "+test=workload +period_ns=1.0",
      "+test=resets +period_ns=1.0",
      "+test=order +period_ns=1.0",
      "+test=order +seed=2 +period_ns=1.0",
      "+test=review +period_ns=1.0",
      "+test=review +seed=3 +period_ns=1.0",
      "+test=tables +period_ns=1.0",
      "+test=modes +period_ns=1.0",
      "+test=mbist +period_ns=1.0"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/kapiti_model.sv",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/layout.mk",
    "sdc": [
      "constraints/kapiti_port/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
