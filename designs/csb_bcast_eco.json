{
  "top": "csb_bcast",
  "files": [
    "build/eco/src/rtl/csb_sync.v",
    "build/eco/src/rtl/csb_clock_gate.v",
    "build/eco/src/rtl/csb_sram_64x64.v",
    "build/eco/src/rtl/csb_ring_station.v",
    "build/eco/src/rtl/csb_bcast.v",
    "build/eco/src/rtl/csb_bcast_crc.v",
    "build/eco/src/rtl/csb_bcast_framer.v",
    "build/eco/src/rtl/csb_bcast_input.v",
    "build/eco/src/rtl/csb_bcast_mirror_port.v",
    "build/eco/src/rtl/csb_bcast_packer.v",
    "build/eco/src/rtl/csb_bcast_registers.v",
    "build/eco/src/rtl/csb_bcast_scanner.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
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
      "build/eco/src/rtl/csb_sram_128x64.v",
      "build/eco/src/rtl/csb_bank.v",
      "build/eco/src/rtl/csb_bank_arbiter.v",
      "build/eco/src/rtl/csb_bank_change_output.v",
      "build/eco/src/rtl/csb_bank_change_queue.v",
      "build/eco/src/rtl/csb_bank_input.v",
      "build/eco/src/rtl/csb_bank_input_fifo.v",
      "build/eco/src/rtl/csb_bank_lane.v",
      "build/eco/src/rtl/csb_bank_profiles.v",
      "build/eco/src/rtl/csb_bank_registers.v",
      "build/eco/src/rtl/csb_bank_reset_sweep.v",
      "build/eco/src/rtl/csb_top_change.v",
      "build/eco/src/rtl/csb_top_channel.v",
      "build/eco/src/rtl/csb_top_flit_stage.v",
      "build/eco/src/rtl/csb_top_link.v",
      "build/eco/src/rtl/csb_top_regs.v",
      "build/eco/src/rtl/mallet_csb.v",
      "build/eco/src/tb/csb_mem_pkg.sv",
      "build/eco/src/tb/csb_tb_pkg.sv",
      "build/eco/src/tb/fakeregfile_128x64.sv",
      "build/eco/src/tb/fakeregfile_64x64.sv",
      "build/eco/src/tb/csb_tb.sv"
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
    "instance": "dut.u_bcast"
  },
  "spec": "doc/plan.rst",
  "model": "model/csb_model.py",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/csb_bcast.mk",
    "sdc": [
      "constraints/csb_bcast.func.sdc"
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
