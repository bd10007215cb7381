--- a/rtl/bhc.sv
+++ b/rtl/bhc.sv
@@ -177,6 +177,7 @@
   // Insert-merge engine
   logic [23:0]      config_window;
   logic [1:0]       config_mode;
+  logic [11:0]      config_intensity_floor;
   logic             finish_valid;
   logic             finish_ready;
   logic [3:0]       finish_slot;
@@ -213,6 +214,7 @@
     .subray_done_ray    (subray_done_ray),
     .config_window      (config_window),
     .config_mode        (config_mode),
+    .config_intensity_floor (config_intensity_floor),
     .finish_valid       (finish_valid),
     .finish_ready       (finish_ready),
     .finish_slot        (finish_slot),
@@ -292,7 +294,8 @@
     .beam_done      (beam_done),
     .slot_busy      (slot_busy),
     .config_window  (config_window),
-    .config_mode    (config_mode)
+    .config_mode    (config_mode),
+    .config_intensity_floor (config_intensity_floor)
   );
 
   // Scan chains are stitched in the layout, which also connects scan_in
--- a/rtl/bhc_merge.sv
+++ b/rtl/bhc_merge.sv
@@ -29,6 +29,7 @@
   input  logic [2:0]           subray_done_ray,
   input  logic [23:0]          config_window,
   input  logic [1:0]           config_mode,
+  input  logic [11:0]          config_intensity_floor,
 
   output logic                 finish_valid,
   input  logic                 finish_ready,
@@ -73,13 +74,20 @@
     return sum[12] ? INTENSITY_MAX : sum[11:0];
   endfunction
 
+  // Zero test of a + b without the carry chain. The sum is zero exactly when
+  // each bit of a ^ b equals the carry into it, which is then a | b one bit down.
+  function automatic logic sum_is_zero(input logic [31:0] a, input logic [31:0] b);
+    logic [31:0] carry;
+    carry = {a[30:0] | b[30:0], 1'b0};
+    return (a ^ b) == carry;
+  endfunction
+
   // Beam table
   logic        slot_active   [BEAMS];
   logic        slot_closing  [BEAMS];
   logic        slot_finished [BEAMS];
   logic [7:0]  slot_done     [BEAMS];
-  logic [15:0] slot_leaf_sum [BEAMS];
-  logic [15:0] slot_hits     [BEAMS];
+  logic [31:0] slot_pending  [BEAMS];
   logic [15:0] slot_tag      [BEAMS];
   logic [23:0] slot_window   [BEAMS];
   logic [1:0]  slot_mode     [BEAMS];
@@ -94,6 +102,8 @@
 
   // Loop stage registers
   logic        loop_valid;
+  logic        loop_drop;
+  logic        drop_accept;
   logic [3:0]  loop_slot;
   logic [INDEX_BITS-1:0] loop_index;
   logic        loop_slot_legal;
@@ -131,6 +141,7 @@
   logic                  fetch_bypass;
   logic                  fetch_clock;
   logic                  fetch_valid;
+  logic                  fetch_keep;
   logic [3:0]            fetch_slot;
   logic                  fetch_slot_legal;
   logic [23:0]           fetch_range;
@@ -160,6 +171,7 @@
     fetch_slot_legal <= hit_slot_legal;
     fetch_range <= hit_in_range;
     fetch_intensity <= hit_in_intensity;
+    fetch_keep <= hit_in_intensity >= config_intensity_floor;
 
     if (start_valid && start_slot == hit_slot) begin
       fetch_window <= config_window;
@@ -184,9 +196,11 @@
     if (!rst_sync_n) begin
       fetch_valid <= 1'b0;
       loop_valid <= 1'b0;
+      loop_drop <= 1'b0;
     end else begin
       fetch_valid <= hit_in_valid;
-      loop_valid <= fetch_valid;
+      loop_valid <= fetch_valid & fetch_keep;
+      loop_drop <= fetch_valid & ~fetch_keep;
     end
   end
 
@@ -252,6 +266,10 @@
   assign loop_index = loop_slot[INDEX_BITS-1:0];
   assign loop_accept = loop_valid && loop_slot_legal && slot_active[loop_index] && !slot_finished[loop_index];
 
+  // A hit below the intensity floor leaves the list alone, but still counts
+  // towards its beam's hits and is still checked for protocol errors.
+  assign drop_accept = loop_drop && loop_slot_legal && slot_active[loop_index] && !slot_finished[loop_index];
+
   // Compare and add per entry
   always_comb begin
     for (int k = 0; k < ENTRIES; k++) begin
@@ -375,8 +393,12 @@
       logic pick_here;
       logic active_next;
       logic [7:0] done_next;
-      logic [15:0] leaf_sum_next;
-      logic [15:0] hits_next;
+      logic leaf_here;
+      logic hit_here;
+      logic [31:0] leaf_term;
+      logic [31:0] leaf_less_hit;
+      logic [31:0] pending_next;
+      logic clear_next;
 
       pick_here = close_advance && pick_valid && pick_slot == 4'(s);
 
@@ -387,25 +409,29 @@
         done_next[subray_done_ray] = 1'b1;
       end
 
-      leaf_sum_next = slot_leaf_sum[s];
-      if (leaf_valid && leaf_slot == 4'(s) && slot_active[s]) begin
-        leaf_sum_next = slot_leaf_sum[s] + 16'(leaf_count);
-      end
-
-      hits_next = slot_hits[s];
-      if (loop_accept && loop_slot == 4'(s)) begin
-        hits_next = slot_hits[s] + 16'd1;
+      // Hits still to come, as leaf counts less hits. The hit is taken last,
+      // since loop_accept closes the insert-merge loop.
+      leaf_here = leaf_valid && leaf_slot == 4'(s) && slot_active[s];
+      hit_here = (loop_accept || drop_accept) && loop_slot == 4'(s);
+      leaf_term = leaf_here ? 32'(leaf_count) : 32'd0;
+      leaf_less_hit = leaf_term - 32'd1;
+
+      if (hit_here) begin
+        pending_next = slot_pending[s] + leaf_less_hit;
+        clear_next = sum_is_zero(slot_pending[s], leaf_less_hit);
+      end else begin
+        pending_next = slot_pending[s] + leaf_term;
+        clear_next = sum_is_zero(slot_pending[s], leaf_term);
       end
 
       if (slot_start[s]) begin
         done_next = 8'd0;
-        leaf_sum_next = 16'd0;
-        hits_next = 16'd0;
+        pending_next = 32'd0;
+        clear_next = 1'b1;
       end
 
       slot_done[s] <= done_next;
-      slot_leaf_sum[s] <= leaf_sum_next;
-      slot_hits[s] <= hits_next;
+      slot_pending[s] <= pending_next;
 
       if (!rst_sync_n) begin
         slot_active[s] <= 1'b0;
@@ -413,7 +439,7 @@
         slot_finished[s] <= 1'b0;
       end else begin
         slot_active[s] <= active_next;
-        slot_finished[s] <= active_next && done_next == 8'hFF && hits_next == leaf_sum_next;
+        slot_finished[s] <= active_next && done_next == 8'hFF && clear_next;
         if (pick_here) begin
           slot_closing[s] <= 1'b1;
         end else if (slot_release[s]) begin
@@ -475,7 +501,7 @@
       release_valid <= written_valid;
       beam_done <= written_valid;
       hit_dropped <= loop_accept && list_dropped;
-      hit_error <= loop_valid && !loop_accept;
+      hit_error <= (loop_valid && !loop_accept) || (loop_drop && !drop_accept);
     end
 
     release_slot <= written_slot;
--- a/rtl/bhc_regs.sv
+++ b/rtl/bhc_regs.sv
@@ -26,7 +26,8 @@
   input  logic [BEAMS-1:0]  slot_busy,
 
   output logic [23:0]       config_window,
-  output logic [1:0]        config_mode
+  output logic [1:0]        config_mode,
+  output logic [11:0]       config_intensity_floor
 );
 
   localparam logic [5:0] ADDRESS_WINDOW = 6'h00;
@@ -36,6 +37,7 @@
   localparam logic [5:0] ADDRESS_BEAMS_DONE = 6'h04;
   localparam logic [5:0] ADDRESS_HITS_DROPPED = 6'h05;
   localparam logic [5:0] ADDRESS_PROTOCOL_ERRORS = 6'h06;
+  localparam logic [5:0] ADDRESS_INTENSITY_FLOOR = 6'h07;
 
   typedef enum logic [1:0] {
     PORT_IDLE,
@@ -59,6 +61,7 @@
   logic [5:0]    request_address;
   logic [23:0]   request_data;
   logic          port_take;
+  logic          request_served;
 
   // Access side
   access_state_t access_state;
@@ -77,6 +80,7 @@
   // Registers
   logic [23:0]   window;
   logic [1:0]    mode;
+  logic [11:0]   intensity_floor;
   logic [2:0]    flags;
   logic [31:0]   beams_done;
   logic [31:0]   hits_dropped;
@@ -103,8 +107,18 @@
 
   // Port handshake
   // A new request waits until the acknowledge of the previous one has
-  // returned to zero, so each access is seen once on the clk side.
-  assign port_take = port_state == PORT_IDLE & cfg_req & ~acknowledge_seen;
+  // returned to zero, so each access is seen once on the clk side. An
+  // acknowledged cfg_req stays served until it falls, also through a reset of
+  // the clk domain alone, so it is never performed twice.
+  assign port_take = port_state == PORT_IDLE & cfg_req & ~acknowledge_seen & ~request_served;
+
+  always_ff @(posedge reg_clk) begin
+    if (!reg_rst_sync_n || !cfg_req) begin
+      request_served <= 1'b0;
+    end else if (main_running && port_state == PORT_REQUEST && acknowledge_seen) begin
+      request_served <= 1'b1;
+    end
+  end
 
   always_ff @(posedge reg_clk) begin
     if (!reg_rst_sync_n || !main_running) begin
@@ -264,6 +278,19 @@
   assign config_window = window;
   assign config_mode = mode;
 
+  // Intensity floor
+  // It is applied per hit, so unlike the window and mode it takes effect on
+  // the commit edge even in mid-beam.
+  always_ff @(posedge clk) begin
+    if (!rst_sync_n) begin
+      intensity_floor <= '0;
+    end else if (commit_write & stage_address == ADDRESS_INTENSITY_FLOOR) begin
+      intensity_floor <= stage_data[11:0];
+    end
+  end
+
+  assign config_intensity_floor = intensity_floor;
+
   // Flags
   // A flag set in the same cycle as its clear stays set.
   always_ff @(posedge clk) begin
@@ -303,6 +330,7 @@
       ADDRESS_BEAMS_DONE:      read_value = beams_done;
       ADDRESS_HITS_DROPPED:    read_value = hits_dropped;
       ADDRESS_PROTOCOL_ERRORS: read_value = protocol_errors;
+      ADDRESS_INTENSITY_FLOOR: read_value = {20'd0, intensity_floor};
       default:                 read_value = '0;
     endcase
   end
