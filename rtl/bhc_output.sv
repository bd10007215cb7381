// Output stage. Return records are written into one of two 256-record SRAM
// banks while the other bank is read out to the packer. The banks swap only
// when the read bank has been read completely and the write bank holds a
// record, and a full write bank with no swap possible holds the classifier.
// Reads land in a three-entry prefetch buffer of flops that drives the packer
// link, so rec_ready may fall in any cycle. A read is issued without regard to
// the record that leaves in the same cycle, so rec_ready moves only the
// buffer's own flops (its read pointer, count and valid) and reaches no SRAM
// pin and no bank counter.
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
  logic [1:0] buffer_count;
  logic       pop;

  assign write_now = pending_valid && write_count != BANK_RECORDS;
  assign read_done = read_pointer == read_count;
  assign swap = read_done && write_count != 9'd0;

  // A read is issued only when the buffer and the read in flight leave room
  // for its data. The record that leaves in this cycle is not counted, so the
  // third entry keeps one record a cycle flowing while rec_ready stays high.
  always_comb begin
    logic [1:0] occupancy;
    occupancy = buffer_count + 2'(read_returning);
    read_issue = !read_done && occupancy != 2'd3;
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

  // Prefetch buffer: three entries in a ring. An entry is written only by a
  // returning read; rec_ready moves only the read pointer, the count and the
  // valid flop, so the packer's input budget ends at those few flops.
  logic [127:0] returned_data;
  logic [127:0] entry_data_0;
  logic [127:0] entry_data_1;
  logic [127:0] entry_data_2;
  logic [2:0]   entry_clock;
  logic [2:0]   write_select;
  logic [2:0]   read_select;
  logic         valid_out;

  assign returned_data = read_data[read_return_bank];
  assign pop = valid_out && rec_ready;

  for (genvar e = 0; e < 3; e++) begin : entry
    bhc_clock_gate gate (
      .clk        (clk),
      .enable     ((read_returning && write_select[e]) | ~rst_sync_n),
      .test_enable(scan_en),
      .gated_clk  (entry_clock[e])
    );
  end

  always_ff @(posedge entry_clock[0]) entry_data_0 <= returned_data;
  always_ff @(posedge entry_clock[1]) entry_data_1 <= returned_data;
  always_ff @(posedge entry_clock[2]) entry_data_2 <= returned_data;

  // The select registers are one-hot and rotate by one entry a record.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      write_select <= 3'b001;
      read_select <= 3'b001;
      buffer_count <= 2'd0;
      valid_out <= 1'b0;
    end else begin
      if (read_returning)
        write_select <= {write_select[1:0], write_select[2]};
      if (pop)
        read_select <= {read_select[1:0], read_select[2]};
      buffer_count <= buffer_count + 2'(read_returning) - 2'(pop);
      valid_out <= read_returning || buffer_count > 2'(pop);
    end
  end

  assign rec_valid = valid_out;
  assign rec_data = ({128{read_select[0]}} & entry_data_0)
                  | ({128{read_select[1]}} & entry_data_1)
                  | ({128{read_select[2]}} & entry_data_2);

endmodule
