{
  "top": "cfe_top",
  "files": [
    "build/r13/src/rtl/common/cfe_ram_128x64.sv",
    "build/r13/src/rtl/common/cfe_regfile_128x64.sv",
    "build/r13/src/rtl/common/cfe_ram_256x32.sv",
    "build/r13/src/rtl/common/cfe_regfile_64x64.sv",
    "build/r13/src/rtl/slice/cfe_block_scale.sv",
    "build/r13/src/rtl/slice/cfe_cholesky.sv",
    "build/r13/src/rtl/slice/cfe_factor_banks.sv",
    "build/r13/src/rtl/slice/cfe_factor_port.sv",
    "build/r13/src/rtl/slice/cfe_gram.sv",
    "build/r13/src/rtl/slice/cfe_gram_lane.sv",
    "build/r13/src/rtl/slice/cfe_isr.sv",
    "build/r13/src/rtl/slice/cfe_isr_table.sv",
    "build/r13/src/rtl/slice/cfe_landing.sv",
    "build/r13/src/rtl/slice/cfe_scale_update.sv",
    "build/r13/src/rtl/slice/cfe_slice.sv",
    "build/r13/src/rtl/top/cfe_axi_slave.sv",
    "build/r13/src/rtl/top/cfe_distributor.sv",
    "build/r13/src/rtl/top/cfe_drain.sv",
    "build/r13/src/rtl/top/cfe_input_port.sv",
    "build/r13/src/rtl/top/cfe_noise_port.sv",
    "build/r13/src/rtl/top/cfe_output_fifo.sv",
    "build/r13/src/rtl/top/cfe_output_port.sv",
    "build/r13/src/rtl/top/cfe_reset_ctrl.sv",
    "build/r13/src/rtl/top/cfe_status.sv",
    "build/r13/src/rtl/top/cfe_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.98643,
      "target_ns": 0.98643
    },
    {
      "port": "axi_clk",
      "period_ns": 1.97286,
      "target_ns": 1.97286
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "cfe_tb",
    "files": [
      "build/r13/src/tb/cfe_tb_pkg.sv",
      "build/r13/src/tb/cfe_stream_check.sv",
      "build/r13/src/tb/cfe_axi_check.sv",
      "build/r13/src/tb/cfe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 6,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=1",
      "+test=fill",
      "+test=resets +seed=2",
      "+test=head_tag +seed=10",
      "+test=framing +seed=3",
      "+test=reset_phase +seed=4",
      "+test=reset_min +seed=5",
      "+test=counters +seed=6",
      "+test=extremes +seed=7",
      "+test=axi +seed=8",
      "+test=backpressure +seed=9"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cfe_model.py",
  "macros": [
    "cfe_slice",
    "fakeregfile_128x64",
    "fakeram7_128x64",
    "fakeregfile_64x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cfe_top/config.mk",
    "sdc": [
      "constraints/cfe_top.func.sdc",
      "constraints/cfe_top.shift.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
