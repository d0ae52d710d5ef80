Release 2.1: COMBINE refuses the reserved operations 6 and 7 with SLVERR and keeps its value

--- a/rtl/vrs_axi_regs.sv
+++ b/rtl/vrs_axi_regs.sv
@@ -41,6 +41,7 @@
   logic        write_accept;
   logic        write_hit;
   logic        write_error;
+  logic        write_refused;
   logic        write_any_lane;
   logic [6:0]  write_counter;
   logic        read_ready;
@@ -59,6 +60,9 @@
   // Decode the write address
   assign write_hit = s_axi_awaddr <= STATUS_INDEX || write_counter != 7'd0;
 
+  // Refuse the reserved operations 6 and 7
+  assign write_refused = s_axi_awaddr == COMBINE_INDEX && s_axi_wstrb[0] && s_axi_wdata[2:1] == 2'b11;
+
   for (genvar counter = 0; counter < 7; counter++) begin : gen_write_counter
     assign write_counter[counter] = s_axi_awaddr == COUNTER_INDEX + 10'(counter);
   end
@@ -80,7 +84,7 @@
 
   always_ff @(posedge clk) begin
     if (write_accept) begin
-      write_error <= ~write_hit;
+      write_error <= ~write_hit | write_refused;
     end
   end
 
@@ -98,7 +102,7 @@
       if (s_axi_awaddr == CONTROL_INDEX) begin
         enable <= s_axi_wdata[0];
       end
-      if (s_axi_awaddr == COMBINE_INDEX) begin
+      if (s_axi_awaddr == COMBINE_INDEX && !write_refused) begin
         operation <= s_axi_wdata;
       end
     end
