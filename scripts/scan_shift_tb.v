// Scan shift through every chain of the bhc netlist
`timescale 1ns/1ps

module scan_shift_tb;

  `include "chains.vh"

  localparam PERIOD = 10.0;
  localparam EXTRA = 256;

  reg clk = 1'b0;
  reg reg_clk = 1'b0;
  reg [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  bhc dut (
    .clk       (clk),
    .reg_clk   (reg_clk),
    .rst_n     (1'b1),
    .reg_rst_n (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .box_valid (1'b0),
    .box_data  (96'd0),
    .hit_valid (1'b0),
    .hit_data  (96'd0),
    .node_ready(1'b0),
    .rec_ready (1'b0),
    .cfg_req   (1'b0),
    .cfg_write (1'b0),
    .cfg_addr  (6'd0),
    .cfg_wdata (32'd0)
  );

  // Both clocks at the shift period, in phase
  always #(PERIOD / 2) clk = ~clk;
  always #(PERIOD / 2) reg_clk = ~reg_clk;

  integer longest;
  integer cycles;
  integer chain;
  integer cycle;
  integer length;
  reg [31:0] lfsr [0:CHAINS-1];
  reg sent [0:CHAINS*8192-1];
  integer compared [0:CHAINS-1];
  integer mismatches [0:CHAINS-1];
  integer ones [0:CHAINS-1];
  reg expected;
  integer failed;

  initial begin
    longest = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (LENGTHS[chain*32 +: 32] > longest) longest = LENGTHS[chain*32 +: 32];
      lfsr[chain] = 32'hACE1_0000 + chain * 32'h9E37;
      compared[chain] = 0;
      mismatches[chain] = 0;
      ones[chain] = 0;
    end
    cycles = longest + EXTRA;
    if (cycles > 8192) begin
      $display("SCAN FAIL: chain of %0d flops is longer than the testbench holds", longest);
      $finish;
    end

    // A new bit goes in at each falling edge, and the output of the bit
    // that went in LENGTH rising edges earlier is read just before it.
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      @(negedge clk);
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        length = LENGTHS[chain*32 +: 32];
        if (cycle >= length) begin
          expected = sent[chain*8192 + cycle - length] ^ INVERTED[chain];
          compared[chain] = compared[chain] + 1;
          if (scan_out[chain] === 1'b1) ones[chain] = ones[chain] + 1;
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] < 4)
              $display("chain %0d: bit %0d out as %b, expected %b", chain, cycle - length, scan_out[chain], expected);
            mismatches[chain] = mismatches[chain] + 1;
          end
        end
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        sent[chain*8192 + cycle] = lfsr[chain][0];
        scan_in[chain] = lfsr[chain][0];
      end
    end

    failed = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      $display("chain %0d: %0d flops, %0s, %0d bits compared, %0d ones, %0d mismatches", chain,
               LENGTHS[chain*32 +: 32], INVERTED[chain] ? "inverting" : "not inverting",
               compared[chain], ones[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || compared[chain] < EXTRA || ones[chain] == 0 || ones[chain] == compared[chain])
        failed = failed + 1;
    end
    if (failed) $display("SCAN FAIL: %0d chains", failed);
    else $display("SCAN PASS");
    $finish;
  end

endmodule
