// The CREDIT_RESERVE change built only from the masters of the base
// layout's spare groups, for the metal-only ECO. The reserve register, the
// BAD_RESERVE status bit and the read data are credit_reserve_cone.v's cells
// mapped onto those masters. The credit term is not rebuilt: the base's own
// last gates stay, which already select between the counts with and
// without a pick after the pick arrives, and only their DAT "count is zero"
// terms are replaced by "count is below the reserve" terms built here from
// the counters' registers. Ports and register names follow
// credit_reserve_cone.v: inputs are nets of the synthesized netlist, each
// rdata output takes over the loads of one base net, each *_low output takes
// over given input pins of the base's credit-term gates (the stage lists
// them), and the stage joins the registers' clock, scan input and scan
// enable.
module credit_reserve_spare_cone (
  input  _18744_,  // core reset
  input  _22263_,  // ~(write take & CTRL word)
  // three write fields come straight from their registers' QN, ahead of the
  // base's hold buffers, and the ECO stage's hold repair pads them again
  input  _04651_,  // ~write_bytes[0]
  input  _04644_,  // ~write_data[4]
  input  _04643_,  // ~write_data[5]
  input  _22308_,  // write_data[4], behind its hold buffer
  input  _22306_,  // write_data[5], behind its hold buffer
  input  _22343_,  // ~ERR_STATUS write
  // the DAT counters and their returned-credit registers, each its QN (~bit)
  input  _00453_, input _00454_, input _00455_, input _00410_,  // ~dat0_credits[0..3]
  input  _03807_,  // ~returned[1], a DAT0 credit came back
  input  _00450_, input _00451_, input _00452_, input _00411_,  // ~dat1_credits[0..3]
  input  _00409_,  // ~returned[2], a DAT1 credit came back
  input  _00176_,  // ~read_word[0]
  input  _23773_,  // read_word[5:1] == 0
  input  _23768_,  // ~(read_word[5:1] == 1)
  input  _23744_,  // ~read transfer
  input  _23893_,  // read data bit 4, as s_axi_rdata[4] takes it
  input  _23885_,  // read data bit 5, as s_axi_rdata[5] takes it
  output dat0_kept_low,   // the DAT0 count without a pick is below the reserve
  output dat1_kept_low,   // the DAT1 count without a pick is below the reserve
  output dat0_taken_low,  // the DAT0 count with a pick is below the reserve
  output dat1_taken_low,  // the DAT1 count with a pick is below the reserve
  output rdata_4_next,
  output rdata_5_next
);

  wire reserve_write, reserve_keep, reserve_load;
  wire reserve_mux_0, reserve_mux_1, reserve_reset_n;
  wire reserve_next_0, reserve_next_1, reserve_next_0_n, reserve_next_1_n;
  wire reserve_0_n, reserve_1_n, status_4_n;
  wire status_clear_4, status_keep_4_n, reserve_zero_data, reserve_zero_n, status_4_next;
  wire ctrl_word_n, ctrl_read, ctrl_read_reserve_0_n, rdata_4_keep_n, status_sel_4_n;
  wire ctrl_read_reserve_1;

  // CREDIT_RESERVE, ahead of its register: each mux gives the next value
  // (a write of 0 keeps the register), reset gives 1 (bit 0) and 0 (bit 1)
  NOR2x1_ASAP7_75t_L eco_reserve_write (.A(_22263_), .B(_04651_), .Y(reserve_write));
  OAI21x1_ASAP7_75t_L eco_reserve_keep (.A1(_22308_), .A2(_22306_), .B(reserve_write), .Y(reserve_keep));
  INVx2_ASAP7_75t_L eco_reserve_load (.A(reserve_keep), .Y(reserve_load));
  AOI22x1_ASAP7_75t_L eco_reserve_mux_0 (.A1(reserve_load), .A2(_04644_), .B1(reserve_keep), .B2(reserve_0_n), .Y(reserve_mux_0));
  NOR2x1_ASAP7_75t_L eco_reserve_next_0_n (.A(_18744_), .B(reserve_mux_0), .Y(reserve_next_0_n));
  INVx2_ASAP7_75t_L eco_reserve_next_0 (.A(reserve_next_0_n), .Y(reserve_next_0));
  AOI22x1_ASAP7_75t_L eco_reserve_mux_1 (.A1(reserve_load), .A2(_04643_), .B1(reserve_keep), .B2(reserve_1_n), .Y(reserve_mux_1));
  INVx2_ASAP7_75t_L eco_reserve_reset_n (.A(_18744_), .Y(reserve_reset_n));
  NAND2x1_ASAP7_75t_L eco_reserve_next_1_n (.A(reserve_mux_1), .B(reserve_reset_n), .Y(reserve_next_1_n));
  INVx2_ASAP7_75t_L eco_reserve_next_1 (.A(reserve_next_1_n), .Y(reserve_next_1));
  SDFHx1_ASAP7_75t_L \u_csr.credit_reserve[0]$_DFF_P_ (.D(reserve_next_0), .QN(reserve_0_n));
  SDFHx1_ASAP7_75t_L \u_csr.credit_reserve[1]$_DFF_P_ (.D(reserve_next_1), .QN(reserve_1_n));

  // credit term. The base registers the term from
  // ~rst & ~(take ? (some count with a pick is zero) : (some count without a
  // pick is zero)), and its gates take each link's zero term on its own
  // input pins, so the DAT links' terms are replaced by "below the reserve
  // r" here and the REQ link's stay. A link's counter c (c3..c0) and its
  // returned credit ret give c + ret without a pick (c = 15 keeps 15) and
  // c + ret - 1 with one (0 wraps to 15), so with h = ~c3 & ~c2 and
  // s = 2*c1 + c0 + ret:
  //   kept_low  = h & (s < r)  = r1 ? (k2 | r0 & k3) : r0 & k1
  //   taken_low = h & (1 <= s <= r) = r1 ? (t2 | r0 & t3) : r0 & t1
  // with k1 = h & s < 1, k2 = h & s < 2, k3 = h & s < 3, t1 = h & s == 1,
  // t2 = h & 1 <= s <= 2 and t3 = h & 1 <= s <= 3. The six terms come from
  // registers and have most of the cycle; the reserve is ahead of its
  // register and comes late, so it meets only the last two cells.
  wire dat0_z_n_d, dat0_c1_reg;
  wire dat0_r0, dat0_z_n, dat0_z, dat0_t, dat0_h_n, dat0_c1, dat0_g0_n, dat0_g1_n;
  wire dat0_k1, dat0_k2, dat0_k3, dat0_t1, dat0_t2, dat0_t3;
  wire dat0_kept_hi_n, dat0_kept_lo_n, dat0_taken_hi_n, dat0_taken_lo_n;
  wire dat1_z_n_d, dat1_c1_reg;
  wire dat1_r0, dat1_z_n, dat1_z, dat1_t, dat1_h_n, dat1_c1, dat1_g0_n, dat1_g1_n;
  wire dat1_k1, dat1_k2, dat1_k3, dat1_t1, dat1_t2, dat1_t3;
  wire dat1_kept_hi_n, dat1_kept_lo_n, dat1_taken_hi_n, dat1_taken_lo_n;

  // DAT0: p = c0 + ret is 0 (z), at least 1 (z_n) or 2 (t); g0_n and g1_n
  // are ~(h & ~c1) and ~(h & c1). z_n reaches five cells in several spare
  // groups, and the counter's c1 register already drives a dozen base
  // pins, so each goes through a spare buffer: without them run 43a's
  // route left DAT1's z_n at 354 ps of slew and the c1 register's base pins
  // at 323 ps, over the 320 ps limit
  NAND2x1_ASAP7_75t_L eco_dat0_z_n (.A(_00453_), .B(_03807_), .Y(dat0_z_n_d));
  BUFx2_ASAP7_75t_L eco_dat0_z_n_buf (.A(dat0_z_n_d), .Y(dat0_z_n));
  INVx2_ASAP7_75t_L eco_dat0_z (.A(dat0_z_n), .Y(dat0_z));
  NOR2x1_ASAP7_75t_L eco_dat0_t (.A(_00453_), .B(_03807_), .Y(dat0_t));
  NAND2x1_ASAP7_75t_L eco_dat0_h_n (.A(_00455_), .B(_00410_), .Y(dat0_h_n));
  BUFx2_ASAP7_75t_L eco_dat0_c1_buf (.A(_00454_), .Y(dat0_c1_reg));
  INVx2_ASAP7_75t_L eco_dat0_c1 (.A(dat0_c1_reg), .Y(dat0_c1));
  OR2x2_ASAP7_75t_L eco_dat0_g0_n (.A(dat0_h_n), .B(dat0_c1), .Y(dat0_g0_n));
  OR2x2_ASAP7_75t_L eco_dat0_g1_n (.A(dat0_h_n), .B(dat0_c1_reg), .Y(dat0_g1_n));
  NOR2x1_ASAP7_75t_L eco_dat0_k1 (.A(dat0_g0_n), .B(dat0_z_n), .Y(dat0_k1));
  NOR2x1_ASAP7_75t_L eco_dat0_k2 (.A(dat0_g0_n), .B(dat0_t), .Y(dat0_k2));
  AOI21x1_ASAP7_75t_L eco_dat0_k3 (.A1(dat0_c1), .A2(dat0_z_n), .B(dat0_h_n), .Y(dat0_k3));
  AND2x2_ASAP7_75t_L eco_dat0_t1 (.A(dat0_k2), .B(dat0_z_n), .Y(dat0_t1));
  OAI22x1_ASAP7_75t_L eco_dat0_t2 (.A1(dat0_g0_n), .A2(dat0_z), .B1(dat0_g1_n), .B2(dat0_z_n), .Y(dat0_t2));
  OAI22x1_ASAP7_75t_L eco_dat0_t3 (.A1(dat0_g0_n), .A2(dat0_z), .B1(dat0_g1_n), .B2(dat0_t), .Y(dat0_t3));
  // the reserve: r0 from a copy of its own, r1 and ~r1 select
  INVx2_ASAP7_75t_L eco_dat0_r0 (.A(reserve_next_0_n), .Y(dat0_r0));
  AOI21x1_ASAP7_75t_L eco_dat0_kept_hi (.A1(dat0_r0), .A2(dat0_k3), .B(dat0_k2), .Y(dat0_kept_hi_n));
  NAND2x1_ASAP7_75t_L eco_dat0_kept_lo (.A(dat0_r0), .B(dat0_k1), .Y(dat0_kept_lo_n));
  OAI22x1_ASAP7_75t_L eco_dat0_kept_low (.A1(reserve_next_1), .A2(dat0_kept_lo_n), .B1(reserve_next_1_n), .B2(dat0_kept_hi_n), .Y(dat0_kept_low));
  AOI21x1_ASAP7_75t_L eco_dat0_taken_hi (.A1(dat0_r0), .A2(dat0_t3), .B(dat0_t2), .Y(dat0_taken_hi_n));
  NAND2x1_ASAP7_75t_L eco_dat0_taken_lo (.A(dat0_r0), .B(dat0_t1), .Y(dat0_taken_lo_n));
  OAI22x1_ASAP7_75t_L eco_dat0_taken_low (.A1(reserve_next_1), .A2(dat0_taken_lo_n), .B1(reserve_next_1_n), .B2(dat0_taken_hi_n), .Y(dat0_taken_low));

  // DAT1, the same
  NAND2x1_ASAP7_75t_L eco_dat1_z_n (.A(_00450_), .B(_00409_), .Y(dat1_z_n_d));
  BUFx2_ASAP7_75t_L eco_dat1_z_n_buf (.A(dat1_z_n_d), .Y(dat1_z_n));
  INVx2_ASAP7_75t_L eco_dat1_z (.A(dat1_z_n), .Y(dat1_z));
  NOR2x1_ASAP7_75t_L eco_dat1_t (.A(_00450_), .B(_00409_), .Y(dat1_t));
  NAND2x1_ASAP7_75t_L eco_dat1_h_n (.A(_00452_), .B(_00411_), .Y(dat1_h_n));
  BUFx2_ASAP7_75t_L eco_dat1_c1_buf (.A(_00451_), .Y(dat1_c1_reg));
  INVx2_ASAP7_75t_L eco_dat1_c1 (.A(dat1_c1_reg), .Y(dat1_c1));
  OR2x2_ASAP7_75t_L eco_dat1_g0_n (.A(dat1_h_n), .B(dat1_c1), .Y(dat1_g0_n));
  OR2x2_ASAP7_75t_L eco_dat1_g1_n (.A(dat1_h_n), .B(dat1_c1_reg), .Y(dat1_g1_n));
  NOR2x1_ASAP7_75t_L eco_dat1_k1 (.A(dat1_g0_n), .B(dat1_z_n), .Y(dat1_k1));
  NOR2x1_ASAP7_75t_L eco_dat1_k2 (.A(dat1_g0_n), .B(dat1_t), .Y(dat1_k2));
  AOI21x1_ASAP7_75t_L eco_dat1_k3 (.A1(dat1_c1), .A2(dat1_z_n), .B(dat1_h_n), .Y(dat1_k3));
  AND2x2_ASAP7_75t_L eco_dat1_t1 (.A(dat1_k2), .B(dat1_z_n), .Y(dat1_t1));
  OAI22x1_ASAP7_75t_L eco_dat1_t2 (.A1(dat1_g0_n), .A2(dat1_z), .B1(dat1_g1_n), .B2(dat1_z_n), .Y(dat1_t2));
  OAI22x1_ASAP7_75t_L eco_dat1_t3 (.A1(dat1_g0_n), .A2(dat1_z), .B1(dat1_g1_n), .B2(dat1_t), .Y(dat1_t3));
  INVx2_ASAP7_75t_L eco_dat1_r0 (.A(reserve_next_0_n), .Y(dat1_r0));
  AOI21x1_ASAP7_75t_L eco_dat1_kept_hi (.A1(dat1_r0), .A2(dat1_k3), .B(dat1_k2), .Y(dat1_kept_hi_n));
  NAND2x1_ASAP7_75t_L eco_dat1_kept_lo (.A(dat1_r0), .B(dat1_k1), .Y(dat1_kept_lo_n));
  OAI22x1_ASAP7_75t_L eco_dat1_kept_low (.A1(reserve_next_1), .A2(dat1_kept_lo_n), .B1(reserve_next_1_n), .B2(dat1_kept_hi_n), .Y(dat1_kept_low));
  AOI21x1_ASAP7_75t_L eco_dat1_taken_hi (.A1(dat1_r0), .A2(dat1_t3), .B(dat1_t2), .Y(dat1_taken_hi_n));
  NAND2x1_ASAP7_75t_L eco_dat1_taken_lo (.A(dat1_r0), .B(dat1_t1), .Y(dat1_taken_lo_n));
  OAI22x1_ASAP7_75t_L eco_dat1_taken_low (.A1(reserve_next_1), .A2(dat1_taken_lo_n), .B1(reserve_next_1_n), .B2(dat1_taken_hi_n), .Y(dat1_taken_low));

  // ERR_STATUS.BAD_RESERVE, set by a write of 0 and cleared by a write of 1
  NOR2x1_ASAP7_75t_L eco_status_clear_4 (.A(_22343_), .B(_04644_), .Y(status_clear_4));
  OR2x2_ASAP7_75t_L eco_status_keep_4 (.A(status_4_n), .B(status_clear_4), .Y(status_keep_4_n));
  AND2x2_ASAP7_75t_L eco_reserve_zero_data (.A(_04644_), .B(_04643_), .Y(reserve_zero_data));
  NAND2x1_ASAP7_75t_L eco_reserve_zero (.A(reserve_write), .B(reserve_zero_data), .Y(reserve_zero_n));
  AOI21x1_ASAP7_75t_L eco_status_4_next (.A1(reserve_zero_n), .A2(status_keep_4_n), .B(_18744_), .Y(status_4_next));
  SDFHx1_ASAP7_75t_L \u_csr.err_status[4]$_SDFF_PP0_ (.D(status_4_next), .QN(status_4_n));

  // read data: CTRL[5:4] and ERR_STATUS[4] in place of their constants
  NAND2x1_ASAP7_75t_L eco_ctrl_word (.A(_23773_), .B(_00176_), .Y(ctrl_word_n));
  NOR2x1_ASAP7_75t_L eco_ctrl_read (.A(_23744_), .B(ctrl_word_n), .Y(ctrl_read));
  NAND2x1_ASAP7_75t_L eco_ctrl_read_4 (.A(ctrl_read), .B(reserve_0_n), .Y(ctrl_read_reserve_0_n));
  NAND2x1_ASAP7_75t_L eco_rdata_4_keep (.A(_23893_), .B(ctrl_read_reserve_0_n), .Y(rdata_4_keep_n));
  OR2x2_ASAP7_75t_L eco_status_sel_4 (.A(_00176_), .B(status_4_n), .Y(status_sel_4_n));
  OAI21x1_ASAP7_75t_L eco_rdata_4 (.A1(_23768_), .A2(status_sel_4_n), .B(rdata_4_keep_n), .Y(rdata_4_next));
  NOR2x1_ASAP7_75t_L eco_ctrl_read_5 (.A(ctrl_word_n), .B(reserve_1_n), .Y(ctrl_read_reserve_1));
  OR2x2_ASAP7_75t_L eco_rdata_5 (.A(_23885_), .B(ctrl_read_reserve_1), .Y(rdata_5_next));

endmodule
