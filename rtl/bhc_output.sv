// Output stage. Return records are written into one of two 256-record SRAM
// banks while the other bank is read out to the packer. The banks swap only
// when the read bank has been read completely and the write bank holds a
// record, and a full write bank with no swap possible holds the classifier.
// Reads land in a two-entry buffer whose head drives the packer link, so
// rec_ready may fall in any cycle.
module bhc_output (
  input  logic          clk,
  input  logic          rst_sync_n,
  input  logic          scan_en,

  input  logic          record_valid,
  output logic          record_ready,
  input  logic [3:0]    record_slot,
  input  logic [127:0]  record_data,

  output logic          written_valid,
  output logic [3:0]    written_slot,

  output logic          rec_valid,
  input  logic          rec_ready,
  output logic [127:0]  rec_data
);

  localparam logic [8:0] BANK_RECORDS = 9'd256;

  // Record register
  logic         pending_valid;
  logic [3:0]   pending_slot;
  logic [127:0] pending_data;
  logic         pending_clock;
  logic         pending_load;
  logic         write_now;

  assign record_ready = !pending_valid || write_now;
  assign pending_load = record_valid && record_ready;

  bhc_clock_gate pending_gate (
    .clk        (clk),
    .enable     (pending_load | ~rst_sync_n),
    .test_enable(scan_en),
    .gated_clk  (pending_clock)
  );

  always_ff @(posedge pending_clock) begin
    pending_slot <= record_slot;
    pending_data <= record_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      pending_valid <= 1'b0;
    end else if (record_ready) begin
      pending_valid <= record_valid;
    end
  end

  // Bank control
  logic       write_bank;
  logic [8:0] write_count;
  logic [8:0] read_count;
  logic [8:0] read_pointer;
  logic       read_done;
  logic       swap;
  logic       read_issue;
  logic       read_returning;
  logic       read_return_bank;
  logic       head_valid;
  logic       tail_valid;
  logic       pop;

  assign write_now = pending_valid && write_count != BANK_RECORDS;
  assign read_done = read_pointer == read_count;
  assign swap = read_done && write_count != 9'd0;
  assign pop = head_valid && rec_ready;

  // A read is issued only when the buffer and the read in flight leave room
  // for its data, counting the record that leaves in this cycle.
  always_comb begin
    logic [1:0] occupancy;
    occupancy = 2'(head_valid) + 2'(tail_valid) + 2'(read_returning);
    read_issue = !read_done && (occupancy < 2'd2 || pop);
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      write_bank <= 1'b0;
      write_count <= 9'd0;
      read_count <= 9'd0;
      read_pointer <= 9'd0;
      read_returning <= 1'b0;
    end else begin
      read_returning <= read_issue;
      if (swap) begin
        write_bank <= !write_bank;
        write_count <= 9'd0;
        read_count <= write_count + 9'(write_now);
        read_pointer <= 9'd0;
      end else begin
        write_count <= write_count + 9'(write_now);
        read_pointer <= read_pointer + 9'(read_issue);
      end
    end

    read_return_bank <= !write_bank;
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      written_valid <= 1'b0;
    end else begin
      written_valid <= write_now;
    end

    written_slot <= pending_slot;
  end

  // Banks
  logic [127:0] read_data [2];

  for (genvar b = 0; b < 2; b++) begin : bank
    logic writing;

    assign writing = write_bank == 1'(b);

    bhc_sram_1p_256x128 memory (
      .clk         (clk),
      .enable      (writing ? write_now : read_issue),
      .write_enable(writing && write_now),
      .address     (writing ? write_count[7:0] : read_pointer[7:0]),
      .write_data  (pending_data),
      .read_data   (read_data[b])
    );
  end

  // Skid buffer
  logic [127:0] returned_data;
  logic [127:0] head_data;
  logic [127:0] tail_data;
  logic         head_load;
  logic         tail_load;
  logic         head_clock;
  logic         tail_clock;

  assign returned_data = read_data[read_return_bank];
  assign head_load = read_returning ? (!head_valid || pop) : (pop && tail_valid);
  assign tail_load = read_returning && head_valid && (tail_valid || !pop);

  bhc_clock_gate head_gate (
    .clk        (clk),
    .enable     (head_load | ~rst_sync_n),
    .test_enable(scan_en),
    .gated_clk  (head_clock)
  );

  bhc_clock_gate tail_gate (
    .clk        (clk),
    .enable     (tail_load | ~rst_sync_n),
    .test_enable(scan_en),
    .gated_clk  (tail_clock)
  );

  always_ff @(posedge head_clock) begin
    head_data <= (tail_valid && pop) ? tail_data : returned_data;
  end

  always_ff @(posedge tail_clock) begin
    tail_data <= returned_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      head_valid <= (head_valid && !pop) || tail_valid || read_returning;
      tail_valid <= (tail_valid && !pop) || (read_returning && head_valid && (tail_valid || !pop));
    end
  end

  assign rec_valid = head_valid;
  assign rec_data = head_data;

endmodule
