{
  "top": "dronne_ais",
  "files": [
    "rtl/ais_pkg.sv",
    "rtl/gmsk_pkg.sv",
    "rtl/corr_reference_pkg.sv",
    "rtl/remod_tables_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/reset_sync_clocked.sv",
    "rtl/sram_512x32.sv",
    "rtl/sram_256x32.sv",
    "rtl/clock_control.sv",
    "rtl/smp_capture.sv",
    "rtl/sample_fifo.sv",
    "rtl/sample_buffer.sv",
    "rtl/corr_window.sv",
    "rtl/corr_lane.sv",
    "rtl/corr_bank.sv",
    "rtl/burst_estimator.sv",
    "rtl/derotator.sv",
    "rtl/viterbi.sv",
    "rtl/frame_decoder.sv",
    "rtl/remodulator.sv",
    "rtl/burst_table.sv",
    "rtl/pass_scheduler.sv",
    "rtl/msg_buffer.sv",
    "rtl/axis_out.sv",
    "rtl/apb_regs.sv",
    "rtl/dronne_ais.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "dsp_clk",
      "period_ns": 12.195,
      "target_ns": 12.195
    },
    {
      "port": "smp_clk",
      "period_ns": 52.083,
      "target_ns": 52.083
    },
    {
      "port": "pclk",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "bus_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "dsp_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "smp_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "bus_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dronne_ais_tb",
    "files": [
      "tb/dronne_ais_tb_pkg.sv",
      "tb/apb_master.sv",
      "tb/sample_driver.sv",
      "tb/stream_monitor.sv",
      "tb/reset_stop_sequencer.sv",
      "tb/dronne_ais_tests.sv",
      "tb/dronne_ais_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=resets,core_reset_pass_end +seed=2",
      "+test=reset_alone,apb_reset_stop,presetn_overlap,core_after_stream +seed=3",
      "+test=reset_min,power_on_cut +seed=4 +verilator+rand+reset+2 +verilator+seed+4",
      "+test=apb,apb_reset_start,apb_reset_access +seed=5",
      "+test=backpressure +seed=6",
      "+test=collisions,residual_laps +seed=7",
      "+test=outer_lane,bin_edge +seed=8",
      "+test=l1_l2,abort_payload,preamble_forms,weak_forms +seed=9",
      "+test=stops,core_stop_long +seed=10",
      "+test=full_buffer +seed=11",
      "+test=traffic +seed=12"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/demodulator.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "pass_cycles_ratio",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
