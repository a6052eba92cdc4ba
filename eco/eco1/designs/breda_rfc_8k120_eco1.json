{
  "top": "breda_rfc",
  "files": [
    "build/8k120/eco1/rtl/grades/8k120/rfc_params_pkg.sv",
    "build/8k120/eco1/rtl/common/clock_gate.sv",
    "build/8k120/eco1/rtl/lane/coder_pkg.sv",
    "build/8k120/eco1/rtl/lane/lossless_path.sv",
    "build/8k120/eco1/rtl/lane/lossy_path.sv",
    "build/8k120/eco1/rtl/lane/bit_packer.sv",
    "build/8k120/eco1/rtl/lane/packer_fifo.sv",
    "build/8k120/eco1/rtl/lane/candidate_ram.sv",
    "build/8k120/eco1/rtl/lane/select_header.sv",
    "build/8k120/eco1/rtl/lane/lane_coder.sv",
    "build/8k120/eco1/rtl/lane/lane_control.sv",
    "build/8k120/eco1/rtl/lane/lane_port_registers.sv",
    "build/8k120/eco1/rtl/lane/sample_buffer.sv",
    "build/8k120/eco1/rtl/lane/sample_ram.sv",
    "build/8k120/eco1/rtl/lane/pass_reader.sv",
    "build/8k120/eco1/rtl/lane/edge_estimator.sv",
    "build/8k120/eco1/rtl/lane/rfc_lane.sv",
    "build/8k120/eco1/rtl/common/sync_reset.sv",
    "build/8k120/eco1/rtl/common/sync_2ff.sv",
    "build/8k120/eco1/rtl/top/secded_encode.sv",
    "build/8k120/eco1/rtl/top/secded_decode.sv",
    "build/8k120/eco1/rtl/top/map_ram.sv",
    "build/8k120/eco1/rtl/top/reset_control.sv",
    "build/8k120/eco1/rtl/top/input_distributor.sv",
    "build/8k120/eco1/rtl/top/drift_control.sv",
    "build/8k120/eco1/rtl/top/register_port.sv",
    "build/8k120/eco1/rtl/top/strip_registers.sv",
    "build/8k120/eco1/rtl/top/burst_ram.sv",
    "build/8k120/eco1/rtl/top/burst_stager.sv",
    "build/8k120/eco1/rtl/top/header_ram.sv",
    "build/8k120/eco1/rtl/top/header_stager.sv",
    "build/8k120/eco1/rtl/top/axi_write_master.sv",
    "build/8k120/eco1/rtl/top/block_writer.sv",
    "build/8k120/eco1/rtl/top/breda_rfc.sv"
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
      "build/8k120/eco1/tb/rfc_bench_pkg.sv",
      "build/8k120/eco1/tb/rfc_scoreboard_pkg.sv",
      "build/8k120/eco1/tb/axi_memory.sv",
      "build/8k120/eco1/tb/rfc_monitor.sv",
      "build/8k120/eco1/tb/rfc_bench.sv",
      "build/8k120/eco1/tb/breda_rfc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/spc2"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +cases=tests/cases/spc2",
      "+test=stress +cases=tests/cases/spc2",
      "+test=stalls +cases=tests/cases/spc2",
      "+test=stalls +seed=2 +cases=tests/cases/spc2",
      "+test=mixed +cases=tests/cases/spc2",
      "+test=pictures +cases=tests/cases/spc2",
      "+test=registers +cases=tests/cases/spc2",
      "+test=reset +cases=tests/cases/spc2",
      "+test=por +cases=tests/cases/spc2",
      "+test=axierr +cases=tests/cases/spc2",
      "+test=slots4k +cases=tests/cases/spc2",
      "+test=ecc +cases=tests/cases/spc2"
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
