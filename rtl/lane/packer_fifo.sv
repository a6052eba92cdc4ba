// ============================================================================
// packer_fifo.sv : shared write FIFO of both bit packers
// ============================================================================

module packer_fifo #(
  parameter int DEPTH = 30,
  parameter int PORTS = 2,
  parameter int WIDTH = 66
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  input  logic [PORTS-1:0]            push_valid,
  input  logic [PORTS-1:0][WIDTH-1:0] push_entry,

  input  logic                        pop,
  output logic                        head_valid,
  output logic [WIDTH-1:0]            head_entry,

  output logic [$clog2(DEPTH+1)-1:0]  count,
  output logic [1:0]                  pair_pending
);

  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam int BANK_BITS  = (PORTS > 1) ? $clog2(PORTS) : 1;

  // Pair bit of an entry
  localparam int PAIR_BIT = WIDTH - 1;

  logic [INDEX_BITS-1:0] write_index;
  logic [INDEX_BITS-1:0] read_index;
  logic [COUNT_BITS-1:0] pair_count [2];

  // --------------------------------------------------------------------------
  // This cycle's pushes, packed to the front and turned to their banks
  // --------------------------------------------------------------------------

  // Entry e sits in bank e mod PORTS. Consecutive pushes land in consecutive
  // entries, so every bank takes at most one word a cycle and an entry needs
  // no multiplexer of its own. DEPTH must be a multiple of PORTS to keep the
  // banks in step across the wrap.
  logic [WIDTH-1:0]      packed_entry [PORTS];
  logic [COUNT_BITS-1:0] pushes;
  logic [COUNT_BITS-1:0] pair_pushes [2];
  logic [WIDTH-1:0]      bank_data [PORTS];
  logic [BANK_BITS-1:0]  first_bank;

  always_comb begin
    int packed_count;
    packed_count   = 0;
    pair_pushes[0] = '0;
    pair_pushes[1] = '0;
    for (int i = 0; i < PORTS; i++) begin
      int seen;
      seen            = 0;
      packed_entry[i] = push_entry[PORTS-1];
      for (int p = 0; p < PORTS; p++) begin
        if (push_valid[p]) begin
          if (seen == i) begin
            packed_entry[i] = push_entry[p];
          end
          seen = seen + 1;
        end
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      if (push_valid[p]) begin
        packed_count = packed_count + 1;
        if (push_entry[p][PAIR_BIT]) begin
          pair_pushes[1] = pair_pushes[1] + 1'b1;
        end else begin
          pair_pushes[0] = pair_pushes[0] + 1'b1;
        end
      end
    end
    pushes = COUNT_BITS'(packed_count);

    first_bank = BANK_BITS'(write_index % INDEX_BITS'(PORTS));
    for (int b = 0; b < PORTS; b++) begin
      logic [BANK_BITS-1:0] turn;
      turn         = BANK_BITS'(b) - first_bank;
      bank_data[b] = packed_entry[turn];
    end
  end

  function automatic logic [INDEX_BITS-1:0] advance(input logic [INDEX_BITS-1:0] index,
                                                    input logic [COUNT_BITS-1:0] step);
    logic [INDEX_BITS:0] sum;
    sum = {1'b0, index} + (INDEX_BITS+1)'(step);
    if (sum >= (INDEX_BITS+1)'(DEPTH)) begin
      sum = sum - (INDEX_BITS+1)'(DEPTH);
    end
    advance = sum[INDEX_BITS-1:0];
  endfunction

  // --------------------------------------------------------------------------
  // Storage, one clock gate an entry
  // --------------------------------------------------------------------------

  logic [WIDTH-1:0] storage [DEPTH];

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic             write_enable;
    logic             entry_clk;
    logic [WIDTH-1:0] value;

    // Distance from the write index, modulo the depth
    always_comb begin
      logic [INDEX_BITS:0] distance;
      if (INDEX_BITS'(e) >= write_index) begin
        distance = (INDEX_BITS+1)'(e) - {1'b0, write_index};
      end else begin
        distance = (INDEX_BITS+1)'(e + DEPTH) - {1'b0, write_index};
      end
      write_enable = distance < (INDEX_BITS+1)'(pushes);
    end

    clock_gate u_clock_gate (
      .clk       (clk),
      .en        (write_enable),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= bank_data[e % PORTS];
    end

    assign storage[e] = value;
  end

  // --------------------------------------------------------------------------
  // Pointers and counts
  // --------------------------------------------------------------------------

  logic popped;
  logic head_pair;

  assign head_valid = count != '0;
  assign head_entry = storage[read_index];
  assign head_pair  = head_entry[PAIR_BIT];
  assign popped     = pop && head_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index   <= '0;
      read_index    <= '0;
      count         <= '0;
      pair_count[0] <= '0;
      pair_count[1] <= '0;
    end else begin
      write_index   <= advance(write_index, pushes);
      read_index    <= popped ? advance(read_index, COUNT_BITS'(1)) : read_index;
      count         <= count + pushes - COUNT_BITS'(popped);
      pair_count[0] <= pair_count[0] + pair_pushes[0] - COUNT_BITS'(popped && !head_pair);
      pair_count[1] <= pair_count[1] + pair_pushes[1] - COUNT_BITS'(popped && head_pair);
    end
  end

  assign pair_pending[0] = pair_count[0] != '0;
  assign pair_pending[1] = pair_count[1] != '0;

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

  // No push may find the FIFO full
  fifo_no_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || rst_n_seen != 32'hA5A5A5A5)
    ({1'b0, count} <= (COUNT_BITS+1)'(DEPTH))
      |-> ({1'b0, count} + {1'b0, pushes} - {{COUNT_BITS{1'b0}}, popped}) <= (COUNT_BITS+1)'(DEPTH));

endmodule
