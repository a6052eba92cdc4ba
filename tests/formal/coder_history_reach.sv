// ============================================================================
// coder_history_reach.sv : lossy units find their component in the history
// ============================================================================

// Every valid unit of the lossy path has every earlier sample of its own
// component in the history written since the last coder reset. Each unit
// writes SPC samples into the history.
module coder_history_reach;

  localparam int SPC = rfc_params_pkg::SAMPLES_PER_CYCLE;

  // Packers, FIFO, candidate SRAM and header are cut out, so their outputs
  // are free in every cycle, as are the coder's inputs.
  lane_coder #(
    .SAMPLES_PER_CYCLE (SPC)
  ) dut ();

  typedef struct packed {
    logic       chroma;
    logic [3:0] row;
    logic [3:0] column;
  } position_t;

  // Samples of its own component before a unit
  function automatic logic [8:0] depth_of(input position_t position);
    depth_of = position.chroma ? 9'({position.row, 3'd0}) + 9'(position.column)
                               : 9'({position.row, 4'd0}) + 9'(position.column);
  endfunction

  // Written units cover the samples before a position. The product takes
  // twelve bits, so that the count, which saturates at 511 units, cannot
  // overflow at up to four samples a unit.
  function automatic logic reaches(input logic [9:0] units, input position_t position);
    reaches = 12'(SPC) * 12'(units) >= 12'(depth_of(position));
  endfunction

  // A unit starts on a multiple of SPC columns. From any other column the
  // counter passes the row end and leaves the component.
  function automatic logic in_component(input position_t position);
    in_component = (!position.chroma || ((position.row <= 4'd7) && (position.column <= 4'd7)))
                   && ((int'(position.column) % SPC) == 0);
  endfunction

  logic       reset_seen = 1'b0;
  logic       rst_n_past = 1'b1;
  logic [8:0] written;
  position_t  position_next;
  position_t  position_s0;
  position_t  position_s1;
  position_t  position_s2;

  assign position_next = '{dut.component != 2'd0, dut.row, dut.column};
  assign position_s0   = '{dut.s0_chroma, dut.s0_row, dut.s0_column};

  always_ff @(posedge dut.clk) begin
    rst_n_past  <= dut.rst_n;
    position_s1 <= position_s0;
    position_s2 <= position_s1;
    if (!dut.rst_n) begin
      reset_seen <= 1'b1;
      written    <= '0;
    end else if (dut.u_lossy_path.s2_valid && (written != '1)) begin
      written <= written + 9'd1;
    end
  end

  logic s0_valid;
  logic s1_valid;
  logic s2_valid;

  assign s0_valid = dut.s0_valid;
  assign s1_valid = dut.u_lossy_path.s1_valid;
  assign s2_valid = dut.u_lossy_path.s2_valid;

  // Written history covers every valid unit's component
  logic check_history_reach;
  assign check_history_reach = !reset_seen
    || ((!s2_valid || reaches(10'(written), position_s2))
        && (!s1_valid || reaches(10'(written) + 10'(s2_valid), position_s1))
        && (!s0_valid || reaches(10'(written) + 10'(s2_valid) + 10'(s1_valid), position_s0))
        && reaches(10'(written) + 10'(s2_valid) + 10'(s1_valid) + 10'(s0_valid), position_next));

  // Stage flags of a valid unit follow its position
  logic check_flags;
  assign check_flags = !reset_seen
    || ((!s1_valid
         || ((dut.u_lossy_path.s1_chroma == position_s1.chroma)
             && (dut.u_lossy_path.s1_mid == ((position_s1.row == 4'd0) && (position_s1.column == 4'd0)))
             && (dut.u_lossy_path.s1_force_vertical == (position_s1.column == 4'd0))
             && (dut.u_lossy_path.s1_force_left == ((position_s1.row == 4'd0) && (position_s1.column != 4'd0)))
             && (dut.u_lossy_path.s1_left_exists == ((position_s1.row != 4'd0) && (position_s1.column >= 4'd2)))
             && (dut.u_lossy_path.s1_top_exists == (position_s1.row >= 4'd2))
             && (dut.u_lossy_path.s1_top_shift
                 == (position_s1.column == (position_s1.chroma ? 4'd7 : 4'd15)))))
        && (!s2_valid
            || ((dut.u_lossy_path.s2_force_vertical == (position_s2.column == 4'd0))
                && (dut.u_lossy_path.s2_force_left == ((position_s2.row == 4'd0) && (position_s2.column != 4'd0)))
                && (dut.u_lossy_path.s2_left_exists == ((position_s2.row != 4'd0) && (position_s2.column >= 4'd2)))
                && (dut.u_lossy_path.s2_top_exists == (position_s2.row >= 4'd2)))));

  // Positions lie inside their component, and a reset edge restarts them
  logic check_positions;
  assign check_positions = !reset_seen
    || (in_component(position_next) && (!s0_valid || in_component(position_s0))
        && (!s1_valid || in_component(position_s1)) && (!s2_valid || in_component(position_s2))
        && (rst_n_past || (!s0_valid && !s1_valid && !s2_valid && (dut.component == 2'd0)
                           && (dut.row == 4'd0) && (dut.column == 4'd0))));

endmodule
