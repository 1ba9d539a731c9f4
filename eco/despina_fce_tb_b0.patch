--- a/tb/despina_fce_tb.sv
+++ b/tb/despina_fce_tb.sv
@@ -885,8 +885,9 @@
       miss($sformatf("%s: word 0 opcode %0d, expected 3", where, w0[31:28]));
     if (w0[22:19] != read_link[id][3:0])
       miss($sformatf("%s: link echo %0d", where, w0[22:19]));
-    if (w0[26:23] != 4'h0 || w0[18:16] != 3'h0)
+    if (w0[18:16] != 3'h0)
       miss($sformatf("%s: reserved bits of word 0 are not zero", where));
+    b0_check_flags(id, w0);
     if (w0[27]) begin
       if (read_fresh[id] && !read_reset_hit[id])
         miss($sformatf("%s: bit 27 set on a read queued behind the one that the core reset met", where));
@@ -1847,6 +1848,8 @@
     check_links();
   endtask
 
+`include "despina_fce_b0_runs.svh"
+
   initial begin
     if (!$value$plusargs("period_ns=%f", core_period))
       core_period = 0.8138;
@@ -1874,6 +1877,9 @@
       "sweep_start": run_vectors("sweep_start", 1'b0, 1'b0);
       "corners": run_vectors("corners", 1'b0, 1'b0);
       "slot_port": run_vectors("slot_port", 1'b0, 1'b0);
+      "b0_gaps": run_vectors("b0_gaps", 1'b1, 1'b1);
+      "b0_slot_port": run_vectors("b0_slot_port", 1'b0, 1'b0);
+      "b0_flags": run_b0_flags();
       "slot_phase": run_slot_phase();
       "core_reset": begin
         run_core_reset();
