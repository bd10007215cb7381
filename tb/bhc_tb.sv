`timescale 1ns/1ps

// Self-checking top-level testbench of bhc. It plays the intersection units,
// the point-cloud packer and the register master, answers every test-node
// request from the node tables in tests/cases/, and compares every request and
// return record bit-exactly with the reference model's results in those files.
module bhc_tb;

  localparam int SLOTS = 16;
  localparam int RAYS = 8;
  localparam int CASE_WORDS = 32768;
  localparam int MAX_DEFINITIONS = 256;
  localparam int MAX_CONFIGS = 32;
  localparam int TAGS = 65536;

  localparam logic [31:0] CASE_MAGIC = 32'hB4C00001;
  localparam logic [31:0] CASE_END = 32'hB4C000FF;

  localparam logic [5:0] REG_WINDOW = 6'h00;
  localparam logic [5:0] REG_MODE = 6'h01;
  localparam logic [5:0] REG_FLAGS = 6'h02;
  localparam logic [5:0] REG_STATUS = 6'h03;
  localparam logic [5:0] REG_BEAMS_DONE = 6'h04;
  localparam logic [5:0] REG_HITS_DROPPED = 6'h05;
  localparam logic [5:0] REG_PROTOCOL_ERRORS = 6'h06;

  localparam logic [31:0] RESET_WINDOW = 32'h00004000;
  localparam logic [31:0] RESET_MODE = 32'h00000003;
  localparam logic [31:0] SWEEP_WINDOW_A = 32'h005A5A5A;
  localparam logic [31:0] SWEEP_WINDOW_B = 32'h00A5A5A5;

  localparam real RESET_MINIMUM_NS = 16.0;

  // Slot states as the intersection units see them
  localparam int SLOT_WAIT_FREE = 0;
  localparam int SLOT_FREE = 1;
  localparam int SLOT_STARTING = 2;
  localparam int SLOT_ACTIVE = 3;
  localparam int SLOT_DONE = 4;

  // Box and hit items
  localparam int ITEM_RESPONSE = 0;
  localparam int ITEM_START = 1;
  localparam int ITEM_ERROR = 2;
  localparam int ITEM_HIT = 3;

  // Protocol error injections
  localparam int INJECT_NONE = 0;
  localparam int INJECT_INVALID_KIND = 1;
  localparam int INJECT_BAD_SLOT = 2;
  localparam int INJECT_BUSY_START = 3;
  localparam int INJECT_FINISHED_RAY = 4;
  localparam int INJECT_FREE_SLOT = 5;
  localparam int INJECT_WAITING_RAY = 6;
  localparam int INJECT_FREE_HIT = 7;
  localparam int INJECT_BAD_SLOT_HIT = 8;
  localparam int INJECT_BOX_AND_HIT = 9;
  localparam int INJECT_EARLY_START = 10;

  localparam int TRAFFIC_ERRORS [8] = '{INJECT_INVALID_KIND, INJECT_BAD_SLOT, INJECT_BUSY_START, INJECT_FINISHED_RAY,
                                        INJECT_FREE_SLOT, INJECT_FREE_HIT, INJECT_BAD_SLOT_HIT, INJECT_BOX_AND_HIT};

  // Stale traffic across a reset of clk
  localparam int STALE_NONE = 0;
  localparam int STALE_HELD = 1;
  localparam int STALE_AFTER = 2;
  localparam int STALE_START = 3;

  localparam int FLAG_BURST = 1;
  localparam int FLAG_OVERFLOW = 2;

  typedef struct {
    int kind;
    int slot;
    int ray;
    longint due;
    logic [95:0] data;
  } box_item_t;

  // Ports
  logic clk;
  logic reg_clk;
  logic rst_n;
  logic reg_rst_n;
  logic box_valid;
  logic box_ready;
  logic [95:0] box_data;
  logic hit_valid;
  logic hit_ready;
  logic [95:0] hit_data;
  logic node_valid;
  logic node_ready;
  logic [63:0] node_data;
  logic rec_valid;
  logic rec_ready;
  logic [127:0] rec_data;
  logic cfg_req;
  logic cfg_write;
  logic [5:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic cfg_ack;
  logic [31:0] cfg_rdata;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  bhc dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .box_valid(box_valid),
    .box_ready(box_ready),
    .box_data(box_data),
    .hit_valid(hit_valid),
    .hit_ready(hit_ready),
    .hit_data(hit_data),
    .node_valid(node_valid),
    .node_ready(node_ready),
    .node_data(node_data),
    .rec_valid(rec_valid),
    .rec_ready(rec_ready),
    .rec_data(rec_data),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run settings
  string test_name;
  int unsigned seed;
  real clk_period;
  real clk_half;
  real reg_half;
  real reg_phase;
  real clock_origin;
  bit failed;
  bit clocks_on;
  event clocks_start;
  longint unsigned random_state;

  // Case file
  logic [31:0] case_words [CASE_WORDS];
  int config_count;
  logic [31:0] config_window [MAX_CONFIGS];
  logic [31:0] config_mode [MAX_CONFIGS];
  int definition_count;
  int definition_group [MAX_DEFINITIONS];
  int definition_flags [MAX_DEFINITIONS];
  logic [31:0] definition_root [MAX_DEFINITIONS];
  int sequence_base [MAX_DEFINITIONS][RAYS];
  int sequence_length [MAX_DEFINITIONS][RAYS];
  int hit_base [MAX_DEFINITIONS];
  int hit_count [MAX_DEFINITIONS];
  int result_base [MAX_DEFINITIONS];
  int node_index [longint];

  // Traffic knobs
  int box_rate;
  int hit_rate;
  int start_rate;
  int node_ready_rate;
  int rec_ready_rate;
  int delay_min;
  int delay_max;
  bit node_ready_hold;
  bit rec_ready_hold;
  bit start_hold;
  bit response_hold;
  bit latency_mode;
  bit answer_same_edge;
  int duplicate_kind;
  int ray_contexts;
  int inject_subray;
  int stale_result_kind;
  int stale_start_slot;
  int record_limit;
  bit order_check;

  // Stream state
  int beams;
  longint edge_count;
  int start_queue [$];
  box_item_t box_queue [$];
  box_item_t box_current;
  bit box_busy;
  int hit_current_kind;
  int hit_current_slot;
  bit hit_busy;
  int inject_kind;
  int candidates [$];
  bit injected [16][SLOTS * RAYS];
  bit stale_box_pending;
  bit stale_hit_pending;
  logic [95:0] stale_box_data;
  logic [95:0] stale_hit_data;
  int tag_counter;
  bit early_request_pending;
  logic [63:0] early_request;
  box_item_t box_last_item;
  longint box_last_edge;

  int slot_state [SLOTS];
  int slot_definition [SLOTS];
  logic [15:0] slot_tag [SLOTS];
  int slot_hits_sent [SLOTS];
  int slot_hits_issued [SLOTS];
  int slot_rays_done [SLOTS];
  bit slot_root_sent [SLOTS];
  int slot_roots_moved [SLOTS];
  logic [15:0] slot_finished_tag [SLOTS];
  int ray_position [SLOTS][RAYS];
  bit ray_outstanding [SLOTS][RAYS];
  bit ray_done [SLOTS][RAYS];

  bit expect_valid [TAGS];
  bit expect_done [TAGS];
  int expect_definition [TAGS];
  logic [31:0] expect_configs [TAGS];
  int records_outstanding;
  int records_received;
  longint last_record_edge;
  logic [15:0] written_tags [$];
  bit record_before_free [TAGS];
  int times_passed [TAGS];
  int order_slack;

  // Expected register contents since the last reset of clk
  int expected_errors;
  logic [2:0] expected_flags;
  int beams_written;
  longint dropped_minimum;
  longint dropped_maximum;
  logic [31:0] config_possible;

  // Output stream checks
  bit node_waiting;
  logic [63:0] node_waiting_data;
  bit rec_waiting;
  logic [127:0] rec_waiting_data;

  // Reset tracking
  int clk_edges_in_reset;
  int clk_edges_since_release;
  int reg_edges_in_reset;
  int reg_edges_in_clk_reset;
  realtime last_clk_rise;
  realtime last_reg_rise;
  realtime last_rst_fall;
  bit monitors_on;

  // Register master
  bit master_busy;
  bit master_abort;
  bit write_in_flight;
  bit write_disturbed;
  logic [5:0] write_address;
  logic [31:0] write_value;
  bit master_request;
  bit master_request_write;
  logic [5:0] master_request_address;
  logic [31:0] master_request_data;
  realtime ack_seen_time;
  logic [31:0] master_read_data;
  bit master_completed;
  int master_ack_hold;
  bit master_keep_fields;

  // Reset requests
  bit reset_request;
  bit reset_clk_domain;
  bit reset_reg_domain;
  real reset_length;
  int reset_stale_mode;
  real release_offset;

  // Waits
  bit idle_watch;
  int idle_edges;
  int idle_limit;
  string idle_phase;

  // Figures
  int latency_expected_requests;
  bit latency_waiting;
  longint latency_origin;
  int latency_maximum;
  int latency_samples;
  int quiet_edges;
  int burst_hits;
  longint burst_first_edge;
  longint burst_last_edge;
  longint workload_first_edge;
  int same_edge_results;
  int same_edge_starts;
  int duplicates_sent;
  int context_waits;
  int third_beam_waits;

  // Random numbers

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[47:16];
  endfunction

  function automatic int random_below(int limit);
    if (limit <= 1)
      return 0;
    return int'(random_word() % limit);
  endfunction

  function automatic logic [95:0] random_bits96();
    return {random_word(), random_word(), random_word()};
  endfunction

  // Failure

  task automatic fail(input string message);
    if (!failed) begin
      failed = 1;
      $display("BENCH FAIL: %s (at %0.3f ns, clk edge %0d)", message, $realtime, edge_count);
    end
    $finish;
  endtask

  // Case file

  task automatic load_cases(input string file_name);
    int position;
    int nodes;
    longint key;

    for (int index = 0; index < CASE_WORDS; index++)
      case_words[index] = 32'h0;
    $readmemh(file_name, case_words);
    if (case_words[0] != CASE_MAGIC)
      fail($sformatf("case file %s is missing or unreadable", file_name));

    config_count = int'(case_words[1]);
    if (config_count < 1 || config_count > MAX_CONFIGS)
      fail($sformatf("case file %s holds %0d configurations", file_name, config_count));
    position = 2;
    for (int index = 0; index < config_count; index++) begin
      config_window[index] = case_words[position];
      config_mode[index] = case_words[position + 1];
      position += 2;
    end

    definition_count = int'(case_words[position]);
    position += 1;
    if (definition_count < 1 || definition_count > MAX_DEFINITIONS)
      fail($sformatf("case file %s holds %0d beams", file_name, definition_count));
    for (int definition = 0; definition < definition_count; definition++) begin
      definition_group[definition] = int'(case_words[position][7:0]);
      definition_flags[definition] = int'(case_words[position][15:8]);
      nodes = int'(case_words[position + 1]);
      definition_root[definition] = case_words[position + 2];
      position += 3;
      for (int node = 0; node < nodes; node++) begin
        key = longint'(definition) << 32 | longint'(case_words[position]);
        if (node_index.exists(key))
          fail($sformatf("case file %s repeats a node pointer", file_name));
        node_index[key] = position;
        position += 4;
      end
      for (int ray = 0; ray < RAYS; ray++) begin
        sequence_length[definition][ray] = int'(case_words[position]);
        sequence_base[definition][ray] = position + 1;
        position += 1 + sequence_length[definition][ray];
      end
      hit_count[definition] = int'(case_words[position]);
      hit_base[definition] = position + 1;
      position += 1 + 2 * hit_count[definition];
      result_base[definition] = position;
      position += 5 * config_count;
      if (position >= CASE_WORDS)
        fail($sformatf("case file %s is larger than the bench reads", file_name));
    end
    if (case_words[position] != CASE_END)
      fail($sformatf("case file %s does not end where its counts say", file_name));
  endtask

  function automatic logic [127:0] expected_record(input int definition, input int config_index);
    int base;
    base = result_base[definition] + 5 * config_index;
    return {case_words[base], case_words[base + 1], case_words[base + 2], case_words[base + 3]};
  endfunction

  function automatic int expected_dropped(input int definition, input int config_index);
    return int'(case_words[result_base[definition] + 5 * config_index + 4]);
  endfunction

  function automatic int config_lookup(input logic [31:0] window, input logic [31:0] mode);
    for (int index = 0; index < config_count; index++)
      if (config_window[index] == window && config_mode[index] == mode)
        return index;
    return -1;
  endfunction

  // Configurations that follow from a write to WINDOW or MODE, for each one in a set
  function automatic logic [31:0] config_after_write(input logic [31:0] possible, input logic [5:0] address,
                                                     input logic [31:0] value);
    logic [31:0] result;
    int index;
    result = 0;
    for (int config_index = 0; config_index < config_count; config_index++) begin
      if (possible[config_index]) begin
        if (address == REG_WINDOW)
          index = config_lookup({8'h0, value[23:0]}, config_mode[config_index]);
        else
          index = config_lookup(config_window[config_index], {30'h0, value[1:0]});
        if (index >= 0)
          result[index] = 1;
      end
    end
    return result;
  endfunction

  function automatic logic [31:0] reset_config();
    logic [31:0] result;
    int index;
    result = 0;
    index = config_lookup(RESET_WINDOW, RESET_MODE);
    if (index >= 0)
      result[index] = 1;
    return result;
  endfunction

  function automatic logic [15:0] next_tag();
    tag_counter += 1;
    return 16'(tag_counter * 40503);
  endfunction

  // Stream model reset

  task automatic clear_streams();
    box_queue.delete();
    box_busy = 0;
    box_valid = 0;
    hit_busy = 0;
    hit_valid = 0;
    inject_kind = INJECT_NONE;
    stale_box_pending = 0;
    stale_hit_pending = 0;
    early_request_pending = 0;
    box_last_edge = -1;
    written_tags.delete();
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_state[slot] = SLOT_WAIT_FREE;
      slot_hits_sent[slot] = 0;
      slot_hits_issued[slot] = 0;
      slot_rays_done[slot] = 0;
      slot_root_sent[slot] = 0;
      slot_roots_moved[slot] = 0;
      for (int ray = 0; ray < RAYS; ray++) begin
        ray_position[slot][ray] = 0;
        ray_outstanding[slot][ray] = 0;
        ray_done[slot][ray] = 0;
      end
    end
    for (int tag = 0; tag < TAGS; tag++) begin
      expect_valid[tag] = 0;
      expect_done[tag] = 0;
      record_before_free[tag] = 0;
    end
    records_outstanding = 0;
    expected_errors = 0;
    expected_flags = 3'b000;
    beams_written = 0;
    dropped_minimum = 0;
    dropped_maximum = 0;
    node_waiting = 0;
    rec_waiting = 0;
    latency_expected_requests = 0;
    latency_waiting = 0;
  endtask

  // Beam bookkeeping

  task automatic check_beam_done(input int slot);
    int definition;
    int minimum;
    int maximum;
    int dropped;

    if (slot_state[slot] != SLOT_ACTIVE)
      return;
    definition = slot_definition[slot];
    if (slot_rays_done[slot] != RAYS || slot_hits_sent[slot] != hit_count[definition])
      return;
    slot_state[slot] = SLOT_DONE;
    slot_finished_tag[slot] = slot_tag[slot];
    expect_done[slot_tag[slot]] = 1;
    if ((definition_flags[definition] & FLAG_OVERFLOW) != 0)
      expected_flags[0] = 1;
    minimum = 1 << 30;
    maximum = 0;
    for (int config_index = 0; config_index < config_count; config_index++) begin
      if (expect_configs[slot_tag[slot]][config_index]) begin
        dropped = expected_dropped(definition, config_index);
        if (dropped < minimum)
          minimum = dropped;
        if (dropped > maximum)
          maximum = dropped;
      end
    end
    dropped_minimum += longint'(minimum);
    dropped_maximum += longint'(maximum);
  endtask

  task automatic build_response(input int slot, input int ray, input logic [31:0] pointer, output box_item_t item);
    longint key;
    int base;
    logic [31:0] control;
    logic [63:0] counts;

    key = longint'(slot_definition[slot]) << 32 | longint'(pointer);
    if (!node_index.exists(key))
      fail($sformatf("request for node %08h, which beam %0d does not have", pointer, slot_definition[slot]));
    base = node_index[key];
    control = case_words[base + 1];
    item.data = random_bits96();
    if (control[31]) begin
      counts = {case_words[base + 3], case_words[base + 2]};
      item.data[95:94] = 2'd2;
      item.data[7:0] = counts[8 * ray +: 8];
    end else begin
      item.data[95:94] = 2'd1;
      item.data[66] = control[16 + ray];
      item.data[65] = control[8 + ray];
      item.data[64] = control[ray];
      item.data[63:32] = case_words[base + 3];
      item.data[31:0] = case_words[base + 2];
    end
    item.data[93:90] = 4'(slot);
    item.data[89:87] = 3'(ray);
    item.kind = ITEM_RESPONSE;
    item.slot = slot;
    item.ray = ray;
    item.due = edge_count + longint'(delay_min + random_below(delay_max - delay_min + 1));
  endtask

  task automatic queue_response(input int slot, input int ray, input logic [31:0] pointer);
    box_item_t item;
    build_response(slot, ray, pointer, item);
    box_queue.push_back(item);
  endtask

  // Transfers at a rising edge of clk

  task automatic take_request(input logic [63:0] request);
    int kind;
    int slot;
    int ray;
    int definition;
    int position;
    logic [31:0] expected;

    kind = int'(request[63:62]);
    slot = int'(request[61:58]);
    ray = int'(request[57:55]);
    if (request[54:32] != 0)
      fail($sformatf("request %016h has reserved bits set", request));
    if (slot >= beams)
      fail($sformatf("request %016h for slot %0d of %0d", request, slot, beams));

    if (kind == 1) begin
      if (ray != 0 || request[31:0] != 0)
        fail($sformatf("slot-free request %016h has a ray or node", request));
      if (slot_state[slot] == SLOT_DONE) begin
        beams_written += 1;
        if (record_before_free[slot_finished_tag[slot]])
          record_before_free[slot_finished_tag[slot]] = 0;
        else
          written_tags.push_back(slot_finished_tag[slot]);
        times_passed[slot_finished_tag[slot]] = 0;
      end else if (slot_state[slot] != SLOT_WAIT_FREE) begin
        fail($sformatf("slot-free request for slot %0d, which is in state %0d", slot, slot_state[slot]));
      end
      slot_state[slot] = SLOT_FREE;
      early_request_pending = 0;
      return;
    end
    if (kind != 0)
      fail($sformatf("request %016h of kind %0d", request, kind));

    if (slot_state[slot] != SLOT_ACTIVE)
      fail($sformatf("test-node request %016h for slot %0d, which is in state %0d", request, slot,
                     slot_state[slot]));
    if (ray_outstanding[slot][ray])
      fail($sformatf("second request outstanding for slot %0d ray %0d", slot, ray));
    if (ray_done[slot][ray])
      fail($sformatf("request %016h after slot %0d ray %0d finished", request, slot, ray));
    definition = slot_definition[slot];
    position = ray_position[slot][ray];
    expected = case_words[sequence_base[definition][ray] + position];
    if (request[31:0] != expected)
      fail($sformatf("slot %0d ray %0d request %0d is node %08h, expected %08h (beam %0d)", slot, ray,
                     position, request[31:0], expected, definition));
    ray_outstanding[slot][ray] = 1;
    slot_root_sent[slot] = 1;

    // The dispatcher serves the sub-rays of a slot in round-robin order, and the eight roots of a beam wait
    // together, so none of its sub-rays is served twice before every root has left.
    if (position == 0)
      slot_roots_moved[slot] += 1;
    else if (slot_roots_moved[slot] != RAYS)
      fail($sformatf("slot %0d ray %0d sent its request %0d while %0d roots of its beam still waited", slot, ray,
                     position, RAYS - slot_roots_moved[slot]));

    // Its result was driven on this same edge
    if (early_request_pending) begin
      early_request_pending = 0;
      return;
    end

    if (latency_mode) begin
      latency_expected_requests -= 1;
      if (latency_waiting) begin
        if (int'(edge_count - latency_origin) > latency_maximum)
          latency_maximum = int'(edge_count - latency_origin);
        latency_samples += 1;
        latency_waiting = 0;
      end
    end

    queue_response(slot, ray, request[31:0]);
  endtask

  task automatic take_box(input box_item_t item);
    int slot;
    int ray;
    logic [15:0] tag;

    slot = item.slot;
    ray = item.ray;
    if (item.kind == ITEM_ERROR) begin
      expected_errors += 1;
      expected_flags[1] = 1;
      return;
    end
    if (item.kind == ITEM_START) begin
      tag = slot_tag[slot];
      slot_state[slot] = SLOT_ACTIVE;
      slot_hits_sent[slot] = 0;
      slot_hits_issued[slot] = 0;
      slot_rays_done[slot] = 0;
      slot_root_sent[slot] = 0;
      slot_roots_moved[slot] = 0;
      for (int index = 0; index < RAYS; index++) begin
        ray_position[slot][index] = 0;
        ray_outstanding[slot][index] = 0;
        ray_done[slot][index] = 0;
      end
      if (config_possible == 0)
        fail("a beam started under a configuration that the case file does not cover");
      expect_valid[tag] = 1;
      expect_done[tag] = 0;
      expect_definition[tag] = slot_definition[slot];
      expect_configs[tag] = config_possible;
      records_outstanding += 1;
      if (workload_first_edge < 0)
        workload_first_edge = edge_count;
      if (latency_mode) begin
        latency_expected_requests += RAYS;
        latency_origin = edge_count;
        latency_waiting = 1;
      end
      return;
    end

    ray_outstanding[slot][ray] = 0;
    ray_position[slot][ray] += 1;
    if (ray_position[slot][ray] == sequence_length[slot_definition[slot]][ray]) begin
      ray_done[slot][ray] = 1;
      slot_rays_done[slot] += 1;
      check_beam_done(slot);
    end else if (latency_mode) begin
      latency_expected_requests += 1;
      latency_origin = edge_count;
      latency_waiting = 1;
    end
  endtask

  task automatic take_hit();
    int slot;

    if (hit_current_kind == ITEM_ERROR) begin
      expected_errors += 1;
      expected_flags[2] = 1;
      return;
    end
    slot = hit_current_slot;
    slot_hits_sent[slot] += 1;
    if ((definition_flags[slot_definition[slot]] & FLAG_BURST) != 0) begin
      if (burst_hits == 0)
        burst_first_edge = edge_count;
      else if (edge_count != burst_last_edge + 1)
        fail($sformatf("burst hit accepted %0d cycles after the previous one", edge_count - burst_last_edge));
      burst_last_edge = edge_count;
      burst_hits += 1;
    end
    check_beam_done(slot);
  endtask

  // Records leave in the order in which they were written. The bench sees that order only through the
  // slot-free requests, which the dispatcher sends among the test-node requests, so a record may pass a
  // few whose slots were freed before its own.
  task automatic check_record_order(input logic [15:0] tag);
    int position;
    int passed;

    position = -1;
    foreach (written_tags[index]) begin
      if (written_tags[index] == tag) begin
        position = index;
        break;
      end
    end
    passed = position < 0 ? written_tags.size() : position;
    if (order_check && passed > order_slack)
      fail($sformatf("record for tag %04h left ahead of %0d records whose slots were freed before its own", tag,
                     passed));
    for (int index = 0; index < passed; index++) begin
      times_passed[written_tags[index]] += 1;
      if (order_check && times_passed[written_tags[index]] > order_slack)
        fail($sformatf("record for tag %04h was passed by %0d records whose slots were freed after its own",
                       written_tags[index], times_passed[written_tags[index]]));
    end
    if (position >= 0)
      written_tags.delete(position);
    else
      record_before_free[tag] = 1;
  endtask

  task automatic take_record(input logic [127:0] record);
    logic [15:0] tag;
    int definition;
    logic [127:0] expected;
    bit matched;

    tag = record[127:112];
    if (!expect_valid[tag])
      fail($sformatf("record %032h with tag %04h that no beam in flight has", record, tag));
    if (!expect_done[tag])
      fail($sformatf("record %032h for tag %04h before its beam finished", record, tag));
    definition = expect_definition[tag];
    matched = 0;
    for (int config_index = 0; config_index < config_count; config_index++) begin
      if (expect_configs[tag][config_index]) begin
        expected = expected_record(definition, config_index);
        expected[127:112] = tag;
        if (record == expected)
          matched = 1;
      end
    end
    if (!matched) begin
      for (int config_index = 0; config_index < config_count; config_index++) begin
        if (expect_configs[tag][config_index]) begin
          expected = expected_record(definition, config_index);
          expected[127:112] = tag;
          $display("  expected %032h (window %06h, mode %0d)", expected, config_window[config_index],
                   config_mode[config_index]);
        end
      end
      fail($sformatf("record %032h for tag %04h (beam %0d) differs from the model", record, tag, definition));
    end
    check_record_order(tag);
    expect_valid[tag] = 0;
    records_outstanding -= 1;
    records_received += 1;
    last_record_edge = edge_count;
  endtask

  task automatic clock_step();
    bit box_moved;
    bit hit_moved;
    bit node_moved;
    bit rec_moved;

    edge_count += 1;

    if (!rst_n) begin
      clk_edges_in_reset += 1;
      if (box_ready !== 1'b0 || hit_ready !== 1'b0)
        fail("box_ready or hit_ready is not 0 while rst_n is low");
      if (clk_edges_in_reset >= 2 && (node_valid !== 1'b0 || rec_valid !== 1'b0))
        fail("node_valid or rec_valid is not 0 after the first clk edge in reset");
      node_waiting = 0;
      rec_waiting = 0;
      return;
    end
    clk_edges_since_release += 1;
    if (beams == 0)
      return;

    // Inputs must be ready four cycles after reset and from then on
    if (clk_edges_since_release >= 5 && (box_ready !== 1'b1 || hit_ready !== 1'b1))
      fail("box_ready or hit_ready is not 1 outside reset");

    // A waiting output record stays valid and stable
    if (node_waiting && (node_valid !== 1'b1 || node_data !== node_waiting_data))
      fail($sformatf("next-node request %016h was withdrawn or changed before it moved", node_waiting_data));
    if (rec_waiting && (rec_valid !== 1'b1 || rec_data !== rec_waiting_data))
      fail($sformatf("return record %032h was withdrawn or changed before it moved", rec_waiting_data));

    box_moved = box_valid && box_ready;
    hit_moved = hit_valid && hit_ready;
    node_moved = node_valid && node_ready;
    rec_moved = rec_valid && rec_ready;
    node_waiting = node_valid && !node_ready;
    node_waiting_data = node_data;
    if (node_waiting && ray_contexts > 0 && node_data[63:62] == 2'd0 && contexts_taken() >= ray_contexts) begin
      context_waits += 1;
      if (node_data[61:58] == 4'd2)
        third_beam_waits += 1;
    end
    rec_waiting = rec_valid && !rec_ready;
    rec_waiting_data = rec_data;

    if (box_moved || hit_moved || node_moved)
      quiet_edges = 0;
    else
      quiet_edges += 1;

    if (box_moved && box_current.kind == ITEM_ERROR && box_data[95:94] == 2'd0 && node_moved
        && node_data[63:62] == 2'd1 && node_data[61:58] == box_data[93:90])
      $display("  a beam start that the bench counts as an error moved with the slot-free request of slot %0d",
               node_data[61:58]);
    if (rec_moved)
      take_record(rec_data);
    if (node_moved)
      take_request(node_data);
    if (box_moved) begin
      box_busy = 0;
      box_last_item = box_current;
      box_last_edge = edge_count;
      take_box(box_current);
    end
    if (hit_moved) begin
      hit_busy = 0;
      take_hit();
    end
  endtask

  // Stimulus between rising edges of clk

  function automatic bit latency_gate();
    if (!latency_mode)
      return 1;
    if (latency_expected_requests != 0 || quiet_edges < 3)
      return 0;
    for (int slot = 0; slot < beams; slot++)
      if (slot_state[slot] == SLOT_DONE)
        return 0;
    return 1;
  endfunction

  task automatic build_start(input int slot, output box_item_t item);
    slot_definition[slot] = start_queue.pop_front();
    slot_tag[slot] = next_tag();
    item.data = random_bits96();
    item.data[95:94] = 2'd0;
    item.data[93:90] = 4'(slot);
    item.data[79:64] = slot_tag[slot];
    item.data[31:0] = definition_root[slot_definition[slot]];
    item.kind = ITEM_START;
    item.slot = slot;
    item.ray = 0;
    item.due = edge_count;
  endtask

  task automatic start_in_slot(input int slot);
    box_item_t item;
    if (slot_state[slot] != SLOT_FREE || start_queue.size() == 0)
      fail($sformatf("no beam can start in slot %0d", slot));
    slot_state[slot] = SLOT_STARTING;
    build_start(slot, item);
    box_queue.push_back(item);
  endtask

  task automatic queue_start();
    int free_slots;
    int choice;

    free_slots = 0;
    for (int slot = 0; slot < beams; slot++)
      if (slot_state[slot] == SLOT_FREE)
        free_slots += 1;
    if (free_slots == 0)
      return;
    choice = random_below(free_slots);
    for (int slot = 0; slot < beams; slot++) begin
      if (slot_state[slot] == SLOT_FREE) begin
        if (choice == 0) begin
          start_in_slot(slot);
          return;
        end
        choice -= 1;
      end
    end
  endtask

  function automatic logic [95:0] error_result(input int slot, input int ray);
    logic [95:0] data;
    data = random_bits96();
    data[95:94] = random_below(2) == 0 ? 2'd1 : 2'd2;
    data[93:90] = 4'(slot);
    data[89:87] = 3'(ray);
    // A wrongly taken result would add hits or requests that never match
    data[65:64] = 2'b11;
    data[7:0] = 8'(1 + random_below(200));
    return data;
  endfunction

  function automatic logic [95:0] error_hit(input int slot);
    logic [95:0] data;
    data = random_bits96();
    data[42:39] = 4'(slot);
    return data;
  endfunction

  // Picks a candidate that this kind of error has not met yet, while there is one
  function automatic int pick_candidate(input int kind);
    int fresh [$];
    int choice;
    foreach (candidates[index])
      if (!injected[kind][candidates[index]])
        fresh.push_back(candidates[index]);
    if (fresh.size() > 0)
      choice = fresh[random_below(fresh.size())];
    else
      choice = candidates[random_below(candidates.size())];
    injected[kind][choice] = 1;
    return choice;
  endfunction

  // Builds the injected error for the current state, or reports that none fits now
  task automatic build_injection(output bit box_found, output logic [95:0] box_item_data, output bit hit_found,
                                 output logic [95:0] hit_item_data);
    int choice;
    int slot;
    int ray;

    box_found = 0;
    hit_found = 0;
    box_item_data = random_bits96();
    hit_item_data = 0;
    candidates.delete();
    case (inject_kind)
      INJECT_INVALID_KIND, INJECT_BOX_AND_HIT: begin
        for (int index = 0; index < beams * RAYS; index++)
          candidates.push_back(index);
        choice = pick_candidate(INJECT_INVALID_KIND);
        box_item_data[95:94] = 2'd3;
        box_item_data[93:90] = 4'(choice / RAYS);
        box_item_data[89:87] = 3'(choice % RAYS);
        box_found = 1;
      end
      INJECT_BAD_SLOT: begin
        for (int index = beams; index < SLOTS; index++)
          candidates.push_back(index);
        box_item_data[95:94] = 2'(random_below(3));
        box_item_data[93:90] = 4'(pick_candidate(inject_kind));
        box_found = 1;
      end
      INJECT_BUSY_START, INJECT_EARLY_START, INJECT_FREE_SLOT: begin
        for (int index = 0; index < beams; index++)
          if ((inject_kind == INJECT_BUSY_START && slot_state[index] == SLOT_ACTIVE)
              || (inject_kind == INJECT_EARLY_START && slot_state[index] == SLOT_WAIT_FREE)
              || (inject_kind == INJECT_FREE_SLOT && slot_state[index] == SLOT_FREE))
            candidates.push_back(index);
        if (candidates.size() > 0) begin
          slot = pick_candidate(inject_kind);
          if (inject_kind == INJECT_FREE_SLOT) begin
            box_item_data = error_result(slot, random_below(RAYS));
          end else begin
            box_item_data[95:94] = 2'd0;
            box_item_data[93:90] = 4'(slot);
          end
          box_found = 1;
        end
      end
      INJECT_FINISHED_RAY, INJECT_WAITING_RAY: begin
        for (int index = 0; index < beams * RAYS; index++) begin
          slot = index / RAYS;
          ray = index % RAYS;
          if (slot_state[slot] == SLOT_ACTIVE && !ray_outstanding[slot][ray]
              && ray_done[slot][ray] == (inject_kind == INJECT_FINISHED_RAY)
              && (inject_subray < 0 || inject_subray == index))
            candidates.push_back(index);
        end
        if (candidates.size() > 0) begin
          choice = pick_candidate(inject_kind);
          box_item_data = error_result(choice / RAYS, choice % RAYS);
          box_found = 1;
        end
      end
      default: ;
    endcase

    candidates.delete();
    case (inject_kind)
      INJECT_FREE_HIT, INJECT_BOX_AND_HIT: begin
        for (int index = 0; index < beams; index++)
          if (slot_state[index] == SLOT_FREE)
            candidates.push_back(index);
        if (candidates.size() > 0) begin
          hit_item_data = error_hit(pick_candidate(INJECT_FREE_HIT));
          hit_found = 1;
        end
      end
      INJECT_BAD_SLOT_HIT: begin
        for (int index = beams; index < SLOTS; index++)
          candidates.push_back(index);
        hit_item_data = error_hit(pick_candidate(inject_kind));
        hit_found = 1;
      end
      default: ;
    endcase
    if (inject_kind == INJECT_BOX_AND_HIT && !hit_found)
      box_found = 0;
  endtask

  function automatic int contexts_taken();
    int taken;
    taken = 0;
    for (int slot = 0; slot < beams; slot++)
      for (int ray = 0; ray < RAYS; ray++)
        if (ray_outstanding[slot][ray])
          taken += 1;
    return taken;
  endfunction

  // Answers the request on node_data so that both move on the next edge
  task automatic answer_request(output bit answered);
    int kind;
    int slot;
    int ray;

    answered = 0;
    if (node_valid !== 1'b1 || node_ready_hold || ray_contexts > 0)
      return;
    kind = int'(node_data[63:62]);
    slot = int'(node_data[61:58]);
    ray = int'(node_data[57:55]);
    if (slot >= beams)
      return;
    if (kind == 0 && slot_state[slot] == SLOT_ACTIVE && !ray_outstanding[slot][ray] && !ray_done[slot][ray]) begin
      build_response(slot, ray, node_data[31:0], box_current);
      same_edge_results += 1;
    end else if (kind == 1 && start_queue.size() > 0
                 && (slot_state[slot] == SLOT_WAIT_FREE || slot_state[slot] == SLOT_DONE)) begin
      build_start(slot, box_current);
      same_edge_starts += 1;
    end else begin
      return;
    end
    early_request_pending = 1;
    early_request = node_data;
    box_busy = 1;
    answered = 1;
  endtask

  task automatic drive_step();
    int eligible [$];
    int choice;
    int slot;
    int definition;
    int position;
    bit inject_box;
    bit inject_hit;
    bit answered;
    logic [95:0] inject_box_data;
    logic [95:0] inject_hit_data;

    // Beam starts
    if (!start_hold && !stale_box_pending && !stale_hit_pending && start_queue.size() > 0
        && random_below(100) < start_rate)
      queue_start();

    // Injected protocol errors and stale results take the streams first
    inject_box = 0;
    inject_hit = 0;
    if (inject_kind != INJECT_NONE && !box_busy && !hit_busy) begin
      build_injection(inject_box, inject_box_data, inject_hit, inject_hit_data);
      if (inject_box || inject_hit)
        inject_kind = INJECT_NONE;
    end
    if (stale_box_pending && !box_busy && rst_n) begin
      inject_box = 1;
      inject_box_data = stale_box_data;
      stale_box_pending = 0;
    end
    if (stale_hit_pending && !hit_busy && rst_n) begin
      inject_hit = 1;
      inject_hit_data = stale_hit_data;
      stale_hit_pending = 0;
    end

    // Box results
    answered = 0;
    if (inject_box) begin
      box_current.kind = ITEM_ERROR;
      box_current.data = inject_box_data;
      box_busy = 1;
    end else if (!box_busy && duplicate_kind >= 0 && box_last_edge == edge_count
                 && box_last_item.kind == duplicate_kind) begin
      // The same result again, one edge behind the first
      box_current = box_last_item;
      box_current.kind = ITEM_ERROR;
      box_busy = 1;
      duplicate_kind = -1;
      duplicates_sent += 1;
    end else if (!box_busy && answer_same_edge) begin
      answer_request(answered);
    end
    if (!box_busy && !inject_box && latency_gate()) begin
      for (int index = 0; index < box_queue.size(); index++)
        if (box_queue[index].due <= edge_count && !(response_hold && box_queue[index].kind == ITEM_RESPONSE))
          eligible.push_back(index);
      if (eligible.size() > 0 && random_below(100) < box_rate) begin
        choice = latency_mode ? eligible[0] : eligible[random_below(eligible.size())];
        box_current = box_queue[choice];
        box_queue.delete(choice);
        box_busy = 1;
      end
    end
    if (box_busy) begin
      box_valid = 1;
      box_data = box_current.data;
    end else begin
      box_valid = 0;
      box_data = random_bits96();
    end

    // Triangle hits from the beam's first root request on, one beam at a time while a burst beam has hits left
    if (inject_hit) begin
      hit_current_kind = ITEM_ERROR;
      hit_data = inject_hit_data;
      hit_busy = 1;
    end else if (!hit_busy) begin
      eligible.delete();
      for (int index = 0; index < beams; index++) begin
        if (slot_state[index] == SLOT_ACTIVE && slot_root_sent[index]
            && slot_hits_issued[index] < hit_count[slot_definition[index]]) begin
          if ((definition_flags[slot_definition[index]] & FLAG_BURST) != 0) begin
            eligible.delete();
            eligible.push_back(index);
            break;
          end
          eligible.push_back(index);
        end
      end
      if (eligible.size() > 0
          && ((definition_flags[slot_definition[eligible[0]]] & FLAG_BURST) != 0 || random_below(100) < hit_rate)) begin
        slot = eligible[random_below(eligible.size())];
        definition = slot_definition[slot];
        position = hit_base[definition] + 2 * slot_hits_issued[slot];
        hit_data = random_bits96();
        hit_data[42:39] = 4'(slot);
        hit_data[38:36] = case_words[position + 1][14:12];
        hit_data[35:12] = case_words[position][23:0];
        hit_data[11:0] = case_words[position + 1][11:0];
        hit_current_kind = ITEM_HIT;
        hit_current_slot = slot;
        slot_hits_issued[slot] += 1;
        hit_busy = 1;
      end
    end
    if (hit_busy) begin
      hit_valid = 1;
    end else begin
      hit_valid = 0;
      hit_data = random_bits96();
    end

    node_ready = !node_ready_hold && random_below(100) < node_ready_rate;
    if (answered)
      node_ready = 1;
    if (ray_contexts > 0 && contexts_taken() >= ray_contexts)
      node_ready = 0;
    rec_ready = !rec_ready_hold && random_below(100) < rec_ready_rate;
    if (record_limit >= 0 && records_received >= record_limit)
      rec_ready = 0;
  endtask

  // Clocks

  initial begin
    @(clocks_start);
    forever begin
      #(clk_half);
      clk = ~clk;
    end
  end

  initial begin
    @(clocks_start);
    #(reg_phase);
    forever begin
      reg_clk = ~reg_clk;
      #(reg_half);
    end
  end

  always @(posedge clk) begin
    last_clk_rise = $realtime;
    if (clocks_on)
      clock_step();
  end

  always @(negedge clk) begin
    if (clocks_on && beams > 0)
      drive_step();
  end

  // Outputs change only at clock edges, and ready also when rst_n falls
  always @(node_valid or node_data or rec_valid or rec_data) begin
    if (monitors_on && $realtime != last_clk_rise && $realtime != last_rst_fall)
      fail("node or record output changed away from a rising edge of clk");
  end

  always @(box_ready or hit_ready) begin
    if (monitors_on && $realtime != last_clk_rise && $realtime != last_rst_fall)
      fail("box_ready or hit_ready changed away from a rising edge of clk");
  end

  always @(cfg_ack or cfg_rdata) begin
    if (monitors_on && $realtime != last_reg_rise)
      fail("cfg_ack or cfg_rdata changed away from a rising edge of reg_clk");
  end

  // Register port rules at every rising edge of reg_clk
  always @(posedge reg_clk) begin
    last_reg_rise = $realtime;
    if (!reg_rst_n)
      reg_edges_in_reset += 1;
    if (!rst_n)
      reg_edges_in_clk_reset += 1;
    if (monitors_on) begin
      if (!cfg_ack && cfg_rdata != 0)
        fail($sformatf("cfg_rdata is %08h while cfg_ack is 0", cfg_rdata));
      if (!reg_rst_n && reg_edges_in_reset >= 2 && cfg_ack)
        fail("cfg_ack is 1 after the first reg_clk edge in reset");
      if (!rst_n && reg_edges_in_clk_reset >= 4 && cfg_ack)
        fail("cfg_ack is 1 from the third reg_clk edge after rst_n fell");
      if (cfg_ack && !master_busy && (reg_rst_n || reg_edges_in_reset >= 2))
        fail("cfg_ack is 1 with no request");
    end
  end

  // Register master

  // Every access runs in this one process. Verilator copies a task into each caller, and a master
  // called from every test would make the bench take minutes to compile.
  initial begin
    @(clocks_start);
    forever begin
      wait (master_request);
      master_transfer();
    end
  end

  task automatic free_request_fields();
    cfg_write = random_below(2) == 1;
    cfg_addr = 6'(random_word());
    cfg_wdata = random_word();
  endtask

  task automatic master_transfer();
    int edges;

    master_completed = 0;
    master_read_data = 0;
    @(negedge reg_clk);
    while (!reg_rst_n)
      @(negedge reg_clk);
    master_request = 0;
    master_abort = 0;
    cfg_write = master_request_write;
    cfg_addr = master_request_address;
    cfg_wdata = master_request_data;
    cfg_req = 1;
    if (cfg_write && (cfg_addr == REG_WINDOW || cfg_addr == REG_MODE)) begin
      write_in_flight = 1;
      write_disturbed = 0;
      write_address = cfg_addr;
      write_value = cfg_wdata;
      config_possible |= config_after_write(config_possible, write_address, write_value);
    end

    edges = 0;
    while (!master_abort && !master_completed) begin
      @(posedge reg_clk);
      if (!master_abort && cfg_ack) begin
        master_completed = 1;
        master_read_data = cfg_rdata;
        ack_seen_time = $realtime;
        if (write_in_flight && !write_disturbed)
          config_possible = config_after_write(config_possible, write_address, write_value);
      end
      edges += 1;
      if (edges > 400)
        fail($sformatf("no cfg_ack for the access to register %02h", cfg_addr));
    end

    if (master_completed) begin
      @(negedge reg_clk);

      // The request's fields are free once cfg_ack is 1, and cfg_req may stay high for a while
      for (int cycle = 0; cycle < master_ack_hold && !master_abort; cycle++) begin
        if (!master_keep_fields)
          free_request_fields();
        @(negedge reg_clk);
        if (master_abort)
          break;
        if (cfg_ack !== 1'b1)
          fail("cfg_ack fell while cfg_req was still 1");
        if (cfg_rdata != master_read_data)
          fail("cfg_rdata changed while cfg_ack was 1");
      end
      if (!master_abort)
        cfg_req = 0;
      if (!master_keep_fields)
        free_request_fields();

      edges = 0;
      while (!master_abort) begin
        @(posedge reg_clk);
        if (master_abort || !cfg_ack)
          break;
        if (cfg_rdata != master_read_data)
          fail("cfg_rdata changed while cfg_ack was 1");
        edges += 1;
        if (edges > 400)
          fail("cfg_ack stays 1 after cfg_req fell");
      end
    end
    write_in_flight = 0;
    master_busy = 0;
  endtask

  // Hands an access to the master and returns once its request is raised
  task automatic register_post(input bit write, input logic [5:0] address, input logic [31:0] data);
    wait (!master_busy);
    master_request_write = write;
    master_request_address = address;
    master_request_data = data;
    master_completed = 0;
    master_busy = 1;
    master_request = 1;
    wait (!master_request);
  endtask

  task automatic register_access(input bit write, input logic [5:0] address, input logic [31:0] data);
    register_post(write, address, data);
    wait (!master_busy);
  endtask

  task automatic register_write(input logic [5:0] address, input logic [31:0] data);
    register_access(1, address, data);
    if (!master_completed)
      fail($sformatf("write to register %02h was aborted", address));
  endtask

  task automatic register_read(input logic [5:0] address, output logic [31:0] data);
    register_access(0, address, 32'h0);
    if (!master_completed)
      fail($sformatf("read of register %02h was aborted", address));
    data = master_read_data;
  endtask

  task automatic register_check(input logic [5:0] address, input logic [31:0] expected, input string name);
    logic [31:0] data;
    register_read(address, data);
    if (data !== expected)
      fail($sformatf("%s reads %08h, expected %08h", name, data, expected));
  endtask

  // Narrows the possible configurations to what WINDOW and MODE read back
  task automatic resolve_config();
    logic [31:0] window;
    logic [31:0] mode;
    logic [31:0] remaining;

    register_read(REG_WINDOW, window);
    register_read(REG_MODE, mode);
    remaining = 0;
    for (int index = 0; index < config_count; index++)
      if (config_possible[index] && config_window[index] == window && config_mode[index] == mode)
        remaining[index] = 1;
    if (remaining == 0)
      fail($sformatf("WINDOW %08h and MODE %08h are neither the old nor the newly written values", window, mode));
    config_possible = remaining;
  endtask

  task automatic set_config(input int config_index);
    register_write(REG_WINDOW, config_window[config_index]);
    register_write(REG_MODE, config_mode[config_index]);
    register_check(REG_WINDOW, config_window[config_index], "WINDOW");
    register_check(REG_MODE, config_mode[config_index], "MODE");
  endtask

  // Every register against the bench's count, with no beam in flight
  task automatic check_registers();
    logic [31:0] data;

    repeat (40)
      @(posedge clk);
    register_check(REG_PROTOCOL_ERRORS, expected_errors, "PROTOCOL_ERRORS");
    register_check(REG_FLAGS, {29'h0, expected_flags}, "FLAGS");
    register_check(REG_BEAMS_DONE, beams_written, "BEAMS_DONE");
    register_check(REG_STATUS, beams << 24, "STATUS");
    register_read(REG_HITS_DROPPED, data);
    if (longint'(data) < dropped_minimum || longint'(data) > dropped_maximum)
      fail($sformatf("HITS_DROPPED reads %0d, expected %0d to %0d", data, dropped_minimum, dropped_maximum));
  endtask

  // Resets

  function automatic real edge_distance(input real time_ns);
    real clk_offset;
    real reg_offset;
    real distance;
    real offset;
    offset = time_ns - clock_origin;
    clk_offset = offset - clk_half * $floor(offset / clk_half);
    distance = clk_offset < clk_half - clk_offset ? clk_offset : clk_half - clk_offset;
    reg_offset = offset - reg_phase - reg_half * $floor((offset - reg_phase) / reg_half);
    if (reg_offset < distance)
      distance = reg_offset;
    if (reg_half - reg_offset < distance)
      distance = reg_half - reg_offset;
    return distance;
  endfunction

  // Waits to a moment at which neither edge of a reset of this length meets a clock edge
  task automatic wait_reset_phase(input real length);
    real now;
    real start;
    real cycles;
    now = $realtime;
    if (release_offset < 0.0) begin
      start = now + 0.05 + 0.001 * random_below(int'(clk_period * 1000.0));
    end else begin
      // The release lands that long after a rising edge of reg_clk
      cycles = $ceil((now + 0.05 + length - clock_origin - reg_phase - release_offset) / (2.0 * reg_half));
      start = clock_origin + reg_phase + release_offset + 2.0 * reg_half * cycles - length;
    end
    while (edge_distance(start) < 0.03 || edge_distance(start + length) < 0.03)
      start += 0.011;
    #(start - now);
  endtask

  task automatic take_stale_work(input int stale_mode);
    int slot;
    int ray;

    stale_box_pending = 0;
    stale_hit_pending = 0;
    if (stale_mode == STALE_NONE)
      return;

    // A beam start for a freed slot
    if (stale_mode == STALE_START) begin
      if (slot_state[stale_start_slot] != SLOT_FREE)
        fail($sformatf("slot %0d is not free for a beam start held across the reset", stale_start_slot));
      stale_box_data = random_bits96();
      stale_box_data[95:94] = 2'd0;
      stale_box_data[93:90] = 4'(stale_start_slot);
      stale_box_data[79:64] = next_tag();
      stale_box_data[31:0] = definition_root[random_below(definition_count)];
      stale_box_pending = 1;
      return;
    end

    for (int index = 0; index < beams * RAYS; index++) begin
      slot = index / RAYS;
      ray = index % RAYS;
      if (slot_state[slot] == SLOT_ACTIVE && !ray_done[slot][ray]) begin
        stale_box_data = error_result(slot, ray);
        if (stale_result_kind != 0)
          stale_box_data[95:94] = 2'(stale_result_kind);
        stale_box_pending = 1;
        stale_hit_data = error_hit(slot);
        stale_hit_pending = 1;
      end
    end
    if (box_busy && box_current.kind == ITEM_RESPONSE && stale_result_kind == 0) begin
      stale_box_data = box_current.data;
      stale_box_pending = 1;
    end
    if (hit_busy && hit_current_kind == ITEM_HIT) begin
      stale_hit_data = hit_data;
      stale_hit_pending = 1;
    end
  endtask

  // Every reset pulse runs in this one process, for the same reason as the register master
  initial begin
    @(clocks_start);
    forever begin
      wait (reset_request);
      reset_transfer(reset_clk_domain, reset_reg_domain, reset_length, reset_stale_mode);
      reset_request = 0;
    end
  end

  // Pulses rst_n, reg_rst_n or both at a random phase, as the system would
  task automatic pulse_reset(input bit clk_reset, input bit reg_reset, input real length, input int stale_mode);
    reset_clk_domain = clk_reset;
    reset_reg_domain = reg_reset;
    reset_length = length;
    reset_stale_mode = stale_mode;
    reset_request = 1;
    wait (!reset_request);
  endtask

  task automatic reset_transfer(input bit clk_reset, input bit reg_reset, input real length, input int stale_mode);
    bit stale_box;
    bit stale_hit;

    wait_reset_phase(length);
    if (clk_reset) begin
      take_stale_work(stale_mode);
      stale_box = stale_box_pending;
      stale_hit = stale_hit_pending;
      rst_n = 0;
      last_rst_fall = $realtime;
      clk_edges_in_reset = 0;
      reg_edges_in_clk_reset = 0;
      clear_streams();
      config_possible = reset_config();
      if (write_in_flight) begin
        config_possible |= config_after_write(config_possible, write_address, write_value);
        write_disturbed = 1;
      end
      // A result or hit held across the reset is offered again once ready rises
      if ((stale_mode == STALE_HELD || stale_mode == STALE_START) && stale_box) begin
        box_current.kind = ITEM_ERROR;
        box_current.data = stale_box_data;
        box_busy = 1;
        box_valid = 1;
        box_data = stale_box_data;
      end
      if (stale_mode == STALE_HELD && stale_hit) begin
        hit_current_kind = ITEM_ERROR;
        hit_data = stale_hit_data;
        hit_busy = 1;
        hit_valid = 1;
      end
      stale_box_pending = stale_mode == STALE_AFTER && stale_box;
      stale_hit_pending = stale_mode == STALE_AFTER && stale_hit;
    end
    if (reg_reset) begin
      reg_rst_n = 0;
      reg_edges_in_reset = 0;
      master_abort = 1;
      cfg_req = 0;
      if (write_in_flight)
        write_disturbed = 1;
    end

    #(length);
    if (clk_reset) begin
      rst_n = 1;
      clk_edges_since_release = 0;
    end
    if (reg_reset)
      reg_rst_n = 1;
  endtask

  // Waits

  function automatic bit streams_idle();
    if (start_queue.size() != 0 || box_queue.size() != 0 || box_busy || hit_busy || inject_kind != INJECT_NONE
        || stale_box_pending || stale_hit_pending || records_outstanding != 0)
      return 0;
    for (int slot = 0; slot < beams; slot++)
      if (slot_state[slot] != SLOT_FREE)
        return 0;
    return 1;
  endfunction

  task automatic report_slots();
    for (int slot = 0; slot < beams; slot++)
      $display("  slot %0d state %0d beam %0d hits %0d/%0d rays done %0d", slot, slot_state[slot],
               slot_definition[slot], slot_hits_sent[slot], hit_count[slot_definition[slot]], slot_rays_done[slot]);
    $display("  queued starts %0d, box items %0d, records outstanding %0d", start_queue.size(), box_queue.size(),
             records_outstanding);
  endtask

  always @(negedge clk) begin
    if (idle_watch) begin
      if (streams_idle()) begin
        idle_watch = 0;
      end else begin
        idle_edges += 1;
        if (idle_edges > idle_limit) begin
          report_slots();
          fail($sformatf("%s did not finish within %0d cycles", idle_phase, idle_limit));
        end
      end
    end
  end

  task automatic wait_idle(input int limit, input string phase);
    idle_limit = limit;
    idle_phase = phase;
    idle_edges = 0;
    idle_watch = 1;
    wait (!idle_watch);
  endtask

  task automatic wait_slots_free(input int limit);
    int edges;
    bit waiting;
    edges = 0;
    waiting = 1;
    while (waiting) begin
      @(negedge clk);
      waiting = 0;
      for (int slot = 0; slot < beams; slot++)
        if (slot_state[slot] == SLOT_WAIT_FREE)
          waiting = 1;
      edges += 1;
      if (edges > limit)
        fail("a slot got no slot-free request after reset");
    end
  endtask

  // While node_ready is held low, a beam that started since has no finished sub-ray to aim at
  function automatic bit finished_ray_exists();
    for (int slot = 0; slot < beams; slot++)
      if (slot_state[slot] == SLOT_ACTIVE)
        for (int ray = 0; ray < RAYS; ray++)
          if (ray_done[slot][ray])
            return 1;
    return 0;
  endfunction

  task automatic inject(input int kind);
    int edges;
    inject_kind = kind;
    edges = 0;
    while (inject_kind != INJECT_NONE) begin
      @(negedge clk);
      edges += 1;
      if (edges > 5000)
        fail($sformatf("no moment to inject protocol error %0d", kind));
    end
  endtask

  task automatic queue_group(input int group, input int repeats);
    for (int round = 0; round < repeats; round++)
      for (int definition = 0; definition < definition_count; definition++)
        if (definition_group[definition] == group && (definition_flags[definition] & FLAG_BURST) == 0)
          start_queue.push_back(definition);
  endtask

  task automatic queue_random(input int count);
    int definition;
    for (int index = 0; index < count; index++) begin
      definition = random_below(definition_count);
      while ((definition_flags[definition] & (FLAG_BURST | FLAG_OVERFLOW)) != 0)
        definition = random_below(definition_count);
      start_queue.push_back(definition);
    end
  endtask

  task automatic set_traffic(input int box, input int hit, input int node, input int rec, input int delay);
    box_rate = box;
    hit_rate = hit;
    start_rate = 100;
    node_ready_rate = node;
    rec_ready_rate = rec;
    delay_min = 0;
    delay_max = delay;
  endtask

  // Startup

  task automatic startup(input real length);
    logic [31:0] status;

    real release_time;

    rst_n = 1;
    reg_rst_n = 1;
    #0.2;
    rst_n = 0;
    reg_rst_n = 0;
    last_rst_fall = $realtime;
    clock_origin = $realtime;
    clocks_on = 1;
    -> clocks_start;
    release_time = 0.2 + length + 0.001 * random_below(200);
    while (edge_distance(release_time) < 0.03)
      release_time += 0.011;
    #(release_time - 0.2);
    rst_n = 1;
    reg_rst_n = 1;
    clk_edges_since_release = 0;
    repeat (2)
      @(posedge reg_clk);
    monitors_on = 1;

    // BEAMS comes from STATUS before any stream is checked
    register_read(REG_STATUS, status);
    beams = int'(status[27:24]);
    if (beams < 6 || beams > 12)
      fail($sformatf("STATUS reads %08h, BEAMS must be 6 to 12", status));
    if (status != beams << 24)
      fail($sformatf("STATUS reads %08h after reset", status));
    node_ready_hold = 0;
    wait_slots_free(200);
  endtask

  task automatic check_reset_values();
    register_check(REG_WINDOW, RESET_WINDOW, "WINDOW");
    register_check(REG_MODE, RESET_MODE, "MODE");
    register_check(REG_FLAGS, 32'h0, "FLAGS");
    register_check(REG_STATUS, beams << 24, "STATUS");
    register_check(REG_BEAMS_DONE, 32'h0, "BEAMS_DONE");
    register_check(REG_HITS_DROPPED, 32'h0, "HITS_DROPPED");
    register_check(REG_PROTOCOL_ERRORS, 32'h0, "PROTOCOL_ERRORS");
  endtask

  // Runs

  task automatic run_workload();
    longint cycles;

    set_traffic(100, 100, 90, 90, 6);
    queue_random(300);
    wait_idle(40000, "workload");

    // Cycles run from the first beam start accepted to the last record taken
    cycles = last_record_edge - workload_first_edge + 1;
    $display("FIGURE cycles %0d", cycles);
    $display("workload: %0d beams in %0d cycles", records_received, cycles);

    // Back-to-back hits of one beam, with other beams in flight on the box stream
    queue_random(4);
    for (int definition = 0; definition < definition_count; definition++)
      if ((definition_flags[definition] & FLAG_BURST) != 0)
        start_queue.push_back(definition);
    queue_random(4);
    wait_idle(20000, "same-beam burst");
    if (burst_hits == 0)
      fail("the burst beam sent no hits");

    // Cycles run from the first burst hit accepted to the last, both counted
    $display("FIGURE same_beam_hits %0d", burst_hits);
    $display("FIGURE same_beam_cycles %0d", burst_last_edge - burst_first_edge + 1);
    check_registers();
  endtask

  task automatic run_latency();
    set_traffic(100, 100, 100, 100, 0);
    latency_mode = 1;
    for (int round = 0; round < 2; round++)
      for (int definition = 0; definition < definition_count; definition++)
        start_queue.push_back(definition);
    wait_idle(20000, "latency");
    latency_mode = 0;
    if (latency_samples < 20)
      fail($sformatf("only %0d latency samples", latency_samples));
    $display("FIGURE box_to_node_cycles %0d", latency_maximum);
    if (latency_maximum > 5)
      fail($sformatf("box result to next-node request takes %0d cycles, at most 5 allowed", latency_maximum));
    check_registers();
  endtask

  task automatic run_lists();
    set_traffic(90, 70, 80, 80, 4);
    for (int group = 0; group < config_count; group++) begin
      set_config(group);
      config_possible = 1 << group;
      queue_group(group, 2);
      wait_idle(20000, $sformatf("list group %0d", group));
    end
    check_registers();
  endtask

  task automatic run_stack();
    set_traffic(90, 60, 70, 90, 10);
    queue_group(0, 3);
    wait_idle(40000, "stack without overflow");
    register_check(REG_FLAGS, 32'h0, "FLAGS before any overflow");
    set_traffic(100, 80, 100, 100, 3);
    queue_group(1, 2);
    queue_group(0, 1);
    wait_idle(40000, "stack overflow");
    check_registers();

    // The overflow flag clears only by its own bit
    register_write(REG_FLAGS, 32'hFFFF_FFFE);
    register_check(REG_FLAGS, 32'h1, "FLAGS after clearing other bits");
    register_write(REG_FLAGS, 32'h1);
    expected_flags[0] = 0;
    register_check(REG_FLAGS, 32'h0, "FLAGS after clearing the overflow");
  endtask

  // Waits until no slot has been freed for a while and returns the records held in the output stage
  task automatic wait_output_full(output int held);
    int edges;
    int written_before;

    edges = 0;
    written_before = beams_written;
    while (edges < 400) begin
      @(negedge clk);
      edges += 1;
      if (beams_written != written_before) begin
        written_before = beams_written;
        edges = 0;
      end
      if (start_queue.size() == 0)
        fail("the output banks took every record of the run");
    end
    held = beams_written - records_received;
  endtask

  task automatic check_output_full();
    for (int slot = 0; slot < beams; slot++)
      if (slot_state[slot] != SLOT_DONE)
        fail($sformatf("slot %0d is not waiting with a finished beam while the output is full", slot));
    register_check(REG_BEAMS_DONE, beams_written, "BEAMS_DONE with the output full");
    register_check(REG_STATUS, beams << 24 | (1 << beams) - 1, "STATUS with the output full");
  endtask

  task automatic run_backpressure();
    int held;
    int edges;
    int written;
    int moved;

    // Sixteen ray contexts, with beams started in slots 0, 1 and 2 on consecutive edges right after reset.
    // Results take 30 to 60 cycles, so the roots of two beams hold every context while the third beam's wait.
    set_traffic(100, 100, 100, 100, 60);
    delay_min = 30;
    ray_contexts = 16;
    start_hold = 1;
    queue_group(1, 1);
    @(negedge clk);
    for (int slot = 0; slot < 3; slot++)
      start_in_slot(slot);
    start_queue.delete();
    start_hold = 0;
    wait_idle(20000, "three beams with sixteen ray contexts");
    $display("backpressure: %0d cycles with a root request waiting for a ray context, %0d of them in slot 2",
             context_waits, third_beam_waits);
    if (context_waits == 0)
      fail("no request waited for a ray context");
    set_traffic(100, 100, 80, 100, 12);
    queue_random(60);
    wait_idle(40000, "traffic with sixteen ray contexts");
    ray_contexts = 0;
    check_registers();

    // From idle, records pile up in the output stage until no slot is freed any more
    order_check = 1;
    order_slack = 2 * beams;
    set_traffic(100, 100, 50, 0, 4);
    rec_ready_hold = 1;
    queue_random(900);
    wait_output_full(held);
    $display("backpressure: %0d records held with rec_ready low from idle", held);
    if (held < 259)
      fail($sformatf("only %0d records held from idle, the output stage takes 259", held));
    check_output_full();

    // Records move one at a time until the read bank is empty and the banks swap, which frees slots again.
    // The full read bank then waits behind a new write bank.
    written = beams_written;
    moved = 0;
    rec_ready_rate = 100;
    while (beams_written == written) begin
      record_limit = records_received + 1;
      rec_ready_hold = 0;
      edges = 0;
      while (edges < 40 && beams_written == written) begin
        @(negedge clk);
        edges += 1;
      end
      if (records_received != record_limit)
        fail("no record moved with rec_ready high");
      moved += 1;
      if (moved > 8)
        fail($sformatf("no slot was freed after %0d records moved", moved));
    end
    rec_ready_hold = 1;
    record_limit = -1;
    wait_output_full(held);
    $display("backpressure: the banks swapped after %0d records moved", moved);
    $display("backpressure: %0d records held with both output banks full", held);
    if (held < 514)
      fail($sformatf("only %0d records held after the banks swapped, the output stage takes 514", held));
    check_output_full();

    // Release, then toggle rec_ready in long stretches
    start_queue.delete();
    rec_ready_hold = 0;
    rec_ready_rate = 100;
    wait_idle(40000, "draining the output banks");
    set_traffic(100, 100, 40, 100, 6);
    queue_random(300);
    while (start_queue.size() > 0) begin
      rec_ready_hold = random_below(2) == 1;
      rec_ready_rate = 10 + random_below(91);
      repeat (random_below(600))
        @(negedge clk);
    end
    rec_ready_hold = 0;
    rec_ready_rate = 100;
    wait_idle(40000, "backpressure traffic");
    check_registers();
  endtask

  task automatic run_config();
    int changes;
    int config_index;

    set_traffic(100, 90, 85, 85, 5);
    queue_random(220);
    changes = 0;
    while (start_queue.size() > 0) begin
      #(20.0 + 0.37 * random_below(400));
      config_index = random_below(config_count);
      if (random_below(2) == 0)
        register_write(REG_WINDOW, config_window[config_index]);
      else
        register_write(REG_MODE, config_mode[config_index]);
      changes += 1;
    end
    wait_idle(40000, "configuration changes");
    resolve_config();
    if (changes < 10)
      fail($sformatf("only %0d configuration changes in traffic", changes));
    check_registers();
  endtask

  task automatic run_errors();
    logic [31:0] status;

    // Registers: read-only, unlisted and masked bits
    register_write(REG_STATUS, 32'hFFFF_FFFF);
    register_write(REG_BEAMS_DONE, 32'hFFFF_FFFF);
    register_write(REG_HITS_DROPPED, 32'h1234_5678);
    register_write(REG_PROTOCOL_ERRORS, 32'hFFFF_FFFF);
    register_write(6'h07, 32'hFFFF_FFFF);
    register_write(6'h3F, 32'hA5A5_A5A5);
    register_write(REG_FLAGS, 32'hFFFF_FFFF);
    check_reset_values();
    register_check(6'h07, 32'h0, "unlisted register 07");
    register_check(6'h3F, 32'h0, "unlisted register 3f");
    register_write(REG_WINDOW, 32'hFFFF_FFFF);
    register_check(REG_WINDOW, 32'h00FF_FFFF, "WINDOW after writing all ones");
    register_write(REG_MODE, 32'hFFFF_FFFC);
    register_check(REG_MODE, 32'h0, "MODE after writing 0xfffffffc");
    register_write(REG_WINDOW, RESET_WINDOW);
    register_write(REG_MODE, RESET_MODE);
    config_possible = reset_config();
    register_check(REG_WINDOW, RESET_WINDOW, "WINDOW");
    register_check(REG_MODE, RESET_MODE, "MODE");

    // A start before the slot has been freed, while node_ready holds the slot-free requests back
    node_ready_hold = 1;
    pulse_reset(1, 0, RESET_MINIMUM_NS, STALE_NONE);
    inject(INJECT_EARLY_START);
    repeat (10)
      @(negedge clk);
    node_ready_hold = 0;
    wait_slots_free(200);
    check_registers();

    // Errors in traffic, with free slots left between beams
    set_traffic(95, 80, 80, 90, 8);
    start_rate = 30;
    for (int round = 0; round < 16; round++) begin
      if (start_queue.size() < beams)
        queue_random(beams);
      repeat (10 + random_below(60))
        @(negedge clk);
      foreach (TRAFFIC_ERRORS[index])
        inject(TRAFFIC_ERRORS[index]);
    end
    wait_idle(40000, "protocol errors in traffic");
    check_registers();

    // Results for sub-rays that have finished or whose next request is held in the block
    set_traffic(100, 80, 80, 90, 4);
    for (int round = 0; round < 96; round++) begin
      if (start_queue.size() < beams)
        queue_random(beams);
      repeat (10 + random_below(20))
        @(negedge clk);
      node_ready_hold = 1;
      repeat (8)
        @(negedge clk);
      inject(INJECT_WAITING_RAY);
      if (finished_ray_exists())
        inject(INJECT_FINISHED_RAY);
      repeat (2)
        @(negedge clk);
      node_ready_hold = 0;
    end
    wait_idle(40000, "results without a request");
    check_registers();

    // STATUS shows the busy slots while their beams wait for results
    response_hold = 1;
    queue_random(beams / 2);
    repeat (200)
      @(negedge clk);
    status = 0;
    for (int slot = 0; slot < beams; slot++)
      if (slot_state[slot] == SLOT_ACTIVE)
        status[slot] = 1;
    if (status == 0)
      fail("no beam started while results were held");
    register_check(REG_STATUS, beams << 24 | status, "STATUS with beams waiting");
    response_hold = 0;
    wait_idle(40000, "held beams");

    // Flags clear one bit at a time
    check_registers();
    register_write(REG_FLAGS, 32'h2);
    expected_flags[1] = 0;
    register_check(REG_FLAGS, {29'h0, expected_flags}, "FLAGS after clearing the box error");
    register_write(REG_FLAGS, 32'h4);
    expected_flags[2] = 0;
    register_check(REG_FLAGS, 32'h0, "FLAGS after clearing the hit error");
    register_check(REG_PROTOCOL_ERRORS, expected_errors, "PROTOCOL_ERRORS after clearing FLAGS");

    answer_at_request_edge();
    duplicate_results();
    sweep_waiting_rays();
    single_access();
    counter_after_many_errors();
    hold_across_reset();
  endtask

  task automatic check_error_registers(input string when);
    while (box_busy || hit_busy || inject_kind != INJECT_NONE)
      @(negedge clk);
    repeat (40)
      @(posedge clk);
    register_check(REG_PROTOCOL_ERRORS, expected_errors, {"PROTOCOL_ERRORS ", when});
    register_check(REG_FLAGS, {29'h0, expected_flags}, {"FLAGS ", when});
  endtask

  task automatic clear_flags();
    register_write(REG_FLAGS, 32'h7);
    expected_flags = 3'b000;
    register_check(REG_FLAGS, 32'h0, "FLAGS after clearing every bit");
  endtask

  // Results and beam starts that move on the edge at which their request moves
  task automatic answer_at_request_edge();
    set_traffic(100, 80, 100, 100, 4);
    start_hold = 1;
    answer_same_edge = 1;
    same_edge_results = 0;
    same_edge_starts = 0;
    pulse_reset(1, 0, RESET_MINIMUM_NS, STALE_NONE);
    queue_random(3 * beams);
    wait_idle(40000, "answers on the edge of their request");
    answer_same_edge = 0;
    start_hold = 0;
    $display("errors: %0d results and %0d beam starts moved with their request", same_edge_results,
             same_edge_starts);
    if (same_edge_starts != 3 * beams || same_edge_results < 10 * beams)
      fail("too few results or beam starts moved on the edge of their request");
    check_error_registers("after answers on the edge of their request");
  endtask

  // A second copy of a result or a beam start, one edge behind the first
  task automatic duplicate_results();
    int edges;

    set_traffic(100, 80, 90, 90, 4);
    queue_random(4 * beams);
    duplicates_sent = 0;
    for (int round = 0; round < 16; round++) begin
      duplicate_kind = round % 2 == 0 ? ITEM_RESPONSE : ITEM_START;
      edges = 0;
      while (duplicate_kind >= 0) begin
        @(negedge clk);
        edges += 1;
        if (edges > 5000)
          fail($sformatf("no box item of kind %0d to repeat", duplicate_kind));
      end
    end
    wait_idle(40000, "duplicate results");
    if (duplicates_sent != 16)
      fail($sformatf("%0d duplicates sent, expected 16", duplicates_sent));
    check_error_registers("after duplicate results");
    clear_flags();
  endtask

  // A result for every sub-ray while its request waits in the block, first for the roots and then in traffic
  task automatic sweep_waiting_rays();
    int active;
    int edges;
    int swept;

    set_traffic(100, 80, 80, 90, 4);
    node_ready_hold = 1;
    queue_random(beams);
    active = 0;
    edges = 0;
    while (active < beams) begin
      @(negedge clk);
      active = 0;
      for (int slot = 0; slot < beams; slot++)
        if (slot_state[slot] == SLOT_ACTIVE)
          active += 1;
      edges += 1;
      if (edges > 1000)
        fail("the beams of the sweep did not start");
    end
    repeat (30)
      @(negedge clk);
    for (int index = 0; index < beams * RAYS; index++) begin
      inject_subray = index;
      inject(INJECT_WAITING_RAY);
    end
    node_ready_hold = 0;

    swept = 0;
    queue_random(2 * beams);
    for (int round = 0; round < 6; round++) begin
      repeat (20 + random_below(40))
        @(negedge clk);
      node_ready_hold = 1;
      repeat (30)
        @(negedge clk);
      for (int index = 0; index < beams * RAYS; index++) begin
        if (slot_state[index / RAYS] == SLOT_ACTIVE && !ray_outstanding[index / RAYS][index % RAYS]
            && !ray_done[index / RAYS][index % RAYS]) begin
          inject_subray = index;
          inject(INJECT_WAITING_RAY);
          swept += 1;
        end
      end
      node_ready_hold = 0;
    end
    inject_subray = -1;
    wait_idle(40000, "results for requests waiting in the block");
    $display("errors: %0d results for waiting requests in traffic", swept);
    check_error_registers("after results for waiting requests");
    clear_flags();
  endtask

  // Every access is performed once, however long cfg_req stays high after cfg_ack and whatever the fields then hold
  task automatic single_access();
    for (int round = 0; round < 16; round++) begin
      master_ack_hold = round % 8;
      master_keep_fields = round < 8;
      inject(INJECT_INVALID_KIND);
      repeat (20)
        @(negedge clk);
      register_post(1, REG_FLAGS, 32'h2);
      wait (master_completed || !master_busy);
      if (!master_completed)
        fail("the write of FLAGS was aborted");
      expected_flags[1] = 0;
      repeat (random_below(3))
        @(negedge clk);
      inject(INJECT_INVALID_KIND);
      wait (!master_busy);
      check_error_registers("after a clear and a later error");
    end

    // A read returns the data of its own access
    for (int round = 0; round < 16; round++) begin
      master_ack_hold = random_below(6);
      master_keep_fields = random_below(2) == 1;
      inject(random_below(2) == 0 ? INJECT_INVALID_KIND : INJECT_BAD_SLOT_HIT);
      check_error_registers("read after each error");
      register_check(REG_STATUS, beams << 24, "STATUS between error counts");
    end
    master_ack_hold = 0;
    master_keep_fields = 0;
    clear_flags();
  endtask

  // Counters past 1024
  task automatic counter_after_many_errors();
    for (int count = 0; count < 600; count++)
      inject(INJECT_BOX_AND_HIT);
    check_error_registers("after many errors");
    if (expected_errors < 1024)
      fail($sformatf("only %0d errors counted", expected_errors));
    clear_flags();
  endtask

  task automatic check_held_work(input int errors, input logic [2:0] flags, input string what);
    wait_slots_free(200);
    if (expected_errors != errors || expected_flags != flags)
      fail($sformatf("the bench held %0d errors with flags %03b across the reset, planned %0d", expected_errors,
                     expected_flags, errors));
    check_error_registers({"after ", what, " held across rst_n"});
    register_check(REG_STATUS, beams << 24, {"STATUS after ", what, " held across rst_n"});
  endtask

  // A beam start, an inner-node or leaf-closed result, and a hit held at the input ports across rst_n
  task automatic hold_across_reset();
    set_traffic(100, 80, 100, 100, 4);
    for (int kind = 1; kind <= 2; kind++) begin
      stale_result_kind = kind;
      response_hold = 1;
      queue_random(beams / 2);
      repeat (100)
        @(negedge clk);
      pulse_reset(1, 0, RESET_MINIMUM_NS, STALE_HELD);
      response_hold = 0;
      start_queue.delete();
      check_held_work(2, 3'b110, kind == 1 ? "an inner-node result and a hit" : "a leaf-closed result and a hit");
    end
    stale_result_kind = 0;

    // A beam start for every slot, with the release of rst_n swept over a cycle of reg_clk
    for (int step = 0; step < 8 * beams; step++) begin
      release_offset = 0.25 + 0.5 * (step / beams);
      stale_start_slot = step % beams;
      pulse_reset(1, 0, RESET_MINIMUM_NS, STALE_START);
      check_held_work(1, 3'b010, $sformatf("a beam start for slot %0d", stale_start_slot));
    end
    release_offset = -1.0;
    queue_random(2 * beams);
    wait_idle(40000, "traffic after work held across rst_n");
    check_registers();
  endtask

  // A reset of clk, alone or with reg_clk, in traffic and with stale work offered after it ends
  task automatic clk_reset_in_traffic(input real length, input int stale_mode, input bit access, input bit reg_reset);
    int errors_before;
    logic [31:0] status;

    set_traffic(100, 90, 85, 85, 6);
    register_write(REG_WINDOW, SWEEP_WINDOW_A);
    register_write(REG_MODE, 32'h1);
    queue_random(400);
    repeat (300 + random_below(900))
      @(negedge clk);
    if (access && reg_reset)
      register_post(1, REG_WINDOW, SWEEP_WINDOW_B);
    else if (access)
      register_post(0, REG_STATUS, 32'h0);
    pulse_reset(1, reg_reset, length, stale_mode);
    start_hold = 1;
    start_queue.delete();
    wait_slots_free(200);
    while (master_busy || stale_box_pending || stale_hit_pending || box_busy || hit_busy)
      @(negedge clk);
    if (access && !reg_reset && master_completed
        && (int'(master_read_data[31:24]) != beams || master_read_data[23:12] != 0))
      fail($sformatf("STATUS read across the reset gave %08h", master_read_data));

    errors_before = expected_errors;
    register_check(REG_WINDOW, RESET_WINDOW, "WINDOW after rst_n");
    register_check(REG_MODE, RESET_MODE, "MODE after rst_n");
    register_check(REG_BEAMS_DONE, 32'h0, "BEAMS_DONE after rst_n");
    register_check(REG_HITS_DROPPED, 32'h0, "HITS_DROPPED after rst_n");
    register_check(REG_PROTOCOL_ERRORS, expected_errors, "PROTOCOL_ERRORS after stale work");
    register_check(REG_FLAGS, {29'h0, expected_flags}, "FLAGS after stale work");
    register_read(REG_STATUS, status);
    if (status != beams << 24)
      fail($sformatf("STATUS reads %08h after rst_n", status));
    if (stale_mode != STALE_NONE && errors_before == 0)
      fail("no stale work was offered after the reset");
    resolve_config();

    start_hold = 0;
    queue_random(40);
    wait_idle(40000, "traffic after rst_n");
    check_registers();
  endtask

  // reg_rst_n in traffic, each pulse during a write of WINDOW or MODE
  task automatic reg_reset_in_traffic();
    int config_index;

    set_traffic(100, 90, 85, 85, 6);
    queue_random(200);
    while (start_queue.size() > 0) begin
      config_index = random_below(config_count);
      if (random_below(2) == 0)
        register_post(1, REG_WINDOW, config_window[config_index]);
      else
        register_post(1, REG_MODE, config_mode[config_index]);
      #(0.1 + 0.01 * random_below(3000));
      pulse_reset(0, 1, random_below(2) == 0 ? RESET_MINIMUM_NS : RESET_MINIMUM_NS + 0.1 * random_below(300),
                  STALE_NONE);
      while (master_busy)
        @(negedge reg_clk);
      #(50.0);
      resolve_config();
      repeat (100 + random_below(300))
        @(negedge clk);
    end
    wait_idle(40000, "traffic with reg_rst_n");
    check_registers();
  endtask

  // Starts a reset in each reg_clk cycle of a register access
  task automatic reset_sweep(input bit clk_reset, input bit reg_reset, input bit write_access);
    logic [31:0] window_before;
    logic [31:0] value;
    logic [31:0] data;
    logic [31:0] after_reset;
    realtime rise_time;
    bit late_ack;

    for (int cycle = 0; cycle < 10; cycle++) begin
      register_read(REG_WINDOW, window_before);
      value = window_before == SWEEP_WINDOW_A ? SWEEP_WINDOW_B : SWEEP_WINDOW_A;
      register_post(write_access, REG_WINDOW, value);
      #(reg_half * 2.0 * cycle + 0.1 + 0.01 * random_below(int'(reg_half * 180.0)));
      pulse_reset(clk_reset, reg_reset, cycle % 3 == 0 ? RESET_MINIMUM_NS : RESET_MINIMUM_NS + 0.1 * random_below(200),
                  STALE_NONE);
      rise_time = $realtime;

      // An access raised in the first reg_clk cycle after the reset
      if (!master_busy) begin
        register_read(REG_WINDOW, data);
      end else begin
        while (master_busy)
          @(negedge reg_clk);
        late_ack = master_completed && ack_seen_time > rise_time;
        register_read(REG_WINDOW, data);
        if (clk_reset && write_access && late_ack && data != value)
          fail($sformatf("write performed after rst_n left WINDOW at %08h, expected %08h", data, value));
        if (clk_reset && !write_access && master_completed && master_read_data != RESET_WINDOW
            && master_read_data != window_before)
          fail($sformatf("read across rst_n gave %08h", master_read_data));
      end
      after_reset = clk_reset ? RESET_WINDOW : window_before;
      if (!write_access && data != after_reset)
        fail($sformatf("WINDOW reads %08h after a read in reset, expected %08h", data, after_reset));
      if (write_access && data != after_reset && (data != value || (clk_reset && reg_reset)))
        fail($sformatf("WINDOW reads %08h after a write of %08h in reset (before %08h)", data, value, window_before));
      register_check(REG_WINDOW, data, "WINDOW read a second time");
      if (clk_reset)
        wait_slots_free(200);
      resolve_config();
    end
  endtask

  task automatic run_resets(input bit clk_reset, input bit reg_reset);
    logic [31:0] data;

    if (clk_reset) begin
      for (int round = 0; round < 3; round++)
        clk_reset_in_traffic(round == 1 ? RESET_MINIMUM_NS + 0.1 * random_below(300) : RESET_MINIMUM_NS,
                             round == 1 ? STALE_HELD : STALE_AFTER, round != 1, reg_reset);
    end else begin
      reg_reset_in_traffic();
    end
    for (int access = 0; access < 2; access++)
      reset_sweep(clk_reset, reg_reset, access == 0);

    // A beam start offered right after rst_n, before its slot is freed
    if (clk_reset && !reg_reset) begin
      node_ready_hold = 1;
      pulse_reset(1, 0, RESET_MINIMUM_NS, STALE_NONE);
      inject(INJECT_EARLY_START);
      repeat (10)
        @(negedge clk);
      node_ready_hold = 0;
      wait_slots_free(200);
      register_read(REG_PROTOCOL_ERRORS, data);
      if (data != 1)
        fail($sformatf("PROTOCOL_ERRORS reads %0d after a start before any slot-free request", data));
    end

    queue_random(30);
    wait_idle(40000, "traffic after the resets");
    check_registers();
  endtask

  // Main sequence

  initial begin
    real watchdog_ns;
    string file_name;

    failed = 0;
    clocks_on = 0;
    clock_origin = 0.0;
    monitors_on = 0;
    clk = 0;
    reg_clk = 0;
    rst_n = 1;
    reg_rst_n = 1;
    box_valid = 0;
    box_data = 0;
    hit_valid = 0;
    hit_data = 0;
    node_ready = 0;
    rec_ready = 0;
    cfg_req = 0;
    cfg_write = 0;
    cfg_addr = 0;
    cfg_wdata = 0;
    scan_en = 0;
    scan_in = 0;
    beams = 0;
    edge_count = 0;
    tag_counter = 0;
    records_received = 0;
    last_record_edge = 0;
    workload_first_edge = -1;
    master_busy = 0;
    master_abort = 0;
    master_request = 0;
    write_in_flight = 0;
    write_disturbed = 0;
    latency_mode = 0;
    answer_same_edge = 0;
    duplicate_kind = -1;
    ray_contexts = 0;
    inject_subray = -1;
    stale_result_kind = 0;
    stale_start_slot = 0;
    record_limit = -1;
    release_offset = -1.0;
    order_check = 0;
    order_slack = 0;
    master_ack_hold = 0;
    master_keep_fields = 0;
    same_edge_results = 0;
    same_edge_starts = 0;
    duplicates_sent = 0;
    context_waits = 0;
    third_beam_waits = 0;
    idle_watch = 0;
    idle_edges = 0;
    for (int kind = 0; kind < 16; kind++)
      for (int index = 0; index < SLOTS * RAYS; index++)
        injected[kind][index] = 0;
    idle_limit = 0;
    reset_request = 0;
    latency_maximum = 0;
    latency_samples = 0;
    quiet_edges = 0;
    burst_hits = 0;
    burst_first_edge = 0;
    burst_last_edge = 0;
    clk_edges_in_reset = 0;
    clk_edges_since_release = 0;
    reg_edges_in_reset = 0;
    reg_edges_in_clk_reset = 0;
    last_clk_rise = 0;
    last_reg_rise = 0;
    last_rst_fall = 0;
    node_ready_hold = 1;
    rec_ready_hold = 0;
    start_hold = 0;
    response_hold = 0;
    set_traffic(100, 100, 100, 100, 4);
    clear_streams();

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 1.0666;
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
    repeat (4)
      void'(random_word());
    tag_counter = random_below(1000);

    // Clock periods on the picosecond grid, reg_clk at a phase that differs by seed
    clk_half = $floor(clk_period * 500.0 + 0.5) / 1000.0;
    reg_half = 2.0;
    reg_phase = 0.117 + 0.001 * random_below(3700);

    case (test_name)
      "workload": file_name = "workload";
      "latency": file_name = "latency";
      "lists": file_name = "lists";
      "stack": file_name = "stack";
      "backpressure": file_name = "backpressure";
      "config": file_name = "config";
      "errors": file_name = "errors";
      "reset_clk", "reset_reg", "reset_both": file_name = "reset";
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    load_cases({"tests/cases/", file_name, ".hex"});
    config_possible = reset_config();
    $display("bench: test %s, seed %0d, clk %0.4f ns, reg_clk phase %0.3f ns", test_name, seed, clk_half * 2.0,
             reg_phase);

    watchdog_ns = 400000.0;
    fork
      begin
        #(watchdog_ns);
        fail("watchdog: the run did not finish");
      end
    join_none

    startup(test_name.substr(0, 5) == "reset_" ? RESET_MINIMUM_NS : RESET_MINIMUM_NS + 0.1 * random_below(200));
    check_reset_values();

    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "lists": run_lists();
      "stack": run_stack();
      "backpressure": run_backpressure();
      "config": run_config();
      "errors": run_errors();
      default: run_resets(test_name != "reset_reg", test_name != "reset_clk");
    endcase

    wait_idle(40000, "the end of the run");
    if (!failed) begin
      $display("bench: %0d records checked", records_received);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
