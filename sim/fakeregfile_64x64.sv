// behavioural model of the fakeregfile_64x64 macro, with the pins of its LEF and Liberty
module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic        wen_in,
  input  logic [5:0]  raddr_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  logic [63:0] mem [0:63];

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // a word written and read at one edge reads undefined data in the
  // macro; the design clocks both ports from one net, so rclk is high here.
  // The check starts once the write enable has been seen low, which reset
  // brings about, since nothing in the macro is defined before that. Scan
  // shift drives the macro pins with chain data, so +scan_shift lifts it.
  bit shifting;
  bit armed;
  initial shifting = $test$plusargs("scan_shift");

  always @(posedge wclk) begin
    if (armed && !shifting && wen_in && ren_in && rclk && waddr_in == raddr_in) begin
      $fatal(1, "%m: word %0d written and read at one edge", waddr_in);
    end
    if (wen_in === 1'b0) begin
      armed = 1'b1;
    end
  end

  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end
  end

endmodule
