--- rtl/rlp_event_unit.sv
+++ rtl/rlp_event_unit.sv
@@ -188,14 +188,27 @@
     end
   end
 
+  // Open the port a cycle after the map's initialization
+  // The first event's map read then never meets the last clearing write in
+  // the same cycle.
+  logic init_settled;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      init_settled <= 1'b0;
+    end else begin
+      init_settled <= init_done;
+    end
+  end
+
   // Count events held in the port register and queue
   // The count is formed from registers alone, so that the late event_valid
   // only selects between two compares. Counted in a register of its own, the
   // accept went into an adder with the launch, and the port path's depth
   // then followed the mapping.
   assign used = queue_count + (POINTER_BITS+1)'(input_valid);
-  assign ready_idle = init_done && used < (POINTER_BITS+1)'(EVENT_DEPTH);
-  assign ready_busy = init_done && used < (POINTER_BITS+1)'(EVENT_DEPTH - 1);
+  assign ready_idle = init_settled && used < (POINTER_BITS+1)'(EVENT_DEPTH);
+  assign ready_busy = init_settled && used < (POINTER_BITS+1)'(EVENT_DEPTH - 1);
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
