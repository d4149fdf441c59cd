--- a/rtl/l2_port.sv
+++ b/rtl/l2_port.sv
@@ -15,6 +15,7 @@
   input  logic          read_invalidate,      // a snoop that forwards and leaves I: invalidates after its reads
   input  logic [43:6]   read_addr,
   input  logic [1:0]    read_slot,
+  input  logic [1:0]    read_sectors,         // one or both sectors of the half
   output logic          read_taken,
   input  logic          fill_push,
   input  logic [43:6]   fill_addr,
@@ -79,6 +80,11 @@
   logic       pop;
   access_t    push_access [2];
   logic [1:0] push_count;
+  // A read that needs one sector only pushes one descriptor. The entry behind it still loads the second one, which
+  // lies past the tail and is never read, so that the entry clock gates keep the frozen design's enables.
+  logic       read_single;
+
+  assign read_single = read_taken && read_sectors != 2'b11;
 
   // Sources are granted in priority order while two places and the snoop reserve allow
   always_comb begin
@@ -104,7 +110,7 @@
       if (read_push) begin
         read_taken     = 1'b1;
         push_access[0] = '{kind: read_invalidate ? ACCESS_INVALIDATE : ACCESS_READ,
-                           addr: {read_addr, 1'b0}, source: {3'b0, read_slot, 1'b0}};
+                           addr: {read_addr, !read_sectors[0]}, source: {3'b0, read_slot, !read_sectors[0]}};
         push_access[1] = '{kind: read_invalidate ? ACCESS_INVALIDATE : ACCESS_READ,
                            addr: {read_addr, 1'b1}, source: {3'b0, read_slot, 1'b1}};
         push_count     = 2'd2;
@@ -134,9 +140,13 @@
       tail  <= 4'd0;
       count <= 5'd0;
     end else begin
-      tail  <= tail + 4'(push_count);
+      // The grant of a read and the pop come late in the cycle, so the sums of a read of one sector are formed ahead
+      // and only chosen at the end, beside the sums of two descriptors. The pop chooses last, because with the choice
+      // of a one-descriptor read made after it, synthesis folded both into one adder behind the pop.
+      tail  <= read_single ? tail + 4'd1 : tail + 4'(push_count);
       head  <= head + 4'(pop);
-      count <= count + 5'(push_count) - 5'(pop);
+      count <= pop ? (read_single ? count : count + 5'(push_count) - 5'd1)
+                   : (read_single ? count + 5'd1 : count + 5'(push_count));
     end
   end
 
--- a/rtl/sector_agent.sv
+++ b/rtl/sector_agent.sv
@@ -804,6 +804,7 @@
   logic         read_invalidate;
   logic [43:6]  read_addr;
   logic [1:0]   read_slot;
+  logic [1:0]   read_sectors;
   logic         read_taken;
   logic         return_valid;
   logic [3:0]   return_tag;
@@ -853,6 +854,7 @@
     .read_invalidate         (read_invalidate),
     .read_addr               (read_addr),
     .read_slot               (read_slot),
+    .read_sectors            (read_sectors),
     .read_taken              (read_taken),
     .return_valid            (return_valid),
     .return_tag              (return_tag[2:0]),
@@ -922,6 +924,7 @@
     .read_invalidate     (read_invalidate),
     .read_addr           (read_addr),
     .read_slot           (read_slot),
+    .read_sectors        (read_sectors),
     .read_taken          (read_taken),
     .fill_push           (fill_push),
     .fill_addr           (fill_addr),
--- a/rtl/snoop_unit.sv
+++ b/rtl/snoop_unit.sv
@@ -37,6 +37,7 @@
   output logic          read_invalidate,        // the two descriptors are invalidates
   output logic [43:6]   read_addr,
   output logic [1:0]    read_slot,
+  output logic [1:0]    read_sectors,           // sectors still needed from the L2
   input  logic          read_taken,
   input  logic          return_valid,
   input  logic [2:0]    return_tag,         // {slot, sector}
@@ -84,6 +85,7 @@
   logic [1:0]   slot_merge [SLOTS];             // buffered sectors still to come
   logic [1:0]   slot_returns [SLOTS];           // L2 sectors still to come
   logic [511:0] slot_data [SLOTS];
+  logic [1:0]   slot_needs [SLOTS];             // L2 sectors not wholly laid over by buffered bytes
 
   // ---------------------------------------------------------------------------
   // SLOT ALLOCATION
@@ -128,6 +130,7 @@
   end
 
   assign read_invalidate = slot_state[read_slot] == SLOT_CLEAR;
+  assign read_sectors    = read_invalidate ? 2'b11 : slot_needs[read_slot];
 
   assign read_addr = slot_addr[read_slot];
 
@@ -184,6 +187,11 @@
   assign return_slot   = return_tag[2:1];
   assign return_sector = return_tag[0];
 
+  // The last buffered sector is full, and so is the other one, read a cycle before
+  logic both_full;
+
+  assign both_full = &merge_read_bytes && slot_needs[merge_slot][!merge_read_sector] == 1'b0;
+
   // L2 sectors still to come once this cycle's return is counted
   logic [1:0] returns_left [SLOTS];
 
@@ -219,9 +227,13 @@
         slot_poison[free_slot] <= 1'b0;
       end
 
+      // A snoop whose two sectors are both full in the merge buffer reads nothing from the L2
       if (merge_read_valid) begin
         slot_merge[merge_slot][merge_read_sector] <= 1'b0;
-        if (slot_merge[merge_slot] == (2'b01 << merge_read_sector)) begin
+        if (slot_merge[merge_slot] == (2'b01 << merge_read_sector) && both_full) begin
+          slot_state[merge_slot]   <= slot_clear[merge_slot] ? SLOT_CLEAR : SLOT_SEND;
+          slot_returns[merge_slot] <= 2'b00;
+        end else if (slot_merge[merge_slot] == (2'b01 << merge_read_sector)) begin
           slot_state[merge_slot] <= SLOT_READS;
         end
         if (merge_read_parity_error) begin
@@ -233,7 +245,7 @@
         slot_state[read_slot] <= returns_left[read_slot] == 2'b00 ? SLOT_SEND : SLOT_RETURN;
       end else if (read_push && read_taken) begin
         slot_state[read_slot]   <= slot_clear[read_slot] ? SLOT_CLEAR : SLOT_RETURN;
-        slot_returns[read_slot] <= 2'b11;
+        slot_returns[read_slot] <= read_sectors;
       end
 
       if (return_valid) begin
@@ -328,7 +340,8 @@
       assign bytes_data[byte_index*8 +: 8] = value;
     end
 
-    assign slot_data[slot] = bytes_data;
+    assign slot_data[slot]  = bytes_data;
+    assign slot_needs[slot] = {~&bytes_merged[63:32], ~&bytes_merged[31:0]};
 
     one_source : assert property (@(posedge clk) disable iff (reset !== 1'b0) !(merge_write && return_write));
   end
