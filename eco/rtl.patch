Release 1.1: combine operation 5 becomes max with a 2x2 limit

--- a/rtl/vrs_rate_combine.sv
+++ b/rtl/vrs_rate_combine.sv
@@ -23,6 +23,8 @@
       3'd2: return (draw < region) ? draw : region;
       3'd3: return (draw > region) ? draw : region;
       3'd4: return (draw[1] || region[1]) ? 2'd2 : draw + region;
+      // max, at most 2 wide or tall
+      3'd5: return {1'b0, |{draw, region}};
       default: return draw;
     endcase
   endfunction
