// ============================================================================
// spine_tb.sv : unit testbench of the top-level spine
// ============================================================================

`timescale 1ns / 1ps

module spine_tb;
  import spine_tb_pkg::*;

  // ==========================================================================
  // Clock, pins and design
  // ==========================================================================

  localparam real HALF_PERIOD = 0.4715;

  logic         clk = 1'b0;
  logic         rst_n;
  logic         por_n;
  logic         smp_valid;
  logic         smp_ready;
  logic         smp_first;
  logic [127:0] smp_data;
  logic [63:0]  smp_tag;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [3:0]   axi_awid;
  logic [39:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize;
  logic [1:0]   axi_awburst;
  logic         axi_awlock;
  logic [3:0]   axi_awcache;
  logic [2:0]   axi_awprot;
  logic [3:0]   axi_awqos;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [127:0] axi_wdata;
  logic [15:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [3:0]   axi_bid;
  logic [1:0]   axi_bresp;
  logic         reg_req;
  logic         reg_write;
  logic [7:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en;
  logic [19:0]  scan_in;
  logic [19:0]  scan_out;

  always #(HALF_PERIOD) clk = !clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  breda_rfc u_dut (.*);

  // ==========================================================================
  // Checks
  // ==========================================================================

  int errors;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      $error("cycle %0d: %s", cycle, message);
      errors++;
    end
  endtask

  task automatic check_equal(input logic [63:0] seen, input logic [63:0] expected, input string message);
    if (seen !== expected) begin
      $error("cycle %0d: %s: 0x%0h, expected 0x%0h", cycle, message, seen, expected);
      errors++;
    end
  endtask

  // No transfer and no acknowledge while the units are in reset, and the
  // units of every lane leave reset with the top units. A lane's units see
  // its rst_n pin two registers later, so the pin leads the top units by
  // two edges.
  logic accept_en_last;

  always @(negedge clk) begin
    if (por_n) begin
      if (!u_dut.unit_rst_n) begin
        check(!(smp_valid && smp_ready), "sample beat taken in reset");
        check(!reg_ack, "register acknowledge in reset");
      end
      if (!accept_en_last) begin
        check(!smp_ready, "smp_ready high after the synchronized reset");
      end
      check_equal({u_dut.u_lane3.units_rst_n, u_dut.u_lane2.units_rst_n,
                   u_dut.u_lane1.units_rst_n, u_dut.u_lane0.units_rst_n},
                  {4{u_dut.unit_rst_n}}, "lane reset apart from the top units");
      check_equal(scan_out, {4'd0, scan_in[15:0]}, "scan chain connection");
    end
    accept_en_last = u_dut.accept_en;
    if (u_dut.u_drift_control.previous_req) begin
      read_cycles.push_back(cycle);
    end
  end

  // Cycles that each strip's word buffer spent full
  int word_buffer_full [4];

  for (genvar lane = 0; lane < 4; lane++) begin : g_strip_probe
    always @(negedge clk) begin
      if (u_dut.g_lane_port[lane].u_lane_port.word_count == 3'd4) begin
        word_buffer_full[lane]++;
      end
    end
  end

  // ==========================================================================
  // Reference model
  // ==========================================================================

  function automatic logic [38:0] encode(input logic [31:0] data);
    logic [38:0] hamming;
    int          index;
    hamming = '0;
    index   = 0;
    for (int position = 1; position <= 38; position++) begin
      if ((position & (position - 1)) != 0) begin
        for (int bit_idx = 0; bit_idx < 6; bit_idx++) begin
          if ((position >> bit_idx) & 1) begin
            hamming[bit_idx] ^= data[index];
          end
        end
        index++;
      end
    end
    return {^{data, hamming[5:0]}, hamming[5:0], data};
  endfunction

  typedef struct {
    int          col;
    int          row;
    bit          start;
    bit          lossy;
    int          words;
    int          first_beat;
    int          gap;
  } block_t;

  logic [31:0] model_current  [2048];
  logic [31:0] model_previous [2048];
  int          current_map;
  int          programmed_rows;
  logic [39:4] programmed_slot;
  int          active_rows;
  logic [39:4] active_slot;
  bit          first_after_reset;

  int          sent;
  logic        expected_lim   [MAX_BLOCKS];
  logic [23:0] expected_mv    [MAX_BLOCKS];
  logic [63:0] expected_hash  [MAX_BLOCKS];
  logic [17:0] expected_index [MAX_BLOCKS];
  logic [39:4] expected_slot  [MAX_BLOCKS];
  int          first_transfer [MAX_BLOCKS];
  int          beat_transfer  [48];
  bit          abort;

  function automatic int region_of(input int col, input int row, input int rows);
    return (row / 2) * ((rows + 1) / 2) + col / 2;
  endfunction

  function automatic void model_reset();
    for (int word = 0; word < 2048; word++) begin
      model_current[word]  = '0;
      model_previous[word] = '0;
    end
    current_map       = 0;
    first_after_reset = 1;
    sent              = 0;
    programmed_rows   = 480;
    programmed_slot   = '0;
    clear_logs();
  endfunction

  // ==========================================================================
  // Register port driver
  // ==========================================================================

  int ack_cycle;

  task automatic reg_access(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    @(negedge clk);
    reg_req   = 1'b1;
    reg_write = write;
    reg_addr  = addr;
    reg_wdata = wdata;
    do begin
      @(negedge clk);
    end while (!reg_ack);
    ack_cycle = cycle;
    rdata     = reg_rdata;
    reg_req   = 1'b0;
  endtask

  task automatic reg_wr(input logic [7:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, addr, data, unused);
    if (addr == 8'h18) begin
      programmed_rows = int'(data[9:0]);
    end
    if (addr == 8'h08) begin
      programmed_slot[31:4] = data[31:4];
    end
    if (addr == 8'h0C) begin
      programmed_slot[39:32] = data[7:0];
    end
  endtask

  task automatic reg_rd(input logic [7:0] addr, output logic [31:0] data);
    reg_access(1'b0, addr, 32'hDEAD_BEEF, data);
  endtask

  task automatic reg_expect(input logic [7:0] addr, input logic [31:0] expected, input string name);
    logic [31:0] data;
    reg_rd(addr, data);
    check_equal(data, expected, name);
  endtask

  // ==========================================================================
  // Sample stream driver
  // ==========================================================================

  // Entered and left on a falling edge. Bits 15:10 of each sample field and
  // the tag outside beat 0 carry noise, which the design must ignore.
  task automatic send_block(input block_t block);
    logic [63:0]  hash;
    logic [79:0]  stripped;
    logic [11:0]  mv_x;
    logic [11:0]  mv_y;
    int           region;
    int           number;

    number = sent;
    sent++;
    if (block.start || first_after_reset) begin
      for (int word = 0; word < 2048; word++) begin
        model_previous[word] = first_after_reset ? 32'd0 : model_current[word];
        model_current[word]  = '0;
      end
      if (!first_after_reset) begin
        current_map = 1 - current_map;
      end
      first_after_reset = 0;
      active_rows       = programmed_rows;
      active_slot       = programmed_slot;
    end
    mv_x   = {8'($urandom), 3'(block.words - 1), block.lossy};
    mv_y   = 12'($urandom);
    region = region_of(block.col, block.row, active_rows);
    expected_lim[number]   = model_previous[region / 32][region % 32];
    expected_mv[number]    = {mv_y, mv_x};
    expected_index[number] = 18'(block.row * active_rows + block.col);
    expected_slot[number]  = active_slot;
    if (block.lossy) begin
      model_current[region / 32][region % 32] = 1'b1;
    end

    hash = '0;
    for (int beat = 0; beat < 48; beat++) begin
      for (int gap = 0; gap < block.gap && beat > 0; gap++) begin
        smp_valid = 1'b0;
        smp_data  = {$urandom, $urandom, $urandom, $urandom};
        @(negedge clk);
      end
      smp_valid = 1'b1;
      smp_first = (beat == block.first_beat);
      smp_data  = {$urandom, $urandom, $urandom, $urandom};
      smp_tag   = {$urandom, $urandom};
      if (beat == 0) begin
        smp_tag[42:0] = {block.start, mv_y, mv_x, 9'(block.row), 9'(block.col)};
      end
      for (int sample = 0; sample < 8; sample++) begin
        stripped[10*sample +: 10] = smp_data[16*sample +: 10];
      end
      hash = hash_step(hash, stripped);
      while (!smp_ready && !abort) begin
        @(negedge clk);
      end
      if (abort) begin
        smp_valid = 1'b0;
        return;
      end
      beat_transfer[beat] = cycle;
      if (beat == 0) begin
        first_transfer[number] = cycle;
      end
      @(negedge clk);
    end
    smp_valid = 1'b0;
    expected_hash[number] = hash;
  endtask

  task automatic send(input int col, input int row, input bit start, input bit lossy);
    block_t block;
    block.col        = col;
    block.row        = row;
    block.start      = start;
    block.lossy      = lossy;
    block.words      = 1 + ((col + row) % 8);
    block.first_beat = 0;
    block.gap        = 0;
    send_block(block);
  endtask

  // ==========================================================================
  // Waits and picture checks
  // ==========================================================================

  // A lost payload word leaves the writer waiting for its block's last word,
  // so the wait is bounded and the run stops there.
  localparam int IDLE_LIMIT = 20000;

  task automatic wait_idle();
    logic [31:0] status;
    int          start;
    start = cycle;
    do begin
      repeat (20) @(negedge clk);
      reg_rd(8'h2C, status);
      if (cycle - start > IDLE_LIMIT) begin
        check(0, $sformatf({"writer not idle after %0d cycles, payload of %0d/%0d/%0d/%0d blocks",
                            " for %0d/%0d/%0d/%0d sent to lanes 0-3"},
                           IDLE_LIMIT, writer_payload_blocks[0], writer_payload_blocks[1],
                           writer_payload_blocks[2], writer_payload_blocks[3], lane_block_count[0],
                           lane_block_count[1], lane_block_count[2], lane_block_count[3]));
        check(lane_errors == 0, "lane stand-in errors");
        $display("SPINE FAIL with %0d errors", errors);
        $finish;
      end
    end while (status[9] || !u_dut.updates_idle);
    repeat (4) @(negedge clk);
  endtask

  task automatic check_blocks(input int from, input int upto);
    for (int number = from; number < upto; number++) begin
      int lane;
      int index;
      lane  = number % 4;
      index = number / 4;
      check(lane_block_count[lane] > index, $sformatf("block %0d never reached lane %0d", number, lane));
      check(lane_lim_count[lane] > index, $sformatf("block %0d got no limit", number));
      check_equal(lane_block_lim[lane][index], expected_lim[number], $sformatf("block %0d limit", number));
      check_equal(lane_block_mv[lane][index], expected_mv[number], $sformatf("block %0d motion vector", number));
      check_equal(lane_block_hash[lane][index], expected_hash[number], $sformatf("block %0d samples", number));
      check_equal(writer_desc_index[number], expected_index[number], $sformatf("block %0d index", number));
      check_equal(writer_desc_slot[number], expected_slot[number], $sformatf("block %0d slot base", number));
    end
    for (int lane = 0; lane < 4; lane++) begin
      check(writer_payload_blocks[lane] == lane_block_count[lane], $sformatf("lane %0d payload of %0d blocks for %0d", lane, writer_payload_blocks[lane], lane_block_count[lane]));
    end
  endtask

  function automatic logic [38:0] map_word(input int map, input int word);
    return (map == 0) ? u_dut.u_drift_control.u_map_ram0.u_sram.mem[word]
                      : u_dut.u_drift_control.u_map_ram1.u_sram.mem[word];
  endfunction

  // Words with an injected error are listed with their flipped bits.
  int          flipped_word [$];
  logic [38:0] flipped_mask [$];

  task automatic check_current_map();
    int bad;
    bad = 0;
    for (int word = 0; word < 2048; word++) begin
      logic [38:0] expected;
      expected = encode(model_current[word]);
      for (int entry = 0; entry < flipped_word.size(); entry++) begin
        if (flipped_word[entry] == word) begin
          expected ^= flipped_mask[entry];
        end
      end
      if (map_word(current_map, word) !== expected && bad < 4) begin
        check_equal(64'(map_word(current_map, word)), 64'(expected), $sformatf("current map word %0d", word));
        bad++;
      end
    end
  endtask

  task automatic check_maps_clear();
    for (int map = 0; map < 2; map++) begin
      int bad;
      bad = 0;
      for (int word = 0; word < 2048; word++) begin
        if (map_word(map, word) !== 39'd0) begin
          bad++;
        end
      end
      check(bad == 0, $sformatf("map %0d has %0d words not cleared", map, bad));
    end
  endtask

  task automatic inject(input int first, input int second);
    logic [31:0] data;
    reg_wr(8'h3C, {1'b1, 17'd0, 6'(second), 2'd0, 6'(first)});
    reg_rd(8'h3C, data);
    check(data[31], "ECC_INJECT arm reads back");
  endtask

  task automatic wait_injected();
    logic [31:0] data;
    do begin
      repeat (10) @(negedge clk);
      reg_rd(8'h3C, data);
    end while (data[31]);
  endtask

  // ==========================================================================
  // Reset sequences
  // ==========================================================================

  int release_cycle;
  int ready_cycle;

  // Waits for the units to leave reset with a read of ID pending. The port
  // registers it on the first edge after the release, so it must be
  // acknowledged in the second cycle after the release.
  task automatic release_and_clear();
    int          idle_cycles;
    logic [31:0] data;
    reg_req   = 1'b1;
    reg_write = 1'b0;
    reg_addr  = 8'h00;
    while (!u_dut.unit_rst_n) begin
      @(negedge clk);
    end
    release_cycle = cycle;
    @(negedge clk);
    check(!reg_ack, "request waiting at the release acknowledged in the first cycle");
    @(negedge clk);
    check(reg_ack, "request waiting at the release not acknowledged in the second cycle");
    check_equal(reg_rdata, 32'h4252_4643, "ID read at the release");
    reg_req = 1'b0;
    reg_rd(8'h2C, data);
    check(data[8], "STATUS.CLEARING not set during the map clear");
    idle_cycles = 0;
    while (!smp_ready) begin
      if (!u_dut.u_drift_control.clearing) begin
        idle_cycles++;
      end
      @(negedge clk);
    end
    check(idle_cycles <= 1, "smp_ready stayed low after the map clear");
    ready_cycle = cycle;
    $display("FIGURE map_clear_cycles %0d", ready_cycle - release_cycle);
    check(ready_cycle - release_cycle >= 2048, "smp_ready rose before the map clear");
    check(ready_cycle - release_cycle <= 2052, "map clear longer than expected");
    check_maps_clear();
    model_reset();
  endtask

  // Four lanes at one sample a lane cycle
  localparam logic [31:0] PARAMS = 32'h0000_0041;

  task automatic check_reset_values(input bit lost);
    reg_expect(8'h00, 32'h4252_4643, "ID");
    reg_expect(8'h04, PARAMS, "PARAMS");
    reg_expect(8'h08, 32'h0000_0000, "SLOT_BASE_LO reset");
    reg_expect(8'h0C, 32'h0000_0000, "SLOT_BASE_HI reset");
    reg_expect(8'h10, 32'h0000_0000, "HEADER_BASE_LO reset");
    reg_expect(8'h14, 32'h0000_0000, "HEADER_BASE_HI reset");
    reg_expect(8'h18, 32'h0000_01E0, "ROW_BLOCKS reset");
    reg_expect(8'h1C, 32'h0010_0000, "THRESH1 reset");
    reg_expect(8'h20, 32'h0080_0000, "THRESH2 reset");
    reg_expect(8'h24, 32'h0400_0000, "THRESH3 reset");
    reg_expect(8'h28, 32'h0000_0380, "AXI_CTRL reset");
    reg_expect(8'h2C, {29'd0, lost, 2'd0}, "STATUS reset");
    reg_expect(8'h30, 32'h0000_0000, "BLOCKS_IN reset");
    reg_expect(8'h34, 32'h0000_0000, "BLOCKS_LOSSLESS reset");
    reg_expect(8'h38, 32'h0000_0000, "BLOCKS_LOSSY reset");
    reg_expect(8'h3C, 32'h0000_0000, "ECC_INJECT reset");
    reg_expect(8'h40, 32'h0000_0000, "AXI_ERRORS reset");
    reg_expect(8'h44, 32'h0000_0030, "REVISION");
    reg_expect(8'h48, 32'h0000_0000, "unmapped 0x48");
    reg_expect(8'hFC, 32'h0000_0000, "unmapped 0xFC");
  endtask

  // ==========================================================================
  // Register tests
  // ==========================================================================

  task automatic register_tests();
    logic [31:0] data;
    int          first_ack;

    // Field masks and read-only registers
    reg_wr(8'h00, 32'hFFFF_FFFF);
    reg_wr(8'h04, 32'hFFFF_FFFF);
    reg_wr(8'h08, 32'hFFFF_FFFF);
    reg_wr(8'h0C, 32'hFFFF_FFFF);
    reg_wr(8'h10, 32'hFFFF_FFFF);
    reg_wr(8'h14, 32'hFFFF_FFFF);
    reg_wr(8'h18, 32'hFFFF_FFFF);
    reg_wr(8'h1C, 32'h1234_5678);
    reg_wr(8'h20, 32'h9ABC_DEF0);
    reg_wr(8'h24, 32'h0FED_CBA9);
    reg_wr(8'h28, 32'hFFFF_FFFF);
    reg_wr(8'h3C, 32'h7FFF_FFFF);
    reg_wr(8'h44, 32'hFFFF_FFFF);
    reg_wr(8'h48, 32'hFFFF_FFFF);
    reg_wr(8'hFC, 32'hFFFF_FFFF);
    reg_expect(8'h00, 32'h4252_4643, "ID after write");
    reg_expect(8'h04, PARAMS, "PARAMS after write");
    reg_expect(8'h08, 32'hFFFF_FFF0, "SLOT_BASE_LO mask");
    reg_expect(8'h0C, 32'h0000_00FF, "SLOT_BASE_HI mask");
    reg_expect(8'h10, 32'hFFFF_FFF0, "HEADER_BASE_LO mask");
    reg_expect(8'h14, 32'h0000_00FF, "HEADER_BASE_HI mask");
    reg_expect(8'h18, 32'h0000_03FF, "ROW_BLOCKS mask");
    reg_expect(8'h1C, 32'h1234_5678, "THRESH1");
    reg_expect(8'h20, 32'h9ABC_DEF0, "THRESH2");
    reg_expect(8'h24, 32'h0FED_CBA9, "THRESH3");
    reg_expect(8'h28, 32'h0000_7FFF, "AXI_CTRL mask");
    reg_expect(8'h3C, 32'h0000_3F3F, "ECC_INJECT mask");
    reg_expect(8'h44, 32'h0000_0030, "REVISION after write");
    reg_expect(8'h48, 32'h0000_0000, "unmapped write ignored");
    reg_expect(8'h1B, 32'h0000_03FF, "address bits 1:0 ignored");

    // Back-to-back requests with reg_req held high
    @(negedge clk);
    reg_req   = 1'b1;
    reg_write = 1'b0;
    reg_addr  = 8'h1C;
    do begin
      @(negedge clk);
    end while (!reg_ack);
    first_ack = cycle;
    check_equal(reg_rdata, 32'h1234_5678, "first of two back-to-back reads");
    reg_addr = 8'h20;
    @(negedge clk);
    check(!reg_ack, "acknowledge repeated while reg_req stays high");
    @(negedge clk);
    check(!reg_ack, "second back-to-back read acknowledged two cycles later");
    @(negedge clk);
    check(reg_ack, "second back-to-back read not acknowledged three cycles later");
    check_equal(reg_rdata, 32'h9ABC_DEF0, "second of two back-to-back reads");
    reg_req = 1'b0;

    // Settings for the first picture
    reg_wr(8'h08, 32'h3456_7890);
    reg_wr(8'h0C, 32'h0000_0012);
    reg_wr(8'h10, 32'h9ABC_DEF0);
    reg_wr(8'h14, 32'h0000_0056);
    reg_wr(8'h18, 32'd512);
    reg_wr(8'h1C, 32'h0000_1000);
    reg_wr(8'h20, 32'h0000_2000);
    reg_wr(8'h24, 32'h0000_3000);
    reg_wr(8'h28, 32'h0000_5A71);
    reg_wr(8'h3C, 32'h0000_0000);
  endtask

  // STATUS and counter writes that meet an event on the same edge
  task automatic same_cycle_tests();
    logic [31:0] data;
    logic [31:0] unused;

    // The port registers the request first, so the response comes a cycle
    // after it is presented to meet the write on its landing edge
    @(negedge clk);
    fork
      reg_access(1'b1, 8'h2C, 32'h0000_0002, unused);
      begin
        @(negedge clk);
        axi_bvalid = 1'b1;
        axi_bresp  = 2'd2;
        @(negedge clk);
        axi_bvalid = 1'b0;
      end
    join
    reg_rd(8'h2C, data);
    check(data[1], "AXI_ERROR cleared by a write on the edge of its event");
    reg_wr(8'h2C, 32'h0000_0002);
    reg_rd(8'h2C, data);
    check(!data[1], "AXI_ERROR not cleared by a write of one");

    @(negedge clk);
    writer_lossless_pulse_cycle = cycle + 1;
    reg_access(1'b1, 8'h34, 32'h1234_5678, unused);
    reg_expect(8'h34, 32'd0, "BLOCKS_LOSSLESS counted an event on the edge of its clear");
    @(negedge clk);
    writer_lossless_pulse_cycle = cycle + 2;
    reg_access(1'b1, 8'h34, 32'h0, unused);
    reg_expect(8'h34, 32'd1, "BLOCKS_LOSSLESS missed an event after its clear");
    writer_lossless_pulse_cycle = -10;
    reg_wr(8'h34, 32'h0);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  logic [31:0] data;
  int          hold_write_ack;
  int          held_beats;

  initial begin
    rst_n       = 1'b0;
    por_n       = 1'b0;
    smp_valid   = 1'b0;
    smp_first   = 1'b0;
    smp_data    = '0;
    smp_tag     = '0;
    axi_awready = 1'b1;
    axi_wready  = 1'b1;
    axi_bvalid  = 1'b0;
    axi_bid     = '0;
    axi_bresp   = '0;
    reg_req     = 1'b0;
    reg_write   = 1'b0;
    reg_addr    = '0;
    reg_wdata   = '0;
    scan_en     = 1'b0;
    scan_in     = 20'hA_5C3E;
    cycle       = 0;
    writer_idle_delay           = 8;
    writer_drain_delay          = 4;
    writer_lossless_pulse_cycle = -10;
    writer_payload_stall        = 0;
    writer_stall_percent        = 8;
    writer_stall_longest        = 32;
    lane_credit_wait            = '{0, 0, 0, 0};
    word_buffer_full            = '{0, 0, 0, 0};
    lim_delay_max               = 0;
    abort                       = 0;

    // Both maps start with uncorrectable words, so that a missed clear shows.
    for (int word = 0; word < 2048; word++) begin
      u_dut.u_drift_control.u_map_ram0.u_sram.mem[word] = '1;
      u_dut.u_drift_control.u_map_ram1.u_sram.mem[word] = '1;
    end

    // ------------------------------------------------------------------------
    // Power-on reset
    // ------------------------------------------------------------------------
    repeat (10) @(negedge clk);
    #0.2 por_n = 1'b1;
    repeat (3) @(negedge clk);
    #0.3 rst_n = 1'b1;
    release_and_clear();
    check_reset_values(1'b0);
    register_tests();
    same_cycle_tests();

    // ------------------------------------------------------------------------
    // Picture 1, started by the first block after reset without a start bit
    // ------------------------------------------------------------------------
    @(negedge clk);
    writer_payload_stall = 1;
    send(0, 0, 0, 1);
    send(2, 0, 0, 0);
    send(1, 1, 0, 0);
    reg_rd(8'h2C, data);
    check(data[9], "STATUS.BUSY not set with blocks in flight");
    reg_wr(8'h08, 32'hAAAA_AAA0);
    send(4, 0, 0, 1);
    send(300, 100, 0, 1);
    send(64, 0, 0, 1);
    send(511, 511, 0, 1);
    send(62, 2, 0, 0);
    wait_idle();
    check_blocks(0, 8);
    check_current_map();
    check_equal(u_dut.u_block_writer.cfg_id, 4'h1, "active AXI ID");
    check_equal(u_dut.u_block_writer.cfg_outstanding, 4'h7, "active OUTSTANDING");
    check_equal(u_dut.u_block_writer.cfg_cache, 4'hA, "active CACHE");
    check_equal(u_dut.u_block_writer.cfg_prot, 3'h5, "active PROT");
    check_equal(u_dut.u_register_port.thresh, {32'h3000, 32'h2000, 32'h1000}, "active thresholds");
    check_equal(u_dut.lane_cfg_thresh[2], {32'h3000, 32'h2000, 32'h1000}, "lane thresholds");
    reg_expect(8'h30, 32'd8, "BLOCKS_IN after picture 1");
    reg_expect(8'h34, 32'd3, "BLOCKS_LOSSLESS after picture 1");
    reg_expect(8'h38, 32'd5, "BLOCKS_LOSSY after picture 1");
    reg_wr(8'h30, 32'h0);
    reg_expect(8'h30, 32'd0, "BLOCKS_IN cleared");
    reg_wr(8'h28, 32'h0000_0002);

    // ------------------------------------------------------------------------
    // Picture 2: start hold, a write during the hold, ECC injection
    // ------------------------------------------------------------------------
    // A block of picture 1 is still in flight when the start block arrives,
    // and a ROW_BLOCKS write issued during the hold must wait for the load.
    writer_idle_delay = 300;
    send(40, 40, 0, 0);
    fork
      begin
        @(negedge clk);
        while (!(u_dut.u_input_distributor.config_hold)) begin
          @(negedge clk);
        end
        reg_wr(8'h18, 32'd256);
        hold_write_ack = ack_cycle;
        inject(3, 3);
      end
      send(0, 0, 1, 0);
    join
    writer_idle_delay = 8;
    held_beats = 0;
    for (int beat = 0; beat < 48; beat++) begin
      if (beat_transfer[beat] < lane_block_first[1][2] - 2) begin
        held_beats++;
      end
    end
    check(lane_block_first[1][2] > writer_idle_cycle + 2048, "picture start block passed before the writer was idle and the map cleared");
    check(hold_write_ack >= lane_block_first[1][2] - 1, "configuration write landed during the picture start hold");
    check(held_beats <= 2, $sformatf("%0d beats transferred during the hold", held_beats));
    $display("FIGURE hold_cycles %0d", lane_block_first[1][2] - first_transfer[9]);
    wait_injected();
    flipped_word.push_back(0);
    flipped_mask.push_back(39'd1 << 3);
    check_current_map();
    flipped_word.delete();
    flipped_mask.delete();
    send(3, 1, 0, 1);
    wait_idle();
    reg_rd(8'h2C, data);
    check(data[3] && !data[4], "single error not reported as ECC_FIXED");
    reg_wr(8'h2C, 32'h0000_0008);
    reg_expect(8'h2C, 32'h0, "ECC_FIXED cleared");
    inject(1, 2);
    send(64, 0, 0, 0);
    wait_injected();
    send(66, 1, 0, 0);
    wait_idle();
    reg_rd(8'h2C, data);
    check(data[4], "double error not reported as ECC_FATAL");
    model_current[1] = '1;

    // Errors left in the map for the next picture's reads. The single error
    // sits on the bit that picture 3 reads.
    inject(22, 22);
    send(300, 100, 0, 0);
    wait_injected();
    inject(0, 38);
    send(10, 200, 0, 0);
    wait_injected();
    send(511, 511, 0, 0);
    send(62, 2, 0, 1);
    send(0, 2, 0, 0);
    wait_idle();
    check_blocks(8, sent);
    flipped_word = '{404, 800};
    flipped_mask = '{39'd1 << 22, (39'd1 << 38) | 39'd1};
    check_current_map();
    flipped_word.delete();
    flipped_mask.delete();
    model_current[800] = '1;
    reg_wr(8'h2C, 32'h0000_001F);
    reg_expect(8'h2C, 32'h0, "STATUS cleared");

    // ------------------------------------------------------------------------
    // Picture 3: previous map errors, framing, then a warm reset
    // ------------------------------------------------------------------------
    begin
      int   first;
      block_t block;
      first = sent;
      check_equal(programmed_rows, 256, "ROW_BLOCKS written during the hold");
      send(44, 202, 1, 0);
      check_equal(u_dut.u_block_writer.cfg_outstanding, 4'h1, "OUTSTANDING of zero acts as one");
      send(20, 400, 0, 0);
      send(80, 0, 0, 0);
      send(2, 0, 0, 0);
      block.col = 0;
      block.row = 0;
      block.start = 0;
      block.lossy = 0;
      block.words = 2;
      block.first_beat = 48;
      block.gap = 1;
      send_block(block);
      wait_idle();
      reg_rd(8'h2C, data);
      check(data[0], "missing smp_first not reported as FRAMING");
      check(data[3] && data[4], "previous map errors not reported");
      reg_wr(8'h2C, 32'h0000_0001);
      block.col = 62;
      block.row = 4;
      block.first_beat = 5;
      block.gap = 0;
      send_block(block);
      wait_idle();
      reg_rd(8'h2C, data);
      check(data[0], "smp_first on beat 5 not reported as FRAMING");
      check_blocks(first, sent);
      check_equal(writer_desc_index[first], 18'(202 * 256 + 44), "index with the new ROW_BLOCKS");
    end

    // Warm reset in the middle of a block, with a register read streaming
    begin
      int fall;
      writer_drain_delay = 60;
      fork
        begin
          block_t block;
          block.col = 5;
          block.row = 5;
          block.start = 0;
          block.lossy = 1;
          block.words = 3;
          block.first_beat = 0;
          block.gap = 2;
          send_block(block);
        end
        begin
          repeat (20) @(negedge clk);
          reg_req   = 1'b1;
          reg_write = 1'b0;
          reg_addr  = 8'h00;
          repeat (4) @(negedge clk);
          check(smp_ready, "smp_ready low before the reset");
          // Two edges synchronize the fall, and the third forces the
          // handshakes low.
          @(posedge clk);
          #0.2 rst_n = 1'b0;
          fall = cycle;
          repeat (3) @(negedge clk);
          check(smp_ready, "smp_ready fell before the synchronized reset");
          @(negedge clk);
          check(!smp_ready, "smp_ready not low on the first edge after the synchronized reset");
          check(!reg_ack, "reg_ack not low on the first edge after the synchronized reset");
          abort = 1;
          repeat (30) @(negedge clk);
          rst_n = 1'b1;
          abort = 0;
        end
      join
      reg_req = 1'b0;
      release_and_clear();
      check(writer_drain_start <= fall + 3, "drain not requested at the reset");
      check(release_cycle >= writer_drain_start + 60, "reset released before the drain ended");
      check_reset_values(1'b1);
    end

    // Picture 4: the first block after reset starts a picture on cleared maps
    @(negedge clk);
    send(0, 0, 0, 0);
    send(2, 0, 0, 1);
    send(300, 100, 0, 0);
    send(5, 3, 0, 0);
    wait_idle();
    check_blocks(0, 4);
    check_equal(writer_desc_index[3], 18'(3 * 480 + 5), "index with the reset ROW_BLOCKS");

    // Long writer stalls against blocks of eight words, so that every strip's
    // word buffer fills and every lane waits for credit
    begin
      int     first;
      block_t block;
      first                = sent;
      writer_stall_percent = 20;
      writer_stall_longest = 80;
      for (int number = 0; number < 16; number++) begin
        block.col        = 8 * number;
        block.row        = 6;
        block.start      = 0;
        block.lossy      = number % 3 == 0;
        block.words      = 8;
        block.first_beat = 0;
        block.gap        = 0;
        send_block(block);
      end
      wait_idle();
      check_blocks(first, sent);
      writer_stall_percent = 8;
      writer_stall_longest = 32;
    end

    // Power-on reset clears LOST
    @(negedge clk);
    por_n = 1'b0;
    repeat (10) @(negedge clk);
    por_n = 1'b1;
    release_and_clear();
    check_reset_values(1'b0);

    // ------------------------------------------------------------------------
    // Result
    // ------------------------------------------------------------------------
    $display("FIGURE map_read_to_limit_cycles %0d", lim_delay_max);
    for (int lane = 0; lane < 4; lane++) begin
      $display("FIGURE lane%0d_credit_wait_cycles %0d", lane, lane_credit_wait[lane]);
      $display("FIGURE lane%0d_word_buffer_full_cycles %0d", lane, word_buffer_full[lane]);
      check(lane_credit_wait[lane] > 0, $sformatf("lane %0d never waited for credit", lane));
      check(word_buffer_full[lane] > 0, $sformatf("word buffer of lane %0d never filled", lane));
    end
    check(lim_delay_max > 0 && lim_delay_max <= 7, "map read to limit over 7 cycles");
    check(lane_errors == 0, "lane stand-in errors");
    if (errors == 0) begin
      $display("SPINE PASS");
    end else begin
      $display("SPINE FAIL with %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #200000;
    $error("watchdog");
    $finish;
  end

endmodule
