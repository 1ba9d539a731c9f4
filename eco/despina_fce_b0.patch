--- a/rtl/despina_fce.v
+++ b/rtl/despina_fce.v
@@ -541,12 +541,14 @@
     .cfg_out_ready     (cfg_out_ready),
     .clk_core          (clk_core),
     .core_cross_rst_n  (core_cross_rst_n),
+    .core_rst_n        (core_rst_n),
     .applied_count     (applied_count),
     .drop0_count       (drop0_count),
     .drop1_count       (drop1_count),
     .frame_cycles      (frame_cycles),
     .link_enabled      (link_enabled),
-    .link_ready        (link_ready)
+    .link_ready        (link_ready),
+    .saturation        (saturation)
   );
 
 endmodule
--- a/rtl/top_status.v
+++ b/rtl/top_status.v
@@ -11,12 +11,14 @@
   input  wire         cfg_out_ready,
   input  wire         clk_core,
   input  wire         core_cross_rst_n,
+  input  wire         core_rst_n,
   input  wire [15:0]  applied_count,
   input  wire [15:0]  drop0_count,
   input  wire [15:0]  drop1_count,
   input  wire [127:0] frame_cycles,
   input  wire [7:0]   link_enabled,
-  input  wire [7:0]   link_ready
+  input  wire [7:0]   link_ready,
+  input  wire [3:0]   saturation
 );
 
   localparam IDLE = 2'd0;
@@ -51,6 +53,8 @@
   reg  [15:0] hold_frame;
   reg         hold_enabled;
   reg         hold_ready;
+  reg  [3:0]  hold_saturation;
+  reg  [3:0]  saturation_flag;
   wire        take;
 
   // B0 gates its sticky flag clear with this strobe, so it must survive synthesis as a register
@@ -144,6 +148,11 @@
         end
       endcase
     end
+
+    // The saturation flags enter word 0 beside the packet logic, which leaves these bits at zero in the
+    // answer's cycle, reset or not.
+    if (answer)
+      cfg_out_data[26:23] <= hold_saturation;
   end
 
   // valid falls in the cycle in which the reset asserts, not one edge later
@@ -177,6 +186,12 @@
     selected_ready <= ~link[3] & link_ready[link[2:0]];
   end
 
+  // sticky saturation flags
+  // A saturation in the snapshot's own cycle stays in its flag for the next snapshot, so none is lost.
+  always @(posedge clk_core) begin
+    saturation_flag <= saturation | (saturation_flag & {4{~snapshot & core_rst_n}});
+  end
+
   // hold register, no reset, read by the cfg side only after the acknowledge
   always @(posedge clk_core) begin
     if (snapshot) begin
@@ -186,6 +201,7 @@
       hold_frame <= selected_frame;
       hold_enabled <= selected_enabled;
       hold_ready <= selected_ready;
+      hold_saturation <= saturation_flag;
     end
   end
 
