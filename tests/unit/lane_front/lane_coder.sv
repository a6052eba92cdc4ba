// ============================================================================
// lane_coder.sv : coder stand-in that checks the units of every pass
// ============================================================================

module lane_coder
  import lane_front_tb_pkg::*;
#(
  parameter int SAMPLES_PER_CYCLE = 2
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,
  input  logic                            pass_start,
  input  logic [1:0]                      pass_step,
  input  logic                            pass_limited,
  input  logic                            unit_valid,
  input  logic [SAMPLES_PER_CYCLE*10-1:0] unit_samples,
  output logic                            can_start,
  output logic                            hdr_valid,
  input  logic                            hdr_ready,
  output logic [31:0]                     hdr_data,
  output logic                            out_valid,
  input  logic                            out_ready,
  output logic [63:0]                     out_data,
  output logic                            out_last
);

  localparam int SPC   = SAMPLES_PER_CYCLE;
  localparam int UNITS = 384 / SPC;

  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ==========================================================================
  // Unit check
  // ==========================================================================

  pass_t current;
  bit    in_pass = 1'b0;
  int    unit_count = 0;
  int    readout_queue [$];

  always @(posedge clk) begin
    if (!rst_n) begin
      in_pass    = 1'b0;
      unit_count = 0;
    end else begin
      if (pass_start) begin
        if (in_pass) begin
          report_error($sformatf("pass %0d: pass_start after %0d of %0d units", current.id, unit_count, UNITS));
        end
        if (!can_start) begin
          report_error("pass_start while can_start is low");
        end
        if (expected_passes.size() == 0) begin
          report_error("pass_start with no block sent");
        end else begin
          current = expected_passes.pop_front();
          if (pass_step !== current.step || pass_limited !== current.limited) begin
            report_error($sformatf("pass %0d: step %0d limited %0d, expected %0d and %0d",
                                   current.id, pass_step, pass_limited, current.step, current.limited));
          end
        end
        in_pass    = 1'b1;
        unit_count = 0;
        pass_start_cycle.push_back(cycle);
      end
      if (unit_valid) begin
        if (!in_pass) begin
          report_error("unit outside a pass");
        end else begin
          for (int j = 0; j < SPC; j++) begin
            if (unit_samples[10*j +: 10] !== current.samples[unit_count*SPC + j]) begin
              report_error($sformatf("pass %0d unit %0d sample %0d: %0d, expected %0d", current.id,
                                     unit_count, j, unit_samples[10*j +: 10],
                                     current.samples[unit_count*SPC + j]));
            end
          end
          unit_count++;
          if (unit_count == UNITS) begin
            in_pass = 1'b0;
            pass_last_cycle.push_back(cycle);
            readout_queue.push_back(current.id);
          end
        end
      end
    end
  end

  // ==========================================================================
  // Region pairs and read-out
  // ==========================================================================

  // Two region pairs as in the coder: a pass takes the pair after the one
  // of the pass before, which must have been read out.
  logic [1:0] busy;
  logic       pass_pair;
  logic       read_pair;
  int         word_index;
  bit         header_sent;
  int         readout_id;

  assign can_start = !busy[pass_pair];

  always @(posedge clk) begin
    if (!rst_n) begin
      busy        <= 2'b00;
      pass_pair   <= 1'b0;
      read_pair   <= 1'b0;
      hdr_valid   <= 1'b0;
      out_valid   <= 1'b0;
      out_last    <= 1'b0;
      word_index  = 0;
      header_sent = 1'b0;
      readout_queue.delete();
    end else begin
      if (pass_start) begin
        busy[pass_pair] <= 1'b1;
        pass_pair       <= !pass_pair;
      end

      if (hdr_valid && hdr_ready) begin
        hdr_valid <= 1'b0;
      end
      if (out_valid && out_ready) begin
        out_valid <= 1'b0;
        word_index++;
        if (out_last) begin
          busy[read_pair] <= 1'b0;
          read_pair       <= !read_pair;
          header_sent     = 1'b0;
          word_index      = 0;
          void'(readout_queue.pop_front());
        end
      end

      if (readout_queue.size() > 0 && !hold_readout) begin
        readout_id = readout_queue[0];
        if (!header_sent && !hdr_valid) begin
          hdr_valid   <= 1'b1;
          hdr_data    <= 32'(readout_id);
          header_sent = 1'b1;
        end else if (header_sent && !(hdr_valid && !hdr_ready)
                     && (!out_valid || out_ready) && (word_index < words_per_block)
                     && !(out_valid && out_last)) begin
          out_valid <= 1'b1;
          out_data  <= {32'(readout_id), 32'(word_index)};
          out_last  <= (word_index == words_per_block - 1);
        end
      end
    end
  end

endmodule
