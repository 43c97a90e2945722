--- a/tb/cd_estimator_tb.sv
+++ b/tb/cd_estimator_tb.sv
@@ -627,13 +627,13 @@
   endtask
 
   // BUS HOLD
-  // The func constraints give the paths from the hold flop into the bus
-  // domain two core cycles, which holds only while the flop changes on bus
-  // edges. The hold clears AWREADY, WREADY and ARREADY, so a READY high shows
-  // it released. A READY low on a channel that is otherwise free (slave out
-  // of bus reset, nothing accepted on the channel, no response waiting) shows
-  // it set. Seen in two core cycles in a row, it may differ only across a bus
-  // edge. The view uses the ports alone, so it runs on netlists as on the RTL.
+  // The hold clears AWREADY, WREADY and ARREADY, which are bus outputs, so it
+  // may change only on bus edges, whichever clock its flop is on. A READY high
+  // shows it released. A READY low on a channel that is otherwise free (slave
+  // out of bus reset, nothing accepted on the channel, no response waiting)
+  // shows it set. Seen in two core cycles in a row, it may differ only across
+  // a bus edge. This port view is the check of the hold, and it uses the ports
+  // alone, so it runs on netlists as on the RTL.
   localparam int HOLD_UNSEEN = 0;
   localparam int HOLD_RELEASED = 1;
   localparam int HOLD_SET = 2;
@@ -693,10 +693,14 @@
   end
 
 `ifdef RESET_PROBES
-  // The project's own RTL runs define RESET_PROBES and watch the hold flop
-  // itself against the pulses of the divider's gate. The sign-off bench may
-  // not reach inside the design and the netlists name the flop otherwise, so
-  // this part is left out there and the port view above stands alone.
+  // The project's own RTL runs define RESET_PROBES, which checks that the
+  // divider's gate passes exactly the bench's bus edges and watches the hold
+  // flop against its pulses. Since ECO 1 the flop is clocked by that gate, so
+  // a change off a bus edge cannot show here. The probe still names the flop
+  // where a reset control clocks it from clk (the bus-edge enable of release
+  // 1.0, the bad case of the checks), and the port view above remains the
+  // check at the ports. The sign-off bench may not reach inside the design
+  // and the netlists name the flop otherwise, so this part is left out there.
   bit   gate_passed = 1'b0;
   logic hold_flop_before;
   int   hold_flop_changes = 0;
@@ -1349,9 +1353,115 @@
     ready_gap_percent = 0;
   endtask
 
+  // WRITE SPLIT BY A CORE RESET
+  // The core reset leaves the slave alone, so the half of a write that was
+  // taken before the hold stays held through the reset. The other half is
+  // taken on the bus edge after the one that ends the reset, and the write
+  // acts on the next bus edge, over the defaults that the reset loaded, with
+  // its address and data from either side of the reset.
+  task automatic split_write_across_reset(input bit address_first, input bit first_low_odd,
+                                          input logic [11:0] address, input logic [31:0] data);
+    string first_half;
+    string second_half;
+    longint first_edge;
+    longint second_edge;
+    longint response_edge;
+    logic [1:0] response;
+    logic [31:0] expected;
+    int waited;
+    int index;
+
+    first_half = address_first ? "AW" : "W";
+    second_half = address_first ? "W" : "AW";
+    write_non_defaults();
+
+    // first half alone
+    manual_transfers = 1'b1;
+    bus_slot();
+    s_axi_awaddr = address;
+    s_axi_wdata = data;
+    s_axi_wstrb = 4'hF;
+    s_axi_bready = 1'b0;
+    waited = 0;
+    forever begin
+      s_axi_awvalid = address_first;
+      s_axi_wvalid = !address_first;
+      if (address_first ? s_axi_awready : s_axi_wready)
+        break;
+      waited = waited + 1;
+      if (waited > BUS_LIMIT)
+        stop_on_failure($sformatf("%s alone to 0x%03h not accepted", first_half, address));
+      bus_slot();
+    end
+    first_edge = edge_count + 1;
+    bus_slot();
+    s_axi_awvalid = 1'b0;
+    s_axi_wvalid = 1'b0;
+
+    // one low sample of rst_n
+    core_reset(first_low_odd, 1);
+    check(first_edge < core_reset_request_edge,
+          $sformatf("%s of the split write taken on bus edge %0d, before the hold from %0d", first_half, first_edge,
+                    core_reset_request_edge));
+
+    // second half once the reset has ended
+    while (edge_count < core_reset_end)
+      @(negedge clk);
+    bus_slot();
+    waited = 0;
+    forever begin
+      s_axi_awvalid = !address_first;
+      s_axi_wvalid = address_first;
+      if (address_first ? s_axi_wready : s_axi_awready)
+        break;
+      waited = waited + 1;
+      if (waited > BUS_LIMIT)
+        stop_on_failure($sformatf("%s of the split write to 0x%03h not accepted after the core reset", second_half,
+                                  address));
+      bus_slot();
+    end
+    second_edge = edge_count + 1;
+    bus_slot();
+    s_axi_awvalid = 1'b0;
+    s_axi_wvalid = 1'b0;
+    check(second_edge == core_reset_end + 2,
+          $sformatf("%s of the split write taken on bus edge %0d (the reset ends on %0d)", second_half, second_edge,
+                    core_reset_end));
+
+    // response on the bus edge after the second half
+    waited = 0;
+    while (!s_axi_bvalid) begin
+      waited = waited + 1;
+      if (waited > BUS_LIMIT)
+        stop_on_failure($sformatf("no write response for the split write to 0x%03h", address));
+      bus_slot();
+    end
+    response_edge = edge_count - 1;
+    response = s_axi_bresp;
+    s_axi_bready = 1'b1;
+    bus_slot();
+    s_axi_bready = 1'b0;
+    manual_transfers = 1'b0;
+    check(response_edge == second_edge + 2 && response == OKAY,
+          $sformatf("split write %s first: BVALID from bus edge %0d with %s (expected %0d with OKAY)", first_half,
+                    response_edge, response_name(response), second_edge + 2));
+
+    // the write over the defaults
+    for (index = 0; index < DEFAULT_COUNT; index++) begin
+      expected = DEFAULT_VALUES[index];
+      if (DEFAULT_ADDRESSES[index] == ID_ADDRESS)
+        expected[7:0] = 8'(lanes);
+      if (DEFAULT_ADDRESSES[index] == address)
+        expected = data;
+      read_expect(DEFAULT_ADDRESSES[index], expected, 32'hFFFF_FFFF, OKAY,
+                  $sformatf("%s after a write split by a core reset, %s first", register_name(DEFAULT_ADDRESSES[index]),
+                            first_half));
+    end
+  endtask
+
   // Core reset in mid-capture with sample_valid low, then a full capture and
-  // search with bus resets in mid-transfer, a core reset in mid-search and one
-  // after a completed search.
+  // search with bus resets in mid-transfer, a core reset in mid-search, one
+  // after a completed search and two that split a write.
   task automatic test_reset_core();
     bit address_pending;
     bit data_pending;
@@ -1502,6 +1612,10 @@
     check_after_core_reset();
     check_defaults("after a core reset that follows a search");
     write_expect(CONTROL_ADDRESS, SEARCH, SLVERR, "SEARCH after a core reset (the record is cleared)");
+
+    // AW, then W, on either side of a core reset, and the reverse
+    split_write_across_reset(1'b1, 1'b0, GRID_STEP_ADDRESS, 32'd1234);
+    split_write_across_reset(1'b0, 1'b1, TOLERANCE_ADDRESS, 32'd4321);
   endtask
 
   // Core reset on odd and even edges during back-to-back bus traffic.
--- a/tests/cases/checks/reset_control_every_edge.sv
+++ b/tests/cases/checks/reset_control_every_edge.sv
@@ -1,6 +1,7 @@
 // Reset control whose hold flop loads on every core edge, a bad input for the bus hold checks.
 module reset_control (
   input  logic clk,
+  input  logic axi_clk,          // unused, so that the case builds in place of the ECO's reset control
   input  logic rst_n,
   input  logic bus_edge,
   output logic core_reset,
