Release 1.1: the bench checks combine operation 5 and drives operations 5 to 7 at every rate pair

--- a/tb/huchen_vrs_tb.sv
+++ b/tb/huchen_vrs_tb.sv
@@ -81,6 +81,9 @@
     bit [2:0]  row;
     bit [3:0]  screen;
     bit [15:0] serial;
+    bit [2:0]  op;
+    bit [3:0]  draw;
+    bit [3:0]  region;
   } request_t;
 
   typedef struct packed {
@@ -513,6 +516,9 @@
   int     round_trip_min;
   int     round_trip_max;
 
+  // draw and region pairs whose requests matched, for each operation
+  bit [255:0] pairs_through [8];
+
   // case files
   logic [531:0] resolve_records [1024];
   logic [15:0]  combine_records [4096];
@@ -569,11 +575,14 @@
   endfunction
 
   function automatic bit [1:0] combine_field(bit [2:0] op, bit [1:0] draw, bit [1:0] region);
+    bit [1:0] larger;
+    larger = (draw > region) ? draw : region;
     case (op)
       3'd1:    return region;
       3'd2:    return (draw < region) ? draw : region;
-      3'd3:    return (draw > region) ? draw : region;
+      3'd3:    return larger;
       3'd4:    return ({1'b0, draw} + {1'b0, region} > 3'd2) ? 2'd2 : draw + region;
+      3'd5:    return (larger > 2'd1) ? 2'd1 : larger;
       default: return draw;
     endcase
   endfunction
@@ -984,6 +993,7 @@
     request_t want;
     int b;
     int dealt [TILES];
+    bit [3:0] region_rate;
     draw   = desc_data[67:64];
     region = desc_data[63:0];
     desc_valid = 1'b0;
@@ -994,9 +1004,10 @@
     for (int n = 0; n < TILES; n++) dealt[n] = expected_requests[n].size();
     for (int row = 0; row < 8; row++) begin
       for (int n = 0; n < TILES; n++) begin
-        b      = 8 * row + n;
-        rate   = combine_rate(combine_op, draw, region[4 * (4 * (row / 2) + n / 2) +: 4]);
-        groups = resolve_block(rate, tile_tags[64*desc_screen + b]);
+        b           = 8 * row + n;
+        region_rate = region[4 * (4 * (row / 2) + n / 2) +: 4];
+        rate        = combine_rate(combine_op, draw, region_rate);
+        groups      = resolve_block(rate, tile_tags[64*desc_screen + b]);
         if (mixed_stats) begin
           fp_blocks[3 * clamp_field(rate[3:2]) + clamp_field(rate[1:0])]++;
           fp_groups[3 * clamp_field(rate[3:2]) + clamp_field(rate[1:0])][$countones(groups[271:256])] = 1'b1;
@@ -1009,6 +1020,9 @@
             want.row    = 3'(row);
             want.screen = 4'(desc_screen);
             want.serial = 16'(desc_accepted);
+            want.op     = combine_op;
+            want.draw   = draw;
+            want.region = region_rate;
             expected_requests[n].push_back(want);
           end
         end
@@ -1049,9 +1063,11 @@
     want = expected_requests[n].pop_front();
     if (data[15:0] !== want.tag || data[31:16] !== want.mask || data[42:39] !== want.leader ||
         data[45:43] !== want.row || data[47:46] !== 2'b00)
-      fail($sformatf("tile %0d: request tag %h mask %h leader %0d row %0d, expected tag %h mask %h leader %0d row %0d",
+      fail($sformatf("tile %0d: request tag %h mask %h leader %0d row %0d, expected tag %h mask %h leader %0d row %0d (op %0d, draw %h, region %h)",
                      n, data[15:0], data[31:16], data[42:39], data[45:43],
-                     want.tag, want.mask, want.leader, want.row));
+                     want.tag, want.mask, want.leader, want.row, want.op, want.draw, want.region));
+    else
+      pairs_through[want.op][{want.draw, want.region}] = 1'b1;
 
     // record the start of a block
     if (want.leader == 0) begin
@@ -2122,6 +2138,7 @@
     mixed_input_dry = 0;
     round_trip_min  = 1 << 30;
     round_trip_max  = 0;
+    for (int op = 0; op < 8; op++) pairs_through[op] = '0;
     for (int i = 0; i < 9; i++) begin
       fp_blocks[i] = 0;
       fp_groups[i] = '0;
@@ -2899,6 +2916,30 @@
     end
     $display("  %0d descriptors carry %0d cases", desc_queue.size(), checked);
     wait_idle(6000);
+
+    // One tag for the whole block makes each footprint one group, so every
+    // request mask shows the combined rate. The region codes turn by one
+    // region from each draw code to the next.
+    for (int op = 5; op < 8; op++) begin
+      phase($sformatf("combine operation %0d through the design, every draw code against every region code", op));
+      axi_write(REG_COMBINE, 32'(op));
+      read_check(REG_COMBINE, 32'(op));
+      for (int draw = 0; draw < 16; draw++) begin
+        spec = uniform_spec(4'(draw), TAGS_UNIFORM);
+        spec.region = 64'({2{64'hFEDC_BA98_7654_3210}} >> (4 * draw));
+        desc_queue.push_back(spec);
+      end
+      wait_idle(6000);
+    end
+
+    // count the pairs whose requests matched
+    for (int op = 5; op < 8; op++) begin
+      $display("  combine operation %0d: %0d of 256 draw and region pairs through the design", op,
+               $countones(pairs_through[op]));
+      if ($countones(pairs_through[op]) < 256)
+        fail($sformatf("combine operation %0d: only %0d of 256 draw and region pairs through the design", op,
+                       $countones(pairs_through[op])));
+    end
     read_all_counters();
   endtask
 
