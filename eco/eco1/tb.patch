--- a/tb/rfc_bench.sv
+++ b/tb/rfc_bench.sv
@@ -69,6 +69,7 @@
   localparam logic [7:0] BLOCKS_LOSSLESS = 8'h34;
   localparam logic [7:0] BLOCKS_LOSSY    = 8'h38;
   localparam logic [7:0] ECC_INJECT      = 8'h3C;
+  localparam logic [7:0] AXI_ERRORS      = 8'h40;
 
   localparam logic [31:0] ID_VALUE = 32'h4252_4643;
 
@@ -364,15 +365,17 @@
     noc_rst_n = 1;
   endtask
 
-  // A read of ID. Presented in reset, it waits at the port and completes
-  // soon after the reset pins rise.
-  task automatic first_access();
+  // A read of ID or AXI_ERRORS. Presented in reset, it waits at the port
+  // and completes soon after the reset pins rise.
+  task automatic first_access(logic [7:0] address = ID);
     logic [31:0] value;
     bit          held = !u_monitor.running || u_monitor.closing;
     longint      edges;
-    read_register(ID, value);
-    if (value !== ID_VALUE)
+    read_register(address, value);
+    if (address == ID && value !== ID_VALUE)
       fail($sformatf("first read after reset returned ID %h", value));
+    if (address == AXI_ERRORS && value !== 0)
+      fail($sformatf("first read after reset returned AXI_ERRORS %h", value));
     if (held) begin
       edges = longint'(cycle) - reset_end_edge + 1;
       if (edges > FIRST_ACK_EDGES)
@@ -395,6 +398,13 @@
     expect_register(BLOCKS_IN, 0);
     expect_register(BLOCKS_LOSSLESS, 0);
     expect_register(BLOCKS_LOSSY, 0);
+    expect_register(AXI_ERRORS, 0);
+  endtask
+
+  // A reset in traffic tests the clear of AXI_ERRORS only with a count to clear
+  task automatic check_errors_at_fall();
+    if (axi_errors_at_fall == 0)
+      fail("the reset in traffic found AXI_ERRORS at zero");
   endtask
 
   // ==========================================================================
@@ -448,13 +458,14 @@
   // Sends the loaded case. Started in reset, its first register request
   // and first beat wait at the ports. With after_reset at 0 or 1, STATUS.LOST
   // is checked against it, with the other reset values.
-  task automatic episode(layout_t layouts[$], output int start, input int after_reset = -1);
+  task automatic episode(layout_t layouts[$], output int start, input int after_reset = -1,
+                         input logic [7:0] first_address = ID);
     int first;
     first = expect_episode(layouts, 0, case_blocks);
     start = first;
     fork
       begin
-        first_access();
+        first_access(first_address);
         if (after_reset >= 0) begin
           expect_status_bit(LOST, after_reset[0], "LOST after reset");
           expect_status_bit(CLEARING, 1, "CLEARING after reset");
@@ -584,7 +595,8 @@
 
   // The channels stay stalled for `stall` cycles of reset, and rst_n for
   // `low` more, while the next episode waits at the ports
-  task automatic episode_after_reset(layout_t layouts[$], int stall, int low, output int start);
+  task automatic episode_after_reset(layout_t layouts[$], int stall, int low, output int start,
+                                    input logic [7:0] first_address = ID);
     fork
       begin
         repeat (stall) @(posedge clk);
@@ -592,7 +604,7 @@
         repeat (low) @(posedge clk);
         release_warm_reset();
       end
-      episode(layouts, start, 1);
+      episode(layouts, start, 1, first_address);
     join
     wait_written();
     check_counters(start, case_blocks);
@@ -752,7 +764,9 @@
   endtask
 
   // A long reset with the drain inside it, a reset with no block in flight,
-  // and a short pulse whose drain outlasts it
+  // and a short pulse whose drain outlasts it. Error responses come
+  // throughout, so that every reset finds a count in AXI_ERRORS, which the
+  // first request after the reset reads.
   task automatic test_reset();
     int          start;
     int          first;
@@ -761,10 +775,13 @@
     aw_stall_percent       = 10;
     w_stall_percent        = 10;
     response_delay_longest = 20;
+    slverr_percent         = 20;
+    decerr_percent         = 20;
     load("mixed");
 
     episode_until_reset('{case_layout()}, 6, start);
-    episode_after_reset('{case_layout()}, 16, 60, start);
+    check_errors_at_fall();
+    episode_after_reset('{case_layout()}, 16, 60, start, AXI_ERRORS);
     write_register(STATUS, 32'h0000_0000);
     expect_status_bit(LOST, 1, "LOST after writing 0");
     write_register(STATUS, 32'h0000_0004);
@@ -773,7 +790,7 @@
     idle_reset();
     first = sequence_count;
     fork
-      episode('{case_layout()}, start, 0);
+      episode('{case_layout()}, start, 0, AXI_ERRORS);
       begin
         wait (headers_done_since(first) >= 10);
         hold_b = 1;
@@ -784,6 +801,7 @@
         stop_input();
       end
     join
+    check_errors_at_fall();
 
     // rst_n low for six cycles, responses held for 200
     fork
@@ -795,7 +813,7 @@
           fail("the reset window closed with responses held");
         hold_b = 0;
       end
-      episode('{case_layout()}, start, 1);
+      episode('{case_layout()}, start, 1, AXI_ERRORS);
     join
     wait_written();
     check_counters(start, case_blocks);
@@ -811,7 +829,7 @@
     idle_reset();
     first = sequence_count;
     fork
-      episode('{case_layout()}, start, 0);
+      episode('{case_layout()}, start, 0, AXI_ERRORS);
       begin
         wait (headers_done_since(first) >= 4);
         wait_burst_left(10);
@@ -823,26 +841,32 @@
         stop_input();
       end
     join
+    check_errors_at_fall();
     fork
       begin
         repeat (20) @(posedge clk);
         release_warm_reset();
       end
-      episode('{case_layout()}, start, 1);
+      episode('{case_layout()}, start, 1, AXI_ERRORS);
     join
     wait_written();
     check_counters(start, case_blocks);
   endtask
 
-  // Power-on reset in traffic clears STATUS.LOST left by a warm reset
+  // Power-on reset in traffic clears STATUS.LOST left by a warm reset. Both
+  // resets find a count in AXI_ERRORS, and the first request after each
+  // reads it.
   task automatic test_por();
     int start;
     int first;
     aw_stall_percent = 10;
     w_stall_percent  = 10;
+    slverr_percent   = 20;
+    decerr_percent   = 20;
     load("mixed");
 
     episode_until_reset('{case_layout()}, 4, start);
+    check_errors_at_fall();
     first = sequence_count;
     fork
       begin
@@ -851,7 +875,7 @@
         repeat (20) @(posedge clk);
         release_warm_reset();
       end
-      episode('{case_layout()}, start, 1);
+      episode('{case_layout()}, start, 1, AXI_ERRORS);
       begin
         wait (headers_done_since(first) >= 8);
         wait_mid_burst_and_block();
@@ -863,39 +887,137 @@
         stop_input();
       end
     join
+    check_errors_at_fall();
 
     fork
       begin
         repeat (12) @(posedge clk);
         release_power_on_reset();
       end
-      episode('{case_layout()}, start, 0);
+      episode('{case_layout()}, start, 0, AXI_ERRORS);
     join
     wait_written();
     check_counters(start, case_blocks);
   endtask
 
-  // OKAY and EXOKAY first, then SLVERR and DECERR
+  // OKAY and EXOKAY first, then SLVERR and DECERR on payload and header
+  // bursts, with AXI_ERRORS read in traffic. In a second pass every burst
+  // gets an error, and the responses are let through one at a time, each
+  // near a clearing write or a read of AXI_ERRORS.
   task automatic test_axierr();
-    int start;
-    int first = sequence_count;
+    int          start;
+    int          first = sequence_count;
+    logic [31:0] value;
     exokay_percent = 30;
     load("mixed");
     fork
-      full_episode('{case_layout()}, start);
+      episode('{case_layout()}, start);
       begin
         wait (headers_done_since(first) >= case_blocks / 2);
         expect_status_bit(AXI_ERROR, 0, "AXI_ERROR with OKAY and EXOKAY");
+        expect_register(AXI_ERRORS, 0);
         slverr_percent = 15;
         decerr_percent = 15;
         exokay_percent = 10;
+        while (headers_done_since(first) < case_blocks) begin
+          repeat (20 + random_below(100)) @(posedge clk);
+          read_register(AXI_ERRORS, value);
+        end
       end
     join
+    wait_written();
+    check_counters(start, case_blocks);
     if (error_responses == 0)
       fail("no error response was given");
+    if (payload_errors == 0 || header_errors == 0)
+      fail($sformatf("error responses to %0d payload and %0d header bursts", payload_errors, header_errors));
+    expect_register(AXI_ERRORS, error_responses);
     expect_status_bit(AXI_ERROR, 1, "AXI_ERROR after error responses");
     write_register(STATUS, 32'h0000_0002);
     expect_status_bit(AXI_ERROR, 0, "AXI_ERROR after writing 1");
+    expect_register(AXI_ERRORS, error_responses);
+
+    // With a count in place, the addresses above still read zero, and
+    // writes to them leave the count
+    for (int address = 8'h44; address < 256; address += 4) begin
+      write_register(8'(address), 32'hFFFF_FFFF);
+      expect_register(8'(address), 32'h0);
+    end
+    expect_register(AXI_ERRORS, error_responses);
+    write_register(AXI_ERRORS, 32'(random64()));
+    expect_register(AXI_ERRORS, 0);
+
+    // Second pass
+    idle_reset();
+    slverr_percent = 50;
+    decerr_percent = 50;
+    exokay_percent = 0;
+    first          = sequence_count;
+    fork
+      episode('{relocated(case_layout(), 40'h04_0000_0000, 40'h04_0000_0000, AXI_CTRL_RESET)},
+              start, -1, AXI_ERRORS);
+      begin
+        wait (headers_done_since(first) >= 2);
+        for (int lead = 2; lead <= 8; lead++) begin
+          response_near_request(1, lead);
+          response_near_request(0, lead);
+        end
+        hold_b = 0;
+      end
+    join
+    wait_written();
+    check_counters(start, case_blocks);
+    if (clears_near_event[0] == 0 || clears_near_event[1] == 0 || clears_near_event[2] == 0)
+      fail($sformatf("clearing writes with an event on the edge before, on and after their own: %0d, %0d, %0d",
+                     clears_near_event[0], clears_near_event[1], clears_near_event[2]));
+    if (reads_on_event == 0)
+      fail("no read of AXI_ERRORS landed on the edge of an event");
+    note($sformatf("AXI_ERRORS cleared with an event on the edge before, on and after the write %0d, %0d and %0d times",
+                   clears_near_event[0], clears_near_event[1], clears_near_event[2]));
+    note($sformatf("AXI_ERRORS read on the edge of an event %0d times", reads_on_event));
+  endtask
+
+  // Holds the responses until one is due, lets that one through on a set
+  // edge, and presents a clearing write or a read of AXI_ERRORS `lead`
+  // edges after the wait. The event then falls 5 - lead edges after the
+  // request's edge, so leads of 4, 5 and 6 put it just after, on and just
+  // before that edge. A clear keeps an event after its own edge alone.
+  task automatic response_near_request(bit write, int lead);
+    logic [31:0] value;
+    int          waited = 0;
+    leave_edge();
+    hold_b = 1;
+    do begin
+      @(posedge clk);
+      waited++;
+      if (waited > 20000) begin
+        fail("no write response was due");
+        hold_b = 0;
+        return;
+      end
+    end while (!(waited >= 2 && u_memory.responses.size() > 0 && u_memory.responses[0].due <= longint'(cycle)));
+
+    fork
+      begin
+        repeat (3) @(posedge clk);
+        leave_edge();
+        hold_b = 0;
+        @(posedge clk);
+        leave_edge();
+        hold_b = 1;
+      end
+      begin
+        repeat (lead) @(posedge clk);
+        if (write)
+          write_register(AXI_ERRORS, 32'(random64()));
+        else
+          read_register(AXI_ERRORS, value);
+      end
+    join
+
+    repeat (3) @(posedge clk);
+    if (write)
+      expect_register(AXI_ERRORS, (last_event_edge > last_clear_edge) ? 1 : 0);
   endtask
 
   task automatic test_slots4k();
@@ -986,8 +1108,14 @@
     foreach (rw_registers[i])
       write_register(rw_registers[i].address, rw_registers[i].reset_value);
 
+    // AXI_ERRORS, with ignored address bits
+    for (int low = 0; low < 4; low++) begin
+      write_register(AXI_ERRORS | 8'(low), 32'(random64()));
+      expect_register(AXI_ERRORS | 8'(3 - low), 32'h0);
+    end
+
     // Unmapped addresses read zero, and writes to them reach no register
-    for (int address = 8'h40; address < 256; address += 4) begin
+    for (int address = 8'h44; address < 256; address += 4) begin
       write_register(8'(address), 32'hFFFF_FFFF);
       expect_register(8'(address), 32'h0);
     end
@@ -1155,6 +1283,7 @@
     check_image();
     note($sformatf("%0d blocks written, %0d lost to resets, %0d error responses, %0d pauses in chroma (longest %0d)",
                    completed, abandoned, error_responses, chroma_pauses, longest_pause));
+    note($sformatf("%0d reads of AXI_ERRORS checked", axi_errors_reads));
     if (error_count != 0)
       $fatal(1, "BENCH FAIL: %0d errors", error_count);
     $display("BENCH PASS");
--- a/tb/rfc_monitor.sv
+++ b/tb/rfc_monitor.sv
@@ -32,6 +32,8 @@
   input logic [1:0]   axi_bresp,
 
   input logic         reg_req,
+  input logic         reg_write,
+  input logic [7:0]   reg_addr,
   input logic         reg_ack,
   input logic [31:0]  reg_rdata
 );
@@ -87,6 +89,7 @@
       window_length   = por_n ? FALL_EDGES : POR_FALL_EDGES;
       window_beats    = 0;
       window_requests = 0;
+      axi_errors_at_fall = axi_errors_count;
     end else if (closing && !por_n && fall_edges + POR_FALL_EDGES < window_length) begin
       window_length = fall_edges + POR_FALL_EDGES;
     end
@@ -146,6 +149,9 @@
     end
     blocked = !running;
 
+    axi_errors_edge(running, axi_bvalid && axi_bready && (axi_bresp == 2'b10 || axi_bresp == 2'b11),
+                    reg_ack === 1'b1, reg_write, reg_addr, reg_rdata);
+
     check_ports();
     if (por_n)
       check_axi();
--- a/tb/rfc_scoreboard_pkg.sv
+++ b/tb/rfc_scoreboard_pkg.sv
@@ -135,6 +135,8 @@
   int bursts_answered  = 0;
   int w_burst          = 0;
   int error_responses  = 0;
+  int payload_errors   = 0;
+  int header_errors    = 0;
 
   function automatic bit bursts_pending();
     return bursts_answered != bursts_presented;
@@ -323,12 +325,73 @@
       fail($sformatf("write response for the burst at %h before its last beat", burst_address[b]));
     if (s >= 0 && !burst_header[b])
       payload_answered[s]++;
-    if (response >= 2)
+    if (response >= 2) begin
       error_responses++;
+      if (burst_header[b])
+        header_errors++;
+      else
+        payload_errors++;
+    end
     bursts_answered++;
   endfunction
 
   // ==========================================================================
+  // AXI_ERRORS
+  // ==========================================================================
+
+  localparam logic [5:0] AXI_ERRORS_INDEX = 6'h10;
+
+  // The count that a read returns, and the error responses taken on this
+  // edge and the three before it (bit 0 is this edge). A response taken on
+  // edge t is counted on edge t + 1. A request lands on the edge that
+  // raises reg_ack, one edge before the monitor sees the acknowledge.
+  logic [31:0] axi_errors_count = 0;
+  logic [3:0]  errors_taken     = 0;
+
+  // Clearing writes with an event on the edge before, on and after their
+  // own, reads landing on an event's edge, and the count when a reset fell
+  int          clears_near_event [3] = '{0, 0, 0};
+  int          reads_on_event        = 0;
+  int          axi_errors_reads      = 0;
+  longint      last_clear_edge       = -1;
+  longint      last_event_edge       = -1;
+  logic [31:0] axi_errors_at_fall    = 0;
+
+  // Called on every edge. The request acknowledged on this edge landed on
+  // the edge before, whose event is the response taken two edges ago. In
+  // reset the count is held at zero. The monitor does not see the release
+  // to the edge, but no response is owed around it.
+  function automatic void axi_errors_edge(bit running, bit error_taken, bit acknowledged, bit write,
+                                          logic [7:0] address, logic [31:0] read_data);
+    bit hit = acknowledged && address[7:2] == AXI_ERRORS_INDEX;
+
+    errors_taken = {errors_taken[2:0], error_taken};
+    if (!running) begin
+      axi_errors_count = 0;
+      errors_taken     = 0;
+      return;
+    end
+    if (error_taken)
+      last_event_edge = longint'(cycle) + 1;
+
+    if (hit && !write) begin
+      axi_errors_reads++;
+      if (read_data !== axi_errors_count)
+        fail($sformatf("AXI_ERRORS reads %h, expected %h", read_data, axi_errors_count));
+      reads_on_event += int'(errors_taken[2]);
+    end
+    if (hit && write) begin
+      clears_near_event[0] += int'(errors_taken[3]);
+      clears_near_event[1] += int'(errors_taken[2]);
+      clears_near_event[2] += int'(errors_taken[1]);
+      last_clear_edge       = longint'(cycle) - 1;
+      axi_errors_count      = 0;
+    end else if (errors_taken[2]) begin
+      axi_errors_count++;
+    end
+  endfunction
+
+  // ==========================================================================
   // Results
   // ==========================================================================
 
