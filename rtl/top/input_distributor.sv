// ============================================================================
// input_distributor.sv : sample input, framing, lane turn, picture start
// ============================================================================

module input_distributor (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         accept_en,
  input  logic         clearing,

  // Sample stream
  input  logic         smp_valid,
  output logic         smp_ready,
  input  logic         smp_first,
  input  logic [127:0] smp_data,
  // Tag bits 63:43 are reserved and ignored.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]  smp_tag,
  /* verilator lint_on UNUSEDSIGNAL */

  // Beats to the lane port registers
  output logic [3:0]   lane_in_valid,
  output logic         lane_in_first,
  output logic [79:0]  lane_in_data,
  output logic [23:0]  lane_in_mv,
  input  logic [3:0]   lane_in_ready,

  // Block descriptor to the writer and region to drift control
  output logic         desc_valid,
  input  logic         desc_ready,
  output logic [17:0]  desc_index,
  output logic         region_valid,
  output logic [10:0]  region_word,
  output logic [4:0]   region_bit,
  output logic [1:0]   region_lane,
  input  logic         region_ready,

  // Picture start
  input  logic [9:0]   row_blocks,
  input  logic [9:0]   row_blocks_next,
  input  logic         writer_idle,
  input  logic         updates_idle,
  output logic         swap_start,
  input  logic         swap_done,
  output logic         config_hold,
  output logic         config_load,

  // Status
  output logic         event_block_in,
  output logic         event_framing,
  output logic         busy
);

  localparam int BEATS = 48;

  // ==========================================================================
  // Input buffer
  // ==========================================================================

  // The two entries are the input registers. smp_ready is a register, so a
  // beat can arrive one cycle after the buffer stops offering room, and the
  // second entry takes it.
  typedef struct packed {
    logic        first;
    logic        start;
    logic [11:0] mv_y;
    logic [11:0] mv_x;
    logic [8:0]  row;
    logic [8:0]  col;
    logic [79:0] data;
  } beat_t;

  beat_t       buffer [2];
  beat_t       head;
  beat_t       incoming;
  logic        push;
  logic        pop;
  logic        write_ptr;
  logic        read_ptr;
  logic [1:0]  count;
  logic [1:0]  count_next;

  // Bits 15:10 of every sample field are dropped.
  always_comb begin
    incoming.first = smp_first;
    incoming.col   = smp_tag[8:0];
    incoming.row   = smp_tag[17:9];
    incoming.mv_x  = smp_tag[29:18];
    incoming.mv_y  = smp_tag[41:30];
    incoming.start = smp_tag[42];
    for (int sample = 0; sample < 8; sample++) begin
      incoming.data[10*sample +: 10] = smp_data[16*sample +: 10];
    end
  end

  assign push       = smp_valid && smp_ready;
  assign count_next = count + 2'(push) - 2'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      smp_ready <= 1'b0;
      write_ptr <= 1'b0;
      read_ptr  <= 1'b0;
      count     <= '0;
    end else begin
      smp_ready <= accept_en && !clearing && (count_next <= 2'd1);
      count     <= count_next;
      if (push) begin
        write_ptr <= !write_ptr;
      end
      if (pop) begin
        read_ptr <= !read_ptr;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      buffer[write_ptr] <= incoming;
    end
  end

  assign head = buffer[read_ptr];

  // ==========================================================================
  // Framing, lane turn and pacing
  // ==========================================================================

  typedef enum logic [1:0] {
    PICTURE_IDLE,
    PICTURE_DRAIN,
    PICTURE_CLEAR,
    PICTURE_READY
  } picture_state_t;

  picture_state_t picture_state;
  logic [5:0]     beat_count;
  logic [1:0]     lane_turn;
  logic           first_after_reset;
  logic           head_valid;
  logic           block_start;
  logic           starts_picture;
  logic           start_ready;
  logic           pipeline_busy;

  assign head_valid     = (count != 2'd0);
  assign block_start    = (beat_count == 6'd0);
  assign starts_picture = head.start || first_after_reset;
  assign start_ready    = lane_in_ready[lane_turn] && !pipeline_busy && region_ready
                          && (!starts_picture || (picture_state == PICTURE_READY));

  // A picture start beat waits in the buffer, as the head or behind the last
  // beat of the block before it.
  assign config_hold = (head_valid && block_start && starts_picture)
                       || ((count == 2'd2) && (beat_count == 6'(BEATS - 1)) && buffer[!read_ptr].start);

  // The lane never stalls a block once its first beat is taken.
  assign pop         = head_valid && accept_en && (!block_start || start_ready);
  assign config_load = pop && block_start && starts_picture;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count <= '0;
      lane_turn  <= '0;
    end else if (pop) begin
      if (beat_count == 6'(BEATS - 1)) begin
        beat_count <= '0;
        lane_turn  <= lane_turn + 2'd1;
      end else begin
        beat_count <= beat_count + 6'd1;
      end
    end
  end

  always_comb begin
    lane_in_valid = '0;
    lane_in_valid[lane_turn] = pop;
  end

  assign lane_in_first = block_start;
  assign lane_in_data  = head.data;
  assign lane_in_mv    = {head.mv_y, head.mv_x};

  // ==========================================================================
  // Picture start
  // ==========================================================================

  // The first picture after reset needs no swap, since both maps were just
  // cleared.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      picture_state     <= PICTURE_IDLE;
      first_after_reset <= 1'b1;
      swap_start        <= 1'b0;
    end else begin
      swap_start <= 1'b0;
      case (picture_state)
        PICTURE_IDLE: begin
          if (head_valid && block_start && starts_picture && accept_en) begin
            picture_state <= PICTURE_DRAIN;
          end
        end
        PICTURE_DRAIN: begin
          if (writer_idle && updates_idle && !pipeline_busy) begin
            if (first_after_reset) begin
              picture_state <= PICTURE_READY;
            end else begin
              picture_state <= PICTURE_CLEAR;
              swap_start    <= 1'b1;
            end
          end
        end
        PICTURE_CLEAR: begin
          if (swap_done) begin
            picture_state <= PICTURE_READY;
          end
        end
        PICTURE_READY: begin
          if (config_load) begin
            picture_state     <= PICTURE_IDLE;
            first_after_reset <= 1'b0;
          end
        end
        default: begin
          picture_state <= PICTURE_IDLE;
        end
      endcase
    end
  end

  // ==========================================================================
  // Descriptor and region
  // ==========================================================================

  // index = row * ROW_BLOCKS + col and
  // region = (row / 2) * ceil(ROW_BLOCKS / 2) + col / 2,
  // each as two partial products in one stage and their sum in the next.
  // block_rows is the active ROW_BLOCKS, copied here with the block's row so
  // that the products start from registers beside them, not from the register
  // port. On a picture's first block it takes the value that config_load
  // activates on the same edge.
  logic [2:1]  stage_valid;
  logic [8:0]  block_col;
  logic [8:0]  block_row;
  logic [1:0]  block_lane;
  logic [9:0]  block_rows;
  logic [13:0] index_low;
  logic [13:0] index_high;
  logic [8:0]  half_blocks;
  logic [8:0]  stage1_col;
  logic [7:0]  stage1_row_half;
  logic [1:0]  stage1_lane;
  logic [12:0] region_low;
  logic [11:0] region_high;
  logic [7:0]  stage2_col;
  logic [1:0]  stage2_lane;
  logic [15:0] region;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid  <= '0;
      desc_valid   <= 1'b0;
      region_valid <= 1'b0;
    end else begin
      stage_valid  <= {stage_valid[1], pop && block_start};
      region_valid <= stage_valid[2];
      if (stage_valid[2]) begin
        desc_valid <= 1'b1;
      end else if (desc_ready) begin
        desc_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop && block_start) begin
      block_col  <= head.col;
      block_row  <= head.row;
      block_lane <= lane_turn;
      block_rows <= config_load ? row_blocks_next : row_blocks;
    end
    if (stage_valid[1]) begin
      index_low       <= block_row * block_rows[4:0];
      index_high      <= block_row * block_rows[9:5];
      half_blocks     <= 9'((11'(block_rows) + 11'd1) >> 1);
      stage1_col      <= block_col;
      stage1_row_half <= block_row[8:1];
      stage1_lane     <= block_lane;
    end
    if (stage_valid[2]) begin
      desc_index  <= (18'(index_high) << 5) + 18'(index_low) + 18'(stage1_col);
      region_low  <= stage1_row_half * half_blocks[4:0];
      region_high <= stage1_row_half * half_blocks[8:5];
      stage2_col  <= stage1_col[8:1];
      stage2_lane <= stage1_lane;
    end
  end

  assign region      = (16'(region_high) << 5) + 16'(region_low) + 16'(stage2_col);
  assign region_word = region[15:5];
  assign region_bit  = region[4:0];
  assign region_lane = stage2_lane;

  assign pipeline_busy = (|stage_valid) || desc_valid || region_valid;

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

  // The copy equals the active configuration whenever the products use it
  rows_copy_active: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || rst_n_seen != 32'hA5A5A5A5)
    stage_valid[1] |-> (block_rows == row_blocks));

  // A descriptor waiting for the writer must never be overwritten
  descriptor_kept: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || rst_n_seen != 32'hA5A5A5A5)
    !(stage_valid[2] && desc_valid && !desc_ready));

  // ==========================================================================
  // Status
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_block_in <= 1'b0;
      event_framing  <= 1'b0;
    end else begin
      event_block_in <= pop && block_start;
      event_framing  <= pop && (head.first != block_start);
    end
  end

  assign busy = head_valid || !block_start || pipeline_busy;

endmodule
