// Behavioral model of the kit's fakeregfile_128x64, with the pin names of its LEF
module fakeregfile_128x64 (
  input  wire        rclk,
  input  wire        ren_in,
  input  wire [6:0]  raddr_in,
  output reg  [63:0] rdata_out,
  input  wire        wclk,
  input  wire        wen_in,
  input  wire [6:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in
);

  reg [63:0] words [0:127];

  always @(posedge wclk) begin
    if (wen_in) begin
      words[waddr_in] <= (words[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= words[raddr_in];
    end
  end

endmodule
