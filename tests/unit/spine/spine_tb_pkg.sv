// ============================================================================
// spine_tb_pkg.sv : shared state of the spine testbench and stand-ins
// ============================================================================

package spine_tb_pkg;

  localparam int MAX_BLOCKS = 64;

  // Cycle count, advanced on every rising edge
  int cycle;

  // Lane logs, one entry a block in lane order
  int          lane_block_count [4];
  logic [23:0] lane_block_mv    [4][MAX_BLOCKS];
  logic [63:0] lane_block_hash  [4][MAX_BLOCKS];
  logic        lane_block_lim   [4][MAX_BLOCKS];
  int          lane_block_first [4][MAX_BLOCKS];
  int          lane_lim_count   [4];
  int          lane_errors;

  // Cycles that a lane held a word for want of credit
  int          lane_credit_wait [4];

  // Map read request cycles and limit arrival cycles, in block order
  int read_cycles [$];
  int lim_delay_max;

  // Writer log and controls
  int          writer_desc_count;
  logic [17:0] writer_desc_index [MAX_BLOCKS];
  logic [39:4] writer_desc_slot  [MAX_BLOCKS];
  int          writer_idle_delay;
  int          writer_drain_delay;
  int          writer_drain_start;
  int          writer_idle_cycle;
  int          writer_lossless_pulse_cycle;
  bit          writer_payload_stall;
  int          writer_stall_percent;
  int          writer_stall_longest;
  int          writer_payload_blocks [4];

  function automatic logic [63:0] hash_step(input logic [63:0] hash, input logic [79:0] data);
    return {hash[62:0], hash[63]} ^ data[63:0] ^ {48'd0, data[79:64]};
  endfunction

  function automatic void clear_logs();
    for (int lane = 0; lane < 4; lane++) begin
      lane_block_count[lane] = 0;
      lane_lim_count[lane]   = 0;
    end
    writer_desc_count = 0;
    read_cycles.delete();
  endfunction

endpackage
