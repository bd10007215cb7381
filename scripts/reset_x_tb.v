// Control outputs of bhc after a minimum reset from an unknown state
`timescale 1ns/1ps

module reset_x_tb;

  localparam CLK_PERIOD = 1.0666;
  localparam REG_CLK_PERIOD = 4.0;
  localparam RESET_LENGTH = 16.0;
  localparam WATCH = 200.0;

  reg clk = 1'b0;
  reg reg_clk = 1'b0;
  reg rst_n = 1'b0;
  reg reg_rst_n = 1'b0;

  wire box_ready;
  wire hit_ready;
  wire node_valid;
  wire rec_valid;
  wire cfg_ack;
  wire [63:0] node_data;
  wire [127:0] rec_data;
  wire [31:0] cfg_rdata;
  wire [7:0] scan_out;
  wire [4:0] control = {box_ready, hit_ready, node_valid, rec_valid, cfg_ack};

  // Valids and requests are low, so data inputs are left unknown.
  bhc dut (
    .clk        (clk),
    .reg_clk    (reg_clk),
    .rst_n      (rst_n),
    .reg_rst_n  (reg_rst_n),
    .box_valid  (1'b0),
    .box_ready  (box_ready),
    .box_data   ({96{1'bx}}),
    .hit_valid  (1'b0),
    .hit_ready  (hit_ready),
    .hit_data   ({96{1'bx}}),
    .node_valid (node_valid),
    .node_ready (1'b1),
    .node_data  (node_data),
    .rec_valid  (rec_valid),
    .rec_ready  (1'b1),
    .rec_data   (rec_data),
    .cfg_req    (1'b0),
    .cfg_write  (1'bx),
    .cfg_addr   ({6{1'bx}}),
    .cfg_wdata  ({32{1'bx}}),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .scan_en    (1'b0),
    .scan_in    ({8{1'bx}}),
    .scan_out   (scan_out)
  );

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(REG_CLK_PERIOD / 2) reg_clk = ~reg_clk;

  integer samples = 0;
  integer unknown = 0;
  reg watching = 1'b0;

  task sample;
    begin
      samples = samples + 1;
      if (^control === 1'bx) begin
        if (unknown < 8)
          $display("%0.3f ns: box_ready %b hit_ready %b node_valid %b rec_valid %b cfg_ack %b",
                   $realtime, box_ready, hit_ready, node_valid, rec_valid, cfg_ack);
        unknown = unknown + 1;
      end
    end
  endtask

  // Read midway between rising edges of each clock
  always @(negedge clk) if (watching) sample;
  always @(negedge reg_clk) if (watching) sample;

  // How much is unknown before the first clock edge
  integer unknown_at_start;
  integer bit_index;
  initial begin
    #(CLK_PERIOD / 4);
    unknown_at_start = 0;
    for (bit_index = 0; bit_index < 5; bit_index = bit_index + 1)
      if (control[bit_index] === 1'bx)
        unknown_at_start = unknown_at_start + 1;
    $display("%0d of 5 control outputs unknown at the start", unknown_at_start);
  end

  initial begin
    #(RESET_LENGTH);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    watching = 1'b1;
    #(WATCH);
    watching = 1'b0;
    if (unknown) $display("RESET FAIL: %0d of %0d samples unknown", unknown, samples);
    else $display("RESET PASS: %0d samples known", samples);
    $finish;
  end

endmodule
