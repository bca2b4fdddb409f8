{
  "top": "csb_bank",
  "files": [
    "rtl/csb_sync.v",
    "rtl/csb_clock_gate.v",
    "rtl/csb_sram_128x64.v",
    "rtl/csb_ring_station.v",
    "rtl/csb_bank.v",
    "rtl/csb_bank_arbiter.v",
    "rtl/csb_bank_change_output.v",
    "rtl/csb_bank_change_queue.v",
    "rtl/csb_bank_input.v",
    "rtl/csb_bank_input_fifo.v",
    "rtl/csb_bank_lane.v",
    "rtl/csb_bank_profiles.v",
    "rtl/csb_bank_registers.v",
    "rtl/csb_bank_reset_sweep.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "csb_tb",
    "files": [
      "rtl/csb_sram_64x64.v",
      "rtl/csb_bcast.v",
      "rtl/csb_bcast_crc.v",
      "rtl/csb_bcast_framer.v",
      "rtl/csb_bcast_input.v",
      "rtl/csb_bcast_mirror_port.v",
      "rtl/csb_bcast_packer.v",
      "rtl/csb_bcast_registers.v",
      "rtl/csb_bcast_scanner.v",
      "rtl/csb_top_change.v",
      "rtl/csb_top_channel.v",
      "rtl/csb_top_flit_stage.v",
      "rtl/csb_top_link.v",
      "rtl/csb_top_regs.v",
      "rtl/mallet_csb.v",
      "tb/csb_mem_pkg.sv",
      "tb/csb_tb_pkg.sv",
      "tb/fakeregfile_128x64.sv",
      "tb/fakeregfile_64x64.sv",
      "tb/csb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=word_pairs",
      "+test=ordering",
      "+test=ceiling",
      "+test=incast",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=registers",
      "+test=scanner",
      "+test=requantize",
      "+test=staleness"
    ],
    "instance": "dut.u_bank0"
  },
  "spec": "doc/plan.rst",
  "model": "model/csb_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/csb_bank.mk",
    "sdc": [
      "constraints/csb_bank.func.sdc"
    ]
  },
  "goal": {
    "figure": "core_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
