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
  logic [2:0][3:0] count_kept;
  logic [2:0][3:0] count_taken;
  logic [2:0]      full;
  logic [2:0]      accepted;
  logic            term_kept;
  logic            term_taken;

  // returned credits count one cycle after the pulse
  always_ff @(posedge clk) begin
    returned <= {mc_dat1_lcrdv, mc_dat0_lcrdv, mc_req_lcrdv} & {3{~rst}};
  end

  // next counts without and with a pick, a credit taken and one returned cancel
  for (genvar link = 0; link < 3; link++) begin : g_link
    assign full[link] = &count[link];
    assign accepted[link] = returned[link] & ~full[link];
    assign count_kept[link] = count[link] + 4'(accepted[link]);
    assign count_taken[link] = count[link] + 4'(returned[link]) - 4'd1;

    always_ff @(posedge clk) begin
      if (rst) begin
        count[link] <= '0;
      end else begin
        count[link] <= take ? count_taken[link] : count_kept[link];
      end
    end
  end

  assign overflow = ~take & |(returned & full);

  // the credit term is registered from the next counts to keep the counter
  // compare out of the pick loop. The next revision compares the DAT counters
  // with CREDIT_RESERVE here.
  assign term_kept = (|count_kept[0]) & (|count_kept[1]) & (|count_kept[2]);
  assign term_taken = (|count_taken[0]) & (|count_taken[1]) & (|count_taken[2]);

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_term <= 1'b0;
    end else begin
      credit_term <= take ? term_taken : term_kept;
    end
  end

  assign req_credits = count[0];
  assign dat0_credits = count[1];
  assign dat1_credits = count[2];

endmodule
