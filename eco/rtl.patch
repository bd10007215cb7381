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
@@ -94,6 +95,8 @@
 
   // Loop stage registers
   logic        loop_valid;
+  logic        loop_drop;
+  logic        drop_accept;
   logic [3:0]  loop_slot;
   logic [INDEX_BITS-1:0] loop_index;
   logic        loop_slot_legal;
@@ -131,6 +134,7 @@
   logic                  fetch_bypass;
   logic                  fetch_clock;
   logic                  fetch_valid;
+  logic                  fetch_keep;
   logic [3:0]            fetch_slot;
   logic                  fetch_slot_legal;
   logic [23:0]           fetch_range;
@@ -160,6 +164,7 @@
     fetch_slot_legal <= hit_slot_legal;
     fetch_range <= hit_in_range;
     fetch_intensity <= hit_in_intensity;
+    fetch_keep <= hit_in_intensity >= config_intensity_floor;
 
     if (start_valid && start_slot == hit_slot) begin
       fetch_window <= config_window;
@@ -184,9 +189,11 @@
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
 
@@ -252,6 +259,10 @@
   assign loop_index = loop_slot[INDEX_BITS-1:0];
   assign loop_accept = loop_valid && loop_slot_legal && slot_active[loop_index] && !slot_finished[loop_index];
 
+  // A hit below the intensity floor leaves the list alone, but still counts
+  // towards its beam's hits and is still checked for protocol errors.
+  assign drop_accept = loop_drop && loop_slot_legal && slot_active[loop_index] && !slot_finished[loop_index];
+
   // Compare and add per entry
   always_comb begin
     for (int k = 0; k < ENTRIES; k++) begin
@@ -393,7 +404,7 @@
       end
 
       hits_next = slot_hits[s];
-      if (loop_accept && loop_slot == 4'(s)) begin
+      if ((loop_accept || drop_accept) && loop_slot == 4'(s)) begin
         hits_next = slot_hits[s] + 16'd1;
       end
 
@@ -475,7 +486,7 @@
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
@@ -77,6 +79,7 @@
   // Registers
   logic [23:0]   window;
   logic [1:0]    mode;
+  logic [11:0]   intensity_floor;
   logic [2:0]    flags;
   logic [31:0]   beams_done;
   logic [31:0]   hits_dropped;
@@ -264,6 +267,19 @@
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
@@ -303,6 +319,7 @@
       ADDRESS_BEAMS_DONE:      read_value = beams_done;
       ADDRESS_HITS_DROPPED:    read_value = hits_dropped;
       ADDRESS_PROTOCOL_ERRORS: read_value = protocol_errors;
+      ADDRESS_INTENSITY_FLOOR: read_value = {20'd0, intensity_floor};
       default:                 read_value = '0;
     endcase
   end
