// ============================================================================
// register_port.sv : configuration, status and counter registers
// ============================================================================

module register_port #(
  parameter int SAMPLES_PER_CYCLE = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        por_rst_n,
  input  logic        scan_en,
  input  logic        accept_en,

  // Register port pins
  input  logic        reg_req,
  input  logic        reg_write,
  // Address bits 1:0 are ignored.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  reg_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // Active configuration
  input  logic        config_hold,
  input  logic        config_load,
  output logic        cfg_update,
  output logic [39:4] slot_base,
  output logic [39:4] header_base,
  output logic [9:0]  row_blocks,
  output logic [9:0]  row_blocks_next,
  output logic [95:0] thresh,
  output logic [3:0]  cfg_id,
  output logic [3:0]  cfg_outstanding,
  output logic [3:0]  cfg_cache,
  output logic [2:0]  cfg_prot,

  // Map error injection
  output logic        inject_arm,
  output logic [5:0]  inject_first,
  output logic [5:0]  inject_second,
  input  logic        inject_done,

  // Events and state
  input  logic        event_block_in,
  input  logic        event_lossless,
  input  logic        event_lossy,
  input  logic        event_framing,
  input  logic        event_axi_error,
  input  logic        event_lost,
  input  logic        event_ecc_fixed,
  input  logic        event_ecc_fatal,
  input  logic        reset_start,
  input  logic        input_busy,
  input  logic        writer_idle,
  input  logic        clearing
);

  // ==========================================================================
  // Offsets and reset values
  // ==========================================================================

  localparam logic [5:0] ID_IDX              = 6'h00;
  localparam logic [5:0] PARAMS_IDX          = 6'h01;
  localparam logic [5:0] SLOT_BASE_LO_IDX    = 6'h02;
  localparam logic [5:0] SLOT_BASE_HI_IDX    = 6'h03;
  localparam logic [5:0] HEADER_BASE_LO_IDX  = 6'h04;
  localparam logic [5:0] HEADER_BASE_HI_IDX  = 6'h05;
  localparam logic [5:0] ROW_BLOCKS_IDX      = 6'h06;
  localparam logic [5:0] THRESH1_IDX         = 6'h07;
  localparam logic [5:0] THRESH2_IDX         = 6'h08;
  localparam logic [5:0] THRESH3_IDX         = 6'h09;
  localparam logic [5:0] AXI_CTRL_IDX        = 6'h0A;
  localparam logic [5:0] STATUS_IDX          = 6'h0B;
  localparam logic [5:0] BLOCKS_IN_IDX       = 6'h0C;
  localparam logic [5:0] BLOCKS_LOSSLESS_IDX = 6'h0D;
  localparam logic [5:0] BLOCKS_LOSSY_IDX    = 6'h0E;
  localparam logic [5:0] ECC_INJECT_IDX      = 6'h0F;
  localparam logic [5:0] AXI_ERRORS_IDX      = 6'h10;
  localparam logic [5:0] REVISION_IDX        = 6'h11;

  localparam logic [31:0] ID_VALUE         = 32'h4252_4643;
  localparam logic [31:0] PARAMS_VALUE     = {24'd0, 4'd4, 4'(SAMPLES_PER_CYCLE)};
  localparam logic [7:0]  REVISION_VALUE   = 8'h30;
  localparam logic [9:0]  ROW_BLOCKS_RESET = 10'h1E0;
  localparam logic [31:0] THRESH1_RESET    = 32'h0010_0000;
  localparam logic [31:0] THRESH2_RESET    = 32'h0080_0000;
  localparam logic [31:0] THRESH3_RESET    = 32'h0400_0000;
  localparam logic [14:0] AXI_CTRL_RESET   = 15'h0380;

  // ==========================================================================
  // Request registers
  // ==========================================================================

  // The pins are registered, so the port budget ends here and the decode and
  // read multiplexer get a whole cycle. The copy taken in the acknowledge
  // cycle is dropped, because the pins still hold the completed request.
  logic        request_valid;
  logic        request_write;
  logic [5:0]  request_index;
  logic [31:0] request_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      request_write <= 1'b0;
      request_index <= '0;
      request_data  <= '0;
    end else begin
      request_valid <= reg_req && !reg_ack;
      request_write <= reg_write;
      request_index <= reg_addr[7:2];
      request_data  <= reg_wdata;
    end
  end

  // ==========================================================================
  // Request and acknowledge
  // ==========================================================================

  // A registered request is accepted one cycle after it was taken from the
  // pins and lands on the edge that raises reg_ack.
  logic        accept;
  logic        config_write;
  logic        write_valid;
  logic [5:0]  write_idx;
  logic [31:0] write_data;
  logic [31:0] read_value;

  assign write_idx    = request_index;
  assign write_data   = request_data;
  assign config_write = request_write && (write_idx >= SLOT_BASE_LO_IDX) && (write_idx <= AXI_CTRL_IDX);

  // A picture start beat can already sit in the input buffer. Configuration
  // writes wait until its active copy is loaded, so that a write landing
  // after the beat's transfer applies to the next picture.
  assign accept      = rst_n && request_valid && !reg_ack && accept_en && !(config_write && config_hold);
  assign write_valid = accept && request_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_ack   <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack <= accept;
      if (accept && !request_write) begin
        reg_rdata <= read_value;
      end
    end
  end

  // ==========================================================================
  // Programmed copies
  // ==========================================================================

  logic [31:4] slot_lo;
  logic [7:0]  slot_hi;
  logic [31:4] header_lo;
  logic [7:0]  header_hi;
  logic [9:0]  rows;
  logic [31:0] thresh1;
  logic [31:0] thresh2;
  logic [31:0] thresh3;
  logic [14:0] axi_ctrl;
  logic        program_hit;
  logic        program_clk;

  assign program_hit = accept && config_write;

  // Written a few times a picture at most
  clock_gate u_program_gate (
    .clk       (clk),
    .en        (program_hit || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (program_clk)
  );

  always_ff @(posedge program_clk) begin
    if (!rst_n) begin
      slot_lo   <= '0;
      slot_hi   <= '0;
      header_lo <= '0;
      header_hi <= '0;
      rows      <= ROW_BLOCKS_RESET;
      thresh1   <= THRESH1_RESET;
      thresh2   <= THRESH2_RESET;
      thresh3   <= THRESH3_RESET;
      axi_ctrl  <= AXI_CTRL_RESET;
    end else begin
      case (write_idx)
        SLOT_BASE_LO_IDX:   slot_lo   <= write_data[31:4];
        SLOT_BASE_HI_IDX:   slot_hi   <= write_data[7:0];
        HEADER_BASE_LO_IDX: header_lo <= write_data[31:4];
        HEADER_BASE_HI_IDX: header_hi <= write_data[7:0];
        ROW_BLOCKS_IDX:     rows      <= write_data[9:0];
        THRESH1_IDX:        thresh1   <= write_data;
        THRESH2_IDX:        thresh2   <= write_data;
        THRESH3_IDX:        thresh3   <= write_data;
        AXI_CTRL_IDX:       axi_ctrl  <= write_data[14:0];
        default: ;
      endcase
    end
  end

  // ==========================================================================
  // Active copies
  // ==========================================================================

  // Programmed row count, for the distributor's own copy
  assign row_blocks_next = rows;

  logic active_clk;

  // Loaded on the edge that accepts the first beat of a picture
  clock_gate u_active_gate (
    .clk       (clk),
    .en        (config_load || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (active_clk)
  );

  always_ff @(posedge active_clk) begin
    if (!rst_n) begin
      slot_base       <= '0;
      header_base     <= '0;
      row_blocks      <= ROW_BLOCKS_RESET;
      thresh          <= {THRESH3_RESET, THRESH2_RESET, THRESH1_RESET};
      cfg_id          <= AXI_CTRL_RESET[3:0];
      cfg_outstanding <= AXI_CTRL_RESET[7:4];
      cfg_cache       <= AXI_CTRL_RESET[11:8];
      cfg_prot        <= AXI_CTRL_RESET[14:12];
    end else begin
      slot_base       <= {slot_hi, slot_lo};
      header_base     <= {header_hi, header_lo};
      row_blocks      <= rows;
      thresh          <= {thresh3, thresh2, thresh1};
      cfg_id          <= axi_ctrl[3:0];
      cfg_outstanding <= (axi_ctrl[7:4] == 4'd0) ? 4'd1 : axi_ctrl[7:4];
      cfg_cache       <= axi_ctrl[11:8];
      cfg_prot        <= axi_ctrl[14:12];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_update <= 1'b0;
    end else begin
      cfg_update <= config_load;
    end
  end

  // ==========================================================================
  // ECC_INJECT
  // ==========================================================================

  logic inject_write;

  assign inject_write = write_valid && (write_idx == ECC_INJECT_IDX);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_arm    <= 1'b0;
      inject_first  <= '0;
      inject_second <= '0;
    end else if (inject_write) begin
      inject_arm    <= write_data[31];
      inject_first  <= write_data[5:0];
      inject_second <= write_data[13:8];
    end else if (inject_done) begin
      inject_arm <= 1'b0;
    end
  end

  // ==========================================================================
  // STATUS
  // ==========================================================================

  // LOST is kept through a warm reset, so it takes only the power-on reset.
  logic [3:0] status_sticky;
  logic [3:0] status_set;
  logic [4:0] status_clear;
  logic       lost;

  assign status_set   = {event_ecc_fatal, event_ecc_fixed, event_axi_error, event_framing};
  assign status_clear = (write_valid && (write_idx == STATUS_IDX)) ? write_data[4:0] : 5'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_sticky <= '0;
    end else begin
      status_sticky <= (status_sticky & ~{status_clear[4:3], status_clear[1:0]}) | status_set;
    end
  end

  always_ff @(posedge clk) begin
    if (!por_rst_n) begin
      lost <= 1'b0;
    end else if (event_lost || (reset_start && input_busy)) begin
      lost <= 1'b1;
    end else if (status_clear[2]) begin
      lost <= 1'b0;
    end
  end

  // ==========================================================================
  // Counters
  // ==========================================================================

  logic [31:0] blocks_in;
  logic [31:0] blocks_lossless;
  logic [31:0] blocks_lossy;
  logic [31:0] axi_errors;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      blocks_in       <= '0;
      blocks_lossless <= '0;
      blocks_lossy    <= '0;
      axi_errors      <= '0;
    end else begin
      if (write_valid && (write_idx == BLOCKS_IN_IDX)) begin
        blocks_in <= '0;
      end else if (event_block_in) begin
        blocks_in <= blocks_in + 32'd1;
      end
      if (write_valid && (write_idx == BLOCKS_LOSSLESS_IDX)) begin
        blocks_lossless <= '0;
      end else if (event_lossless) begin
        blocks_lossless <= blocks_lossless + 32'd1;
      end
      if (write_valid && (write_idx == BLOCKS_LOSSY_IDX)) begin
        blocks_lossy <= '0;
      end else if (event_lossy) begin
        blocks_lossy <= blocks_lossy + 32'd1;
      end
      if (write_valid && (write_idx == AXI_ERRORS_IDX)) begin
        axi_errors <= '0;
      end else if (event_axi_error) begin
        axi_errors <= axi_errors + 32'd1;
      end
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  logic       busy;
  logic [7:0] revision;

  assign busy = input_busy || !writer_idle;

  // One kept tie cell a bit, so that a metal change can set the value
  revision_ties #(
    .VALUE (REVISION_VALUE)
  ) u_revision (
    .value (revision)
  );

  always_comb begin
    case (request_index)
      ID_IDX:              read_value = ID_VALUE;
      PARAMS_IDX:          read_value = PARAMS_VALUE;
      SLOT_BASE_LO_IDX:    read_value = {slot_lo, 4'd0};
      SLOT_BASE_HI_IDX:    read_value = {24'd0, slot_hi};
      HEADER_BASE_LO_IDX:  read_value = {header_lo, 4'd0};
      HEADER_BASE_HI_IDX:  read_value = {24'd0, header_hi};
      ROW_BLOCKS_IDX:      read_value = {22'd0, rows};
      THRESH1_IDX:         read_value = thresh1;
      THRESH2_IDX:         read_value = thresh2;
      THRESH3_IDX:         read_value = thresh3;
      AXI_CTRL_IDX:        read_value = {17'd0, axi_ctrl};
      STATUS_IDX:          read_value = {22'd0, busy, clearing, 3'd0, status_sticky[3:2], lost, status_sticky[1:0]};
      BLOCKS_IN_IDX:       read_value = blocks_in;
      BLOCKS_LOSSLESS_IDX: read_value = blocks_lossless;
      BLOCKS_LOSSY_IDX:    read_value = blocks_lossy;
      ECC_INJECT_IDX:      read_value = {inject_arm, 17'd0, inject_second, 2'd0, inject_first};
      AXI_ERRORS_IDX:      read_value = axi_errors;
      REVISION_IDX:        read_value = {24'd0, revision};
      default:             read_value = '0;
    endcase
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

  property ack_one_cycle;
    @(posedge clk) disable iff (rst_n !== 1'b1 || rst_n_seen != 32'hA5A5A5A5)
      reg_ack |=> !reg_ack;
  endproperty
  assert property (ack_one_cycle);

  property ack_needs_request;
    @(posedge clk) disable iff (rst_n !== 1'b1 || rst_n_seen != 32'hA5A5A5A5)
      ($past(rst_n_seen) == 32'hA5A5A5A5) && $rose(reg_ack) |-> $past(request_valid) && $past(reg_req, 2);
  endproperty
  assert property (ack_needs_request);

endmodule
