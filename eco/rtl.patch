Revision A1 RTL change

diff --git a/rtl/register_file.sv b/rtl/register_file.sv
index 8b9f859..24dcaf2 100644
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -22,6 +22,7 @@ module register_file
   input  logic                       throttled,
   input  logic                       eject_reserved,
   input  logic [LANES-1:0]           swap_reserved,
+  input  logic                       token_inserted,
 
   // traffic events
   input  logic                       event_inject,
@@ -64,11 +65,11 @@ module register_file
   logic [COUNTERS-1:0] count_clear;
   logic [31:0] read_value;
 
-  // Keep the STATUS write strobe, its bit 2 and the tie of the reserved bit,
-  // which the revision A1 sticky flag is wired to by a metal-only change.
+  // Keep the STATUS write strobe and its bit 2 under their names, which the
+  // metal-only change of revision A1 connects to a spare flop.
   (* keep *) logic status_write;
   (* keep *) logic status_write_data;
-  (* keep *) logic status_reserved;
+  logic throttle_raised;
 
   // synchronize the request level
   sync_level u_request_sync (
@@ -119,10 +120,17 @@ module register_file
   assign status_write = write_strobe && (access_address == ADDRESS_STATUS);
   assign status_write_data = access_data[2];
 
-  // tie the reserved status bit
-  tie_low u_status_tie (
-    .value(status_reserved)
-  );
+  // Set the sticky throttle flag when this stop inserts a token. A write of
+  // one to STATUS bit 2 clears it, and a token in the same cycle wins.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      throttle_raised <= 1'b0;
+    end else if (token_inserted) begin
+      throttle_raised <= 1'b1;
+    end else if (status_write && status_write_data) begin
+      throttle_raised <= 1'b0;
+    end
+  end
 
   // configuration registers
   always_ff @(posedge clk) begin
@@ -198,7 +206,7 @@ module register_file
       ADDRESS_STATUS: begin
         read_value[0] = starved;
         read_value[1] = throttled;
-        read_value[2] = status_reserved;
+        read_value[2] = throttle_raised;
         read_value[3] = eject_reserved;
         read_value[7:4] = swap_reserved;
       end
diff --git a/rtl/ring_allocator.sv b/rtl/ring_allocator.sv
index 753cf62..11776b1 100644
--- a/rtl/ring_allocator.sv
+++ b/rtl/ring_allocator.sv
@@ -278,17 +278,17 @@ module ring_allocator
       assign north_owner[buffer] = 1'b0;
     end
 
-    // Revision A0 grants a contested port to the lower lane. At the
-    // contested ports the south grant passes a kept buffer and the north
-    // grant follows it, so that the revision A1 rule can be wired into the
-    // buffer's input from the at-threshold nets by a metal-only change. The
-    // north bid passes a kept buffer too, because synthesis otherwise folds
-    // it into the north grant's gate, where that change cannot reach it.
+    // Revision A1 grants a contested port first to a flit at the loop
+    // threshold, then to the lower lane. The rule drives the kept buffer of
+    // the south grant, and the north grant follows it as in A0.
     if (buffer > 0 && buffer < LANES - 1) begin : g_contested
       logic north_bid_kept;
+      logic south_first;
+
+      assign south_first = south_bid[buffer] && !(north_bid[buffer] && north_at_threshold[buffer] && !south_at_threshold[buffer]);
 
       keep_buffer u_grant_south (
-        .in(south_bid[buffer]),
+        .in(south_first),
         .out(grant_south[buffer])
       );
 
diff --git a/rtl/ring_stop.sv b/rtl/ring_stop.sv
index 974d94b..4e69dea 100644
--- a/rtl/ring_stop.sv
+++ b/rtl/ring_stop.sv
@@ -102,8 +102,8 @@ module ring_stop
   logic starved;
   logic throttled;
 
-  // The revision A1 sticky flag is set from this event, so synthesis must
-  // keep it although nothing in A0 reads it.
+  // Keep the throttle insertion event under its name, which the metal-only
+  // change of revision A1 connects to the sticky flag.
   (* keep *) logic token_inserted;
 
   logic event_inject;
@@ -394,6 +394,7 @@ module ring_stop
     .throttled(throttled),
     .eject_reserved(eject_reserved),
     .swap_reserved(swap_reserved),
+    .token_inserted(token_inserted),
     .event_inject(event_inject),
     .event_eject(event_eject),
     .event_swaps(event_swaps),
