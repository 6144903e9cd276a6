--- a/rtl/shard/flow_shard.v
+++ b/rtl/shard/flow_shard.v
@@ -316,16 +316,23 @@
     assign sw0_ready       = sw_ready_q;
     assign sw1_ready       = sw_ready_q;
 
-    // S1 forwarding select and register
+    // S1 forwarding select, with the write-back registers of ECO 1, and register
     wire [127:0] s1_next_context0;
     wire [127:0] s1_next_context1;
 
     fwd_select u_fwd_select (
         .bank0        (s0_word0[3:2]),
         .bank1        (s0_word1[3:2]),
+        .index0       (s0_word0[11:2]),
+        .index1       (s0_word1[11:2]),
         .read_data    (read_data),
         .forward_hit  (forward_hit),
         .forward_data (forward_data),
+        .merge_hit    (merge_hit),
+        .merge0_index (merge0_index),
+        .merge1_index (merge1_index),
+        .merge0_data  (merge0_data),
+        .merge1_data  (merge1_data),
         .context0     (s1_next_context0),
         .context1     (s1_next_context1)
     );
--- a/rtl/shard/fwd_select.v
+++ b/rtl/shard/fwd_select.v
@@ -1,10 +1,20 @@
-// Bank read data of each S1 slot, with write-buffer forwarding
+// Bank read data of each S1 slot, with forwarding from the write-back
+// registers and the write buffers. A merge in the write-back register is
+// newer than any buffer entry, and lane 1 wins over lane 0 as in the
+// buffer's order.
 module fwd_select (
     input  wire [1:0]       bank0,
     input  wire [1:0]       bank1,
+    input  wire [9:0]       index0,
+    input  wire [9:0]       index1,
     input  wire [4*128-1:0] read_data,
     input  wire [3:0]       forward_hit,
     input  wire [4*128-1:0] forward_data,
+    input  wire [1:0]       merge_hit,
+    input  wire [9:0]       merge0_index,
+    input  wire [9:0]       merge1_index,
+    input  wire [127:0]     merge0_data,
+    input  wire [127:0]     merge1_data,
     output wire [127:0]     context0,
     output wire [127:0]     context1
 );
@@ -13,6 +23,10 @@
     wire [127:0] bank_data1;
     wire [127:0] buffer_data0;
     wire [127:0] buffer_data1;
+    // Kept through synthesis, so that the ECO reuses the frozen select's
+    // nets and adds one compare for each lane and slot and one select a bit
+    (* keep *) wire [127:0] stored0;
+    (* keep *) wire [127:0] stored1;
 
     // Bank multiplexer
     assign bank_data0   = read_data[bank0*128 +: 128];
@@ -20,9 +34,17 @@
     assign buffer_data0 = forward_data[bank0*128 +: 128];
     assign buffer_data1 = forward_data[bank1*128 +: 128];
 
-    // Write-buffer select. The write-back registers are not searched, which
-    // leaves erratum E1 in place.
-    assign context0 = forward_hit[bank0] ? buffer_data0 : bank_data0;
-    assign context1 = forward_hit[bank1] ? buffer_data1 : bank_data1;
+    // Write-buffer select
+    assign stored0 = forward_hit[bank0] ? buffer_data0 : bank_data0;
+    assign stored1 = forward_hit[bank1] ? buffer_data1 : bank_data1;
+
+    // Write-back register compare, ECO 1
+    (* keep *) wire lane0_slot0 = merge_hit[0] & (merge0_index == index0);
+    (* keep *) wire lane1_slot0 = merge_hit[1] & (merge1_index == index0);
+    (* keep *) wire lane0_slot1 = merge_hit[0] & (merge0_index == index1);
+    (* keep *) wire lane1_slot1 = merge_hit[1] & (merge1_index == index1);
+
+    assign context0 = lane1_slot0 ? merge1_data : (lane0_slot0 ? merge0_data : stored0);
+    assign context1 = lane1_slot1 ? merge1_data : (lane0_slot1 ? merge0_data : stored1);
 
 endmodule
