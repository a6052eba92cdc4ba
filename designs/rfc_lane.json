{
  "top": "rfc_lane",
  "files": [
    "rtl/common/rfc_params_pkg.sv",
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
    "rtl/lane/rfc_lane.sv"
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
    "sync": true
  },
  "bench": {
    "top": "breda_rfc_tb",
    "files": [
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
      "rtl/top/breda_rfc.sv",
      "tb/rfc_bench_pkg.sv",
      "tb/rfc_scoreboard_pkg.sv",
      "tb/axi_memory.sv",
      "tb/rfc_monitor.sv",
      "tb/rfc_bench.sv",
      "tb/breda_rfc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload",
      "+test=stress",
      "+test=stalls",
      "+test=stalls +seed=2",
      "+test=mixed",
      "+test=pictures",
      "+test=registers",
      "+test=reset,reset_pulse",
      "+test=por,reset_outstanding,reset_repeat +cycle_limit=1200000",
      "+test=axierr",
      "+test=slots4k",
      "+test=ecc"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/rfc_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lane/settings.tcl",
    "sdc": [
      "constraints/rfc_lane.func.sdc",
      "constraints/rfc_lane.shift.sdc"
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
