// ============================================================================
// bit_packer.sv : code words packed into 64-bit stream words
// ============================================================================

module bit_packer
  import coder_pkg::*;
#(
  parameter int   SAMPLES_PER_CYCLE = 2,
  parameter logic CANDIDATE         = 1'b0,
  parameter int   PORTS             = (SAMPLES_PER_CYCLE == 4) ? 2 : 1,
  parameter int   INFO_BITS         = 1
) (
  input  logic                                   clk,
  input  logic                                   rst_n,

  input  logic                                   in_valid,
  input  logic [SAMPLES_PER_CYCLE*10-1:0]        in_magnitude,
  input  logic [SAMPLES_PER_CYCLE-1:0]           in_negative,
  input  logic [SAMPLES_PER_CYCLE-1:0]           in_coded,
  input  logic [2:0]                             in_order,
  input  logic                                   in_last,
  input  logic                                   in_pair,
  input  logic [INFO_BITS-1:0]                   in_info,

  output logic [PORTS-1:0]                       push_valid,
  output logic [PORTS-1:0][1:0]                  push_region,
  output logic [PORTS-1:0][63:0]                 push_data,

  output logic                                   done_valid,
  output logic [13:0]                            done_length,
  output logic [INFO_BITS-1:0]                   done_info
);

  localparam int SPC        = SAMPLES_PER_CYCLE;
  localparam int UNIT_BITS  = SPC * CODE_BITS;
  localparam int WINDOW     = ((63 + UNIT_BITS + 63) / 64) * 64;
  localparam int PORTS_USED = (63 + UNIT_BITS) / 64;
  localparam int UNIT_LEN_BITS = $clog2(UNIT_BITS + 1);

  // --------------------------------------------------------------------------
  // Stage 1: code words, left-aligned
  // --------------------------------------------------------------------------

  logic                 c1_valid;
  logic                 c1_last;
  logic                 c1_pair;
  logic [INFO_BITS-1:0] c1_info;
  logic [CODE_BITS-1:0] c1_word [SPC];
  logic [4:0]           c1_length [SPC];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c1_valid <= 1'b0;
    end else begin
      c1_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < SPC; j++) begin
      logic [4:0]           length;
      logic [CODE_BITS-1:0] word;
      length = in_coded[j] ? code_length(in_magnitude[10*j +: 10], in_order) : 5'd0;
      word   = code_word(in_magnitude[10*j +: 10], in_order, in_negative[j]);
      c1_length[j] <= length;
      c1_word[j]   <= in_coded[j] ? (word << (5'(CODE_BITS) - length)) : '0;
    end
    c1_last <= in_last;
    c1_pair <= in_pair;
    c1_info <= in_info;
  end

  // --------------------------------------------------------------------------
  // Stage 2: unit bits, left-aligned
  // --------------------------------------------------------------------------

  logic [UNIT_BITS-1:0]     unit_bits;
  logic [UNIT_LEN_BITS-1:0] unit_length;

  always_comb begin
    logic [UNIT_LEN_BITS-1:0] offset;
    unit_bits = '0;
    offset    = '0;
    for (int j = 0; j < SPC; j++) begin
      unit_bits = unit_bits | ((UNIT_BITS'(c1_word[j]) << (UNIT_BITS - CODE_BITS)) >> offset);
      offset    = offset + UNIT_LEN_BITS'(c1_length[j]);
    end
    unit_length = offset;
  end

  logic                     c2_valid;
  logic                     c2_last;
  logic                     c2_pair;
  logic [INFO_BITS-1:0]     c2_info;
  logic [UNIT_BITS-1:0]     c2_bits;
  logic [UNIT_LEN_BITS-1:0] c2_length;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c2_valid <= 1'b0;
    end else begin
      c2_valid <= c1_valid;
    end
  end

  always_ff @(posedge clk) begin
    c2_bits   <= unit_bits;
    c2_length <= unit_length;
    c2_last   <= c1_last;
    c2_pair   <= c1_pair;
    c2_info   <= c1_info;
  end

  // --------------------------------------------------------------------------
  // Stage 3: append to the pending bits and emit full words
  // --------------------------------------------------------------------------

  logic [63:0]  pending;
  logic [5:0]   fill;
  logic [13:0]  total_length;
  logic [7:0]   word_count;

  logic [WINDOW-1:0] window;
  logic [7:0]        filled;
  logic [1:0]        emitted;
  logic [63:0]       remaining;

  always_comb begin
    window    = {pending, {(WINDOW-64){1'b0}}}
              | ({c2_bits, {(WINDOW-UNIT_BITS){1'b0}}} >> fill);
    filled    = {2'b00, fill} + 8'(c2_length);
    emitted   = c2_valid ? 2'(filled >> 6) : 2'd0;
    remaining = 64'((window << {emitted, 6'd0}) >> (WINDOW - 64));
  end

  // The flush word of a finished pass goes out in the next cycle, on the
  // first port. A first unit of a pass never fills more than PORTS - 1 words
  // from empty, so the ports are enough.
  logic        flush_valid;
  logic [63:0] flush_data;
  logic [7:0]  flush_index;
  logic        flush_pair;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending      <= '0;
      fill         <= '0;
      total_length <= '0;
      word_count   <= '0;
      flush_valid  <= 1'b0;
      done_valid   <= 1'b0;
    end else begin
      flush_valid <= 1'b0;
      done_valid  <= 1'b0;
      if (c2_valid) begin
        if (c2_last) begin
          flush_valid  <= filled[5:0] != 6'd0;
          flush_data   <= remaining;
          flush_index  <= word_count + 8'(emitted);
          flush_pair   <= c2_pair;
          done_valid   <= 1'b1;
          done_length  <= total_length + 14'(c2_length);
          done_info    <= {c2_info};
          pending      <= '0;
          fill         <= '0;
          total_length <= '0;
          word_count   <= '0;
        end else begin
          pending      <= remaining;
          fill         <= filled[5:0];
          total_length <= total_length + 14'(c2_length);
          word_count   <= word_count + 8'(emitted);
        end
      end
    end
  end

  // Push ports, stream byte i of a word in bits 8i+7:8i
  function automatic logic [63:0] byte_order(input logic [63:0] word);
    for (int i = 0; i < 8; i++) begin
      byte_order[8*i +: 8] = word[63-8*i -: 8];
    end
  endfunction

  always_comb begin
    int port;
    push_valid  = '0;
    push_region = '0;
    push_data   = '0;
    port       = 0;
    if (flush_valid) begin
      push_valid[0]  = flush_index < 8'(SLOT_WORDS);
      push_region[0] = {flush_pair, CANDIDATE};
      push_data[0]   = byte_order(flush_data);
      port          = 1;
    end
    for (int w = 0; w < PORTS_USED; w++) begin
      if (w < int'(emitted) && port + w < PORTS) begin
        push_valid[port+w]  = (word_count + 8'(w)) < 8'(SLOT_WORDS);
        push_region[port+w] = {c2_pair, CANDIDATE};
        push_data[port+w]   = byte_order(window[WINDOW-1-64*w -: 64]);
      end
    end
  end

endmodule
