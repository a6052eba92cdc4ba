// ============================================================================
// pass_reader.sv : sample SRAM read and coding units of a pass
// ============================================================================

module pass_reader #(
  parameter int SAMPLES_PER_CYCLE = 2
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  // Write progress of the sample buffer
  input  logic [7:0]                      write_pointer,
  output logic [7:0]                      read_pointer,

  // Sample SRAM read port
  output logic                            read_en,
  output logic [6:0]                      read_addr,
  input  logic                            read_valid,
  input  logic [59:0]                     read_data,

  // Pass sequencing
  input  logic                            pass_go,
  input  logic [1:0]                      go_step,
  input  logic                            go_limited,
  output logic                            pass_open,
  output logic [8:0]                      units_left,

  // Coder
  output logic                            pass_start,
  output logic [1:0]                      pass_step,
  output logic                            pass_limited,
  output logic                            unit_valid,
  output logic [SAMPLES_PER_CYCLE*10-1:0] unit_samples
);

  localparam int SPC   = SAMPLES_PER_CYCLE;
  localparam int UNITS = 384 / SPC;
  localparam int DEPTH = (SPC == 4) ? 6 : 4;
  localparam int INDEX = $clog2(DEPTH);
  localparam int COUNT = $clog2(DEPTH + 1);

  // ==========================================================================
  // Read requests
  // ==========================================================================

  // A word is read only once the writer has passed it, and only while the
  // word buffer has room for it and for every read still in flight.
  logic [COUNT-1:0] reserved;
  logic             word_pop;

  assign read_en   = (read_pointer != write_pointer) && (reserved < COUNT'(DEPTH));
  assign read_addr = read_pointer[6:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      reserved     <= '0;
    end else begin
      if (read_en) begin
        read_pointer <= read_pointer + 8'd1;
      end
      if (read_en != word_pop) begin
        reserved <= read_en ? reserved + 1'b1 : reserved - 1'b1;
      end
    end
  end

  // ==========================================================================
  // Word buffer
  // ==========================================================================

  logic [59:0]      word_entry [DEPTH];
  logic [INDEX-1:0] push_idx;
  logic [INDEX-1:0] head_idx;
  logic [INDEX-1:0] next_idx;
  logic [COUNT-1:0] word_count;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic        entry_clk;
    logic [59:0] word_q;

    clock_gate u_entry_gate (
      .clk       (clk),
      .en        (read_valid && (push_idx == INDEX'(entry))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word_q <= read_data;
    end

    assign word_entry[entry] = word_q;
  end

  assign next_idx = (head_idx == INDEX'(DEPTH - 1)) ? '0 : head_idx + 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_idx   <= '0;
      head_idx   <= '0;
      word_count <= '0;
    end else begin
      if (read_valid) begin
        push_idx <= (push_idx == INDEX'(DEPTH - 1)) ? '0 : push_idx + 1'b1;
      end
      if (word_pop) begin
        head_idx <= next_idx;
      end
      if (read_valid != word_pop) begin
        word_count <= read_valid ? word_count + 1'b1 : word_count - 1'b1;
      end
    end
  end

  // ==========================================================================
  // Units
  // ==========================================================================

  // A unit is SPC samples from a two-word window at a sample offset. Blocks
  // end on a word boundary, so every pass starts at offset 0. Above one
  // sample a cycle the offset is even, and only its upper bits are kept.
  localparam int OFFSET_LSB = (SPC == 1) ? 0 : 1;

  logic [2-OFFSET_LSB:0] offset_step;
  logic [2:0]            offset;
  logic [3:0]            offset_end;
  logic [2:0]            offset_next;
  logic                  spans_words;
  logic                  unit_ready;
  logic                  unit_load;
  logic [8:0]            units_now;
  logic [119:0]          window;
  logic [SPC*10-1:0]     unit_next;

  assign offset      = 3'(offset_step) << OFFSET_LSB;
  assign offset_end  = 4'(offset) + 4'(SPC);
  assign offset_next = (offset_end >= 4'd6) ? 3'(offset_end - 4'd6) : 3'(offset_end);
  assign spans_words = (offset_end > 4'd6);
  assign unit_ready  = spans_words ? (word_count >= COUNT'(2)) : (word_count != '0);
  assign window      = {word_entry[next_idx], word_entry[head_idx]};
  assign unit_next   = window[10*offset +: SPC*10];
  assign units_now   = pass_go ? 9'(UNITS) : units_left;
  assign unit_load   = (pass_open || pass_go) && unit_ready;
  assign word_pop    = unit_load && (offset_end >= 4'd6);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offset_step <= '0;
      pass_open   <= 1'b0;
      units_left  <= '0;
      pass_start  <= 1'b0;
      unit_valid  <= 1'b0;
    end else begin
      pass_start <= pass_go;
      unit_valid <= unit_load;
      if (pass_go) begin
        pass_open  <= 1'b1;
        units_left <= 9'(UNITS);
      end
      if (unit_load) begin
        offset_step <= (3 - OFFSET_LSB)'(offset_next >> OFFSET_LSB);
        units_left  <= units_now - 9'd1;
        if (units_now == 9'd1) begin
          pass_open <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    unit_samples <= unit_next;
    if (pass_go) begin
      pass_step    <= go_step;
      pass_limited <= go_limited;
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

  property start_between_passes;
    @(posedge clk) disable iff (rst_n !== 1'b1 || rst_n_seen != 32'hA5A5A5A5)
      pass_go |-> !pass_open;
  endproperty
  assert property (start_between_passes);

  property word_buffer_room;
    @(posedge clk) disable iff (rst_n !== 1'b1 || rst_n_seen != 32'hA5A5A5A5)
      read_valid |-> (word_count < COUNT'(DEPTH)) || word_pop;
  endproperty
  assert property (word_buffer_room);

  // The first unit of a pass is loaded in the cycle of pass_go
  property first_unit_at_go;
    @(posedge clk) disable iff (rst_n !== 1'b1 || rst_n_seen != 32'hA5A5A5A5)
      pass_go |-> unit_ready;
  endproperty
  assert property (first_unit_at_go);

endmodule
