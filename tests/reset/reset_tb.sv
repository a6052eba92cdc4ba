// ============================================================================
// reset_tb.sv : four-state reset test of breda_rfc
// ============================================================================

`timescale 1ps / 1ps

module reset_tb;

  localparam int HIGH_PS       = 472;
  localparam int LOW_PS        = 471;
  localparam int POR_CYCLES    = 8;
  localparam int WARM_CYCLES   = 8;
  localparam int SETTLE_CYCLES = 2300;
  localparam int STOP_PS       = 20000;
  localparam int REPORT_LIMIT  = 10;

  logic         clk;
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

  breda_rfc dut (.*);

  // ==========================================================================
  // Idle inputs
  // ==========================================================================

  // The NoC side is always ready and owes no response, so every control
  // output is free to settle by itself.
  initial begin
    clk         = 1'b0;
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
    scan_in     = '0;
  end

  // ==========================================================================
  // Clock and checks
  // ==========================================================================

  logic [4:0] controls;
  assign controls = {smp_ready, reg_ack, axi_awvalid, axi_wvalid, axi_bready};

  int unknown_samples = 0;
  int cycle           = 0;
  int ready_cycle     = -1;

  task automatic sample(input bit check);
    if (check && $isunknown(controls)) begin
      unknown_samples++;
      if (unknown_samples <= REPORT_LIMIT) begin
        $display("%0t ps cycle %0d: unknown control output, smp_ready %b reg_ack %b axi_awvalid %b axi_wvalid %b axi_bready %b",
                 $time, cycle, smp_ready, reg_ack, axi_awvalid, axi_wvalid, axi_bready);
      end
    end
    if (ready_cycle < 0 && smp_ready === 1'b1) begin
      ready_cycle = cycle;
    end
  endtask

  // One period for each count, from the middle of one low phase to the
  // middle of the next, so that resets change away from the clock edges
  task automatic run_clock(input int count, input bit check);
    repeat (count) begin
      #(LOW_PS - LOW_PS / 2);
      clk = 1'b1;
      #HIGH_PS;
      clk = 1'b0;
      #(LOW_PS / 2);
      cycle++;
      sample(check);
    end
  endtask

  task automatic stop_clock(input int length_ps, input bit check);
    repeat (length_ps / 1000) begin
      #1000;
      sample(check);
    end
  endtask

  // ==========================================================================
  // Cases
  // ==========================================================================

  string test_case;

  // Power-on reset from X with the clock running
  task automatic run_case_running();
    por_n = 1'b0;
    rst_n = 1'b0;
    run_clock(POR_CYCLES, 1'b0);
    run_clock(4, 1'b1);
    por_n = 1'b1;
    rst_n = 1'b1;
    run_clock(SETTLE_CYCLES, 1'b1);
  endtask

  // Power-on reset from X across two clock stops, then a warm reset and a
  // power-on reset that are each asserted while the clock is stopped
  task automatic run_case_stopped();
    por_n = 1'b0;
    rst_n = 1'b0;
    stop_clock(STOP_PS, 1'b0);
    run_clock(3, 1'b0);
    stop_clock(STOP_PS, 1'b0);
    run_clock(POR_CYCLES - 3, 1'b0);
    run_clock(4, 1'b1);
    por_n = 1'b1;
    rst_n = 1'b1;
    run_clock(SETTLE_CYCLES, 1'b1);

    rst_n = 1'b0;
    stop_clock(STOP_PS, 1'b1);
    run_clock(WARM_CYCLES, 1'b1);
    rst_n = 1'b1;
    run_clock(SETTLE_CYCLES, 1'b1);

    por_n = 1'b0;
    stop_clock(STOP_PS, 1'b1);
    run_clock(POR_CYCLES, 1'b1);
    por_n = 1'b1;
    run_clock(SETTLE_CYCLES, 1'b1);
  endtask

  // Assertions in the design are held off until reset has acted, because
  // their disable terms are still unknown before that.
  initial begin
    $assertoff(0, dut);
    repeat (POR_CYCLES) @(negedge clk);
    $asserton(0, dut);
  end

  initial begin
    if (!$value$plusargs("case=%s", test_case)) begin
      test_case = "running";
    end

    case (test_case)
      "running": run_case_running();
      "stopped": run_case_stopped();
      default:   $fatal(1, "unknown case %s", test_case);
    endcase

    $display("smp_ready first high in cycle %0d of %0d", ready_cycle, cycle);
    if (unknown_samples == 0) begin
      $display("CHECK reset_%s PASS %0d 0", test_case, unknown_samples);
    end else begin
      $display("CHECK reset_%s FAIL %0d 0", test_case, unknown_samples);
      $error("control outputs unknown after reset in %0d samples", unknown_samples);
    end
    $finish;
  end

endmodule
