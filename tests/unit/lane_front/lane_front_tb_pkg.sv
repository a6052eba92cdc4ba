// ============================================================================
// lane_front_tb_pkg.sv : shared state of the lane front testbench
// ============================================================================

package lane_front_tb_pkg;

  // Expected pass, queued when its block is sent
  typedef struct {
    int         id;
    logic [9:0] samples [384];
    logic [1:0] step;
    logic       limited;
  } pass_t;

  pass_t expected_passes [$];

  int error_count = 0;

  // Pass timing, in cycles, one entry a pass
  longint pass_start_cycle [$];
  longint pass_last_cycle  [$];

  // Read-out of the stand-in coder
  int  words_per_block = 4;
  bit  hold_readout    = 1'b0;

  function automatic void report_error(string text);
    error_count++;
    $error("%s", text);
  endfunction

endpackage
