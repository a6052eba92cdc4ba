// ============================================================================
// drift_control.sv : map read, update, swap and clear
// ============================================================================

module drift_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Regions of accepted blocks, in block order
  input  logic        region_valid,
  input  logic [10:0] region_word,
  input  logic [4:0]  region_bit,
  input  logic [1:0]  region_lane,
  output logic        region_ready,

  // Step limits to the lanes
  output logic [3:0]  lim_valid,
  output logic        lim_zero,

  // Completions from the block writer, in block order
  input  logic        done_valid,
  input  logic        done_lossy,

  // Picture start
  input  logic        swap_start,
  output logic        swap_done,
  output logic        updates_idle,
  output logic        clearing,

  // Error injection and events
  input  logic        inject_arm,
  input  logic [5:0]  inject_first,
  input  logic [5:0]  inject_second,
  output logic        inject_done,
  output logic        event_ecc_fixed,
  output logic        event_ecc_fatal
);

  localparam int QUEUE_DEPTH = 16;
  localparam int MAP_WORDS   = 2048;

  // ==========================================================================
  // Region queue
  // ==========================================================================

  // Entries are written when a block is accepted, marked with the mode when
  // its header is taken, and retired by the read-modify-write.
  logic [10:0] queue_word  [QUEUE_DEPTH];
  logic [4:0]  queue_bit   [QUEUE_DEPTH];
  logic        queue_lossy [QUEUE_DEPTH];
  logic [4:0]  write_ptr;
  logic [4:0]  done_ptr;
  logic [4:0]  read_ptr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      done_ptr  <= '0;
    end else begin
      if (region_valid) begin
        write_ptr <= write_ptr + 5'd1;
      end
      if (done_valid) begin
        done_ptr <= done_ptr + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (region_valid) begin
      queue_word[write_ptr[3:0]] <= region_word;
      queue_bit[write_ptr[3:0]]  <= region_bit;
    end
    if (done_valid) begin
      queue_lossy[done_ptr[3:0]] <= done_lossy;
    end
  end

  assign region_ready = (write_ptr[3:0] != read_ptr[3:0]) || (write_ptr[4] == read_ptr[4]);

  // ==========================================================================
  // Map roles and requests
  // ==========================================================================

  logic        current_map;
  logic        clear_both;
  logic [10:0] clear_addr;

  logic        previous_req;
  logic        update_read_req;
  logic        update_write_req;
  logic [10:0] update_addr;
  logic [38:0] update_word;

  logic [1:0]  map_req_valid;
  logic [1:0]  map_req_write;
  logic [10:0] map_req_addr [2];
  logic [38:0] map_req_data [2];
  logic [38:0] map_read_data [2];

  assign previous_req = region_valid;

  // A cleared word is all zero, because zero data has zero check bits.
  always_comb begin
    for (int map_idx = 0; map_idx < 2; map_idx++) begin
      if (clearing && (clear_both || (current_map == map_idx[0]))) begin
        map_req_valid[map_idx] = 1'b1;
        map_req_write[map_idx] = 1'b1;
        map_req_addr[map_idx]  = clear_addr;
        map_req_data[map_idx]  = '0;
      end else if (current_map != map_idx[0]) begin
        map_req_valid[map_idx] = previous_req;
        map_req_write[map_idx] = 1'b0;
        map_req_addr[map_idx]  = region_word;
        map_req_data[map_idx]  = update_word;
      end else begin
        map_req_valid[map_idx] = update_read_req || update_write_req;
        map_req_write[map_idx] = update_write_req;
        map_req_addr[map_idx]  = update_write_req ? update_addr : queue_word[read_ptr[3:0]];
        map_req_data[map_idx]  = update_word;
      end
    end
  end

  map_ram u_map_ram0 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .req_valid (map_req_valid[0]),
    .req_write (map_req_write[0]),
    .req_addr  (map_req_addr[0]),
    .req_data  (map_req_data[0]),
    .read_data (map_read_data[0])
  );

  map_ram u_map_ram1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .req_valid (map_req_valid[1]),
    .req_write (map_req_write[1]),
    .req_addr  (map_req_addr[1]),
    .req_data  (map_req_data[1]),
    .read_data (map_read_data[1])
  );

  // ==========================================================================
  // Previous map read to step limit
  // ==========================================================================

  logic [3:1]  previous_valid;
  logic [4:0]  previous_bit  [3:1];
  logic [1:0]  previous_lane [3:1];
  logic [31:0] previous_data;
  logic        previous_single;
  logic        previous_double;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      previous_valid <= '0;
    end else begin
      previous_valid <= {previous_valid[2:1], previous_req};
    end
  end

  always_ff @(posedge clk) begin
    previous_bit[1]  <= region_bit;
    previous_lane[1] <= region_lane;
    for (int stage = 2; stage <= 3; stage++) begin
      previous_bit[stage]  <= previous_bit[stage-1];
      previous_lane[stage] <= previous_lane[stage-1];
    end
  end

  secded_decode u_previous_decode (
    .word         (map_read_data[!current_map]),
    .data         (previous_data),
    .single_error (previous_single),
    .double_error (previous_double)
  );

  // An uncorrectable word limits the block, as a set bit would.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lim_valid <= '0;
      lim_zero  <= 1'b0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        lim_valid[lane] <= previous_valid[3] && (previous_lane[3] == lane[1:0]);
      end
      if (previous_valid[3]) begin
        lim_zero <= previous_data[previous_bit[3]] || previous_double;
      end
    end
  end

  // ==========================================================================
  // Current map read-modify-write
  // ==========================================================================

  logic [4:1]  update_stage;
  logic        update_busy;
  logic [4:0]  update_bit;
  logic        update_lossy;
  logic [31:0] update_read;
  logic        update_single;
  logic        update_double;
  logic [31:0] update_data;
  logic [6:0]  update_check;
  logic [38:0] inject_mask;

  assign update_busy     = |update_stage;
  assign update_read_req = !update_busy && !clearing && (read_ptr != done_ptr);
  assign update_write_req = update_stage[4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_stage <= '0;
      read_ptr     <= '0;
    end else begin
      update_stage <= {update_stage[3:1], update_read_req};
      if (update_read_req) begin
        read_ptr <= read_ptr + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (update_read_req) begin
      update_addr  <= queue_word[read_ptr[3:0]];
      update_bit   <= queue_bit[read_ptr[3:0]];
      update_lossy <= queue_lossy[read_ptr[3:0]];
    end
  end

  secded_decode u_update_decode (
    .word         (map_read_data[current_map]),
    .data         (update_read),
    .single_error (update_single),
    .double_error (update_double)
  );

  // A word that cannot be corrected is written back as all ones, so that no
  // region stored lossy loses its bit.
  always_ff @(posedge clk) begin
    if (update_stage[3]) begin
      if (update_double) begin
        update_data <= '1;
      end else begin
        update_data <= update_read | (32'(update_lossy) << update_bit);
      end
    end
  end

  secded_encode u_update_encode (
    .data  (update_data),
    .check (update_check)
  );

  always_comb begin
    inject_mask = '0;
    if (inject_arm) begin
      for (int bit_idx = 0; bit_idx < 39; bit_idx++) begin
        inject_mask[bit_idx] = (inject_first == 6'(bit_idx)) || (inject_second == 6'(bit_idx));
      end
    end
  end

  assign update_word = {update_check, update_data} ^ inject_mask;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_done <= 1'b0;
    end else begin
      inject_done <= update_stage[4] && inject_arm;
    end
  end

  assign updates_idle = !update_busy && (read_ptr == write_ptr);

  // ==========================================================================
  // Swap and clear
  // ==========================================================================

  // Both maps are cleared after reset, and the new current map at a swap.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_map <= 1'b0;
      clearing    <= 1'b1;
      clear_both  <= 1'b1;
      clear_addr  <= '0;
      swap_done   <= 1'b0;
    end else begin
      swap_done <= 1'b0;
      if (clearing) begin
        clear_addr <= clear_addr + 11'd1;
        if (clear_addr == 11'(MAP_WORDS - 1)) begin
          clearing   <= 1'b0;
          clear_both <= 1'b0;
          swap_done  <= 1'b1;
        end
      end else if (swap_start) begin
        current_map <= !current_map;
        clearing    <= 1'b1;
        clear_addr  <= '0;
      end
    end
  end

  // ==========================================================================
  // Events
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_ecc_fixed <= 1'b0;
      event_ecc_fatal <= 1'b0;
    end else begin
      event_ecc_fixed <= (previous_valid[3] && previous_single) || (update_stage[3] && update_single);
      event_ecc_fatal <= (previous_valid[3] && previous_double) || (update_stage[3] && update_double);
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // Assertions are judged once rst_n has been low on four edges in a row. A
  // gate-level run starts from random register values, the reset's own included,
  // and the other units must have been in reset with this one.
  logic [31:0] rst_n_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rst_n_seen <= {rst_n_seen[23:0], 8'hA5};
    end else if (rst_n_seen != 32'hA5A5A5A5) begin
      rst_n_seen <= '0;
    end
  end

  // The limit leaves four cycles after the read request, so that it reaches
  // the lane's input register six cycles after it.
  property previous_read_to_limit;
    @(posedge clk) disable iff (rst_n !== 1'b1 || rst_n_seen != 32'hA5A5A5A5)
      ($past(rst_n_seen, 4) != 32'hA5A5A5A5) || ((lim_valid != 4'b0000) == $past(previous_req, 4));
  endproperty
  assert property (previous_read_to_limit);

  property no_block_while_clearing;
    @(posedge clk) disable iff (rst_n !== 1'b1 || rst_n_seen != 32'hA5A5A5A5)
      clearing |-> !region_valid;
  endproperty
  assert property (no_block_while_clearing);

  property swap_only_when_idle;
    @(posedge clk) disable iff (rst_n !== 1'b1 || rst_n_seen != 32'hA5A5A5A5)
      swap_start |-> (updates_idle && !clearing);
  endproperty
  assert property (swap_only_when_idle);

  property done_follows_region;
    @(posedge clk) disable iff (rst_n !== 1'b1 || rst_n_seen != 32'hA5A5A5A5)
      done_valid |-> (done_ptr != write_ptr);
  endproperty
  assert property (done_follows_region);

endmodule
