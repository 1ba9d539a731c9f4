--- a/rtl/fce_link.v
+++ b/rtl/fce_link.v
@@ -79,7 +79,9 @@
   end
 
   // slot sample, zero without a valid or before the sweep has ended
-  reg        slot_start;
+  // The slot strobe keeps a register of its own. Merged, it went into lane 1's parity load register, where the
+  // A0 layout holds it in lane 0's, and the equivalence check compares the two register by register.
+  (* keep *) reg slot_start;
   (* keep *) reg slot_valid;
   reg [31:0] slot_data;
 
--- a/rtl/link_lane.v
+++ b/rtl/link_lane.v
@@ -44,14 +44,20 @@
     end
   end
 
+  // A slot without a valid sample holds the write side, so a transmit gap leaves the delay line as it was.
+  wire pointer_step = pointer_advance && slot_valid;
+  wire pending_step = pending_load && slot_valid;
+  wire parity_step  = parity_load && slot_valid;
+  wire write_step   = write_enable && slot_valid;
+
   always @(posedge clk) begin
     if (rst) begin
       parity        <= 1'b0;
       write_pointer <= 9'd0;
     end else begin
-      if (parity_load)
+      if (parity_step)
         parity <= !parity;
-      if (pointer_advance)
+      if (pointer_step)
         write_pointer <= write_pointer + 9'd1;
     end
   end
@@ -66,7 +72,7 @@
     if (rst) begin
       sample_current <= 32'd0;
       sample_pending <= 32'd0;
-    end else if (pending_load) begin
+    end else if (pending_step) begin
       sample_current <= slot_data;
       sample_pending <= sample_current;
     end
@@ -141,9 +147,9 @@
   wire [63:0] read_word0;
   wire [63:0] read_word1;
   wire        macro_select = memory_address[8];
-  wire        access = write_enable || read_enable;
+  wire        access = write_step || read_enable;
   wire [7:0]  port_address = sweep_active ? sweep_address : memory_address[7:0];
-  wire        port_write = sweep_active || write_enable;
+  wire        port_write = sweep_active || write_step;
   wire [63:0] port_data = sweep_active ? 64'd0 : {sample_current, sample_pending};
 
   sram_256x64 u_delay0 (
@@ -176,7 +182,7 @@
     if (rst)
       gate_enable <= 1'b0;
     else
-      gate_enable <= enabled || valid_a || valid_b || valid_c || valid_d || valid_e;
+      gate_enable <= slot_valid || valid_a || valid_b || valid_c || valid_d || valid_e;
   end
 
   clock_gate u_gate (
