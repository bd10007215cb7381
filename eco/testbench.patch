--- a/tb/bhc_tb.sv
+++ b/tb/bhc_tb.sv
@@ -2,7 +2,7 @@
 
 // Self-checking top-level testbench of bhc. It plays the intersection units,
 // the point-cloud packer and the register master, answers every test-node
-// request from the node tables in tests/cases/, and compares every request and
+// request from the node tables in the case files, and compares every request and
 // return record bit-exactly with the reference model's results in those files.
 module bhc_tb;
 
@@ -14,6 +14,7 @@
   localparam int TAGS = 65536;
 
   localparam logic [31:0] CASE_MAGIC = 32'hB4C00001;
+  localparam logic [31:0] CASE_FLOOR_MAGIC = 32'hB4C00002;
   localparam logic [31:0] CASE_END = 32'hB4C000FF;
 
   localparam logic [5:0] REG_WINDOW = 6'h00;
@@ -23,6 +24,8 @@
   localparam logic [5:0] REG_BEAMS_DONE = 6'h04;
   localparam logic [5:0] REG_HITS_DROPPED = 6'h05;
   localparam logic [5:0] REG_PROTOCOL_ERRORS = 6'h06;
+  localparam logic [5:0] REG_INTENSITY_FLOOR = 6'h07;
+  localparam logic [5:0] REG_UNLISTED = 6'h08;
 
   localparam logic [31:0] RESET_WINDOW = 32'h00004000;
   localparam logic [31:0] RESET_MODE = 32'h00000003;
@@ -56,6 +59,9 @@
   localparam int INJECT_BAD_SLOT_HIT = 8;
   localparam int INJECT_BOX_AND_HIT = 9;
   localparam int INJECT_EARLY_START = 10;
+  localparam int INJECT_LOW_FREE_HIT = 11;
+  localparam int INJECT_LOW_BAD_SLOT_HIT = 12;
+  localparam int INJECT_LOW_FINISHED_HIT = 13;
 
   localparam int TRAFFIC_ERRORS [8] = '{INJECT_INVALID_KIND, INJECT_BAD_SLOT, INJECT_BUSY_START, INJECT_FINISHED_RAY,
                                         INJECT_FREE_SLOT, INJECT_FREE_HIT, INJECT_BAD_SLOT_HIT, INJECT_BOX_AND_HIT};
@@ -68,6 +74,14 @@
 
   localparam int FLAG_BURST = 1;
   localparam int FLAG_OVERFLOW = 2;
+  localparam int FLAG_SPLIT = 4;
+  localparam int FLAG_DIRECTED = 8;
+
+  // Hits in the acceptance window of one floor write, one bit per possible switch point
+  localparam int FLOOR_WINDOW_HITS = 64;
+  localparam logic [5:0] FLOOR_NEIGHBOURS [12] = '{6'h00, 6'h01, 6'h02, 6'h03, 6'h04, 6'h05, 6'h06, 6'h08, 6'h0F,
+                                                   6'h17, 6'h27, 6'h3F};
+  localparam int MAX_BEAM_HITS = 256;
 
   typedef struct {
     int kind;
@@ -150,6 +164,8 @@
   int config_count;
   logic [31:0] config_window [MAX_CONFIGS];
   logic [31:0] config_mode [MAX_CONFIGS];
+  logic [31:0] config_floor [MAX_CONFIGS];
+  bit floor_cases;
   int definition_count;
   int definition_group [MAX_DEFINITIONS];
   int definition_flags [MAX_DEFINITIONS];
@@ -159,6 +175,7 @@
   int hit_base [MAX_DEFINITIONS];
   int hit_count [MAX_DEFINITIONS];
   int result_base [MAX_DEFINITIONS];
+  int split_base [MAX_DEFINITIONS];
   int node_index [longint];
 
   // Traffic knobs
@@ -182,6 +199,7 @@
   int stale_start_slot;
   int record_limit;
   bit order_check;
+  bit hits_after_rays;
 
   // Stream state
   int beams;
@@ -193,6 +211,9 @@
   int hit_current_kind;
   int hit_current_slot;
   bit hit_busy;
+  int hit_script [$];
+  bit hit_directed;
+  longint hit_directed_edge;
   int inject_kind;
   int candidates [$];
   bit injected [16][SLOTS * RAYS];
@@ -303,6 +324,26 @@
   int context_waits;
   int third_beam_waits;
 
+  // Intensity floor
+  logic [11:0] floor_value;
+  bit floor_tracking;
+  bit floor_write_in_flight;
+  longint hit_sequence;
+  longint slot_hit_order [SLOTS][MAX_BEAM_HITS];
+  longint finished_hit_order [$];
+  int tag_hit_base [TAGS];
+  int tag_hit_count [TAGS];
+  bit slot_fence [SLOTS];
+  int floor_config_now;
+  int floor_initial_config;
+  longint floor_window_low [$];
+  longint floor_window_high [$];
+  int floor_window_old [$];
+  int floor_window_new [$];
+  logic [FLOOR_WINDOW_HITS-1:0] floor_window_allowed [$];
+  int floor_split_beams;
+  int floor_split_records;
+
   // Random numbers
 
   function automatic logic [31:0] random_word();
@@ -342,8 +383,9 @@
     for (int index = 0; index < CASE_WORDS; index++)
       case_words[index] = 32'h0;
     $readmemh(file_name, case_words);
-    if (case_words[0] != CASE_MAGIC)
+    if (case_words[0] != CASE_MAGIC && case_words[0] != CASE_FLOOR_MAGIC)
       fail($sformatf("case file %s is missing or unreadable", file_name));
+    floor_cases = case_words[0] == CASE_FLOOR_MAGIC;
 
     config_count = int'(case_words[1]);
     if (config_count < 1 || config_count > MAX_CONFIGS)
@@ -352,7 +394,8 @@
     for (int index = 0; index < config_count; index++) begin
       config_window[index] = case_words[position];
       config_mode[index] = case_words[position + 1];
-      position += 2;
+      config_floor[index] = floor_cases ? case_words[position + 2] : 32'h0;
+      position += floor_cases ? 3 : 2;
     end
 
     definition_count = int'(case_words[position]);
@@ -382,6 +425,9 @@
       position += 1 + 2 * hit_count[definition];
       result_base[definition] = position;
       position += 5 * config_count;
+      split_base[definition] = position;
+      if ((definition_flags[definition] & FLAG_SPLIT) != 0 && hit_count[definition] > 1)
+        position += 5 * config_count * (config_count - 1) * (hit_count[definition] - 1);
       if (position >= CASE_WORDS)
         fail($sformatf("case file %s is larger than the bench reads", file_name));
     end
@@ -448,6 +494,8 @@
     box_valid = 0;
     hit_busy = 0;
     hit_valid = 0;
+    hit_script.delete();
+    hit_directed = 0;
     inject_kind = INJECT_NONE;
     stale_box_pending = 0;
     stale_hit_pending = 0;
@@ -502,6 +550,10 @@
     expect_done[slot_tag[slot]] = 1;
     if ((definition_flags[definition] & FLAG_OVERFLOW) != 0)
       expected_flags[0] = 1;
+    if (floor_tracking) begin
+      keep_hit_order(slot);
+      return;
+    end
     minimum = 1 << 30;
     maximum = 0;
     for (int config_index = 0; config_index < config_count; config_index++) begin
@@ -694,13 +746,19 @@
   task automatic take_hit();
     int slot;
 
+    if (hit_directed && edge_count != hit_directed_edge)
+      fail($sformatf("a directed hit moved %0d edges after it was driven", edge_count - hit_directed_edge + 1));
     if (hit_current_kind == ITEM_ERROR) begin
       expected_errors += 1;
       expected_flags[2] = 1;
       return;
     end
     slot = hit_current_slot;
+    if (floor_tracking && slot_hits_sent[slot] < MAX_BEAM_HITS)
+      slot_hit_order[slot][slot_hits_sent[slot]] = hit_sequence;
     slot_hits_sent[slot] += 1;
+    if (slot_hits_sent[slot] >= hit_count[slot_definition[slot]])
+      slot_fence[slot] = 0;
     if ((definition_flags[slot_definition[slot]] & FLAG_BURST) != 0) begin
       if (burst_hits == 0)
         burst_first_edge = edge_count;
@@ -755,7 +813,11 @@
       fail($sformatf("record %032h for tag %04h before its beam finished", record, tag));
     definition = expect_definition[tag];
     matched = 0;
-    for (int config_index = 0; config_index < config_count; config_index++) begin
+    if (floor_tracking) begin
+      check_floor_record(record, tag);
+      matched = 1;
+    end
+    for (int config_index = 0; config_index < config_count && !floor_tracking; config_index++) begin
       if (expect_configs[tag][config_index]) begin
         expected = expected_record(definition, config_index);
         expected[127:112] = tag;
@@ -849,6 +911,7 @@
     if (hit_moved) begin
       hit_busy = 0;
       take_hit();
+      hit_sequence += 1;
     end
   endtask
 
@@ -929,6 +992,13 @@
     return data;
   endfunction
 
+  function automatic logic [95:0] low_hit(input int slot);
+    logic [95:0] data;
+    data = error_hit(slot);
+    data[11:0] = 12'(random_below(int'(floor_value)));
+    return data;
+  endfunction
+
   // Picks a candidate that this kind of error has not met yet, while there is one
   function automatic int pick_candidate(input int kind);
     int fresh [$];
@@ -1025,6 +1095,23 @@
         hit_item_data = error_hit(pick_candidate(inject_kind));
         hit_found = 1;
       end
+      INJECT_LOW_FREE_HIT, INJECT_LOW_FINISHED_HIT: begin
+        for (int index = 0; index < beams; index++)
+          if ((inject_kind == INJECT_LOW_FREE_HIT && slot_state[index] == SLOT_FREE)
+              || (inject_kind == INJECT_LOW_FINISHED_HIT && slot_state[index] == SLOT_DONE
+                  && !expect_valid[slot_finished_tag[index]]))
+            candidates.push_back(index);
+        if (candidates.size() > 0) begin
+          hit_item_data = low_hit(pick_candidate(inject_kind));
+          hit_found = 1;
+        end
+      end
+      INJECT_LOW_BAD_SLOT_HIT: begin
+        for (int index = beams; index < SLOTS; index++)
+          candidates.push_back(index);
+        hit_item_data = low_hit(pick_candidate(inject_kind));
+        hit_found = 1;
+      end
       default: ;
     endcase
     if (inject_kind == INJECT_BOX_AND_HIT && !hit_found)
@@ -1147,23 +1234,36 @@
     if (inject_hit) begin
       hit_current_kind = ITEM_ERROR;
       hit_data = inject_hit_data;
+      hit_directed = 0;
       hit_busy = 1;
     end else if (!hit_busy) begin
-      eligible.delete();
-      for (int index = 0; index < beams; index++) begin
-        if (slot_state[index] == SLOT_ACTIVE && slot_root_sent[index]
-            && slot_hits_issued[index] < hit_count[slot_definition[index]]) begin
-          if ((definition_flags[slot_definition[index]] & FLAG_BURST) != 0) begin
-            eligible.delete();
+      slot = -1;
+      if (hit_script.size() > 0) begin
+        // Directed hits, on the edges that the script gives
+        slot = hit_script.pop_front();
+        hit_directed = 1;
+        hit_directed_edge = edge_count + 1;
+      end else begin
+        eligible.delete();
+        for (int index = 0; index < beams; index++) begin
+          if (slot_state[index] == SLOT_ACTIVE && slot_root_sent[index]
+              && slot_hits_issued[index] < hit_count[slot_definition[index]]
+              && (definition_flags[slot_definition[index]] & FLAG_DIRECTED) == 0
+              && (!hits_after_rays || slot_rays_done[index] == RAYS)) begin
+            if ((definition_flags[slot_definition[index]] & FLAG_BURST) != 0) begin
+              eligible.delete();
+              eligible.push_back(index);
+              break;
+            end
             eligible.push_back(index);
-            break;
           end
-          eligible.push_back(index);
         end
+        if (eligible.size() > 0
+            && ((definition_flags[slot_definition[eligible[0]]] & FLAG_BURST) != 0 || random_below(100) < hit_rate))
+          slot = eligible[random_below(eligible.size())];
+        hit_directed = 0;
       end
-      if (eligible.size() > 0
-          && ((definition_flags[slot_definition[eligible[0]]] & FLAG_BURST) != 0 || random_below(100) < hit_rate)) begin
-        slot = eligible[random_below(eligible.size())];
+      if (slot >= 0) begin
         definition = slot_definition[slot];
         position = hit_base[definition] + 2 * slot_hits_issued[slot];
         hit_data = random_bits96();
@@ -1298,6 +1398,10 @@
       write_value = cfg_wdata;
       config_possible |= config_after_write(config_possible, write_address, write_value);
     end
+    if (floor_tracking && cfg_write && cfg_addr == REG_INTENSITY_FLOOR) begin
+      floor_write_in_flight = 1;
+      open_floor_window(cfg_wdata[11:0]);
+    end
 
     edges = 0;
     while (!master_abort && !master_completed) begin
@@ -1308,6 +1412,8 @@
         ack_seen_time = $realtime;
         if (write_in_flight && !write_disturbed)
           config_possible = config_after_write(config_possible, write_address, write_value);
+        if (floor_write_in_flight)
+          close_floor_window();
       end
       edges += 1;
       if (edges > 400)
@@ -1347,6 +1453,7 @@
       end
     end
     write_in_flight = 0;
+    floor_write_in_flight = 0;
     master_busy = 0;
   endtask
 
@@ -1540,6 +1647,8 @@
       clk_edges_in_reset = 0;
       reg_edges_in_clk_reset = 0;
       clear_streams();
+      if (floor_tracking)
+        floor_reset_window();
       config_possible = reset_config();
       if (write_in_flight) begin
         config_possible |= config_after_write(config_possible, write_address, write_value);
@@ -1959,11 +2068,11 @@
     register_write(REG_BEAMS_DONE, 32'hFFFF_FFFF);
     register_write(REG_HITS_DROPPED, 32'h1234_5678);
     register_write(REG_PROTOCOL_ERRORS, 32'hFFFF_FFFF);
-    register_write(6'h07, 32'hFFFF_FFFF);
+    register_write(REG_UNLISTED, 32'hFFFF_FFFF);
     register_write(6'h3F, 32'hA5A5_A5A5);
     register_write(REG_FLAGS, 32'hFFFF_FFFF);
     check_reset_values();
-    register_check(6'h07, 32'h0, "unlisted register 07");
+    register_check(REG_UNLISTED, 32'h0, "unlisted register 08");
     register_check(6'h3F, 32'h0, "unlisted register 3f");
     register_write(REG_WINDOW, 32'hFFFF_FFFF);
     register_check(REG_WINDOW, 32'h00FF_FFFF, "WINDOW after writing all ones");
@@ -2392,11 +2501,674 @@
     check_registers();
   endtask
 
+  // Intensity floor
+
+  function automatic int floor_config_lookup(input logic [11:0] value);
+    for (int index = 0; index < config_count; index++)
+      if (config_floor[index] == {20'h0, value} && config_window[index] == config_window[0]
+          && config_mode[index] == config_mode[0])
+        return index;
+    return -1;
+  endfunction
+
+  function automatic logic [127:0] case_record(input int base, input logic [15:0] tag);
+    return {tag, case_words[base][15:0], case_words[base + 1], case_words[base + 2], case_words[base + 3]};
+  endfunction
+
+  // Result words of a beam whose first split hits used the old floor and the rest the new one
+  function automatic int split_record_base(input int definition, input int old_config, input int new_config,
+                                           input int split);
+    int count;
+    int pair;
+    count = hit_count[definition];
+    if (split >= count || old_config == new_config)
+      return result_base[definition] + 5 * old_config;
+    if (split <= 0)
+      return result_base[definition] + 5 * new_config;
+    pair = old_config * (config_count - 1) + (new_config < old_config ? new_config : new_config - 1);
+    return split_base[definition] + 5 * (pair * (count - 1) + split - 1);
+  endfunction
+
+  task automatic keep_hit_order(input int slot);
+    logic [15:0] tag;
+    tag = slot_tag[slot];
+    if (slot_hits_sent[slot] > MAX_BEAM_HITS)
+      fail($sformatf("slot %0d sent %0d hits, the bench follows %0d", slot, slot_hits_sent[slot], MAX_BEAM_HITS));
+    tag_hit_base[tag] = finished_hit_order.size();
+    tag_hit_count[tag] = slot_hits_sent[slot];
+    for (int index = 0; index < slot_hits_sent[slot]; index++)
+      finished_hit_order.push_back(slot_hit_order[slot][index]);
+  endtask
+
+  // Hits accepted before cfg_req rises use the old floor, hits accepted after cfg_ack is seen the new one
+  task automatic open_floor_window(input logic [11:0] value);
+    int index;
+    index = floor_config_lookup(value);
+    if (index < 0)
+      fail($sformatf("INTENSITY_FLOOR written with %03h, which the case file does not cover", value));
+    floor_window_low.push_back(hit_sequence);
+    floor_window_high.push_back(-1);
+    floor_window_old.push_back(floor_config_now);
+    floor_window_new.push_back(index);
+    floor_window_allowed.push_back('1);
+    floor_config_now = index;
+  endtask
+
+  task automatic close_floor_window();
+    int last;
+    longint span;
+    logic [FLOOR_WINDOW_HITS-1:0] mask;
+
+    last = floor_window_low.size() - 1;
+    span = hit_sequence - floor_window_low[last];
+    if (span >= FLOOR_WINDOW_HITS)
+      fail($sformatf("%0d hits moved during one write of INTENSITY_FLOOR, the bench follows %0d", span,
+                     FLOOR_WINDOW_HITS - 1));
+    floor_window_high[last] = hit_sequence;
+    mask = '1;
+    mask = mask >> (FLOOR_WINDOW_HITS - 1 - int'(span));
+    floor_window_allowed[last] &= mask;
+    if (floor_window_allowed[last] == 0)
+      fail("no single switch point of the floor write explains the records seen");
+
+    // Beams in flight now send all their hits before the next write, so that no beam spans two writes
+    for (int slot = 0; slot < beams; slot++)
+      if (slot_state[slot] == SLOT_ACTIVE && slot_hits_sent[slot] < hit_count[slot_definition[slot]])
+        slot_fence[slot] = 1;
+  endtask
+
+  // rst_n sets the floor to 0, and a floor write that it cut is performed again later, so that write's
+  // window starts over at the reset with floor 0 as the old value
+  task automatic floor_reset_window();
+    int zero;
+    int last;
+
+    zero = floor_config_lookup(12'h0);
+    if (zero < 0)
+      fail("the case file has no configuration with floor 0");
+    last = floor_window_low.size() - 1;
+    if (last >= 0 && floor_window_high[last] < 0) begin
+      floor_window_low[last] = hit_sequence;
+      floor_window_old[last] = zero;
+      floor_window_allowed[last] = '1;
+    end else begin
+      floor_window_low.push_back(hit_sequence);
+      floor_window_high.push_back(hit_sequence);
+      floor_window_old.push_back(zero);
+      floor_window_new.push_back(zero);
+      floor_window_allowed.push_back('1);
+      floor_config_now = zero;
+    end
+  endtask
+
+  task automatic wait_floor_fence();
+    bit waiting;
+    int edges;
+    edges = 0;
+    waiting = 1;
+    while (waiting) begin
+      waiting = 0;
+      for (int slot = 0; slot < beams; slot++)
+        if (slot_fence[slot])
+          waiting = 1;
+      if (waiting)
+        @(negedge clk);
+      edges += 1;
+      if (edges > 40000)
+        fail("the beams of the last floor write did not send all their hits");
+    end
+  endtask
+
+  // A beam's record against every switch point of the floor write that its hits meet
+  task automatic check_floor_record(input logic [127:0] record, input logic [15:0] tag);
+    int definition;
+    int base;
+    int count;
+    int window;
+    int split;
+    int record_base;
+    int dropped;
+    int dropped_low;
+    int dropped_high;
+    longint low;
+    longint high;
+    logic [FLOOR_WINDOW_HITS-1:0] fits;
+
+    definition = expect_definition[tag];
+    base = tag_hit_base[tag];
+    count = tag_hit_count[tag];
+
+    // The last write whose request rose before the beam's last hit
+    window = -1;
+    if (count > 0)
+      for (int index = 0; index < floor_window_low.size(); index++)
+        if (floor_window_low[index] <= finished_hit_order[base + count - 1])
+          window = index;
+
+    if (window < 0) begin
+      record_base = result_base[definition] + 5 * floor_initial_config;
+      if (record != case_record(record_base, tag)) begin
+        $display("  expected %032h (floor %03h)", case_record(record_base, tag), config_floor[floor_initial_config]);
+        fail($sformatf("record %032h for tag %04h (beam %0d) differs from the model", record, tag, definition));
+      end
+      dropped_minimum += longint'(case_words[record_base + 4]);
+      dropped_maximum += longint'(case_words[record_base + 4]);
+      return;
+    end
+    if (window > 0 && finished_hit_order[base] < floor_window_high[window - 1])
+      fail($sformatf("beam %0d (tag %04h) has hits around two floor writes", definition, tag));
+    if ((definition_flags[definition] & FLAG_SPLIT) == 0)
+      fail($sformatf("beam %0d has no records for a floor write in mid-beam", definition));
+
+    // Switch point g: hits accepted before g use the old floor
+    low = floor_window_low[window];
+    high = floor_window_high[window] < 0 ? low + FLOOR_WINDOW_HITS - 1 : floor_window_high[window];
+    fits = 0;
+    dropped_low = 1 << 30;
+    dropped_high = 0;
+    split = 0;
+    for (int offset = 0; offset < FLOOR_WINDOW_HITS && low + longint'(offset) <= high; offset++) begin
+      while (split < count && finished_hit_order[base + split] < low + longint'(offset))
+        split += 1;
+      record_base = split_record_base(definition, floor_window_old[window], floor_window_new[window], split);
+      if (record == case_record(record_base, tag)) begin
+        fits[offset] = 1;
+        dropped = int'(case_words[record_base + 4]);
+        if (dropped < dropped_low)
+          dropped_low = dropped;
+        if (dropped > dropped_high)
+          dropped_high = dropped;
+      end
+    end
+    if ((fits & floor_window_allowed[window]) == 0) begin
+      $display("  old floor %03h: %032h", config_floor[floor_window_old[window]],
+               case_record(result_base[definition] + 5 * floor_window_old[window], tag));
+      $display("  new floor %03h: %032h", config_floor[floor_window_new[window]],
+               case_record(result_base[definition] + 5 * floor_window_new[window], tag));
+      $display("  hits %0d to %0d of the run moved during the write, the beam's hits are %0d to %0d", low, high,
+               finished_hit_order[base], finished_hit_order[base + count - 1]);
+      fail($sformatf("record %032h for tag %04h (beam %0d) fits no switch point of the floor write", record, tag,
+                     definition));
+    end
+    floor_window_allowed[window] &= fits;
+    dropped_minimum += longint'(dropped_low);
+    dropped_maximum += longint'(dropped_high);
+
+    // Hits before cfg_req and after cfg_ack
+    if (floor_window_high[window] >= 0 && finished_hit_order[base] < low
+        && finished_hit_order[base + count - 1] >= floor_window_high[window]
+        && floor_window_old[window] != floor_window_new[window]) begin
+      floor_split_beams += 1;
+      if (record != case_record(result_base[definition] + 5 * floor_window_old[window], tag)
+          && record != case_record(result_base[definition] + 5 * floor_window_new[window], tag))
+        floor_split_records += 1;
+    end
+  endtask
+
+  task automatic set_floor_config(input int config_index);
+    register_write(REG_WINDOW, config_window[config_index]);
+    register_write(REG_MODE, config_mode[config_index]);
+    register_write(REG_INTENSITY_FLOOR, config_floor[config_index]);
+    floor_value = config_floor[config_index][11:0];
+    register_check(REG_WINDOW, config_window[config_index], "WINDOW");
+    register_check(REG_MODE, config_mode[config_index], "MODE");
+    register_check(REG_INTENSITY_FLOOR, config_floor[config_index], "INTENSITY_FLOOR");
+    config_possible = 1 << config_index;
+  endtask
+
+  // INTENSITY_FLOOR holds bits 11:0, and a write to any other address leaves it alone
+  task automatic check_floor_register();
+    logic [5:0] address;
+
+    register_check(REG_INTENSITY_FLOOR, 32'h0, "INTENSITY_FLOOR after reset");
+    register_write(REG_INTENSITY_FLOOR, 32'hFFFF_FFFF);
+    register_check(REG_INTENSITY_FLOOR, 32'h0000_0FFF, "INTENSITY_FLOOR after writing all ones");
+    register_check(REG_WINDOW, RESET_WINDOW, "WINDOW after a write of INTENSITY_FLOOR");
+    register_check(REG_MODE, RESET_MODE, "MODE after a write of INTENSITY_FLOOR");
+    register_write(REG_INTENSITY_FLOOR, 32'hFFFF_F000);
+    register_check(REG_INTENSITY_FLOOR, 32'h0, "INTENSITY_FLOOR after writing fffff000");
+    register_write(REG_INTENSITY_FLOOR, 32'h5A5A_5A5A);
+    register_check(REG_INTENSITY_FLOOR, 32'h0000_0A5A, "INTENSITY_FLOOR after writing 5a5a5a5a");
+    register_write(REG_INTENSITY_FLOOR, 32'hA5A5_A5A5);
+    register_check(REG_INTENSITY_FLOOR, 32'h0000_05A5, "INTENSITY_FLOOR after writing a5a5a5a5");
+
+    // Every other register, and the unlisted addresses one bit away
+    foreach (FLOOR_NEIGHBOURS[index]) begin
+      address = FLOOR_NEIGHBOURS[index];
+      register_write(address, 32'hFFFF_FA5A);
+      if (address > REG_INTENSITY_FLOOR)
+        register_check(address, 32'h0, $sformatf("unlisted register %02h", address));
+      register_check(REG_INTENSITY_FLOOR, 32'h0000_05A5, $sformatf("INTENSITY_FLOOR after a write to %02h", address));
+    end
+    register_write(REG_WINDOW, RESET_WINDOW);
+    register_write(REG_MODE, RESET_MODE);
+    register_write(REG_INTENSITY_FLOOR, 32'h0);
+    register_check(REG_INTENSITY_FLOOR, 32'h0, "INTENSITY_FLOOR after writing 0");
+    config_possible = reset_config();
+  endtask
+
+  task automatic run_floor();
+    check_floor_register();
+    floor_back_to_back();
+
+    // Each group under its own floor, with hits among the box results and then after them
+    set_traffic(90, 70, 80, 80, 4);
+    for (int group = 0; group < config_count; group++) begin
+      set_floor_config(group);
+      for (int pass = 0; pass < 2; pass++) begin
+        hits_after_rays = pass == 1;
+        queue_group(group, 1);
+        wait_idle(20000, $sformatf("floor group %0d", group));
+      end
+      check_registers();
+    end
+    hits_after_rays = 0;
+    floor_errors();
+  endtask
+
+  // Pairs of beams with hits on consecutive edges, so that a removed hit is one or two places ahead of a kept
+  // hit of its own beam in the hit path, with a kept hit of the other beam around them
+  task automatic floor_back_to_back();
+    int directed [$];
+    int script [$];
+    int slots [2];
+    int definition;
+    int step;
+    int edges;
+
+    for (int index = 0; index < definition_count; index++)
+      if ((definition_flags[index] & FLAG_DIRECTED) != 0)
+        directed.push_back(index);
+    if (directed.size() == 0 || directed.size() % 2 != 0)
+      fail($sformatf("the floor cases hold %0d directed beams, which do not form pairs", directed.size()));
+
+    set_floor_config(floor_config_lookup(12'd50));
+    set_traffic(100, 100, 100, 100, 2);
+    for (int pair = 0; pair < directed.size(); pair += 2) begin
+      start_queue.push_back(directed[pair]);
+      start_queue.push_back(directed[pair + 1]);
+
+      // Both beams active with a root request sent
+      slots = '{-1, -1};
+      edges = 0;
+      while (slots[0] < 0 || slots[1] < 0 || !slot_root_sent[slots[0]] || !slot_root_sent[slots[1]]) begin
+        @(negedge clk);
+        for (int slot = 0; slot < beams; slot++)
+          for (int side = 0; side < 2; side++)
+            if (slot_state[slot] == SLOT_ACTIVE && slot_definition[slot] == directed[pair + side])
+              slots[side] = slot;
+        edges += 1;
+        if (edges > 2000)
+          fail($sformatf("the directed beams %0d and %0d did not start", directed[pair], directed[pair + 1]));
+      end
+
+      // One slot for each edge, -1 for none
+      script.delete();
+      for (int side = 0; side < 2; side++) begin
+        definition = directed[pair + side];
+        for (int index = 0; index < hit_count[definition]; index++) begin
+          step = int'(case_words[hit_base[definition] + 2 * index + 1][31:16]);
+          while (script.size() <= step)
+            script.push_back(-1);
+          if (script[step] >= 0)
+            fail($sformatf("two directed hits on edge %0d of beams %0d and %0d", step, directed[pair],
+                           directed[pair + 1]));
+          script[step] = slots[side];
+        end
+      end
+      hit_script = script;
+      wait_idle(5000, $sformatf("the directed beams %0d and %0d", directed[pair], directed[pair + 1]));
+    end
+    check_registers();
+  endtask
+
+  // Hits below the floor that are protocol errors count as protocol errors
+  task automatic floor_errors();
+    int slot;
+    int edges;
+    int rounds;
+
+    set_floor_config(floor_config_lookup(12'hFFF));
+    for (int round = 0; round < 8; round++) begin
+      inject(INJECT_LOW_FREE_HIT);
+      inject(INJECT_LOW_BAD_SLOT_HIT);
+    end
+    check_error_registers("after hits below the floor for free slots and missing slots");
+    clear_flags();
+
+    // A hit for a finished beam, whose slot-free request node_ready holds back
+    set_traffic(100, 100, 100, 100, 2);
+    hits_after_rays = 1;
+    rounds = 0;
+    for (int definition = 0; definition < definition_count && rounds < 4; definition++) begin
+      if (definition_group[definition] != 1 || hit_count[definition] == 0)
+        continue;
+      rounds += 1;
+      start_queue.push_back(definition);
+      slot = -1;
+      edges = 0;
+      while (slot < 0) begin
+        @(negedge clk);
+        for (int index = 0; index < beams; index++)
+          if (slot_state[index] == SLOT_ACTIVE && slot_rays_done[index] == RAYS)
+            slot = index;
+        edges += 1;
+        if (edges > 5000)
+          fail("the beam for a hit after its finish did not finish its sub-rays");
+      end
+      node_ready_hold = 1;
+      edges = 0;
+      while (slot_state[slot] != SLOT_DONE || expect_valid[slot_finished_tag[slot]]) begin
+        @(negedge clk);
+        edges += 1;
+        if (edges > 5000)
+          fail($sformatf("no record for the beam in slot %0d with its slot-free request held back", slot));
+      end
+      inject(INJECT_LOW_FINISHED_HIT);
+      repeat (20)
+        @(negedge clk);
+      if (slot_state[slot] != SLOT_DONE)
+        fail($sformatf("slot %0d was freed while node_ready was 0", slot));
+      node_ready_hold = 0;
+      wait_idle(20000, "a hit below the floor after its beam finished");
+    end
+    hits_after_rays = 0;
+    if (rounds == 0)
+      fail("no beam with hits under the floor 4095");
+    check_error_registers("after hits below the floor for finished beams");
+    check_registers();
+    late_hit_sweep();
+
+    // Hits below the floor for missing and free slots while beams are in flight
+    set_floor_config(floor_config_lookup(12'h700));
+    set_traffic(100, 80, 85, 90, 4);
+    queue_group(7, 1);
+    for (int round = 0; round < 24 && start_queue.size() > 0; round++) begin
+      repeat (5 + random_below(30))
+        @(negedge clk);
+      inject(INJECT_LOW_BAD_SLOT_HIT);
+      inject(INJECT_LOW_FREE_HIT);
+    end
+    wait_idle(40000, "hits below the floor for missing slots in traffic");
+    check_registers();
+  endtask
+
+  // A hit below the floor sent a few cycles after the last hit of its beam. Once the beam's record has
+  // come out, that hit arrived after the finish and must count as a protocol error. A beam that never
+  // finishes took it as its own hit, and rst_n clears it.
+  task automatic late_hit_sweep();
+    int slot;
+    int edges;
+    int definition;
+    int records;
+    logic [15:0] tag;
+
+    set_floor_config(floor_config_lookup(12'hFFF));
+    set_traffic(100, 100, 100, 100, 2);
+    hits_after_rays = 1;
+    records = 0;
+    definition = 0;
+    for (int delay = 0; delay < 16; delay++) begin
+      while (definition_group[definition] != 1 || hit_count[definition] == 0)
+        definition = (definition + 1) % definition_count;
+      start_queue.push_back(definition);
+      definition = (definition + 1) % definition_count;
+      slot = -1;
+      edges = 0;
+      while (slot < 0 || slot_hits_sent[slot] != hit_count[slot_definition[slot]]) begin
+        @(negedge clk);
+        for (int index = 0; index < beams && slot < 0; index++)
+          if (slot_state[index] == SLOT_ACTIVE)
+            slot = index;
+        edges += 1;
+        if (edges > 5000)
+          fail("the beam for a late hit did not send its hits");
+      end
+      tag = slot_tag[slot];
+      repeat (delay)
+        @(negedge clk);
+      stale_hit_data = low_hit(slot);
+      stale_hit_pending = 1;
+      edges = 0;
+      while ((stale_hit_pending || hit_busy || expect_valid[tag]) && edges < 400) begin
+        @(negedge clk);
+        edges += 1;
+      end
+      if (expect_valid[tag]) begin
+        pulse_reset(1, 0, RESET_MINIMUM_NS, STALE_NONE);
+        wait_slots_free(200);
+        set_floor_config(floor_config_lookup(12'hFFF));
+      end else begin
+        records += 1;
+        wait_idle(20000, "a late hit below the floor");
+        check_error_registers($sformatf("after a hit below the floor %0d cycles after the last hit of its beam",
+                                        delay + 1));
+      end
+    end
+    hits_after_rays = 0;
+    $display("floor: %0d of 16 late hits came after their beam finished", records);
+    clear_flags();
+    check_registers();
+  endtask
+
+  // Floor writes in traffic, with beams split between the old and the new floor
+  task automatic run_floor_split();
+    int changes;
+    int config_index;
+    logic [31:0] value;
+
+    register_check(REG_INTENSITY_FLOOR, 32'h0, "INTENSITY_FLOOR after reset");
+    for (int definition = 0; definition < definition_count; definition++)
+      if ((definition_flags[definition] & FLAG_SPLIT) == 0)
+        fail($sformatf("beam %0d of the floor traffic has no split records", definition));
+    floor_initial_config = floor_config_lookup(12'h0);
+    if (floor_initial_config < 0)
+      fail("the floor traffic has no configuration with floor 0");
+    floor_config_now = floor_initial_config;
+    floor_tracking = 1;
+
+    // Hits at a low rate spread over the life of each beam
+    set_traffic(100, 30, 85, 85, 5);
+    queue_random(200);
+    changes = 0;
+    while (start_queue.size() > 0) begin
+      #(20.0 + 0.37 * random_below(300));
+      wait_floor_fence();
+      config_index = random_below(config_count);
+      value = random_word();
+      value[11:0] = config_floor[config_index][11:0];
+      register_write(REG_INTENSITY_FLOOR, value);
+      changes += 1;
+    end
+    wait_idle(40000, "floor writes in traffic");
+    register_check(REG_INTENSITY_FLOOR, config_floor[floor_config_now], "INTENSITY_FLOOR after the writes");
+    $display("floor: %0d writes, %0d beams with hits before and after a write, %0d of them fit neither floor alone",
+             changes, floor_split_beams, floor_split_records);
+    if (changes < 10)
+      fail($sformatf("only %0d floor writes in traffic", changes));
+    if (floor_split_records < 5)
+      fail($sformatf("only %0d beams were split by a floor write", floor_split_records));
+    check_registers();
+  endtask
+
+  // Cuts a write of INTENSITY_FLOOR by a reset in each reg_clk cycle of the access
+  task automatic floor_reset_sweep(input bit clk_reset, input bit reg_reset);
+    logic [31:0] previous;
+    logic [31:0] value;
+    logic [31:0] data;
+    realtime rise_time;
+    bit late_ack;
+    bit completed;
+
+    for (int cycle = 0; cycle < 10; cycle++) begin
+      register_read(REG_INTENSITY_FLOOR, previous);
+      value = previous == 32'h5A5 ? 32'hFFFF_FA5A : 32'h0000_05A5;
+      register_post(1, REG_INTENSITY_FLOOR, value);
+      #(reg_half * 2.0 * cycle + 0.1 + 0.01 * random_below(int'(reg_half * 180.0)));
+      pulse_reset(clk_reset, reg_reset, cycle % 3 == 0 ? RESET_MINIMUM_NS : RESET_MINIMUM_NS + 0.1 * random_below(200),
+                  STALE_NONE);
+      rise_time = $realtime;
+      while (master_busy)
+        @(negedge reg_clk);
+      completed = master_completed;
+      late_ack = completed && ack_seen_time > rise_time;
+      register_read(REG_INTENSITY_FLOOR, data);
+      if (clk_reset && reg_reset && data != 0)
+        fail($sformatf("INTENSITY_FLOOR reads %08h after both resets cut a write of %08h", data, value));
+      if (clk_reset && !reg_reset && (late_ack ? data != {20'h0, value[11:0]} : data != 0 && data != {20'h0, value[11:0]}))
+        fail($sformatf("INTENSITY_FLOOR reads %08h after rst_n cut a write of %08h", data, value));
+      if (!clk_reset && (completed ? data != {20'h0, value[11:0]} : data != previous && data != {20'h0, value[11:0]}))
+        fail($sformatf("INTENSITY_FLOOR reads %08h after reg_rst_n cut a write of %08h (previous %08h)", data, value,
+                       previous));
+      register_check(REG_INTENSITY_FLOOR, data, "INTENSITY_FLOOR read a second time");
+      if (clk_reset)
+        wait_slots_free(200);
+    end
+  endtask
+
+  // rst_n cuts a write of 700 to the floor while cfg_req stays 1, and the write is performed again after the
+  // reset. A beam started after the reset sends hits from then on, and its record must fit one switch from
+  // floor 0 to 700 between the end of the reset and cfg_ack, never the floor of 50 from before the reset.
+  task automatic floor_reset_gap();
+    int definition;
+    int old_config;
+    int last;
+    int first_new;
+    int rounds_shown;
+    longint gap_hits;
+    longint late_hits;
+    logic [31:0] value;
+    realtime rise_time;
+
+    definition = -1;
+    for (int index = 0; index < definition_count; index++)
+      if (definition_group[index] == 9)
+        definition = index;
+    old_config = floor_config_lookup(12'd50);
+    if (definition < 0 || old_config < 0 || (definition_flags[definition] & FLAG_SPLIT) == 0)
+      fail("the floor cases have no split beam in group 9 or no configuration with floor 50");
+
+    set_traffic(100, 100, 100, 100, 1);
+    rounds_shown = 0;
+    for (int round = 0; round < 4; round++) begin
+      set_floor_config(old_config);
+      floor_config_now = old_config;
+      floor_tracking = 1;
+      value = random_word();
+      value[11:0] = 12'h700;
+      register_post(1, REG_INTENSITY_FLOOR, value);
+      #(0.01 * random_below(400));
+
+      // Each round releases rst_n in another quarter of the reg_clk cycle
+      release_offset = reg_half * 0.5 * (real'(round) + 0.01 * random_below(100));
+      pulse_reset(1, 0, RESET_MINIMUM_NS + 0.1 * random_below(100), STALE_NONE);
+      release_offset = -1.0;
+      rise_time = $realtime;
+      answer_same_edge = 1;
+      start_queue.push_back(definition);
+      wait (!master_busy);
+      if (!master_completed || ack_seen_time < rise_time)
+        fail("rst_n did not cut the write of INTENSITY_FLOOR");
+      wait_idle(20000, "a beam after rst_n cut a floor write");
+      answer_same_edge = 0;
+      floor_tracking = 0;
+
+      // The first switch point that the record allows is the number of hits that used floor 0. It takes
+      // two, one below 50 and one above, to tell floor 0 from the floor before the reset.
+      last = floor_window_low.size() - 1;
+      gap_hits = floor_window_high[last] - floor_window_low[last];
+      late_hits = hit_sequence - floor_window_high[last];
+      first_new = 0;
+      while (first_new < FLOOR_WINDOW_HITS && !floor_window_allowed[last][first_new])
+        first_new += 1;
+      $display("floor: %0d hits between rst_n and cfg_ack, at least %0d on floor 0, and %0d after cfg_ack",
+               gap_hits, first_new, late_hits);
+      if (late_hits == 0)
+        fail("no hit after cfg_ack of the floor write that rst_n cut");
+      if (first_new >= 2)
+        rounds_shown += 1;
+    end
+    if (rounds_shown == 0)
+      fail("no round had two hits on floor 0 between rst_n and the write that it cut");
+    check_registers();
+  endtask
+
+  task automatic run_floor_reset();
+    int keep;
+
+    register_check(REG_INTENSITY_FLOOR, 32'h0, "INTENSITY_FLOOR after reset");
+    keep = floor_config_lookup(12'h700);
+    if (keep < 0)
+      fail("the floor cases have no configuration with floor 700");
+    floor_reset_gap();
+
+    // reg_rst_n alone keeps the floor in traffic, read back in the first reg_clk cycle after each pulse
+    set_traffic(100, 90, 85, 85, 6);
+    set_floor_config(keep);
+    queue_group(7, 2);
+    while (start_queue.size() > 0) begin
+      repeat (50 + random_below(300))
+        @(negedge clk);
+      pulse_reset(0, 1, RESET_MINIMUM_NS + 0.1 * random_below(100), STALE_NONE);
+      register_check(REG_INTENSITY_FLOOR, 32'h700, "INTENSITY_FLOOR after reg_rst_n");
+    end
+    wait_idle(40000, "traffic with reg_rst_n");
+    check_registers();
+
+    // A write in the first reg_clk cycle after reg_rst_n
+    pulse_reset(0, 1, RESET_MINIMUM_NS, STALE_NONE);
+    register_write(REG_INTENSITY_FLOOR, 32'h0000_0123);
+    register_check(REG_INTENSITY_FLOOR, 32'h123, "INTENSITY_FLOOR written in the first cycle after reg_rst_n");
+    set_floor_config(keep);
+
+    // rst_n alone clears it in traffic, and the beams after the reset use floor 0
+    queue_group(7, 2);
+    repeat (300 + random_below(600))
+      @(negedge clk);
+    start_hold = 1;
+    pulse_reset(1, 0, RESET_MINIMUM_NS, STALE_NONE);
+    start_queue.delete();
+    register_check(REG_INTENSITY_FLOOR, 32'h0, "INTENSITY_FLOOR read in the first cycle after rst_n");
+    floor_value = 12'h0;
+    wait_slots_free(200);
+    check_registers();
+    start_hold = 0;
+    queue_group(7, 1);
+    wait_idle(40000, "traffic after rst_n");
+    check_registers();
+
+    // A write in the first reg_clk cycle after rst_n
+    pulse_reset(1, 0, RESET_MINIMUM_NS, STALE_NONE);
+    register_write(REG_INTENSITY_FLOOR, 32'h0000_0700);
+    register_check(REG_INTENSITY_FLOOR, 32'h700, "INTENSITY_FLOOR written in the first cycle after rst_n");
+    floor_value = 12'h700;
+    config_possible = 1 << keep;
+    wait_slots_free(200);
+    queue_group(7, 1);
+    wait_idle(40000, "traffic after a write in the first cycle after rst_n");
+    check_registers();
+
+    // Both resets together clear it
+    pulse_reset(1, 1, RESET_MINIMUM_NS, STALE_NONE);
+    register_check(REG_INTENSITY_FLOOR, 32'h0, "INTENSITY_FLOOR after both resets");
+    wait_slots_free(200);
+
+    floor_reset_sweep(1, 0);
+    floor_reset_sweep(0, 1);
+    floor_reset_sweep(1, 1);
+
+    set_floor_config(keep);
+    queue_group(7, 1);
+    wait_idle(40000, "traffic after the resets");
+    check_registers();
+  endtask
+
   // Main sequence
 
   initial begin
     real watchdog_ns;
     string file_name;
+    string case_folder;
 
     failed = 0;
     clocks_on = 0;
@@ -2449,6 +3221,19 @@
     third_beam_waits = 0;
     idle_watch = 0;
     idle_edges = 0;
+    hits_after_rays = 0;
+    hit_directed = 0;
+    hit_directed_edge = 0;
+    floor_value = 12'h0;
+    floor_tracking = 0;
+    floor_write_in_flight = 0;
+    hit_sequence = 0;
+    floor_config_now = 0;
+    floor_initial_config = 0;
+    floor_split_beams = 0;
+    floor_split_records = 0;
+    for (int slot = 0; slot < SLOTS; slot++)
+      slot_fence[slot] = 0;
     for (int kind = 0; kind < 16; kind++)
       for (int index = 0; index < SLOTS * RAYS; index++)
         injected[kind][index] = 0;
@@ -2490,6 +3275,7 @@
     reg_half = 2.0;
     reg_phase = 0.117 + 0.001 * random_below(3700);
 
+    case_folder = "tests/cases/";
     case (test_name)
       "workload": file_name = "workload";
       "latency": file_name = "latency";
@@ -2499,9 +3285,15 @@
       "config": file_name = "config";
       "errors": file_name = "errors";
       "reset_clk", "reset_reg", "reset_both": file_name = "reset";
+      "floor", "floor_reset": file_name = "floor";
+      "floor_split": file_name = "floor_traffic";
       default: fail($sformatf("unknown test %s", test_name));
     endcase
-    load_cases({"tests/cases/", file_name, ".hex"});
+
+    // Case files from release 1.3 on are written into the patched copy
+    if (test_name.substr(0, 4) == "floor")
+      case_folder = "build/eco/src/tests/cases/";
+    load_cases({case_folder, file_name, ".hex"});
     config_possible = reset_config();
     $display("bench: test %s, seed %0d, clk %0.4f ns, reg_clk phase %0.3f ns", test_name, seed, clk_half * 2.0,
              reg_phase);
@@ -2525,6 +3317,9 @@
       "backpressure": run_backpressure();
       "config": run_config();
       "errors": run_errors();
+      "floor": run_floor();
+      "floor_split": run_floor_split();
+      "floor_reset": run_floor_reset();
       default: run_resets(test_name != "reset_reg", test_name != "reset_clk");
     endcase
 
