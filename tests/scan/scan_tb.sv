`timescale 1ns/1ps

module scan_tb;
  localparam int WIDTH = 16;
  localparam int EXTRA = 128;
  localparam real PERIOD = 10.0;

  logic             clk = 0, aclk = 0;
  logic [WIDTH-1:0] scan_in = 0;
  wire  [WIDTH-1:0] scan_out;
  logic             rst_n = 1, aresetn = 1;

  // shift: both clocks at the tester rate; the resets toggle at random,
  // which the shift mode's hold exception on the reset pins relies on
  hn_wdb dut (
    .clk(clk), .aclk(aclk), .rst_n(rst_n), .aresetn(aresetn),
    .scan_en(1'b1), .test_mode(1'b1),
    .scan_in(scan_in), .scan_out(scan_out)
  );

  int               chains;
  int               length [WIDTH];
  bit               parity [WIDTH];
  logic [WIDTH-1:0] driven [];
  logic [WIDTH-1:0] seen [];
  logic [31:0]      lfsr [WIDTH];
  string            sdf;

  always begin
    #(PERIOD / 2) clk = ~clk;
    aclk = clk;
  end

  // the lag at which a chain repeats its input, with either polarity
  task automatic measure(input int chain, input int cycles, output int lag, output bit inverted);
    bit good;
    logic [WIDTH-1:0] got, sent;
    lag = -1;
    inverted = 0;
    for (int step = 1; step < cycles - EXTRA / 2 && lag < 0; step++) begin
      for (int polarity = 0; polarity < 2 && lag < 0; polarity++) begin
        good = 1;
        for (int c = step - 1; c < cycles && good; c++) begin
          got = seen[c];
          sent = driven[c - step + 1];
          if (got[chain] !== (sent[chain] ^ (polarity == 1))) good = 0;
        end
        if (good) begin
          lag = step;
          inverted = polarity == 1;
        end
      end
    end
  endtask

  initial begin
    int cycles, longest, failures, flops, lag;
    bit inverted;

    `include "chains.svh"
    longest = 0;
    for (int i = 0; i < chains; i++) longest = length[i] > longest ? length[i] : longest;
    cycles = longest + EXTRA;
    driven = new[cycles];
    seen = new[cycles];
    for (int i = 0; i < WIDTH; i++) lfsr[i] = 32'h1234_5677 + 32'h0101_0101 * i;

    if ($value$plusargs("sdf=%s", sdf)) $sdf_annotate(sdf, dut);

    // drive after the falling edge, sample before the next one
    for (int c = 0; c < cycles; c++) begin
      @(negedge clk);
      #1;
      for (int i = 0; i < WIDTH; i++) begin
        lfsr[i] = {lfsr[i][30:0], lfsr[i][31] ^ lfsr[i][21] ^ lfsr[i][1] ^ lfsr[i][0]};
        scan_in[i] = lfsr[i][0];
      end
      rst_n = lfsr[0][7];
      aresetn = lfsr[1][7];
      driven[c] = scan_in;
      @(posedge clk);
      #(PERIOD / 4);
      seen[c] = scan_out;
    end

    failures = 0;
    flops = 0;
    for (int i = 0; i < chains; i++) begin
      measure(i, cycles, lag, inverted);
      flops += length[i];
      if (lag == length[i] && inverted == parity[i]) begin
        $display("chain %0d: %0d flops, inversion %0d, shifted through: pass", i, lag, inverted);
      end else begin
        failures++;
        if (lag < 0) $display("chain %0d: %0d flops expected, the input never reappears: FAIL", i, length[i]);
        else $display("chain %0d: %0d flops and inversion %0d expected, seen %0d and %0d: FAIL",
                      i, length[i], parity[i], lag, inverted);
      end
    end
    if (chains != WIDTH) begin
      failures++;
      $display("%0d chains traced, %0d scan ports", chains, WIDTH);
    end
    if (failures == 0) $display("SCAN PASS: %0d chains, %0d flops, %0d shift cycles", chains, flops, cycles);
    else $display("SCAN FAIL: %0d of %0d chains", failures, chains);
    $finish;
  end
endmodule
