{
  "top": "breda_rfc",
  "files": [
    "build/eco1/rtl/common/rfc_params_pkg.sv",
    "build/eco1/rtl/common/clock_gate.sv",
    "build/eco1/rtl/lane/coder_pkg.sv",
    "build/eco1/rtl/lane/lossless_path.sv",
    "build/eco1/rtl/lane/lossy_path.sv",
    "build/eco1/rtl/lane/bit_packer.sv",
    "build/eco1/rtl/lane/packer_fifo.sv",
    "build/eco1/rtl/lane/candidate_ram.sv",
    "build/eco1/rtl/lane/select_header.sv",
    "build/eco1/rtl/lane/lane_coder.sv",
    "build/eco1/rtl/lane/lane_control.sv",
    "build/eco1/rtl/lane/lane_port_registers.sv",
    "build/eco1/rtl/lane/sample_buffer.sv",
    "build/eco1/rtl/lane/sample_ram.sv",
    "build/eco1/rtl/lane/pass_reader.sv",
    "build/eco1/rtl/lane/edge_estimator.sv",
    "build/eco1/rtl/lane/rfc_lane.sv",
    "build/eco1/rtl/common/sync_reset.sv",
    "build/eco1/rtl/common/sync_2ff.sv",
    "build/eco1/rtl/top/secded_encode.sv",
    "build/eco1/rtl/top/secded_decode.sv",
    "build/eco1/rtl/top/map_ram.sv",
    "build/eco1/rtl/top/reset_control.sv",
    "build/eco1/rtl/top/input_distributor.sv",
    "build/eco1/rtl/top/drift_control.sv",
    "build/eco1/rtl/top/register_port.sv",
    "build/eco1/rtl/top/strip_registers.sv",
    "build/eco1/rtl/top/burst_ram.sv",
    "build/eco1/rtl/top/burst_stager.sv",
    "build/eco1/rtl/top/header_ram.sv",
    "build/eco1/rtl/top/header_stager.sv",
    "build/eco1/rtl/top/axi_write_master.sv",
    "build/eco1/rtl/top/block_writer.sv",
    "build/eco1/rtl/top/breda_rfc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "por_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "breda_rfc_tb",
    "files": [
      "build/eco1/tb/rfc_bench_pkg.sv",
      "build/eco1/tb/rfc_scoreboard_pkg.sv",
      "build/eco1/tb/axi_memory.sv",
      "build/eco1/tb/rfc_monitor.sv",
      "build/eco1/tb/rfc_bench.sv",
      "build/eco1/tb/breda_rfc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stress",
      "+test=stalls",
      "+test=stalls +seed=2",
      "+test=mixed",
      "+test=pictures",
      "+test=registers",
      "+test=reset",
      "+test=por",
      "+test=axierr",
      "+test=slots4k",
      "+test=ecc"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/rfc_model.py",
  "macros": [
    "fakeram7_2048x39",
    "fakeram7_64x256",
    "fakeram7_256x32",
    "fakeregfile_128x64",
    "fakeram_256x64",
    "rfc_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/settings.tcl",
    "sdc": [
      "constraints/breda_rfc.func.sdc",
      "constraints/breda_rfc.shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_block",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A Low Power Lossy Frame Memory Recompression Algorithm"
    ]
  }
}
