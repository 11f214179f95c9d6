diff -ruN a/rtl/ctr_quad.sv b/rtl/ctr_quad.sv
--- a/rtl/ctr_quad.sv	2026-12-25 03:09:12.500612408 +0000
+++ b/rtl/ctr_quad.sv	2026-12-25 03:09:22.893206594 +0000
@@ -82,6 +82,7 @@
   logic        map_activate;
   logic        map_bin;
   logic [14:0] map_half_chip;
+  logic        hold_start;
 
   quad_mapper u_mapper (
     .core_clk      (core_clk),
@@ -92,6 +93,7 @@
     .epoch_phase   (epoch_phase),
     .epoch_rate    (epoch_rate),
     .epoch_flags   (epoch_flags),
+    .hold_start    (hold_start),
     .pending_empty (pending_empty),
     .entry_valid   (entry_valid),
     .entry_marker  (entry_marker),
@@ -166,7 +168,6 @@
   // histogram
   logic frozen;
   logic overflow;
-  logic dump_done;
   logic clear_busy;
 
   quad_hist u_hist (
@@ -180,7 +181,6 @@
     .dump_addr  (dump_addr),
     .dump_data  (dump_data),
     .overflow   (overflow),
-    .dump_done  (dump_done),
     .clear_busy (clear_busy)
   );
 
@@ -215,12 +215,13 @@
     .snapshot_taken (window_activate),
     .snapshot_bin   (window_bin),
     .overflow       (overflow),
-    .dump_done      (dump_done),
     .clear_busy     (clear_busy),
     .pending_empty  (pending_empty),
     .dropped_gray   (dropped_gray),
     .snapshots      (snapshots),
+    .dump_read      (dump_read),
     .frozen         (frozen),
+    .hold_start     (hold_start),
     .stat_tag_time  (stat_tag_time),
     .stat_flags     (stat_flags)
   );
diff -ruN a/rtl/ctr_search.sv b/rtl/ctr_search.sv
--- a/rtl/ctr_search.sv	2026-12-25 03:09:12.500784966 +0000
+++ b/rtl/ctr_search.sv	2026-12-25 03:09:12.512463185 +0000
@@ -18,6 +18,7 @@
   input  logic [3:0]       quadrant_mask,
   input  logic [3:0]       frozen,
   input  logic [3:0]       overflow,
+  input  logic [3:0]       pending_empty,
   output logic             dump_read,
   output logic [9:0]       dump_addr,
   input  logic [3:0][31:0] dump_data,
@@ -69,6 +70,8 @@
 
   search_state_t             state;
   logic                      freeze_sent;
+  logic [1:0]                freeze_age;
+  logic [3:0]                e1_activated;
   logic [3:0]                dump_mask;
   logic [10:0]               stream_count;
   logic [3:0]                drain_count;
@@ -151,7 +154,7 @@
   assign search_busy  = (state == SEARCH_CORRELATE) | (state == SEARCH_FLUSH) | (state == SEARCH_RESULT);
   assign span         = ((search_span == '0) || (search_span > SPAN_FULL)) ? SPAN_FULL : search_span;
   // every quadrant is frozen before the stream, so that a masked one is cleared too
-  assign start_ready  = freeze_sent & (&frozen);
+  assign start_ready  = freeze_sent & (&frozen) & (|e1_activated);
 
   assign bus_mask  = dump_mask;
   assign bus_addr  = QSTATUS_CLEAR;
@@ -166,6 +169,8 @@
       freeze_epoch   <= '0;
       thaw_epoch     <= '0;
       freeze_sent    <= 1'b0;
+      freeze_age     <= '0;
+      e1_activated   <= '0;
       dump_mask      <= '0;
       stream_count   <= '0;
       drain_count    <= '0;
@@ -187,6 +192,14 @@
         freeze_armed <= 1'b0;
         freeze_sent  <= 1'b1;
         dump_mask    <= quadrant_mask;
+        freeze_age   <= '0;
+        e1_activated <= '0;
+      end else if (freeze_age != 2'd2) begin
+        // a quadrant registers the toggle an edge after the broadcast and loads the
+        // epoch an edge later, so its pending flag is E1's only from the third edge
+        freeze_age <= freeze_age + 2'd1;
+      end else begin
+        e1_activated <= e1_activated | pending_empty;
       end
       if (broadcast && broadcast_flags[1] && thaw_armed) begin
         thaw_armed <= 1'b0;
@@ -211,7 +224,10 @@
           if (start_ready) begin
             saturated    <= |(overflow & dump_mask);
             bus_request  <= 1'b1;
-            stream_count <= '0;
+            // a quadrant sees the decision only by this read of word 0 in the next cycle
+            dump_read    <= 1'b1;
+            dump_addr    <= '0;
+            stream_count <= 11'd1;
             state        <= SEARCH_STREAM;
           end
         end
diff -ruN a/rtl/ctr_top.sv b/rtl/ctr_top.sv
--- a/rtl/ctr_top.sv	2026-12-25 03:09:12.501211244 +0000
+++ b/rtl/ctr_top.sv	2026-12-25 03:09:12.512784325 +0000
@@ -367,6 +367,8 @@
                        stat_flags[1][1], stat_flags[0][1]}),
     .overflow        ({stat_flags[3][2], stat_flags[2][2],
                        stat_flags[1][2], stat_flags[0][2]}),
+    .pending_empty   ({stat_flags[3][5], stat_flags[2][5],
+                       stat_flags[1][5], stat_flags[0][5]}),
     .dump_read       (dump_read),
     .dump_addr       (dump_addr),
     .dump_data       (dump_data),
diff -ruN a/rtl/quad_hist.sv b/rtl/quad_hist.sv
--- a/rtl/quad_hist.sv	2026-12-25 03:09:12.501432670 +0000
+++ b/rtl/quad_hist.sv	2026-12-25 03:09:12.513022401 +0000
@@ -12,7 +12,6 @@
   output logic [31:0] dump_data,
 
   output logic        overflow,
-  output logic        dump_done,
   output logic        clear_busy
 );
 
@@ -179,7 +178,6 @@
   assign incremented = s7_half ? {target_next, word[BIN_BITS-1:0]} : {word[WORD_BITS-1:BIN_BITS], target_next};
 
   assign overflow = s7_increment && target_full;
-  assign dump_done = s7_dump && (s7_address == LAST_WORD);
   assign dump_data = word;
 
   // memory clear after reset
diff -ruN a/rtl/quad_mapper.sv b/rtl/quad_mapper.sv
--- a/rtl/quad_mapper.sv	2026-12-25 03:09:12.501530244 +0000
+++ b/rtl/quad_mapper.sv	2026-12-25 03:09:22.893609270 +0000
@@ -8,6 +8,7 @@
   input  logic [31:0] epoch_phase,
   input  logic [23:0] epoch_rate,
   input  logic [1:0]  epoch_flags,
+  input  logic        hold_start,
   output logic        pending_empty,
 
   input  logic        entry_valid,
@@ -72,6 +73,7 @@
   logic [PHASE_BITS-1:0] pending_phase;
   logic [RATE_BITS-1:0]  pending_rate;
   logic [1:0]            pending_flags;
+  logic [1:0]            carried_flags;
 
   // the gate also opens during reset, so that a reset held from power-up
   // reaches the bank in simulation too
@@ -92,7 +94,7 @@
       pending_time <= time_in;
       pending_phase <= phase_in;
       pending_rate <= rate_in;
-      pending_flags <= flags_in;
+      pending_flags <= (flags_in != 2'b00) ? flags_in : carried_flags;
     end
   end
 
@@ -104,6 +106,11 @@
   assign pending_diff = entry_time - pending_time;
   assign activate = entry_valid && !pending_empty && !pending_diff[TIME_BITS-1];
 
+  // An epoch replaced before its activation hands its FREEZE and THAW to a
+  // new one without flags. A new one with flags keeps its own, which leaves
+  // binning as activating both in turn would.
+  assign carried_flags = (pending_empty || activate) ? 2'b00 : pending_flags;
+
   // current epoch
   logic                  current_clk;
   logic                  current_valid;
@@ -140,6 +147,8 @@
       binning_next = 1'b1;
     end else if (activate && pending_flags[FREEZE]) begin
       binning_next = 1'b0;
+    end else if (hold_start) begin
+      binning_next = 1'b0;
     end
   end
 
diff -ruN a/rtl/quad_regs.sv b/rtl/quad_regs.sv
--- a/rtl/quad_regs.sv	2026-12-25 03:09:12.501619087 +0000
+++ b/rtl/quad_regs.sv	2026-12-25 03:09:22.892704711 +0000
@@ -31,13 +31,14 @@
   input  logic                    snapshot_taken,
   input  logic                    snapshot_bin,
   input  logic                    overflow,
-  input  logic                    dump_done,
   input  logic                    clear_busy,
   input  logic                    pending_empty,
   input  logic [31:0]             dropped_gray,
   input  logic [LAG_COUNT*20-1:0] snapshots,
+  input  logic                    dump_read,
 
   output logic                    frozen,
+  output logic                    hold_start,
   output logic [31:0]             stat_tag_time,
   output logic [7:0]              stat_flags
 );
@@ -175,7 +176,7 @@
       // sticky flags, a set wins over a clear in the same cycle
       if (overflow) begin
         hist_overflow <= 1'b1;
-      end else if ((clear_write && request_data[0]) || dump_done) begin
+      end else if (clear_write && request_data[0]) begin
         hist_overflow <= 1'b0;
       end
       if (late_tag) begin
@@ -207,9 +208,31 @@
     end
   end
 
+  logic frozen_idle_or_off;
+  logic frozen_seen;
+  logic read_hold;
+  logic dump_held;
+
   // the popped entry stands between the FIFO and the flag for one cycle,
   // so that frozen does not rise for a cycle after the first tag's pop
-  assign frozen = binning_off || (!tag_since_clear && !fifo_occupied && !(entry_valid && !entry_marker));
+  assign frozen_idle_or_off = binning_off || (!tag_since_clear && !fifo_occupied && !(entry_valid && !entry_marker));
+
+  // The top reads word 0 in the cycle after the edge at which it saw frozen,
+  // so a read that follows a frozen cycle holds frozen for as long as the
+  // reads follow each other, even if a tag arrives meanwhile.
+  assign read_hold = dump_read && frozen_seen;
+  assign hold_start = read_hold;
+  assign frozen = frozen_idle_or_off || dump_held || read_hold;
+
+  always_ff @(posedge core_clk or negedge core_rst_n) begin
+    if (!core_rst_n) begin
+      frozen_seen <= 1'b0;
+      dump_held <= 1'b0;
+    end else begin
+      frozen_seen <= frozen;
+      dump_held <= (dump_held || read_hold) && dump_read;
+    end
+  end
 
   assign stat_tag_time = last_time;
   assign stat_flags = {2'b00, pending_empty, clear_busy, seen_tag, hist_overflow, frozen, snapshot_toggle};
