// ============================================================================
// select_header.sv : slot comparison, header and read-out
// ============================================================================

module select_header
  import coder_pkg::*;
#(
  parameter int SAMPLES_PER_CYCLE = 2
) (
  input  logic        clk,
  input  logic        rst_n,

  // Region pairs
  input  logic        pass_start,
  output logic        pass_pair,
  output logic        can_start,

  // End of a pass, lengths registered by the packers
  input  logic        lossless_done,
  input  logic [13:0] lossless_length,
  input  logic        lossy_done,
  input  logic [13:0] lossy_length,
  input  logic        done_pair,
  input  logic [1:0]  done_step,
  input  logic        done_limited,

  // Candidate SRAM
  input  logic [1:0]  pair_pending,
  output logic        read_request,
  output logic [7:0]  read_addr,
  input  logic        read_grant,
  input  logic        read_valid,
  input  logic [63:0] read_data,

  // Lane side
  output logic        hdr_valid,
  input  logic        hdr_ready,
  output logic [31:0] hdr_data,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [63:0] out_data,
  output logic        out_last,

  // A block has left and its region pair is free
  output logic        release_valid,
  output logic        release_pair
);

  localparam logic [1:0] MODE = (SAMPLES_PER_CYCLE == 1) ? 2'd0
                              : (SAMPLES_PER_CYCLE == 2) ? 2'd1 : 2'd2;
  localparam int OUTSTANDING = 4;

  // --------------------------------------------------------------------------
  // Region pair use
  // --------------------------------------------------------------------------

  logic [1:0] busy;
  logic       block_end;
  logic       out_pair;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_pair <= 1'b0;
      busy      <= 2'b00;
    end else begin
      if (pass_start) begin
        pass_pair <= ~pass_pair;
      end
      for (int p = 0; p < 2; p++) begin
        if (pass_start && pass_pair == 1'(p)) begin
          busy[p] <= 1'b1;
        end else if (block_end && out_pair == 1'(p)) begin
          busy[p] <= 1'b0;
        end
      end
    end
  end

  assign can_start = !busy[pass_pair];

  // --------------------------------------------------------------------------
  // Slot comparison, one registered stage
  // --------------------------------------------------------------------------

  logic [1:0]  ready;
  logic [1:0]  lossy;
  logic [10:0] length [2];
  logic [1:0]  step [2];
  logic [1:0]  limited;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 2'b00;
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (lossless_done && done_pair == 1'(p)) begin
          ready[p] <= 1'b1;
        end else if (block_end && out_pair == 1'(p)) begin
          ready[p] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (lossless_done) begin
      if (lossless_length <= 14'(SLOT_BITS)) begin
        lossy[done_pair]  <= 1'b0;
        length[done_pair] <= lossless_length[10:0];
      end else begin
        lossy[done_pair]  <= 1'b1;
        length[done_pair] <= lossy_length[10:0];
      end
      step[done_pair]    <= done_step;
      limited[done_pair] <= done_limited;
    end
  end

  // --------------------------------------------------------------------------
  // Header
  // --------------------------------------------------------------------------

  logic       header_sent;
  logic [5:0] word_total;

  assign word_total = 6'((length[out_pair] + 11'd63) >> 6);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hdr_valid   <= 1'b0;
      header_sent <= 1'b0;
    end else begin
      if (hdr_valid && hdr_ready) begin
        hdr_valid   <= 1'b0;
        header_sent <= 1'b1;
      end else if (ready[out_pair] && !hdr_valid && !header_sent) begin
        hdr_valid <= 1'b1;
      end
      if (block_end) begin
        header_sent <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ready[out_pair] && !hdr_valid && !header_sent) begin
      hdr_data <= {1'b1, 14'd0, limited[out_pair], MODE,
                   lossy[out_pair] ? step[out_pair] : 2'd0,
                   lossy[out_pair], length[out_pair]};
    end
  end

  // --------------------------------------------------------------------------
  // Read-out, at most OUTSTANDING words between request and port
  // --------------------------------------------------------------------------

  logic [5:0] issued;
  logic [2:0] outstanding;
  logic       out_taken;

  assign out_taken    = out_valid && out_ready;
  assign read_request = ready[out_pair] && !pair_pending[out_pair]
                     && issued != word_total && outstanding != 3'(OUTSTANDING);
  assign read_addr    = {out_pair, lossy[out_pair], issued};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued      <= '0;
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + 3'(read_request && read_grant) - 3'(out_taken);
      if (block_end) begin
        issued <= '0;
      end else if (read_request && read_grant) begin
        issued <= issued + 6'd1;
      end
    end
  end

  // Words waiting for the port. All OUTSTANDING words can wait here while
  // the header is still held, so the queue is as deep as the credit.
  logic [63:0] queue [OUTSTANDING];
  logic [2:0]  queue_count;
  logic        queue_pop;
  logic        load_from_queue;
  logic        load_from_ram;
  logic        out_free;
  logic [5:0]  delivered;

  assign out_free        = !out_valid || out_ready;
  assign load_from_queue = out_free && header_sent && queue_count != 3'd0;
  assign load_from_ram   = out_free && header_sent && queue_count == 3'd0 && read_valid;
  assign queue_pop       = load_from_queue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count + 3'(read_valid && !load_from_ram) - 3'(queue_pop);
    end
  end

  always_ff @(posedge clk) begin
    logic [1:0] write_slot;
    if (queue_pop) begin
      for (int i = 0; i < OUTSTANDING - 1; i++) begin
        queue[i] <= queue[i+1];
      end
    end
    write_slot = 2'(queue_count - 3'(queue_pop));
    if (read_valid && !load_from_ram) begin
      queue[write_slot] <= read_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      delivered <= '0;
    end else begin
      if (load_from_queue || load_from_ram) begin
        out_valid <= 1'b1;
        delivered <= delivered + 6'd1;
      end else if (out_taken) begin
        out_valid <= 1'b0;
      end
      if (block_end) begin
        delivered <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_from_queue || load_from_ram) begin
      out_data <= load_from_queue ? queue[0] : read_data;
    end
  end

  // out_last is known from reset on, as a control output
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_last <= 1'b0;
    end else if (load_from_queue || load_from_ram) begin
      out_last <= delivered + 6'd1 == word_total;
    end
  end

  assign block_end     = out_taken && out_last;
  assign release_valid = block_end;
  assign release_pair  = out_pair;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_pair <= 1'b0;
    end else if (block_end) begin
      out_pair <= ~out_pair;
    end
  end

  // --------------------------------------------------------------------------
  // Interface rules
  // --------------------------------------------------------------------------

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

  // The comparison and select take exactly one registered cycle
  slot_comparison_one_cycle: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || rst_n_seen != 32'hA5A5A5A5)
    lossless_done |=> ready[$past(done_pair)]
                      && lossy[$past(done_pair)] == ($past(lossless_length) > 14'(SLOT_BITS)));

  packers_finish_together: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || rst_n_seen != 32'hA5A5A5A5)
    lossless_done == lossy_done);

  start_only_when_free: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || rst_n_seen != 32'hA5A5A5A5)
    pass_start |-> can_start);

  pair_free_at_close: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || rst_n_seen != 32'hA5A5A5A5)
    lossless_done |-> !ready[done_pair]);

  queue_no_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || rst_n_seen != 32'hA5A5A5A5)
    queue_count <= 3'(OUTSTANDING) |=> queue_count <= 3'(OUTSTANDING));

  header_before_words: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || rst_n_seen != 32'hA5A5A5A5)
    out_valid |-> header_sent);

  lossy_fits: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || rst_n_seen != 32'hA5A5A5A5)
    lossy_done |-> lossy_length <= 14'(SLOT_BITS));

endmodule
