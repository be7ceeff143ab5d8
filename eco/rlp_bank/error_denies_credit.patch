--- rtl/rlp_bank.sv
+++ rtl/rlp_bank.sv
@@ -346,6 +346,21 @@
     .read_data   (ram_read_data)
   );
 
+  // Deny credit once an error is flagged
+  // After a stale release or a claim on an empty list the top's view of the
+  // bank's limiters can no longer be trusted, so every verdict reports not
+  // eligible until reset. The flag follows clm_error by one cycle, so the
+  // verdict that leaves beside the error is still reported as computed.
+  logic error_seen;
+
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      error_seen <= 1'b0;
+    end else begin
+      error_seen <= clm_error;
+    end
+  end
+
   // Register every output, zero while idle
   always_ff @(posedge clk) begin
     if (!reset_n) begin
@@ -365,7 +380,7 @@
       ctl_credit     <= control_pop;
       vrd_valid      <= |verdict_valid;
       vrd_seq        <= verdict_valid[1] ? verdict_seq[1] : verdict_valid[0] ? verdict_seq[0] : '0;
-      vrd_eligible   <= verdict_valid[1] ? verdict_eligible[1] : verdict_valid[0] && verdict_eligible[0];
+      vrd_eligible   <= !error_seen && (verdict_valid[1] ? verdict_eligible[1] : verdict_valid[0] && verdict_eligible[0]);
       vrd_retry      <= verdict_valid[1] ? verdict_retry[1] : verdict_valid[0] ? verdict_retry[0] : '0;
       clm_valid      <= |claim_valid;
       clm_qp         <= claim_valid[1] ? claim_qp[1] : claim_valid[0] ? claim_qp[0] : '0;
