diff -ru a/rtl/fex_merge.sv b/rtl/fex_merge.sv
--- a/rtl/fex_merge.sv
+++ b/rtl/fex_merge.sv
@@ -30,6 +30,7 @@
   logic [3:0][55:0] offered;
   logic [55:0]      winner;
   logic [2:0]       dropped;
+  logic [32:0]      drops_sum;
 
   // a goes no later than b: stamps compared modulo 16 orbits, equal stamps count as in order
   function automatic logic not_after(
@@ -113,7 +114,9 @@
     out_data <= {winner, 8'h00};
   end
 
-  // drop counter, counted a cycle after the drop; the clear wins
+  // drop counter, counted a cycle after the drop; the clear wins, and a sum past all ones stops there
+  assign drops_sum = {1'b0, drops} + 33'(dropped);
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       dropped <= 3'd0;
@@ -122,8 +125,10 @@
       dropped <= 3'(stale[0]) + 3'(stale[1]) + 3'(stale[2]) + 3'(stale[3]);
       if (counter_clear) begin
         drops <= 32'd0;
+      end else if (drops_sum[32]) begin
+        drops <= 32'hFFFF_FFFF;
       end else begin
-        drops <= drops + 32'(dropped);
+        drops <= drops_sum[31:0];
       end
     end
   end
diff -ru a/rtl/fex_packer.sv b/rtl/fex_packer.sv
--- a/rtl/fex_packer.sv
+++ b/rtl/fex_packer.sv
@@ -64,7 +64,7 @@
     end
   end
 
-  // counters, a clear wins over a count
+  // counters, a clear wins over a count; drops stops at all ones
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       hits <= 32'd0;
@@ -74,7 +74,7 @@
       drops <= 32'd0;
     end else begin
       hits <= hits + {31'd0, wr_en};
-      drops <= drops + {31'd0, drop};
+      drops <= drops + {31'd0, drop && !(&drops)};
     end
   end
 
