--- a/tb/sector_agent_ref.sv
+++ b/tb/sector_agent_ref.sv
@@ -50,6 +50,7 @@
     bit         poison;
     longint     last_return = -1;
     longint     rsp_cycle;
+    bit [1:0]   full_sectors;  // sectors whose 32 bytes the merge buffer held when the snoop was sampled
   endclass
 
   // D2H REQUEST RECORD
@@ -111,6 +112,11 @@
     bit [63:0]  pre_known;
     snap_c      evict_images[$];
     longint     evict_cycle;
+
+    // bytes of stores applied since each sector was last written to the L2, snooped or installed
+    bit [63:0]  buffered;
+    longint     buffered_since[2];
+    bit         buffered_whole[2];   // one store enabled all 32 bytes, so its entry may drain at once
   endclass
 
   // L2 CONTENTS
@@ -204,6 +210,13 @@
     int               worst_rsp;
     int               worst_data;
 
+    // full merge entries: checked only in runs that keep every entry buffered until its snoop
+    bit               full_check;
+    int               full_hold_cycles = 200;
+    int               full_reads;
+    int               full_snoops;
+    int               worst_full;
+
     function void fail(string text);
       if (errors == 0) begin
         first_error = text;
@@ -267,6 +280,51 @@
         void'(h.history.pop_front());
     endfunction
 
+    // MERGE BUFFER VIEW
+    function void buffer(half_c h, store_c st);
+      for (int sector = 0; sector < 2; sector++) begin
+        bit [31:0] enables = st.mask[32*sector +: 32];
+        if (enables == 0)
+          continue;
+        if (h.buffered[32*sector +: 32] == 0) begin
+          h.buffered_since[sector] = cycle;
+          h.buffered_whole[sector] = 1'b0;
+        end
+        h.buffered[32*sector +: 32] |= enables;
+        if (enables == '1)
+          h.buffered_whole[sector] = 1'b1;
+      end
+    endfunction
+
+    function void unbuffer(half_c h, int sector);
+      h.buffered[32*sector +: 32] = '0;
+      h.buffered_whole[sector] = 1'b0;
+    endfunction
+
+    // A drain of an older entry may reach the L2 after newer stores, so any write forgets the sector's bytes.
+    function void l2_written(sector_addr_t addr);
+      if (halves.exists(addr[43:6]))
+        unbuffer(halves[addr[43:6]], addr[5]);
+    endfunction
+
+    // Partial stores that fill a sector within full_hold_cycles of the first leave their entry in the buffer.
+    function bit [1:0] full_at_snoop(half_c h);
+      bit [1:0] full = 2'b00;
+      for (int sector = 0; sector < 2; sector++)
+        full[sector] = full_check && h.buffered[32*sector +: 32] == '1 && !h.buffered_whole[sector] &&
+                       cycle - h.buffered_since[sector] < full_hold_cycles;
+      return full;
+    endfunction
+
+    // A snoop that found a sector full never reads it from the L2.
+    function void l2_read(sector_addr_t addr);
+      foreach (snoops[u])
+        if (snoops[u].half == addr[43:6] && snoops[u].full_sectors[addr[5]]) begin
+          full_reads++;
+          fail($sformatf("L2 read of sector %h, which snoop UQID %h found full in the merge buffer", {addr, 5'b0}, u));
+        end
+    endfunction
+
     function void base_snapshot(half_c h);
       h.history.delete();
       snapshot(h, null);
@@ -288,6 +346,7 @@
       h = get(addr[43:6]);
       if (owned(h)) begin
         apply(h, st);
+        buffer(h, st);
         h.state = STATE_M;
         h.dirty = 1'b1;
         snapshot(h, st);
@@ -618,6 +677,8 @@
         h.dirty = 1'b0;
       end
       h.state = state;
+      unbuffer(h, 0);
+      unbuffer(h, 1);
       foreach (h.owners[i])
         if (h.owners[i].satisfied < 0) begin
           h.owners[i].satisfied = cycle;
@@ -722,6 +783,7 @@
         h.pre_known = h.known;
         s.post_fill = h.fill_cycle >= 0 && cycle - h.fill_cycle <= post_fill_cycles && h.go_cycle <= cycle &&
                       (h.state == STATE_E || h.state == STATE_M);
+        s.full_sectors = full_at_snoop(h);
         after_snoop(h, s.next_state);
         s.later_from = h.history.size();
       end
@@ -782,6 +844,8 @@
     endfunction
 
     function void after_snoop(half_c h, bit [1:0] next);
+      unbuffer(h, 0);
+      unbuffer(h, 1);
       h.state = next;
       if (next == STATE_S || next == STATE_I)
         h.dirty = 1'b0;
--- a/tb/sector_agent_tb.sv
+++ b/tb/sector_agent_tb.sv
@@ -14,6 +14,7 @@
   localparam int  APB_SYNC         = 3;      // edges after apb_rst_n falls at which an access may still end
   localparam int  RSP_LIMIT        = 6;
   localparam int  DATA_LIMIT       = 4;
+  localparam int  FULL_LIMIT       = 10;     // snoop data of a half with both sectors full, from the snoop
   localparam int  APB_LOCAL_WAIT   = 5;      // access-phase cycles, with two of margin
   localparam int  APB_CORE_WAIT    = 13;
 
@@ -724,6 +725,14 @@
           if (measure_latency && latency > DATA_LIMIT)
             fail($sformatf("snoop data UQID %h left %0d cycles after the last L2 sector, limit %0d", d2h_data_id, latency, DATA_LIMIT));
         end
+        if (s.full_sectors == 2'b11) begin
+          int latency = int'(cycle - s.cycle);
+          model.full_snoops++;
+          if (latency > model.worst_full)
+            model.worst_full = latency;
+          if (measure_latency && latency > FULL_LIMIT)
+            fail($sformatf("snoop data UQID %h of two full sectors left %0d cycles after the snoop, limit %0d", d2h_data_id, latency, FULL_LIMIT));
+        end
       end
       if (d2h_data_snoop && model.snoops.exists(d2h_data_id))
         beat_of_half[model.snoops[d2h_data_id].half] = d2h_data_payload;
@@ -753,6 +762,7 @@
       fail($sformatf("read and write of sector %h presented in one cycle", {l2_write_addr, 5'b0}));
     if (l2_write_valid && l2_write_ready) begin
       model.l2.write(l2_write_addr, l2_write_invalidate, l2_write_data, l2_write_mask, l2_write_poison, cycle);
+      model.l2_written(l2_write_addr);
       if (count_writes && !l2_write_invalidate) begin
         sector_writes[l2_write_addr] = sector_writes.exists(l2_write_addr) ? sector_writes[l2_write_addr] + 1 : 1;
         sector_mask[l2_write_addr] = l2_write_mask;
@@ -779,6 +789,7 @@
         fail($sformatf("l2_read tag %0d reused while outstanding", l2_read_tag));
       tag_busy[l2_read_tag] = 1;
       reads_outstanding++;
+      model.l2_read(l2_read_addr);
       item.tag = l2_read_tag;
       item.addr = l2_read_addr;
       item.data = model.l2.read(l2_read_addr, poison);
@@ -1543,6 +1554,8 @@
       snoops_within(80, "forwarding snoop");
       wait_cycles(30);
     end
+    wait_cycles(600);
+    run_full_mask();
     measure_latency = 0;
     wait_settled(4000, "latency run");
     final_sweep();
@@ -1550,8 +1563,95 @@
       fail("no data-less snoop response was measured");
     if (model.worst_data == 0)
       fail("no snoop data was measured after an L2 return");
+    if (model.full_snoops == 0)
+      fail("no snoop found both sectors full");
     $display("FIGURE snoop_rsp_cycles %0d", model.worst_rsp);
     $display("FIGURE snoop_data_cycles %0d", model.worst_data);
+    $display("FIGURE snoop_full_cycles %0d", model.worst_full);
+    $display("FIGURE full_sector_reads %0d", model.full_reads);
+  endtask
+
+  // FULL MERGE ENTRIES
+  // Each case takes a fresh owned half, buffers bytes by partial stores and snoops it while every entry is still in
+  // the buffer. The opcode turns over SnpData, SnpInv and SnpCur from case to case.
+  task automatic run_full_mask();
+    bit [43:6] halves[$];
+    bit [1:0]  opcodes[3] = '{SNP_DATA, SNP_INV, SNP_CUR};
+    int        round = 0;
+    int        seq;
+    for (int i = 0; i < 24; i++)
+      halves.push_back(half_of(1700 + i, 80 + i, i % 2, i / 2 % 2));
+    take_ownership(halves);
+    model.full_check = 1;
+
+    // one sector full in each bank and sector, the other sector read from the L2
+    for (int i = 0; i < 4; i++) begin
+      bit [43:6] half = halves[round];
+      bit        sector = i / 2;
+      void'(put_store({half, sector, 5'b0}, {8{$urandom}}, 32'h0000_FFFF));
+      void'(put_store({half, sector, 5'b0}, {8{$urandom}}, 32'hFFFF_0000));
+      wait_cycles(20);
+      put_snoop(opcodes[i % 3], half);
+      snoops_within(80, "snoop of one full sector");
+      wait_cycles(30);
+      round++;
+    end
+
+    // both sectors full, in each bank and with each opcode
+    for (int i = 0; i < 6; i++) begin
+      bit [43:6] half = halves[round];
+      for (int sector = 0; sector < 2; sector++) begin
+        void'(put_store({half, 1'(sector), 5'b0}, {8{$urandom}}, 32'h5555_5555));
+        void'(put_store({half, 1'(sector), 5'b0}, {8{$urandom}}, 32'hAAAA_AAAA));
+      end
+      wait_cycles(20);
+      put_snoop(opcodes[i % 3], half);
+      snoops_within(80, "snoop of two full sectors");
+      wait_cycles(30);
+      round++;
+    end
+
+    // one sector full and the other partial
+    for (int i = 0; i < 2; i++) begin
+      bit [43:6] half = halves[round];
+      void'(put_store({half, 1'(i), 5'b0}, {8{$urandom}}, 32'h00FF_FF00));
+      void'(put_store({half, 1'(i), 5'b0}, {8{$urandom}}, 32'hFF00_00FF));
+      void'(put_store({half, 1'(!i), 5'b0}, {8{$urandom}}, 32'h0F00_00F0));
+      wait_cycles(20);
+      put_snoop(opcodes[i], half);
+      snoops_within(80, "snoop of a full and a partial sector");
+      wait_cycles(30);
+      round++;
+    end
+
+    // the store that fills both masks is accepted in the cycle before the snoop
+    for (int i = 0; i < 3; i++) begin
+      bit [43:6] half = halves[round];
+      void'(put_store({half, 6'b0}, {8{$urandom}}, 32'h0FFF_FFFF));
+      void'(put_store({half, 6'b100000}, {8{$urandom}}, '1 << 4));
+      void'(put_store({half, 6'b100000}, {8{$urandom}}, 32'h0000_000F));
+      wait_cycles(20);
+      seq = put_store({half, 6'b0}, {8{$urandom}}, 32'hF000_0000);
+      put_snoop(opcodes[i], half, seq, 0);
+      snoops_within(80, "snoop behind the store that fills the mask");
+      wait_cycles(30);
+      round++;
+    end
+
+    // a full entry from one store drains as the snoop arrives, so either reading of the sector is taken
+    for (int i = 0; i < 3; i++) begin
+      bit [43:6] half = halves[round];
+      void'(put_store({half, 6'b100000}, {8{$urandom}}, 32'h00FF_FF00));
+      void'(put_store({half, 6'b100000}, {8{$urandom}}, 32'hFF00_00FF));
+      wait_cycles(20);
+      seq = put_store({half, 6'b0}, {8{$urandom}}, '1);
+      put_snoop(opcodes[i], half, seq, i);
+      snoops_within(80, "snoop of a draining full entry");
+      wait_cycles(30);
+      round++;
+    end
+
+    model.full_check = 0;
   endtask
 
   // RESETS
