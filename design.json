{
  "top": "sector_agent",
  "files": [
    "rtl/sector_agent_pkg.sv",
    "rtl/sector_core_pkg.sv",
    "rtl/sync_cell.sv",
    "rtl/clock_gate.sv",
    "rtl/tag_ram.sv",
    "rtl/merge_ram.sv",
    "rtl/request_queue.sv",
    "rtl/store_queue.sv",
    "rtl/snoop_queue.sv",
    "rtl/host_rx.sv",
    "rtl/host_tx.sv",
    "rtl/store_ingress.sv",
    "rtl/tag_bank.sv",
    "rtl/merge_buffer.sv",
    "rtl/snoop_unit.sv",
    "rtl/own_tracker.sv",
    "rtl/l2_port.sv",
    "rtl/window_table.sv",
    "rtl/apb_regs.sv",
    "rtl/sector_agent.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.176, "target_ns": 1.176},
    {"port": "apb_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "apb_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "sector_agent_tb",
    "files": ["tb/sector_agent_ref.sv", "tb/sector_agent_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=reset",
      "+test=review",
      "+test=cases",
      "+test=window",
      "+test=parity,errors,latency,ports,retry_line,retry_forms,reset_gap,queue_wrap,free_entries,grant_retry +flip_bit=40",
      "+test=random +seeds=1,2,6,7 +cycles=22000",
      "+test=random +seeds=120,129,135 +cycles=22000",
      "+test=crowded +inv_pct=0,30",
      "+test=stream +direction=h2d",
      "+test=stream +direction=d2h",
      "+test=stream +direction=both"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/sector_agent_ref.sv",
  "macros": ["fakeram7_256x34", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["flow/sdc/func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
