{
  "top": "isar_demod",
  "files": [
    "rtl/isar_axil_front.sv",
    "rtl/isar_clock_gate.sv",
    "rtl/isar_demod.sv",
    "rtl/isar_event_counter.sv",
    "rtl/isar_hyp_select.sv",
    "rtl/isar_input_demux.sv",
    "rtl/isar_interpolator.sv",
    "rtl/isar_lane.sv",
    "rtl/isar_lane_ctrl.sv",
    "rtl/isar_output_packer.sv",
    "rtl/isar_phase.sv",
    "rtl/isar_phase_history.sv",
    "rtl/isar_regs.sv",
    "rtl/isar_reset_sync.sv",
    "rtl/isar_sample_buffer.sv",
    "rtl/isar_skid_buffer.sv",
    "rtl/isar_sram_256x32.sv",
    "rtl/isar_sram_512x32.sv",
    "rtl/isar_window_search.sv",
    "rtl/isar_write_fifo.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 9.523,
      "target_ns": 9.523
    },
    {
      "port": "axil_clk",
      "period_ns": 19.046,
      "target_ns": 19.046
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axil_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "isar_demod_tb",
    "files": [
      "tb/isar_demod_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=dqpsk",
      "+test=wrap",
      "+test=leak",
      "+test=resets",
      "+test=lanes",
      "+test=ready",
      "+test=stall",
      "+test=mixed",
      "+test=counters",
      "+test=credits"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/isar_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_mbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
