// ============================================================================
// sample_buffer.sv : beat repacking and write FIFO to the sample SRAM
// ============================================================================

module sample_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Registered beats from the lane port
  input  logic        beat_valid,
  input  logic        beat_first,
  input  logic [79:0] beat_data,
  output logic [5:0]  beat_index,

  // Sample SRAM write port
  output logic        write_en,
  output logic [6:0]  write_addr,
  output logic [59:0] write_data,

  // Words written so far, modulo 256
  output logic [7:0]  write_pointer
);

  localparam int BANK_DEPTH = 9;
  localparam int BANK_COUNT = $clog2(BANK_DEPTH + 1);

  // ==========================================================================
  // Beat count and repacking phase
  // ==========================================================================

  logic [5:0]  beat_count;
  logic [1:0]  phase_count;
  logic [1:0]  phase;
  logic [39:0] leftover;

  assign beat_index = beat_first ? 6'd0 : beat_count;
  assign phase      = beat_first ? 2'd0 : phase_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count  <= '0;
      phase_count <= '0;
    end else if (beat_valid) begin
      beat_count  <= (beat_index == 6'd47) ? 6'd0 : beat_index + 6'd1;
      phase_count <= (phase == 2'd2) ? 2'd0 : phase + 2'd1;
    end
  end

  // Samples 6 and 7 wait after phase 0, samples 4 to 7 after phase 1.
  always_ff @(posedge clk) begin
    if (beat_valid && (phase == 2'd0)) begin
      leftover[19:0] <= beat_data[79:60];
    end
    if (beat_valid && (phase == 2'd1)) begin
      leftover <= beat_data[79:40];
    end
  end

  // Three beats make four words: word 4k from phase 0, 4k+1 from phase 1,
  // 4k+2 and 4k+3 from phase 2. Even words go to one bank, odd to the other.
  logic        even_push;
  logic        odd_push;
  logic [59:0] even_word;
  logic [59:0] odd_word;

  assign even_push = beat_valid && (phase != 2'd1);
  assign odd_push  = beat_valid && (phase != 2'd0);
  assign even_word = (phase == 2'd0) ? beat_data[59:0] : {beat_data[19:0], leftover};
  assign odd_word  = (phase == 2'd1) ? {beat_data[39:0], leftover[19:0]} : beat_data[79:20];

  // ==========================================================================
  // Write FIFO banks
  // ==========================================================================

  logic [59:0]           even_entry [BANK_DEPTH];
  logic [59:0]           odd_entry  [BANK_DEPTH];
  logic [BANK_DEPTH-1:0] even_write_slot;
  logic [BANK_DEPTH-1:0] odd_write_slot;
  logic [BANK_DEPTH-1:0] even_read_slot;
  logic [BANK_DEPTH-1:0] odd_read_slot;
  logic [BANK_COUNT-1:0] even_count;
  logic [BANK_COUNT-1:0] odd_count;
  logic                  pop_odd;
  logic                  even_pop;
  logic                  odd_pop;

  // Entry clocks run only for the word written into them. The slots are
  // one-hot rings.
  for (genvar entry = 0; entry < BANK_DEPTH; entry++) begin : g_entry
    logic        even_clk;
    logic        odd_clk;
    logic [59:0] even_word_q;
    logic [59:0] odd_word_q;

    clock_gate u_even_gate (
      .clk       (clk),
      .en        (even_push && even_write_slot[entry]),
      .scan_en   (scan_en),
      .gated_clk (even_clk)
    );

    clock_gate u_odd_gate (
      .clk       (clk),
      .en        (odd_push && odd_write_slot[entry]),
      .scan_en   (scan_en),
      .gated_clk (odd_clk)
    );

    always_ff @(posedge even_clk) begin
      even_word_q <= even_word;
    end

    always_ff @(posedge odd_clk) begin
      odd_word_q <= odd_word;
    end

    assign even_entry[entry] = even_word_q;
    assign odd_entry[entry]  = odd_word_q;
  end

  // Words leave in order, so the banks are read alternately.
  assign even_pop = !pop_odd && (even_count != '0);
  assign odd_pop  = pop_odd && (odd_count != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      even_write_slot <= BANK_DEPTH'(1);
      odd_write_slot  <= BANK_DEPTH'(1);
      even_read_slot  <= BANK_DEPTH'(1);
      odd_read_slot   <= BANK_DEPTH'(1);
      even_count     <= '0;
      odd_count      <= '0;
      pop_odd        <= 1'b0;
    end else begin
      if (even_push) begin
        even_write_slot <= {even_write_slot[BANK_DEPTH-2:0], even_write_slot[BANK_DEPTH-1]};
      end
      if (odd_push) begin
        odd_write_slot <= {odd_write_slot[BANK_DEPTH-2:0], odd_write_slot[BANK_DEPTH-1]};
      end
      if (even_pop) begin
        even_read_slot <= {even_read_slot[BANK_DEPTH-2:0], even_read_slot[BANK_DEPTH-1]};
      end
      if (odd_pop) begin
        odd_read_slot <= {odd_read_slot[BANK_DEPTH-2:0], odd_read_slot[BANK_DEPTH-1]};
      end
      if (even_push != even_pop) begin
        even_count <= even_push ? even_count + 1'b1 : even_count - 1'b1;
      end
      if (odd_push != odd_pop) begin
        odd_count <= odd_push ? odd_count + 1'b1 : odd_count - 1'b1;
      end
      if (write_en) begin
        pop_odd <= !pop_odd;
      end
    end
  end

  // ==========================================================================
  // SRAM write
  // ==========================================================================

  // Every block is 64 words, so the pointer moves through the halves in
  // turn and its bit 6 names the half.
  logic [59:0] even_head;
  logic [59:0] odd_head;

  always_comb begin
    even_head = '0;
    odd_head  = '0;
    for (int entry = 0; entry < BANK_DEPTH; entry++) begin
      even_head = even_head | ({60{even_read_slot[entry]}} & even_entry[entry]);
      odd_head  = odd_head | ({60{odd_read_slot[entry]}} & odd_entry[entry]);
    end
  end

  assign write_en   = even_pop || odd_pop;
  assign write_addr = write_pointer[6:0];
  assign write_data = pop_odd ? odd_head : even_head;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else if (write_en) begin
      write_pointer <= write_pointer + 8'd1;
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

  property even_bank_room;
    @(posedge clk) disable iff (rst_n !== 1'b1 || rst_n_seen != 32'hA5A5A5A5)
      even_push |-> (even_count < BANK_COUNT'(BANK_DEPTH)) || even_pop;
  endproperty
  assert property (even_bank_room);

  property odd_bank_room;
    @(posedge clk) disable iff (rst_n !== 1'b1 || rst_n_seen != 32'hA5A5A5A5)
      odd_push |-> (odd_count < BANK_COUNT'(BANK_DEPTH)) || odd_pop;
  endproperty
  assert property (odd_bank_room);

  property block_starts_aligned;
    @(posedge clk) disable iff (rst_n !== 1'b1 || rst_n_seen != 32'hA5A5A5A5)
      (beat_valid && beat_first) |-> (beat_count == 6'd0);
  endproperty
  assert property (block_starts_aligned);

endmodule
