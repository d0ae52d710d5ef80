Release 2.1: the bench predicts COMBINE's refusal of operations 6 and 7 and checks it idle, in traffic, around resets and from the write cases

--- a/tb/huchen_vrs_tb.sv
+++ b/tb/huchen_vrs_tb.sv
@@ -470,6 +470,8 @@
   int        axi_reads_issued;
   int        axi_reads_done;
   bit [31:0] read_results[$];
+  logic [1:0] write_results[$];
+  int        combine_refusals;
   int        write_handshake_edge;
   int        read_handshake_edge;
   int        handshakes;
@@ -522,8 +524,10 @@
   // case files
   logic [531:0] resolve_records [1024];
   logic [15:0]  combine_records [4096];
+  logic [59:0]  write_records [256];
   int           resolve_count;
   int           combine_count;
+  int           write_count;
 
   // reporting
 
@@ -667,6 +671,7 @@
     int aborted;
     aborted = axi_writes.size() + (write_active || write_response ? 1 : 0);
     axi_writes.delete();
+    for (int i = 0; i < aborted; i++) write_results.push_back('x);
     axi_writes_done += aborted;
     aborted = axi_reads.size() + (read_active || read_response ? 1 : 0);
     axi_reads.delete();
@@ -1266,7 +1271,15 @@
     write_expect = RESP_OKAY;
     case (word)
       0: if (op.strobe[0]) set_enable(op.data[0]);
-      1: if (op.strobe[0]) combine_op = op.data[2:0];
+      1: if (op.strobe[0]) begin
+        // refuse the reserved operations
+        if (op.data[2:0] >= 3'd6) begin
+          write_expect = RESP_SLVERR;
+          combine_refusals++;
+        end else begin
+          combine_op = op.data[2:0];
+        end
+      end
       2: ;
       4, 5, 6, 7, 8, 9, 10: begin
         if (op.strobe != 0) begin
@@ -1351,11 +1364,13 @@
       if (seen_bvalid !== 1'b1) begin
         fail(write_response_edges == 1 ? "BVALID did not rise at the handshake" : "BVALID fell before it was taken");
         write_response = 1'b0;
+        write_results.push_back('x);
         axi_writes_done++;
       end else if (s_axi_bready) begin
         if (seen_bresp !== write_expect)
           fail($sformatf("BRESP %0d for address %h, expected %0d", seen_bresp, write_op.address, write_expect));
         write_response = 1'b0;
+        write_results.push_back(seen_bresp);
         axi_writes_done++;
       end
     end else if (seen_bvalid !== 1'b0) begin
@@ -1997,6 +2012,20 @@
     if (data !== value) fail($sformatf("register %h reads %h, expected %h", address, data, value));
   endtask
 
+  // Check the response of write number `number`, counted from 1 since the
+  // bench started.
+  task automatic response_check(int number, bit [1:0] response, string what);
+    if (write_results[number - 1] !== response)
+      fail($sformatf("%s answered %0d, expected %0d", what, write_results[number - 1], response));
+  endtask
+
+  task automatic combine_check(bit [31:0] data, bit [3:0] strobe, bit [1:0] response, bit [2:0] held,
+                               bit [11:0] address = REG_COMBINE);
+    axi_write(address, data, strobe);
+    response_check(axi_writes_issued, response, $sformatf("write of %h to %h with WSTRB %h", data, address, strobe));
+    read_check(REG_COMBINE, {29'b0, held});
+  endtask
+
   task automatic read_all_counters();
     bit [31:0] data;
     for (int i = 0; i < COUNTERS; i++) axi_read(REG_COUNTERS + 12'(4 * i), data);
@@ -2112,6 +2141,8 @@
     axi_reads_issued  = 0;
     axi_reads_done    = 0;
     read_results.delete();
+    write_results.delete();
+    combine_refusals = 0;
     axi_writes.delete();
     axi_reads.delete();
     write_active   = 1'b0;
@@ -2413,7 +2444,7 @@
     for (int i = 0; i < 8; i++) begin
       phase($sformatf("combine operation %0d", ops[i]));
       axi_write(REG_COMBINE, {rand32() & 32'hFFFF_FFF8} | 32'(ops[i]));
-      read_check(REG_COMBINE, 32'(ops[i]));
+      read_check(REG_COMBINE, {29'b0, combine_op});
       if (i % 2 == 1) set_returns(RET_RANDOM, 1, 12);
       else set_returns(RET_RANDOM, 1, 90);
       queue_random(3, TAGS_FEW);
@@ -2743,13 +2774,13 @@
     axi_write(REG_CONTROL, 32'hFFFF_FFFF);
     read_check(REG_CONTROL, 32'h1);
     axi_write(REG_COMBINE, 32'hFFFF_FFFF);
-    read_check(REG_COMBINE, 32'h7);
+    read_check(REG_COMBINE, {29'b0, combine_op});
     axi_write(REG_CONTROL, 32'h0, 4'h0);
     read_check(REG_CONTROL, 32'h1);
     axi_write(REG_CONTROL, 32'h0, 4'hE);
     read_check(REG_CONTROL, 32'h1);
     axi_write(REG_COMBINE, 32'h0, 4'hE);
-    read_check(REG_COMBINE, 32'h7);
+    read_check(REG_COMBINE, {29'b0, combine_op});
     axi_write(REG_COMBINE, 32'hFFFF_FF02, 4'h1);
     read_check(REG_COMBINE, 32'h2);
     axi_write(REG_COMBINE | 12'h3, 32'h4, 4'h1);
@@ -2853,6 +2884,7 @@
   endtask
 
   task automatic test_cases();
+    bit [2:0] held [3];
     bit [15:0] word;
     bit [271:0] groups;
     bit [2047:0] combinations;
@@ -2923,7 +2955,8 @@
     for (int op = 5; op < 8; op++) begin
       phase($sformatf("combine operation %0d through the design, every draw code against every region code", op));
       axi_write(REG_COMBINE, 32'(op));
-      read_check(REG_COMBINE, 32'(op));
+      held[op - 5] = combine_op;
+      read_check(REG_COMBINE, {29'b0, combine_op});
       for (int draw = 0; draw < 16; draw++) begin
         spec = uniform_spec(4'(draw), TAGS_UNIFORM);
         spec.region = 64'({2{64'hFEDC_BA98_7654_3210}} >> (4 * draw));
@@ -2932,15 +2965,176 @@
       wait_idle(6000);
     end
 
-    // count the pairs whose requests matched
+    // Count the pairs whose requests matched under the operation that each
+    // write left in COMBINE. A refused write leaves the one before it.
     for (int op = 5; op < 8; op++) begin
-      $display("  combine operation %0d: %0d of 256 draw and region pairs through the design", op,
-               $countones(pairs_through[op]));
-      if ($countones(pairs_through[op]) < 256)
-        fail($sformatf("combine operation %0d: only %0d of 256 draw and region pairs through the design", op,
-                       $countones(pairs_through[op])));
+      $display("  combine operation %0d written, %0d held: %0d of 256 draw and region pairs through the design", op,
+               held[op - 5], $countones(pairs_through[held[op - 5]]));
+      if ($countones(pairs_through[held[op - 5]]) < 256)
+        fail($sformatf("combine operation %0d held: only %0d of 256 draw and region pairs through the design",
+                       held[op - 5], $countones(pairs_through[held[op - 5]])));
+    end
+
+    phase("COMBINE writes from the cases, in order from operation 0");
+    for (int i = 0; i < 256; i++) write_records[i] = '1;
+    $readmemh({cases_dir, "/combine_writes.memh"}, write_records);
+    write_count = 0;
+    while (write_count < 256 && write_records[write_count][59:56] === 4'h0) write_count++;
+    $display("  %0d write cases", write_count);
+    if (write_count < 64) fail($sformatf("only %0d write cases", write_count));
+    combine_check(32'h0, 4'hF, RESP_OKAY, 3'd0);
+    for (int i = 0; i < write_count; i++)
+      combine_check(write_records[i][39:8], write_records[i][43:40], write_records[i][5:4], write_records[i][2:0],
+                    write_records[i][55:44]);
+    read_all_counters();
+  endtask
+
+  function automatic bit [31:0] reserved_data();
+    return (rand32() & 32'hFFFF_FFF8) | 32'(rand_range(6, 7));
+  endfunction
+
+  function automatic bit [3:0] strobe_with_lane0();
+    return 4'(2 * rand_range(0, 7) + 1);
+  endfunction
+
+  // Release 2.1: a COMBINE write of operation 6 or 7 with WSTRB[0] set
+  // answers SLVERR and changes nothing. The run follows the register test,
+  // so it starts from a running, idle bench.
+  task automatic test_refusal();
+    bit [2:0] legal [3] = '{3'd1, 3'd2, 3'd5};
+    int starts [3] = '{0, -3, 5};
+    bit [2:0] held;
+    int pick;
+    int number;
+    int accepted;
+    wait_idle();
+    set_returns(RET_RANDOM, 1, 24);
+    set_ready(READY_HIGH);
+    credit_delay_low  = 0;
+    credit_delay_high = 4;
+    combine_refusals  = 0;
+
+    phase("reserved operations refused under each operation held");
+    for (int op = 0; op < 6; op++) begin
+      combine_check(32'(op), 4'hF, RESP_OKAY, 3'(op));
+      combine_check(32'h6, 4'hF, RESP_SLVERR, 3'(op));
+      combine_check(32'h7, 4'h1, RESP_SLVERR, 3'(op));
+      combine_check(32'hFFFF_FFFE, 4'hF, RESP_SLVERR, 3'(op));
+      combine_check(reserved_data(), strobe_with_lane0(), RESP_SLVERR, 3'(op));
+      combine_check(reserved_data(), 4'h1, RESP_SLVERR, 3'(op), REG_COMBINE | 12'(rand_range(1, 3)));
+    end
+
+    phase("reserved operations with WSTRB[0] low");
+    for (int strobe = 0; strobe < 16; strobe += 2) begin
+      combine_check(32'h6, 4'(strobe), RESP_OKAY, 3'd5);
+      combine_check(reserved_data(), 4'(strobe), RESP_OKAY, 3'd5);
+    end
+
+    // The legal operations used in traffic give other rates than passthrough
+    // for most blocks of the streams' coarse draw rates, so a reserved
+    // operation taken by the design shows in the requests.
+    phase("reserved operations refused in mid-traffic");
+    axi_write(REG_CONTROL, 32'h1);
+    pick = 1;
+    held = legal[pick];
+    combine_check(32'(held), 4'hF, RESP_OKAY, held);
+    accepted = desc_accepted;
+    stream_pattern = TAGS_FEW;
+    wait_cycles(40);
+    for (int i = 0; i < 32; i++) begin
+      if (i % 8 == 7) begin
+        pick = (pick + rand_range(1, 2)) % 3;
+        held = legal[pick];
+        combine_check((rand32() & 32'hFFFF_FFF8) | 32'(held), strobe_with_lane0(), RESP_OKAY, held);
+      end
+      combine_check(reserved_data(), strobe_with_lane0(), RESP_SLVERR, held);
+      wait_cycles(rand_range(0, 11));
     end
+    stream_pattern = -1;
+    wait_idle(6000);
+    $display("  %0d descriptors accepted around the refused writes", desc_accepted - accepted);
+    if (desc_accepted - accepted < 16) fail("too few descriptors accepted around the refused writes");
+
+    phase("refused write followed at once by a legal one, in mid-traffic");
+    stream_pattern = TAGS_FEW;
+    wait_cycles(40);
+    axi_overlap = 1'b1;
+    for (int i = 0; i < 12; i++) begin
+      pick   = (pick + rand_range(1, 2)) % 3;
+      held   = legal[pick];
+      number = axi_writes_issued + 1;
+      axi_post_write(REG_COMBINE, reserved_data(), strobe_with_lane0());
+      axi_post_write(REG_COMBINE, (rand32() & 32'hFFFF_FFF8) | 32'(held), strobe_with_lane0());
+      axi_post_write(REG_COMBINE, reserved_data(), 4'hF);
+      axi_wait_all();
+      response_check(number, RESP_SLVERR, "reserved write before a legal one");
+      response_check(number + 1, RESP_OKAY, "legal write right after a refused one");
+      response_check(number + 2, RESP_SLVERR, "reserved write right after a legal one");
+      read_check(REG_COMBINE, {29'b0, held});
+      wait_cycles(rand_range(0, 15));
+    end
+    axi_overlap = 1'b0;
+    stream_pattern = -1;
+    wait_idle(6000);
+
+    phase("refused write in the first AXI cycle after an AXI reset");
+    combine_check(32'h1, 4'hF, RESP_OKAY, 3'd1);
+    stream_pattern = TAGS_FEW;
+    wait_cycles(rand_range(40, 80));
+    stream_pattern = -1;
+    axi_reset_begin();
+    wait_cycles(16);
+    axi_reset_end();
+    number = axi_writes_issued + 1;
+    axi_post_write(REG_COMBINE, reserved_data(), strobe_with_lane0());
+    axi_wait_all();
+    response_check(number, RESP_SLVERR, "reserved write after the AXI reset");
+    read_check(REG_COMBINE, 32'h0);
+    combine_check(32'h2, 4'hF, RESP_OKAY, 3'd2);
+    axi_write(REG_CONTROL, 32'h1);
+    wait_idle();
+
+    phase("refused writes during a core reset and in the first AXI cycle after it");
+    set_ready(READY_RANDOM);
+    stream_pattern = TAGS_FEW;
+    wait_cycles(rand_range(60, 120));
+    stream_pattern = -1;
+    core_reset_begin();
+    wait_cycles(9);
+    number = axi_writes_issued + 1;
+    axi_post_write(REG_COMBINE, 32'h7);
+    wait_cycles(7);
+    core_reset_end();
+    axi_post_write(REG_COMBINE, reserved_data(), strobe_with_lane0());
+    queue_descriptors(2, TAGS_FEW, 4'hA);
+    axi_wait_all();
+    response_check(number, RESP_SLVERR, "reserved write during the core reset");
+    response_check(number + 1, RESP_SLVERR, "reserved write after the core reset");
+    read_check(REG_COMBINE, 32'h2);
+    wait_idle();
+    set_ready(READY_HIGH);
+
+    foreach (starts[i]) begin
+      phase($sformatf("refused write in the first AXI cycle after both resets, AXI reset %0d cycles after the core reset",
+                      starts[i]));
+      combine_check(32'h5, 4'hF, RESP_OKAY, 3'd5);
+      stream_pattern = TAGS_FEW;
+      wait_cycles(rand_range(40, 90));
+      stream_pattern = -1;
+      both_resets(starts[i]);
+      number = axi_writes_issued + 1;
+      axi_post_write(REG_COMBINE, reserved_data(), strobe_with_lane0());
+      queue_descriptors(1, TAGS_FEW, 4'h9);
+      axi_wait_all();
+      response_check(number, RESP_SLVERR, "reserved write after both resets");
+      read_check(REG_COMBINE, 32'h0);
+      enable_core(3'd1);
+      wait_idle();
+    end
+
+    $display("  %0d COMBINE writes refused", combine_refusals);
     read_all_counters();
+    read_check(REG_STATUS, 32'h0);
   endtask
 
   task automatic test_shift_power();
@@ -3010,7 +3204,10 @@
       "reset_core":  test_reset_core();
       "reset_axi":   test_reset_axi();
       "reset_both":  test_reset_both();
-      "registers":   test_registers();
+      "registers": begin
+        test_registers();
+        test_refusal();
+      end
       "cases":       test_cases();
       "shift_power": test_shift_power();
       default:       fail($sformatf("unknown test %s", test_name));
