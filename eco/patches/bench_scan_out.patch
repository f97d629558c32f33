--- a/tb/trento_cse_tb.sv
+++ b/tb/trento_cse_tb.sv
@@ -198,6 +198,25 @@
     {pt_in_side, pt_in_data} <= next;
   end
 
+  // scan_out held at 0 while scan_en is low, at every edge of either clock. A netlist starts from
+  // random flop states, so no edge is judged before both resets have acted.
+
+  bit fab_reset_acted = 1'b0;
+  longint scan_out_checked = 0;
+
+  always @(posedge fab_clk) begin
+    if (fab_in_reset(fab_cycle)) fab_reset_acted = 1'b1;
+  end
+
+  function automatic void check_scan_out(string clock);
+    if (!monitors_on || !fab_reset_acted || scan_en) return;
+    if (scan_out !== 8'b0) fail($sformatf("scan_out is %b with scan_en low, at a %s edge", scan_out, clock));
+    scan_out_checked++;
+  endfunction
+
+  always @(posedge core_clk) check_scan_out("core_clk");
+  always @(posedge fab_clk) check_scan_out("fab_clk");
+
   // Reference state of the block
 
   typedef struct packed {
@@ -1539,6 +1558,7 @@
     endcase
     $display("FIGURE cycles %0d", core_cycle);
     if (pt_checked < 100) fail("pass-through hardly checked");
+    if (scan_out_checked < 100) fail("scan_out hardly checked");
     if (errors != 0) $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
     else $display("BENCH PASS");
     $finish;
