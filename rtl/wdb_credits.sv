module wdb_credits (
  input  logic       clk,
  input  logic       rst,
  input  logic       mc_req_lcrdv,
  input  logic       mc_dat0_lcrdv,
  input  logic       mc_dat1_lcrdv,
  input  logic       take,
  output logic       credit_term,
  output logic [3:0] req_credits,
  output logic [3:0] dat0_credits,
  output logic [3:0] dat1_credits,
  output logic       overflow
);

  logic [2:0]      returned;
  logic [2:0][3:0] count;
  logic [2:0]      dropped;

  // returned credits count one cycle after the pulse
  always_ff @(posedge clk) begin
    returned <= {mc_dat1_lcrdv, mc_dat0_lcrdv, mc_req_lcrdv} & {3{~rst}};
  end

  for (genvar link = 0; link < 3; link++) begin : g_link
    assign dropped[link] = returned[link] & ~take & (&count[link]);

    always_ff @(posedge clk) begin
      if (rst) begin
        count[link] <= '0;
      end else if (returned[link] & ~take & ~dropped[link]) begin
        count[link] <= count[link] + 4'd1;
      end else if (~returned[link] & take) begin
        count[link] <= count[link] - 4'd1;
      end
    end
  end

  assign overflow = |dropped;

  // replaced by a compare with CREDIT_RESERVE in the next revision
  assign credit_term = (|count[0]) & (|count[1]) & (|count[2]);

  assign req_credits = count[0];
  assign dat0_credits = count[1];
  assign dat1_credits = count[2];

endmodule
