{
  "top": "breda_rfc",
  "files": [
    "rtl/grades/8k120/rfc_params_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/lane/coder_pkg.sv",
    "rtl/lane/lossless_path.sv",
    "rtl/lane/lossy_path.sv",
    "rtl/lane/bit_packer.sv",
    "rtl/lane/packer_fifo.sv",
    "rtl/lane/candidate_ram.sv",
    "rtl/lane/select_header.sv",
    "rtl/lane/lane_coder.sv",
    "rtl/lane/lane_control.sv",
    "rtl/lane/lane_port_registers.sv",
    "rtl/lane/sample_buffer.sv",
    "rtl/lane/sample_ram.sv",
    "rtl/lane/pass_reader.sv",
    "rtl/lane/edge_estimator.sv",
    "rtl/lane/rfc_lane.sv",
    "rtl/common/sync_reset.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/top/secded_encode.sv",
    "rtl/top/secded_decode.sv",
    "rtl/top/map_ram.sv",
    "rtl/top/reset_control.sv",
    "rtl/top/input_distributor.sv",
    "rtl/top/drift_control.sv",
    "rtl/top/revision_ties.sv",
    "rtl/top/register_port.sv",
    "rtl/top/strip_registers.sv",
    "rtl/top/burst_ram.sv",
    "rtl/top/burst_stager.sv",
    "rtl/top/header_ram.sv",
    "rtl/top/header_stager.sv",
    "rtl/top/axi_write_master.sv",
    "rtl/top/block_writer.sv",
    "rtl/top/breda_rfc.sv"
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
      "tb/rfc_bench_pkg.sv",
      "tb/rfc_scoreboard_pkg.sv",
      "tb/axi_memory.sv",
      "tb/rfc_monitor.sv",
      "tb/rfc_bench.sv",
      "tb/breda_rfc_tb.sv"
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
      "+test=reset,reset_pulse +cases=tests/cases/spc2",
      "+test=por,reset_outstanding,reset_repeat +cycle_limit=1200000 +cases=tests/cases/spc2",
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
