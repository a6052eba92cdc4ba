// ============================================================================
// lane_coder.sv : both coding paths, packers, candidate SRAM and header
// ============================================================================

module lane_coder
  import coder_pkg::*;
#(
  parameter int SAMPLES_PER_CYCLE = 2,

  // Write FIFO level at which writes take the SRAM port from the read-out.
  // The read-out never meets it while it runs at full rate, and above it the
  // packers can add at most FIFO_DEPTH - FIFO_URGENT words.
  parameter int FIFO_URGENT = (SAMPLES_PER_CYCLE == 1) ? 14 : (SAMPLES_PER_CYCLE == 2) ? 23 : 41
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic                              pass_start,
  input  logic [1:0]                        pass_step,
  input  logic                              pass_limited,
  input  logic                              unit_valid,
  input  logic [SAMPLES_PER_CYCLE*10-1:0]   unit_samples,
  output logic                              can_start,
  output logic                              hdr_valid,
  input  logic                              hdr_ready,
  output logic [31:0]                       hdr_data,
  output logic                              out_valid,
  input  logic                              out_ready,
  output logic [63:0]                       out_data,
  output logic                              out_last
);

  localparam int SPC          = SAMPLES_PER_CYCLE;
  localparam int PACKER_PORTS = (SPC == 4) ? 2 : 1;
  localparam int FIFO_PORTS   = 2 * PACKER_PORTS;
  localparam int FIFO_DEPTH   = (SPC == 1) ? 18 : (SPC == 2) ? 30 : 60;
  localparam int FIFO_COUNT   = $clog2(FIFO_DEPTH + 1);

  // Path tag: last unit, region pair, map limit, step
  localparam int TAG_BITS     = 5;

  // --------------------------------------------------------------------------
  // Pass and position
  // --------------------------------------------------------------------------

  logic       pass_pair;
  logic       current_pair;
  logic [1:0] current_step;
  logic       current_limited;
  logic [1:0] component;
  logic [3:0] row;
  logic [3:0] column;

  logic [1:0] unit_component;
  logic [3:0] unit_row;
  logic [3:0] unit_column;
  logic       unit_pair;
  logic [1:0] unit_step;
  logic       unit_limited;
  logic       unit_chroma;
  logic [3:0] unit_last_column;
  logic [3:0] unit_last_row;
  logic       unit_row_end;
  logic       unit_component_end;

  // A unit in the cycle of pass_start is the first unit of the new pass
  always_comb begin
    unit_component = pass_start ? 2'd0 : component;
    unit_row       = pass_start ? 4'd0 : row;
    unit_column    = pass_start ? 4'd0 : column;
    unit_pair      = pass_start ? pass_pair : current_pair;
    unit_step      = pass_start ? pass_step : current_step;
    unit_limited   = pass_start ? pass_limited : current_limited;
    unit_chroma        = unit_component != 2'd0;
    unit_last_column   = unit_chroma ? 4'd7 : 4'd15;
    unit_last_row      = unit_chroma ? 4'd7 : 4'd15;
    unit_row_end       = unit_column == unit_last_column - 4'(SPC - 1);
    unit_component_end = unit_row_end && unit_row == unit_last_row;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_pair    <= 1'b0;
      current_step    <= 2'd0;
      current_limited <= 1'b0;
      component       <= 2'd0;
      row             <= 4'd0;
      column          <= 4'd0;
    end else begin
      if (pass_start) begin
        current_pair    <= pass_pair;
        current_step    <= pass_step;
        current_limited <= pass_limited;
      end
      if (unit_valid) begin
        if (!unit_row_end) begin
          component <= unit_component;
          row       <= unit_row;
          column    <= unit_column + 4'(SPC);
        end else if (!unit_component_end) begin
          component <= unit_component;
          row       <= unit_row + 4'd1;
          column    <= 4'd0;
        end else begin
          component <= unit_component + 2'd1;
          row       <= 4'd0;
          column    <= 4'd0;
        end
      end else if (pass_start) begin
        component <= 2'd0;
        row       <= 4'd0;
        column    <= 4'd0;
      end
    end
  end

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

  // No unit beyond the last of a pass
  units_within_pass: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || rst_n_seen != 32'hA5A5A5A5)
    unit_valid && !pass_start |-> component != 2'd3);

  // --------------------------------------------------------------------------
  // Stage 0: unit register
  // --------------------------------------------------------------------------

  logic                    s0_valid;
  logic [SPC*10-1:0]       s0_samples;
  logic                    s0_chroma;
  logic [3:0]              s0_row;
  logic [3:0]              s0_column;
  logic                    s0_first;
  logic                    s0_last;
  logic                    s0_pair;
  logic [1:0]              s0_step;
  logic                    s0_limited;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s0_valid <= 1'b0;
    end else begin
      s0_valid <= unit_valid;
    end
  end

  always_ff @(posedge clk) begin
    s0_samples <= unit_samples;
    s0_chroma  <= unit_chroma;
    s0_row     <= unit_row;
    s0_column  <= unit_column;
    s0_first   <= unit_row == 4'd0 && unit_column == 4'd0;
    s0_last    <= unit_component_end && unit_component == 2'd2;
    s0_pair    <= unit_pair;
    s0_step    <= unit_step;
    s0_limited <= unit_limited;
  end

  // --------------------------------------------------------------------------
  // Coding paths
  // --------------------------------------------------------------------------

  logic                    lossless_valid;
  logic [SPC*10-1:0]       lossless_magnitude;
  logic [SPC-1:0]          lossless_negative;
  logic [SPC-1:0]          lossless_coded;
  logic [2:0]              lossless_order;
  logic [TAG_BITS-1:0]     lossless_tag;

  lossless_path #(
    .SAMPLES_PER_CYCLE (SPC),
    .TAG_BITS          (TAG_BITS)
  ) u_lossless_path (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (s0_valid),
    .in_samples    (s0_samples),
    .in_chroma     (s0_chroma),
    .in_row        (s0_row),
    .in_column     (s0_column),
    .in_first      (s0_first),
    .in_tag        ({s0_last, s0_pair, s0_limited, s0_step}),
    .out_valid     (lossless_valid),
    .out_magnitude (lossless_magnitude),
    .out_negative  (lossless_negative),
    .out_coded     (lossless_coded),
    .out_order     (lossless_order),
    .out_tag       (lossless_tag)
  );

  logic                    lossy_valid;
  logic [SPC*10-1:0]       lossy_magnitude;
  logic [SPC-1:0]          lossy_negative;
  logic [SPC-1:0]          lossy_coded;
  logic [2:0]              lossy_order;
  logic [TAG_BITS-1:0]     lossy_tag;

  lossy_path #(
    .SAMPLES_PER_CYCLE (SPC),
    .TAG_BITS          (TAG_BITS)
  ) u_lossy_path (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (s0_valid),
    .in_samples    (s0_samples),
    .in_chroma     (s0_chroma),
    .in_row        (s0_row),
    .in_column     (s0_column),
    .in_first      (s0_first),
    .in_step       (s0_step),
    .in_tag        ({s0_last, s0_pair, s0_limited, s0_step}),
    .out_valid     (lossy_valid),
    .out_magnitude (lossy_magnitude),
    .out_negative  (lossy_negative),
    .out_coded     (lossy_coded),
    .out_order     (lossy_order),
    .out_tag       (lossy_tag)
  );

  // --------------------------------------------------------------------------
  // Bit packers
  // --------------------------------------------------------------------------

  logic [PACKER_PORTS-1:0]       lossless_push_valid;
  logic [PACKER_PORTS-1:0][1:0]  lossless_push_region;
  logic [PACKER_PORTS-1:0][63:0] lossless_push_data;
  logic                          lossless_done;
  logic [13:0]                   lossless_length;
  logic [3:0]                    lossless_info;

  bit_packer #(
    .SAMPLES_PER_CYCLE (SPC),
    .CANDIDATE         (1'b0),
    .PORTS             (PACKER_PORTS),
    .INFO_BITS         (4)
  ) u_lossless_packer (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_valid     (lossless_valid),
    .in_magnitude (lossless_magnitude),
    .in_negative  (lossless_negative),
    .in_coded     (lossless_coded),
    .in_order     (lossless_order),
    .in_last      (lossless_tag[4]),
    .in_pair      (lossless_tag[3]),
    .in_info      (lossless_tag[3:0]),
    .push_valid   (lossless_push_valid),
    .push_region  (lossless_push_region),
    .push_data    (lossless_push_data),
    .done_valid   (lossless_done),
    .done_length  (lossless_length),
    .done_info    (lossless_info)
  );

  logic [PACKER_PORTS-1:0]       lossy_push_valid;
  logic [PACKER_PORTS-1:0][1:0]  lossy_push_region;
  logic [PACKER_PORTS-1:0][63:0] lossy_push_data;
  logic                          lossy_done;
  logic [13:0]                   lossy_length;
  logic                          done_pair;
  logic                          done_limited;
  logic [1:0]                    done_step;

  bit_packer #(
    .SAMPLES_PER_CYCLE (SPC),
    .CANDIDATE         (1'b1),
    .PORTS             (PACKER_PORTS),
    .INFO_BITS         (4)
  ) u_lossy_packer (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_valid     (lossy_valid),
    .in_magnitude (lossy_magnitude),
    .in_negative  (lossy_negative),
    .in_coded     (lossy_coded),
    .in_order     (lossy_order),
    .in_last      (lossy_tag[4]),
    .in_pair      (lossy_tag[3]),
    .in_info      (lossy_tag[3:0]),
    .push_valid   (lossy_push_valid),
    .push_region  (lossy_push_region),
    .push_data    (lossy_push_data),
    .done_valid   (lossy_done),
    .done_length  (lossy_length),
    .done_info    ({done_pair, done_limited, done_step})
  );

  // Both packers must close the same pass together
  packers_agree: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || rst_n_seen != 32'hA5A5A5A5)
    lossless_done |-> lossy_done && lossless_info == {done_pair, done_limited, done_step});

  // --------------------------------------------------------------------------
  // Write FIFO
  // --------------------------------------------------------------------------

  logic [FIFO_PORTS-1:0]        fifo_push_valid;
  logic [FIFO_PORTS-1:0][65:0]  fifo_push_entry;
  logic                         fifo_pop;
  logic                         fifo_head_valid;
  logic [65:0]                  fifo_head_entry;
  logic [FIFO_COUNT-1:0]        fifo_count;
  logic [1:0]                   pair_pending;

  always_comb begin
    for (int p = 0; p < PACKER_PORTS; p++) begin
      fifo_push_valid[p]                = lossless_push_valid[p];
      fifo_push_entry[p]                = {lossless_push_region[p], lossless_push_data[p]};
      fifo_push_valid[PACKER_PORTS + p] = lossy_push_valid[p];
      fifo_push_entry[PACKER_PORTS + p] = {lossy_push_region[p], lossy_push_data[p]};
    end
  end

  packer_fifo #(
    .DEPTH (FIFO_DEPTH),
    .PORTS (FIFO_PORTS),
    .WIDTH (66)
  ) u_packer_fifo (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .push_valid   (fifo_push_valid),
    .push_entry   (fifo_push_entry),
    .pop          (fifo_pop),
    .head_valid   (fifo_head_valid),
    .head_entry   (fifo_head_entry),
    .count        (fifo_count),
    .pair_pending (pair_pending)
  );

  // --------------------------------------------------------------------------
  // Candidate SRAM port: read-out first
  // --------------------------------------------------------------------------

  logic        read_request;
  logic [7:0]  read_addr;
  logic        read_grant;
  logic        fifo_urgent;
  logic        ram_read_valid;
  logic [63:0] ram_read_data;
  logic        release_valid;
  logic        release_pair;

  assign fifo_urgent = fifo_count >= FIFO_COUNT'(FIFO_URGENT);
  assign read_grant  = read_request && !fifo_urgent;
  assign fifo_pop    = fifo_head_valid && !read_grant;

  // Words of each region arrive in order, so the write address is a count
  // kept for each region. A pair's counts restart when its block has left.
  logic [1:0] write_region;
  logic [5:0] written [4];

  assign write_region = fifo_head_entry[65:64];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int r = 0; r < 4; r++) begin
        written[r] <= '0;
      end
    end else begin
      for (int r = 0; r < 4; r++) begin
        if (release_valid && release_pair == 1'(r >> 1)) begin
          written[r] <= '0;
        end else if (fifo_pop && write_region == 2'(r)) begin
          written[r] <= written[r] + 6'd1;
        end
      end
    end
  end

  candidate_ram u_candidate_ram (
    .clk           (clk),
    .rst_n         (rst_n),
    .request_valid (read_grant || fifo_pop),
    .request_write (!read_grant),
    .request_addr  (read_grant ? read_addr : {write_region, written[write_region]}),
    .request_data  (fifo_head_entry[63:0]),
    .read_valid    (ram_read_valid),
    .read_data     (ram_read_data)
  );

  // --------------------------------------------------------------------------
  // Selection, header and read-out
  // --------------------------------------------------------------------------

  select_header #(
    .SAMPLES_PER_CYCLE (SPC)
  ) u_select_header (
    .clk             (clk),
    .rst_n           (rst_n),
    .pass_start      (pass_start),
    .pass_pair       (pass_pair),
    .can_start       (can_start),
    .lossless_done   (lossless_done),
    .lossless_length (lossless_length),
    .lossy_done      (lossy_done),
    .lossy_length    (lossy_length),
    .done_pair       (done_pair),
    .done_step       (done_step),
    .done_limited    (done_limited),
    .pair_pending    (pair_pending),
    .read_request    (read_request),
    .read_addr       (read_addr),
    .read_grant      (read_grant),
    .read_valid      (ram_read_valid),
    .read_data       (ram_read_data),
    .hdr_valid       (hdr_valid),
    .hdr_ready       (hdr_ready),
    .hdr_data        (hdr_data),
    .out_valid       (out_valid),
    .out_ready       (out_ready),
    .out_data        (out_data),
    .out_last        (out_last),
    .release_valid   (release_valid),
    .release_pair    (release_pair)
  );

endmodule
