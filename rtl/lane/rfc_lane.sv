// ============================================================================
// rfc_lane.sv : lane partition, one block coder with its front end
// ============================================================================

module rfc_lane (
  input  logic        clk,
  input  logic        rst_n,

  // Samples
  input  logic        in_valid,
  input  logic        in_first,
  input  logic [79:0] in_data,
  input  logic [23:0] in_mv,
  output logic        in_ready,

  // Map limit and thresholds
  input  logic        lim_valid,
  input  logic        lim_zero,
  input  logic [95:0] cfg_thresh,

  // Payload and header
  output logic        out_valid,
  input  logic        out_ready,
  output logic [63:0] out_data,
  output logic        out_last,
  output logic        hdr_valid,
  input  logic        hdr_ready,
  output logic [31:0] hdr_data,

  // Scan
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  // The chains are stitched in the layout, so scan_in has no load in RTL.
  input  logic [3:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]  scan_out
);

  localparam int SAMPLES_PER_CYCLE = rfc_params_pkg::SAMPLES_PER_CYCLE;

  localparam int SPC = SAMPLES_PER_CYCLE;

  logic              ports_rst_n;
  logic              front_rst_n;
  logic              coder_rst_n;

  logic              beat_valid;
  logic              beat_first;
  logic [79:0]       beat_data;
  logic [5:0]        beat_index;
  logic [23:0]       block_mv;
  logic              limit_valid;
  logic              limit_zero;
  logic [95:0]       thresholds;
  logic              ready_next;

  logic              write_en;
  logic [6:0]        write_addr;
  logic [59:0]       write_data;
  logic [7:0]        write_pointer;
  logic [7:0]        read_pointer;
  logic              read_en;
  logic [6:0]        read_addr;
  logic              read_valid;
  logic [59:0]       read_data;

  logic              step_valid;
  logic [1:0]        step;
  logic              step_limited;
  logic              step_take;
  logic              pass_go;
  logic [1:0]        go_step;
  logic              go_limited;
  logic              pass_open;
  logic [8:0]        units_left;

  logic              pass_start;
  logic [1:0]        pass_step;
  logic              pass_limited;
  logic              unit_valid;
  logic [SPC*10-1:0] unit_samples;
  logic              can_start;
  logic              coder_out_valid;
  logic              coder_out_ready;
  logic [63:0]       coder_out_data;
  logic              coder_out_last;
  logic              coder_hdr_valid;
  logic              coder_hdr_ready;
  logic [31:0]       coder_hdr_data;

  assign scan_out = '0;

  // ==========================================================================
  // Control and ports
  // ==========================================================================

  lane_control u_control (
    .clk          (clk),
    .rst_n        (rst_n),
    .ports_rst_n  (ports_rst_n),
    .front_rst_n  (front_rst_n),
    .coder_rst_n  (coder_rst_n),
    .beat_valid   (beat_valid),
    .beat_index   (beat_index),
    .step_valid   (step_valid),
    .step         (step),
    .step_limited (step_limited),
    .step_take    (step_take),
    .can_start    (can_start),
    .pass_open    (pass_open),
    .units_left   (units_left),
    .pass_go      (pass_go),
    .go_step      (go_step),
    .go_limited   (go_limited),
    .ready_next   (ready_next)
  );

  lane_port_registers u_ports (
    .clk             (clk),
    .rst_n           (ports_rst_n),
    .scan_en         (scan_en),
    .in_valid        (in_valid),
    .in_first        (in_first),
    .in_data         (in_data),
    .in_mv           (in_mv),
    .in_ready        (in_ready),
    .lim_valid       (lim_valid),
    .lim_zero        (lim_zero),
    .cfg_thresh      (cfg_thresh),
    .out_valid       (out_valid),
    .out_ready       (out_ready),
    .out_data        (out_data),
    .out_last        (out_last),
    .hdr_valid       (hdr_valid),
    .hdr_ready       (hdr_ready),
    .hdr_data        (hdr_data),
    .beat_valid      (beat_valid),
    .beat_first      (beat_first),
    .beat_data       (beat_data),
    .block_mv        (block_mv),
    .limit_valid     (limit_valid),
    .limit_zero      (limit_zero),
    .thresholds      (thresholds),
    .ready_next      (ready_next),
    .coder_out_valid (coder_out_valid),
    .coder_out_ready (coder_out_ready),
    .coder_out_data  (coder_out_data),
    .coder_out_last  (coder_out_last),
    .coder_hdr_valid (coder_hdr_valid),
    .coder_hdr_ready (coder_hdr_ready),
    .coder_hdr_data  (coder_hdr_data)
  );

  // ==========================================================================
  // Sample path
  // ==========================================================================

  sample_buffer u_buffer (
    .clk           (clk),
    .rst_n         (front_rst_n),
    .scan_en       (scan_en),
    .beat_valid    (beat_valid),
    .beat_first    (beat_first),
    .beat_data     (beat_data),
    .beat_index    (beat_index),
    .write_en      (write_en),
    .write_addr    (write_addr),
    .write_data    (write_data),
    .write_pointer (write_pointer)
  );

  sample_ram u_sample_ram (
    .clk        (clk),
    .rst_n      (front_rst_n),
    .scan_en    (scan_en),
    .write_en   (write_en),
    .write_addr (write_addr),
    .write_data (write_data),
    .read_en    (read_en),
    .read_addr  (read_addr),
    .read_valid (read_valid),
    .read_data  (read_data)
  );

  pass_reader #(
    .SAMPLES_PER_CYCLE (SPC)
  ) u_reader (
    .clk           (clk),
    .rst_n         (front_rst_n),
    .scan_en       (scan_en),
    .write_pointer (write_pointer),
    .read_pointer  (read_pointer),
    .read_en       (read_en),
    .read_addr     (read_addr),
    .read_valid    (read_valid),
    .read_data     (read_data),
    .pass_go       (pass_go),
    .go_step       (go_step),
    .go_limited    (go_limited),
    .pass_open     (pass_open),
    .units_left    (units_left),
    .pass_start    (pass_start),
    .pass_step     (pass_step),
    .pass_limited  (pass_limited),
    .unit_valid    (unit_valid),
    .unit_samples  (unit_samples)
  );

  edge_estimator u_estimator (
    .clk          (clk),
    .rst_n        (front_rst_n),
    .scan_en      (scan_en),
    .beat_valid   (beat_valid),
    .beat_index   (beat_index),
    .beat_data    (beat_data),
    .block_mv     (block_mv),
    .thresholds   (thresholds),
    .lim_valid    (limit_valid),
    .lim_zero     (limit_zero),
    .step_valid   (step_valid),
    .step         (step),
    .step_limited (step_limited),
    .step_take    (step_take)
  );

  // ==========================================================================
  // Coder
  // ==========================================================================

  lane_coder #(
    .SAMPLES_PER_CYCLE (SPC)
  ) u_coder (
    .clk          (clk),
    .rst_n        (coder_rst_n),
    .scan_en      (scan_en),
    .pass_start   (pass_start),
    .pass_step    (pass_step),
    .pass_limited (pass_limited),
    .unit_valid   (unit_valid),
    .unit_samples (unit_samples),
    .can_start    (can_start),
    .hdr_valid    (coder_hdr_valid),
    .hdr_ready    (coder_hdr_ready),
    .hdr_data     (coder_hdr_data),
    .out_valid    (coder_out_valid),
    .out_ready    (coder_out_ready),
    .out_data     (coder_out_data),
    .out_last     (coder_out_last)
  );

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // Assertions are judged once coder_rst_n has been low on four edges in a row.
  // A gate-level run starts from random register values, the reset's own
  // included, and the other units must have been in reset with this one.
  logic [31:0] coder_rst_n_seen;

  always_ff @(posedge clk) begin
    if (!coder_rst_n) begin
      coder_rst_n_seen <= {coder_rst_n_seen[23:0], 8'hA5};
    end else if (coder_rst_n_seen != 32'hA5A5A5A5) begin
      coder_rst_n_seen <= '0;
    end
  end

  // Assertions are judged once front_rst_n has been low on four edges in a row.
  // A gate-level run starts from random register values, the reset's own
  // included, and the other units must have been in reset with this one.
  logic [31:0] front_rst_n_seen;

  always_ff @(posedge clk) begin
    if (!front_rst_n) begin
      front_rst_n_seen <= {front_rst_n_seen[23:0], 8'hA5};
    end else if (front_rst_n_seen != 32'hA5A5A5A5) begin
      front_rst_n_seen <= '0;
    end
  end

  // Assertions are judged once ports_rst_n has been low on four edges in a row.
  // A gate-level run starts from random register values, the reset's own
  // included, and the other units must have been in reset with this one.
  logic [31:0] ports_rst_n_seen;

  always_ff @(posedge clk) begin
    if (!ports_rst_n) begin
      ports_rst_n_seen <= {ports_rst_n_seen[23:0], 8'hA5};
    end else if (ports_rst_n_seen != 32'hA5A5A5A5) begin
      ports_rst_n_seen <= '0;
    end
  end

  // Map read to step limit is a fixed timing across both levels. The lane's
  // share runs from lim_valid at the pin to the held limit. A look into the
  // past is judged only where the reset had been seen by then.
  property limit_in_two_cycles;
    @(posedge clk) disable iff (front_rst_n !== 1'b1 || front_rst_n_seen != 32'hA5A5A5A5)
      ($past(front_rst_n_seen, 2) == 32'hA5A5A5A5) && $past(lim_valid && lim_zero, 2)
        |-> step_limited && (!step_valid || (step == 2'd0));
  endproperty
  assert property (limit_in_two_cycles);

  // pass_start is registered, so can_start must hold from the decision on.
  property start_allowed;
    @(posedge clk) disable iff (coder_rst_n !== 1'b1 || coder_rst_n_seen != 32'hA5A5A5A5)
      pass_start |-> can_start;
  endproperty
  assert property (start_allowed);

  // The writer never laps a word that the pass has not read.
  property writer_behind_reader;
    @(posedge clk) disable iff (front_rst_n !== 1'b1 || front_rst_n_seen != 32'hA5A5A5A5)
      write_en |-> ((write_pointer - read_pointer) < 8'd128);
  endproperty
  assert property (writer_behind_reader);

  property units_in_pass;
    @(posedge clk) disable iff (front_rst_n !== 1'b1 || front_rst_n_seen != 32'hA5A5A5A5)
      ($past(front_rst_n_seen) == 32'hA5A5A5A5) && unit_valid |-> (pass_start || $past(pass_open));
  endproperty
  assert property (units_in_pass);

  property first_beat_after_ready;
    @(posedge clk) disable iff (ports_rst_n !== 1'b1 || ports_rst_n_seen != 32'hA5A5A5A5)
      ($past(ports_rst_n_seen, 2) == 32'hA5A5A5A5) && in_valid && in_first |-> $past(in_ready, 2);
  endproperty
  assert property (first_beat_after_ready);

endmodule
