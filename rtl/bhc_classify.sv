// Return classifier. The first stage registers a finished beam's list and
// finds its last valid entry and the strongest entry of each half. The
// second stage picks the stronger half, applies the beam's return mode and
// assembles the return record.
module bhc_classify (
  input  logic          clk,
  input  logic          rst_sync_n,
  input  logic          scan_en,

  input  logic          finish_valid,
  output logic          finish_ready,
  input  logic [3:0]    finish_slot,
  input  logic [15:0]   finish_tag,
  input  logic [1:0]    finish_mode,
  input  logic [7:0]    finish_entry_valid,
  input  logic [191:0]  finish_range,
  input  logic [95:0]   finish_intensity,

  output logic          record_valid,
  input  logic          record_ready,
  output logic [3:0]    record_slot,
  output logic [127:0]  record_data
);

  localparam int ENTRIES = 8;

  // Entries are held as {valid, intensity, range} and compared on their
  // upper 13 bits. The nearer entry wins a tie, so the farther one must be
  // strictly greater.
  function automatic logic [36:0] stronger(input logic [36:0] nearer, input logic [36:0] farther);
    if (farther[36:24] > nearer[36:24]) begin
      return farther;
    end
    return nearer;
  endfunction

  // Pipeline control
  logic stage1_valid;
  logic stage1_advance;
  logic stage2_valid;
  logic stage2_advance;

  assign stage2_advance = !stage2_valid || record_ready;
  assign stage1_advance = !stage1_valid || stage2_advance;
  assign finish_ready = stage1_advance;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      if (stage1_advance) begin
        stage1_valid <= finish_valid;
      end
      if (stage2_advance) begin
        stage2_valid <= stage1_valid;
      end
    end
  end

  // Stage 1 registers
  logic        stage1_clock;
  logic [3:0]  stage1_slot;
  logic [15:0] stage1_tag;
  logic [1:0]  stage1_mode;
  logic [36:0] stage1_entry [ENTRIES];

  bhc_clock_gate stage1_gate (
    .clk        (clk),
    .enable     ((finish_valid && stage1_advance) || !rst_sync_n),
    .test_enable(scan_en),
    .gated_clk  (stage1_clock)
  );

  always_ff @(posedge stage1_clock) begin
    stage1_slot <= finish_slot;
    stage1_tag <= finish_tag;
    stage1_mode <= finish_mode;

    for (int k = 0; k < ENTRIES; k++) begin
      stage1_entry[k] <= {finish_entry_valid[k], finish_intensity[12*k +: 12], finish_range[24*k +: 24]};
    end
  end

  // First, last and strongest of each half
  logic [36:0] last_entry;
  logic [36:0] pair_winner [4];
  logic [36:0] half_winner [2];

  always_comb begin
    last_entry = stage1_entry[0];
    for (int k = 1; k < ENTRIES; k++) begin
      if (stage1_entry[k][36]) begin
        last_entry = stage1_entry[k];
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      pair_winner[k] = stronger(stage1_entry[2*k], stage1_entry[2*k + 1]);
    end
    for (int k = 0; k < 2; k++) begin
      half_winner[k] = stronger(pair_winner[2*k], pair_winner[2*k + 1]);
    end
  end

  // Stage 2 registers
  logic        stage2_clock;
  logic [3:0]  stage2_slot;
  logic [15:0] stage2_tag;
  logic [1:0]  stage2_mode;
  logic [36:0] stage2_first;
  logic [36:0] stage2_last;
  logic [36:0] stage2_near_half;
  logic [36:0] stage2_far_half;

  bhc_clock_gate stage2_gate (
    .clk        (clk),
    .enable     ((stage1_valid && stage2_advance) || !rst_sync_n),
    .test_enable(scan_en),
    .gated_clk  (stage2_clock)
  );

  always_ff @(posedge stage2_clock) begin
    stage2_slot <= stage1_slot;
    stage2_tag <= stage1_tag;
    stage2_mode <= stage1_mode;
    stage2_first <= stage1_entry[0];
    stage2_last <= last_entry;
    stage2_near_half <= half_winner[0];
    stage2_far_half <= half_winner[1];
  end

  // Mode mask and record
  logic [36:0] strongest;
  logic        has_first;
  logic        has_strongest;
  logic        has_last;

  assign strongest = stronger(stage2_near_half, stage2_far_half);
  assign has_first = stage2_first[36] && (stage2_mode == 2'd0 || stage2_mode == 2'd3);
  assign has_strongest = strongest[36] && (stage2_mode == 2'd1 || stage2_mode == 2'd3);
  assign has_last = stage2_last[36] && (stage2_mode == 2'd2 || stage2_mode == 2'd3);

  assign record_valid = stage2_valid;
  assign record_slot = stage2_slot;
  assign record_data[127:112] = stage2_tag;
  assign record_data[111] = 1'b0;
  assign record_data[110] = has_first;
  assign record_data[109] = has_strongest;
  assign record_data[108] = has_last;
  assign record_data[107:84] = has_first ? stage2_first[23:0] : 24'd0;
  assign record_data[83:72] = has_first ? stage2_first[35:24] : 12'd0;
  assign record_data[71:48] = has_strongest ? strongest[23:0] : 24'd0;
  assign record_data[47:36] = has_strongest ? strongest[35:24] : 12'd0;
  assign record_data[35:12] = has_last ? stage2_last[23:0] : 24'd0;
  assign record_data[11:0] = has_last ? stage2_last[35:24] : 12'd0;

endmodule
